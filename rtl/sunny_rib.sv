// Sunny-RIB top level over four blanking partitions.
module sunny_rib (
  input  logic         core_clk,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         cfg_rst_n,
  input  logic [127:0] rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_marker,
  input  logic [127:0] rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_marker,
  input  logic [127:0] rx2_data,
  input  logic         rx2_valid,
  input  logic         rx2_marker,
  input  logic [127:0] rx3_data,
  input  logic         rx3_valid,
  input  logic         rx3_marker,
  output logic [71:0]  fft0_data,
  output logic [71:0]  fft1_data,
  output logic [71:0]  fft2_data,
  output logic [71:0]  fft3_data,
  output logic         eq_valid,
  input  logic         eq_ready,
  output logic [127:0] eq_data,
  output logic [4:0]   eq_symbol,
  output logic [3:0]   eq_group,
  input  logic [127:0] llr_in_tdata,
  input  logic         llr_in_tvalid,
  output logic         llr_in_tready,
  input  logic         llr_in_tlast,
  input  logic [4:0]   llr_in_tuser,
  output logic [127:0] llr_out_tdata,
  output logic         llr_out_tvalid,
  input  logic         llr_out_tready,
  output logic         llr_out_tlast,
  output logic [4:0]   llr_out_tuser,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,     // top chains are stitched in the netlist
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out
);

  // RESETS

  logic core_reset_early_n;
  logic core_reset_n;
  logic cfg_reset_n;

  rib_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .rst_n_early (core_reset_early_n),
    .rst_n       (core_reset_n)
  );

  // The early copy of the cfg reset has no use
  /* verilator lint_off PINCONNECTEMPTY */
  rib_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .rst_n_in    (cfg_rst_n),
    .rst_n_early (),
    .rst_n       (cfg_reset_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // PARTITIONS

  logic [3:0]       stat_valid;
  logic [263:0]     stat_data;
  logic [3:0]       stat_ready;
  logic [63:0]      stat_dropped;
  logic [11:0]      ctl_shift;
  logic [23:0]      ctl_threshold;
  logic [3:0]       ctl_rise;
  logic [15:0]      ctl_settle;
  logic [6:0]       ctl_hangover;
  logic [12:0]      ctl_prefix;

  rib_blanker u_blanker0 (
    .core_clk      (core_clk),
    .rx_clk        (rx_clk0),
    .core_rst_n    (core_reset_early_n),
    .rx_rst_n      (rx_rst_n0),
    .rx_data       (rx0_data),
    .rx_valid      (rx0_valid),
    .rx_marker     (rx0_marker),
    .fft_data      (fft0_data),
    .stat_valid    (stat_valid[0]),
    .stat_data     (stat_data[65:0]),
    .stat_ready    (stat_ready[0]),
    .stat_dropped  (stat_dropped[15:0]),
    .ctl_shift     (ctl_shift),
    .ctl_threshold (ctl_threshold),
    .ctl_rise      (ctl_rise),
    .ctl_settle    (ctl_settle),
    .ctl_hangover  (ctl_hangover),
    .ctl_prefix    (ctl_prefix),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  rib_blanker u_blanker1 (
    .core_clk      (core_clk),
    .rx_clk        (rx_clk1),
    .core_rst_n    (core_reset_early_n),
    .rx_rst_n      (rx_rst_n1),
    .rx_data       (rx1_data),
    .rx_valid      (rx1_valid),
    .rx_marker     (rx1_marker),
    .fft_data      (fft1_data),
    .stat_valid    (stat_valid[1]),
    .stat_data     (stat_data[131:66]),
    .stat_ready    (stat_ready[1]),
    .stat_dropped  (stat_dropped[31:16]),
    .ctl_shift     (ctl_shift),
    .ctl_threshold (ctl_threshold),
    .ctl_rise      (ctl_rise),
    .ctl_settle    (ctl_settle),
    .ctl_hangover  (ctl_hangover),
    .ctl_prefix    (ctl_prefix),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  rib_blanker u_blanker2 (
    .core_clk      (core_clk),
    .rx_clk        (rx_clk2),
    .core_rst_n    (core_reset_early_n),
    .rx_rst_n      (rx_rst_n2),
    .rx_data       (rx2_data),
    .rx_valid      (rx2_valid),
    .rx_marker     (rx2_marker),
    .fft_data      (fft2_data),
    .stat_valid    (stat_valid[2]),
    .stat_data     (stat_data[197:132]),
    .stat_ready    (stat_ready[2]),
    .stat_dropped  (stat_dropped[47:32]),
    .ctl_shift     (ctl_shift),
    .ctl_threshold (ctl_threshold),
    .ctl_rise      (ctl_rise),
    .ctl_settle    (ctl_settle),
    .ctl_hangover  (ctl_hangover),
    .ctl_prefix    (ctl_prefix),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  rib_blanker u_blanker3 (
    .core_clk      (core_clk),
    .rx_clk        (rx_clk3),
    .core_rst_n    (core_reset_early_n),
    .rx_rst_n      (rx_rst_n3),
    .rx_data       (rx3_data),
    .rx_valid      (rx3_valid),
    .rx_marker     (rx3_marker),
    .fft_data      (fft3_data),
    .stat_valid    (stat_valid[3]),
    .stat_data     (stat_data[263:198]),
    .stat_ready    (stat_ready[3]),
    .stat_dropped  (stat_dropped[63:48]),
    .ctl_shift     (ctl_shift),
    .ctl_threshold (ctl_threshold),
    .ctl_rise      (ctl_rise),
    .ctl_settle    (ctl_settle),
    .ctl_hangover  (ctl_hangover),
    .ctl_prefix    (ctl_prefix),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The flow stitches the three top chains
  assign scan_out[18:16] = '0;

  // FACTORS

  logic [9:0]  collect_window;
  logic [1:0]  collect_lead;
  logic [12:0] prefix_normal;
  logic [12:0] prefix_long;
  logic [13:0] long_positions;
  logic        table_write;
  logic [4:0]  table_tag;
  logic [15:0] table_value;
  logic        table_drop;
  logic [4:0]  drop_tag;
  logic        drop_event;
  logic [2:0]  missing_event;

  rib_factor_unit u_factor_unit (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .stat_valid     (stat_valid),
    .stat_data      (stat_data),
    .stat_ready     (stat_ready),
    .collect_window (collect_window),
    .collect_lead   (collect_lead),
    .prefix_normal  (prefix_normal),
    .prefix_long    (prefix_long),
    .long_positions (long_positions),
    .ctl_prefix     (ctl_prefix),
    .eq_valid       (eq_valid),
    .eq_ready       (eq_ready),
    .eq_data        (eq_data),
    .eq_symbol      (eq_symbol),
    .eq_group       (eq_group),
    .table_write    (table_write),
    .table_tag      (table_tag),
    .table_value    (table_value),
    .table_drop     (table_drop),
    .drop_tag       (drop_tag),
    .drop_event     (drop_event),
    .missing_event  (missing_event)
  );

  // LLR SCALING

  logic unscaled_event;

  rib_llr_scaler u_llr_scaler (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .rst_n_early    (core_reset_early_n),
    .scan_en        (scan_en),
    .table_write    (table_write),
    .table_tag      (table_tag),
    .table_value    (table_value),
    .table_drop     (table_drop),
    .drop_tag       (drop_tag),
    .llr_in_tdata   (llr_in_tdata),
    .llr_in_tvalid  (llr_in_tvalid),
    .llr_in_tready  (llr_in_tready),
    .llr_in_tlast   (llr_in_tlast),
    .llr_in_tuser   (llr_in_tuser),
    .llr_out_tdata  (llr_out_tdata),
    .llr_out_tvalid (llr_out_tvalid),
    .llr_out_tready (llr_out_tready),
    .llr_out_tlast  (llr_out_tlast),
    .llr_out_tuser  (llr_out_tuser),
    .unscaled_event (unscaled_event)
  );

  // REGISTERS

  rib_reg_block u_reg_block (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_reset_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .drop_event     (drop_event),
    .missing_event  (missing_event),
    .unscaled_event (unscaled_event),
    .stat_dropped   (stat_dropped),
    .ctl_shift      (ctl_shift),
    .ctl_threshold  (ctl_threshold),
    .ctl_rise       (ctl_rise),
    .ctl_settle     (ctl_settle),
    .ctl_hangover   (ctl_hangover),
    .prefix_normal  (prefix_normal),
    .prefix_long    (prefix_long),
    .long_positions (long_positions),
    .collect_window (collect_window),
    .collect_lead   (collect_lead)
  );

endmodule
