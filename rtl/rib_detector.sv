// Averages, noise floor, settling and pulse detection for each antenna pair.
module rib_detector #(
  parameter int NUM_LENGTHS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [2:0]  pair_index,
  input  logic [63:0] pair_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        pair_marker,    // not needed for detection
  input  logic [11:0] ctl_shift,      // fields above NUM_LENGTHS unused
  input  logic [23:0] ctl_threshold,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pair_fill,
  input  logic        pair_first,
  input  logic [3:0]  ctl_rise,
  input  logic [15:0] ctl_settle,
  output logic        detect_valid,
  output logic [2:0]  detect_index,
  output logic [1:0]  detect_active,
  output logic [31:0] detect_floor0,
  output logic [31:0] detect_floor1
);

  localparam int DETECT_LATENCY = 9;
  localparam int LAST = NUM_LENGTHS - 1;

  // Stage numbers below count cycles from the pair input. The state of a
  // pair is read at stage 2, and the updated state enters the chain at
  // stage 9, which is also the output.
  localparam int READ = 2;
  localparam int PUSH = DETECT_LATENCY - 1;

  // PAIR FLAGS

  logic                           restart_instant;
  logic                           clear_pair;
  logic [DETECT_LATENCY:1]        valid_pipe;
  logic [DETECT_LATENCY:1][2:0]   index_pipe;
  logic [PUSH-1:1]                fill_pipe;
  logic [READ:1]                  clear_pipe;

  // Every pair of the instant that starts with pair_first reads a cleared
  // state, which restarts the averages, floor and settling of all antennas.
  assign clear_pair = pair_first || (restart_instant && pair_index != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_instant <= 1'b0;
      valid_pipe <= '0;
    end else begin
      if (pair_valid)
        restart_instant <= clear_pair;
      valid_pipe <= {valid_pipe[DETECT_LATENCY-1:1], pair_valid};
    end
  end

  always_ff @(posedge clk) begin
    index_pipe <= {index_pipe[DETECT_LATENCY-1:1], pair_index};
    fill_pipe <= {fill_pipe[PUSH-2:1], pair_fill};
    clear_pipe <= {clear_pipe[READ-1:1], clear_pair};
  end

  // POWER

  logic [1:0][31:0] power;

  rib_power u_power (
    .clk         (clk),
    .sample_pair (pair_data),
    .power0      (power[0]),
    .power1      (power[1])
  );

  // CHAIN CONTROL

  // The chain advances when an updated state is pushed, so pairs still in
  // the pipeline have no entry yet. The state of an arriving pair therefore
  // sits at chain stage 7 minus the number of pairs in flight, which this
  // one-hot select follows.
  logic       chain_clk;
  logic [7:1] read_select;

  rib_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (valid_pipe[PUSH]),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_select <= 7'b1000000;
    else if (valid_pipe[READ] && !valid_pipe[PUSH])
      read_select <= read_select >> 1;
    else if (!valid_pipe[READ] && valid_pipe[PUSH])
      read_select <= read_select << 1;
  end

  // PER-ANTENNA PIPELINE

  logic [1:0]       active;
  logic [1:0][31:0] floor_out;

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    logic [7:0][LAST:0][31:0]  chain_average;
    logic [7:0][31:0]          chain_floor;
    logic [7:0][15:0]          chain_count;    // settling samples so far

    logic [LAST:0][31:0]       read_average;
    logic [31:0]               read_floor;
    logic [15:0]               read_count;

    logic [LAST:0][31:0]       average3;
    logic [31:0]               floor3;
    logic [15:0]               count3;

    logic [LAST:0][32:0]       difference4;
    logic [LAST:0][31:0]       average4;
    logic [31:0]               floor4;
    logic [15:0]               count4;
    logic                      settling4;

    logic [LAST:0][32:0]       step5;
    logic [LAST:0][31:0]       average5;
    logic [LAST:0][35:0]       product_low5;
    logic [LAST:0][35:0]       product_high5;
    logic [31:0]               floor5;
    logic [15:0]               count5;
    logic                      settling5;

    logic [LAST:0][31:0]       average6;
    logic [LAST:0][39:0]       product6;
    logic [31:0]               floor6;
    logic [15:0]               count6;
    logic                      settling6;

    logic [LAST:0][31:0]       average7;
    logic [LAST:0]             exceed7;
    logic [31:0]               gap7;
    logic                      below7;
    logic [31:0]               floor7;
    logic [15:0]               count7;
    logic                      settling7;

    logic [LAST:0][31:0]       average8;
    logic [31:0]               rise8;
    logic                      follow8;
    logic                      active8;
    logic [31:0]               floor8;
    logic [15:0]               count8;

    logic [31:0]               rise;
    logic [31:0]               floor_next;

    // STATE READ
    always_comb begin
      read_average = '0;
      read_floor = '0;
      read_count = '0;
      for (int j = 1; j < 8; j++) begin
        if (read_select[j]) begin
          read_average |= chain_average[j];
          read_floor |= chain_floor[j];
          read_count |= chain_count[j];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear_pipe[READ]) begin
        average3 <= '0;
        floor3 <= '0;
        count3 <= '0;
      end else begin
        average3 <= read_average;
        floor3 <= read_floor;
        count3 <= read_count;
      end
    end

    // DIFFERENCE AND SETTLING
    always_ff @(posedge clk) begin
      for (int k = 0; k < NUM_LENGTHS; k++)
        difference4[k] <= {1'b0, power[a]} - {1'b0, average3[k]};
      average4 <= average3;
      floor4 <= floor3;
      settling4 <= count3 < ctl_settle;
      if (fill_pipe[3] || count3 >= ctl_settle)
        count4 <= count3;
      else
        count4 <= count3 + 16'd1;
    end

    // SHIFT AND THRESHOLD PRODUCTS
    always_ff @(posedge clk) begin
      for (int k = 0; k < NUM_LENGTHS; k++) begin
        if (fill_pipe[4])
          step5[k] <= '0;
        else
          step5[k] <= $signed(difference4[k]) >>> ctl_shift[4*k +: 4];
        product_low5[k] <= 36'(floor4) * 36'(ctl_threshold[8*k +: 4]);
        product_high5[k] <= 36'(floor4) * 36'(ctl_threshold[8*k+4 +: 4]);
      end
      average5 <= average4;
      floor5 <= floor4;
      count5 <= count4;
      settling5 <= settling4;
    end

    // NEW AVERAGES
    always_ff @(posedge clk) begin
      for (int k = 0; k < NUM_LENGTHS; k++) begin
        average6[k] <= 32'({1'b0, average5[k]} + step5[k]);
        product6[k] <= {4'b0, product_low5[k]} + {product_high5[k], 4'b0};
      end
      floor6 <= floor5;
      count6 <= count5;
      settling6 <= settling5;
    end

    // FLOOR GAP AND DETECTION COMPARES
    always_ff @(posedge clk) begin
      for (int k = 0; k < NUM_LENGTHS; k++)
        exceed7[k] <= {4'b0, average6[k], 4'b0} > product6[k];
      gap7 <= average6[LAST] - floor6;
      below7 <= average6[LAST] <= floor6;
      average7 <= average6;
      floor7 <= floor6;
      count7 <= count6;
      settling7 <= settling6;
    end

    // FLOOR RISE
    assign rise = gap7 >> ctl_rise;

    always_ff @(posedge clk) begin
      if (fill_pipe[7])
        rise8 <= '0;
      else if (rise == '0)
        rise8 <= 32'd1;
      else
        rise8 <= rise;
      follow8 <= !fill_pipe[7] && (settling7 || below7);
      active8 <= !fill_pipe[7] && !settling7 && |exceed7;
      average8 <= average7;
      floor8 <= floor7;
      count8 <= count7;
    end

    // NEW FLOOR AND CHAIN
    assign floor_next = follow8 ? average8[LAST] : floor8 + rise8;

    always_ff @(posedge chain_clk) begin
      chain_average <= {chain_average[6:0], average8};
      chain_floor <= {chain_floor[6:0], floor_next};
      chain_count <= {chain_count[6:0], count8};
    end

    assign floor_out[a] = chain_floor[0];

    always_ff @(posedge clk) begin
      active[a] <= active8;
    end
  end

  // OUTPUTS

  assign detect_valid = valid_pipe[DETECT_LATENCY];
  assign detect_index = index_pipe[DETECT_LATENCY];
  assign detect_active = active;
  assign detect_floor0 = floor_out[0];
  assign detect_floor1 = floor_out[1];

endmodule
