module floor_env #(parameter int CHECK_PAIR = 1, parameter int SHADOW = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid_in,
  input  logic        pair_marker_in,
  input  logic        pair_first_in,
  input  logic        pair_fill,
  input  logic        link_reset,
  input  logic [1:0]  detect_active,
  input  logic [31:0] detect_floor0,
  input  logic [31:0] detect_floor1,
  input  logic [12:0] prefix,
  input  logic [6:0]  hangover,
  input  logic        stat_ready,
  input  logic [15:0] dropped_count
);
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  // PAIR SOURCE
  logic [2:0] index;
  logic       pair_valid;
  logic       pair_marker;
  logic       pair_first;
  logic       need_first;

  assign pair_valid = pair_valid_in && rst_n;
  assign pair_marker = pair_marker_in && index == 3'd0;
  assign pair_first = pair_first_in && pair_marker;

  always_ff @(posedge clk) begin
    if (!rst_n)
      index <= '0;
    else if (pair_valid)
      index <= index + 3'd1;
  end

  // After a core reset, and after a link reset once its frame is filled, the next pair
  // is the restart marker.
  always_ff @(posedge clk) begin
    if (!rst_n || link_reset)
      need_first <= 1'b1;
    else if (pair_valid && index == 3'd0)
      need_first <= 1'b0;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (pair_valid && index == 3'd0 && need_first)
      assume (pair_first);
  end

  // DETECTOR LATENCY
  logic [9:1]       valid_pipe;
  logic [9:1][2:0]  index_pipe;
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[8:1], pair_valid};
  end
  always_ff @(posedge clk) index_pipe <= {index_pipe[8:1], index};

  logic detect_valid;
  logic [2:0] detect_index;
  assign detect_valid = valid_pipe[9];
  assign detect_index = index_pipe[9];

  // DELAY LINE AND MASK
  logic        entry_valid, entry_fill, entry_first;
  logic [2:0]  entry_index;
  logic [9:0]  entry_instant;
  logic        leave_valid, leave_marker, leave_first, leave_restart, leave_abandon, leave_fill;
  logic [2:0]  leave_index;
  logic [63:0] leave_data;
  logic [7:0]  marker_instant;
  logic [9:0]  detect_instant;
  logic [1:0]  leave_blank;
  logic [9:0]  line_instant;
  logic        armed;
  logic [7:0]  key;
  logic        key_seen;

  rib_delay_line_f u_delay (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .link_reset(link_reset),
    .pair_valid(pair_valid), .pair_index(index), .pair_data(64'd0), .pair_marker(pair_marker),
    .pair_fill(pair_fill), .pair_first(pair_first),
    .entry_valid(entry_valid), .entry_index(entry_index), .entry_instant(entry_instant),
    .entry_fill(entry_fill), .entry_first(entry_first),
    .leave_valid(leave_valid), .leave_index(leave_index), .leave_data(leave_data),
    .leave_marker(leave_marker), .leave_first(leave_first), .leave_restart(leave_restart),
    .leave_abandon(leave_abandon), .marker_instant(marker_instant), .probe_instant(line_instant));

  rib_mask_f u_mask (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .hangover(hangover),
    .entry_valid(entry_valid), .entry_index(entry_index), .entry_instant(entry_instant),
    .entry_fill(entry_fill), .entry_first(entry_first),
    .detect_valid(detect_valid), .detect_index(detect_index), .detect_active(detect_active),
    .detect_instant(detect_instant), .leave_blank(leave_blank), .leave_fill(leave_fill),
    .probe_tail_valid(), .probe_head_valid(), .probe_begun(), .probe_ends(), .probe_pulse());

  logic [71:0] fft_data;
  logic        stat_valid;
  logic [65:0] stat_data;
  logic [15:0] stat_dropped;

  rib_output_f #(.CHECK_PAIR(CHECK_PAIR), .SHADOW(SHADOW)) u_output (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .prefix(prefix),
    .leave_valid(leave_valid), .leave_index(leave_index), .leave_data(leave_data),
    .leave_marker(leave_marker), .leave_first(leave_first), .leave_restart(leave_restart),
    .leave_abandon(leave_abandon), .leave_blank(leave_blank), .leave_fill(leave_fill),
    .marker_instant(marker_instant), .detect_valid(detect_valid), .detect_index(detect_index),
    .detect_instant(detect_instant[7:0]), .detect_floor0(detect_floor0), .detect_floor1(detect_floor1),
    .dropped_count(dropped_count), .fft_data(fft_data), .stat_valid(stat_valid), .stat_data(stat_data),
    .stat_ready(stat_ready), .stat_dropped(stat_dropped), .probe_armed(armed), .probe_key(key),
    .probe_seen(key_seen));

  // INDUCTIVE INVARIANTS
  // inst[k] is the instant of the pair at detector stage k: the detector's count plus the
  // pair-7 entries ahead of it.
  logic [9:0] inst [10];
  logic [3:0] seen [10];      // valid stages from 1 to k
  logic [2:0] upcoming;       // index of the next pair out of the detector
  always_comb begin
    inst[9] = detect_instant;
    for (int k = 8; k >= 1; k--)
      inst[k] = inst[k + 1] + 10'(valid_pipe[k + 1] && index_pipe[k + 1] == 3'd7);
    inst[0] = inst[1] + 10'(valid_pipe[1] && index_pipe[1] == 3'd7);
    seen[0] = '0;
    for (int k = 1; k <= 9; k++)
      seen[k] = seen[k - 1] + 4'(valid_pipe[k]);
    upcoming = index - 3'(seen[9]);
  end

  always_comb begin
    if (started && rst_n) begin
      assert (inst[0] == line_instant);
      for (int k = 1; k <= 9; k++) begin
        if (valid_pipe[k])
          assert (index_pipe[k] == index - 3'(seen[k]));
        if (SHADOW == 0 && armed && valid_pipe[k] && inst[k][7:0] == key - 8'd1)
          assert (index_pipe[k] > 3'(CHECK_PAIR));
      end
      if (armed)
        assert ((key == inst[9][7:0] || key == inst[9][7:0] + 8'd1)
                && 8'(line_instant[7:0] - key) <= 8'd2
                && (line_instant[7:0] != key || index != 3'd0));
      assert (entry_valid == valid_pipe[1] && leave_valid == valid_pipe[2]);
      if (entry_valid)
        assert (entry_index == index_pipe[1]);
      if (leave_valid)
        assert (leave_index == index_pipe[2]);
      if (leave_valid && leave_marker)
        assert (leave_index == 3'd0 && marker_instant == inst[2][7:0]);

      // Pair 3 of the keyed instant comes out after the arming and before its pair 7.
      if (SHADOW == 3 || SHADOW == 4) begin
        if (armed && !key_seen)
          assert (key == inst[9][7:0] + 8'd1 || (key == inst[9][7:0] && upcoming <= 3'd3));
        if (armed && key_seen)
          assert (key == inst[9][7:0] && upcoming >= 3'd4);
      end
    end
  end
endmodule
