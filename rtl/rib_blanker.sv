// One partition: sixteen antennas from a receive link to the FFT and the record port.
module rib_blanker #(
  parameter int NUM_LENGTHS = 1
) (
  input  logic         core_clk,
  input  logic         rx_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_marker,
  output logic [71:0]  fft_data,
  output logic         stat_valid,
  output logic [65:0]  stat_data,
  input  logic         stat_ready,
  output logic [15:0]  stat_dropped,
  input  logic [11:0]  ctl_shift,
  input  logic [23:0]  ctl_threshold,
  input  logic [3:0]   ctl_rise,
  input  logic [15:0]  ctl_settle,
  input  logic [6:0]   ctl_hangover,
  input  logic [12:0]  ctl_prefix,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,     // chains are stitched in the netlist
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = '0;

  // CORE RESET

  // The pin is registered like every other edge signal. The top drives it one cycle
  // ahead of its own reset, so both levels leave reset in the same cycle.
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  // CONTROL CAPTURE

  logic [11:0] shift;
  logic [23:0] threshold;
  logic [3:0]  rise;
  logic [15:0] settle;
  logic [6:0]  hangover;
  logic [12:0] prefix;

  rib_ctl_capture u_ctl (
    .clk           (core_clk),
    .ctl_shift     (ctl_shift),
    .ctl_threshold (ctl_threshold),
    .ctl_rise      (ctl_rise),
    .ctl_settle    (ctl_settle),
    .ctl_hangover  (ctl_hangover),
    .ctl_prefix    (ctl_prefix),
    .shift         (shift),
    .threshold     (threshold),
    .rise          (rise),
    .settle        (settle),
    .hangover      (hangover),
    .prefix        (prefix)
  );

  // RECEIVE

  logic         word_valid;
  logic         word_ready;
  logic [127:0] word_data;
  logic         word_marker;
  logic         word_fill;
  logic         word_first;
  logic         link_reset;
  logic [15:0]  dropped_count;

  rib_rx_fifo u_fifo (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_marker     (rx_marker),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_marker   (word_marker),
    .word_fill     (word_fill),
    .word_first    (word_first),
    .link_reset    (link_reset),
    .dropped_count (dropped_count)
  );

  logic        pair_valid;
  logic [2:0]  pair_index;
  logic [63:0] pair_data;
  logic        pair_marker;
  logic        pair_fill;
  logic        pair_first;

  rib_frame_align u_align (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .word_valid  (word_valid),
    .word_ready  (word_ready),
    .word_data   (word_data),
    .word_marker (word_marker),
    .word_fill   (word_fill),
    .word_first  (word_first),
    .link_reset  (link_reset),
    .pair_valid  (pair_valid),
    .pair_index  (pair_index),
    .pair_data   (pair_data),
    .pair_marker (pair_marker),
    .pair_fill   (pair_fill),
    .pair_first  (pair_first)
  );

  // DETECTION

  logic        detect_valid;
  logic [2:0]  detect_index;
  logic [1:0]  detect_active;
  logic [31:0] detect_floor0;
  logic [31:0] detect_floor1;

  rib_detector #(
    .NUM_LENGTHS (NUM_LENGTHS)
  ) u_detector (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_index    (pair_index),
    .pair_data     (pair_data),
    .pair_marker   (pair_marker),
    .pair_fill     (pair_fill),
    .pair_first    (pair_first),
    .ctl_shift     (shift),
    .ctl_threshold (threshold),
    .ctl_rise      (rise),
    .ctl_settle    (settle),
    .detect_valid  (detect_valid),
    .detect_index  (detect_index),
    .detect_active (detect_active),
    .detect_floor0 (detect_floor0),
    .detect_floor1 (detect_floor1)
  );

  // DELAY AND MASK

  logic        entry_valid;
  logic [2:0]  entry_index;
  logic [9:0]  entry_instant;
  logic        entry_fill;
  logic        entry_first;
  logic        leave_valid;
  logic [2:0]  leave_index;
  logic [63:0] leave_data;
  logic        leave_marker;
  logic        leave_first;
  logic        leave_restart;
  logic        leave_abandon;
  logic [7:0]  marker_instant;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  detect_instant;  // the floor capture needs only the low byte
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  leave_blank;
  logic        leave_fill;

  rib_delay_line u_delay (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .link_reset     (link_reset),
    .pair_valid     (pair_valid),
    .pair_index     (pair_index),
    .pair_data      (pair_data),
    .pair_marker    (pair_marker),
    .pair_fill      (pair_fill),
    .pair_first     (pair_first),
    .entry_valid    (entry_valid),
    .entry_index    (entry_index),
    .entry_instant  (entry_instant),
    .entry_fill     (entry_fill),
    .entry_first    (entry_first),
    .leave_valid    (leave_valid),
    .leave_index    (leave_index),
    .leave_data     (leave_data),
    .leave_marker   (leave_marker),
    .leave_first    (leave_first),
    .leave_restart  (leave_restart),
    .leave_abandon  (leave_abandon),
    .marker_instant (marker_instant)
  );

  rib_mask u_mask (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .hangover       (hangover),
    .entry_valid    (entry_valid),
    .entry_index    (entry_index),
    .entry_instant  (entry_instant),
    .entry_fill     (entry_fill),
    .entry_first    (entry_first),
    .detect_valid   (detect_valid),
    .detect_index   (detect_index),
    .detect_active  (detect_active),
    .detect_instant (detect_instant),
    .leave_blank    (leave_blank),
    .leave_fill     (leave_fill)
  );

  // OUTPUT

  rib_output u_output (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .prefix         (prefix),
    .leave_valid    (leave_valid),
    .leave_index    (leave_index),
    .leave_data     (leave_data),
    .leave_marker   (leave_marker),
    .leave_first    (leave_first),
    .leave_restart  (leave_restart),
    .leave_abandon  (leave_abandon),
    .leave_blank    (leave_blank),
    .leave_fill     (leave_fill),
    .marker_instant (marker_instant),
    .detect_valid   (detect_valid),
    .detect_index   (detect_index),
    .detect_instant (detect_instant[7:0]),
    .detect_floor0  (detect_floor0),
    .detect_floor1  (detect_floor1),
    .dropped_count  (dropped_count),
    .fft_data       (fft_data),
    .stat_valid     (stat_valid),
    .stat_data      (stat_data),
    .stat_ready     (stat_ready),
    .stat_dropped   (stat_dropped)
  );

endmodule
