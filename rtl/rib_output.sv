// Zeroing, FFT words, symbol statistics and the record port.
module rib_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [12:0] prefix,
  input  logic        leave_valid,
  input  logic [2:0]  leave_index,
  input  logic [63:0] leave_data,
  input  logic        leave_marker,
  input  logic        leave_first,
  input  logic        leave_restart,
  input  logic        leave_abandon,
  input  logic [1:0]  leave_blank,
  input  logic        leave_fill,
  input  logic [7:0]  marker_instant,
  input  logic        detect_valid,
  input  logic [2:0]  detect_index,
  input  logic [7:0]  detect_instant,
  input  logic [31:0] detect_floor0,
  input  logic [31:0] detect_floor1,
  input  logic [15:0] dropped_count,
  output logic [71:0] fft_data,
  output logic        stat_valid,
  output logic [65:0] stat_data,
  input  logic        stat_ready,
  output logic [15:0] stat_dropped
);

  function automatic logic [5:0] exponent_of(input logic [44:0] value);
    exponent_of = '0;
    for (int k = 12; k < 45; k++) begin
      if (value[k])
        exponent_of = 6'(k - 11);
    end
  endfunction

  function automatic logic [11:0] mantissa_of(input logic [44:0] value, input logic [5:0] exponent);
    return 12'(value >> exponent);
  endfunction

  // FLUSH AND SYMBOL STATE

  logic        streaming;
  logic        gathering;
  logic        restart_leaves;
  logic        halt;
  logic        word_valid;
  logic        gather;
  logic        close;
  logic [12:0] symbol_instant;   // index within the symbol, saturating
  logic [12:0] current_instant;

  assign restart_leaves = leave_marker && leave_first;
  assign halt = leave_restart || leave_abandon;
  assign word_valid = leave_valid && !leave_restart && (streaming || restart_leaves);
  assign gather = leave_valid && !halt && (gathering || restart_leaves);
  assign close = leave_valid && !halt && gathering && leave_marker && !leave_first;
  assign current_instant = leave_marker ? 13'd0 : symbol_instant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      gathering <= 1'b0;
    end else if (leave_valid) begin
      streaming <= word_valid;
      gathering <= gather;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      symbol_instant <= '0;
    else if (leave_valid && leave_marker)
      symbol_instant <= '0;
    else if (leave_valid && leave_index == 3'd7 && symbol_instant != 13'h1FFF)
      symbol_instant <= symbol_instant + 13'd1;
  end

  // FFT WORD

  logic [31:0] sample0;
  logic [31:0] sample1;

  assign sample0 = leave_blank[0] ? '0 : leave_data[31:0];
  assign sample1 = leave_blank[1] ? '0 : leave_data[63:32];

  always_ff @(posedge clk) begin
    if (rst_n && word_valid)
      fft_data <= {1'b1, leave_fill, leave_marker, leave_blank, leave_index, sample1, sample0};
    else
      fft_data <= '0;
  end

  // SAMPLE POWER

  typedef struct packed {
    logic       gather;
    logic [2:0] index;
    logic       window;
    logic [1:0] blank;
    logic       start;
    logic       close;
  } tally_t;

  tally_t      tally [4];        // aligned with the fft_data register, then the power stages
  logic [31:0] power0;
  logic [31:0] power1;

  // Blanked samples are already zero here, so their power adds nothing.
  rib_power u_power (
    .clk         (clk),
    .sample_pair (fft_data[63:0]),
    .power0      (power0),
    .power1      (power1)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++)
        tally[stage] <= '0;
    end else begin
      tally[0] <= '{
        gather: gather,
        index:  leave_index,
        window: current_instant >= prefix,
        blank:  leave_blank,
        start:  leave_marker || symbol_instant == 13'd0,
        close:  close
      };
      for (int stage = 1; stage < 4; stage++)
        tally[stage] <= tally[stage-1];
    end
  end

  // ACCUMULATORS

  logic [12:0] window_count [8][2];
  logic [12:0] blank_count [8][2];
  logic [44:0] power_sum [8][2];
  logic        read_clk;
  logic [12:0] read_count [2];
  logic [12:0] read_blank [2];
  logic [44:0] read_power [2];
  logic [12:0] new_count [2];
  logic [12:0] new_blank [2];
  logic [44:0] new_power [2];
  logic [31:0] window_power [2];

  // The pair's accumulators are read a cycle ahead of the add, since the
  // same pair index comes back no sooner than eight cycles later.
  rib_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (tally[2].gather),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int k = 0; k < 2; k++) begin
      read_count[k] <= tally[2].start ? '0 : window_count[tally[2].index][k];
      read_blank[k] <= tally[2].start ? '0 : blank_count[tally[2].index][k];
      read_power[k] <= tally[2].start ? '0 : power_sum[tally[2].index][k];
    end
  end

  assign window_power[0] = tally[3].window ? power0 : '0;
  assign window_power[1] = tally[3].window ? power1 : '0;

  for (genvar k = 0; k < 2; k++) begin : g_add
    logic [13:0] count_step;
    logic [13:0] blank_step;

    assign count_step = {1'b0, read_count[k]} + 14'(tally[3].window);
    assign blank_step = {1'b0, read_blank[k]} + 14'(tally[3].window && tally[3].blank[k]);
    assign new_count[k] = count_step[13] ? 13'h1FFF : count_step[12:0];
    assign new_blank[k] = blank_step[13] ? 13'h1FFF : blank_step[12:0];
    assign new_power[k] = read_power[k] + 45'(window_power[k]);
  end

  for (genvar pair = 0; pair < 8; pair++) begin : g_accumulator
    logic        pair_clk;
    logic [12:0] pair_count [2];
    logic [12:0] pair_blank [2];
    logic [44:0] pair_power [2];

    rib_clock_gate u_gate (
      .clk       (clk),
      .enable    (tally[3].gather && tally[3].index == 3'(pair)),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_count <= new_count;
      pair_blank <= new_blank;
      pair_power <= new_power;
    end

    assign window_count[pair] = pair_count;
    assign blank_count[pair] = pair_blank;
    assign power_sum[pair] = pair_power;
  end

  // HOLDING SET

  // The set is loaded as pair 0 of the closing marker writes its first sum,
  // so every other pair has already written its last one.
  logic        hold_clk;
  logic [12:0] hold_count [8][2];
  logic [12:0] hold_blank [8][2];
  logic [44:0] hold_power [8][2];
  logic [31:0] hold_floor [8][2];

  rib_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (tally[3].close),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_count <= window_count;
    hold_blank <= blank_count;
    hold_power <= power_sum;
  end

  // FLOOR CAPTURE

  // The floors come from the detector for each pair of the instant that
  // pushes the marker out, matched by its instant number. The arming
  // register needs the detector latency to be at least three cycles.
  logic       floor_armed;
  logic [7:0] floor_key;
  logic [7:0] floor_write;

  for (genvar pair = 0; pair < 8; pair++) begin : g_floor
    logic        floor_clk;
    logic [31:0] pair_floor [2];

    assign floor_write[pair] = floor_armed && detect_valid && detect_index == 3'(pair) && detect_instant == floor_key;

    rib_clock_gate u_gate (
      .clk       (clk),
      .enable    (floor_write[pair]),
      .scan_en   (scan_en),
      .gated_clk (floor_clk)
    );

    always_ff @(posedge floor_clk) begin
      pair_floor[0] <= detect_floor0;
      pair_floor[1] <= detect_floor1;
    end

    assign hold_floor[pair] = pair_floor;
  end

  always_ff @(posedge clk) begin
    if (close)
      floor_key <= marker_instant;
  end

  // CLOSE

  logic close_wait;
  logic sums_wait;
  logic close_done;

  assign close_done = close_wait && !sums_wait && !floor_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_wait <= 1'b0;
      sums_wait <= 1'b0;
      floor_armed <= 1'b0;
    end else if (close) begin
      close_wait <= 1'b1;
      sums_wait <= 1'b1;
      floor_armed <= 1'b1;
    end else begin
      if (close_done)
        close_wait <= 1'b0;
      if (tally[3].close)
        sums_wait <= 1'b0;
      if (floor_write[7])
        floor_armed <= 1'b0;
    end
  end

  // RECORD FETCH

  logic [3:0]  fetch_index;
  logic [1:0]  fetch_age;
  logic        record_ready;
  logic        fetch_clk;
  logic [44:0] pick_power;
  logic [31:0] pick_floor;
  logic [3:0]  fetch_antenna;
  logic [12:0] fetch_count;
  logic [12:0] fetch_blank;
  logic [44:0] fetch_power;
  logic [31:0] fetch_floor;
  logic [5:0]  power_exponent;
  logic [5:0]  floor_exponent;
  logic [65:0] next_record;

  assign record_ready = fetch_age == 2'd2;
  assign pick_power = hold_power[fetch_index[3:1]][fetch_index[0]];
  assign pick_floor = hold_floor[fetch_index[3:1]][fetch_index[0]];

  rib_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (!record_ready),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  // Exponents in the first stage, mantissa shifts in the second
  always_ff @(posedge fetch_clk) begin
    fetch_antenna <= fetch_index;
    fetch_count <= hold_count[fetch_index[3:1]][fetch_index[0]];
    fetch_blank <= hold_blank[fetch_index[3:1]][fetch_index[0]];
    fetch_power <= pick_power;
    fetch_floor <= pick_floor;
    power_exponent <= exponent_of(pick_power);
    floor_exponent <= exponent_of(45'(pick_floor));
  end

  always_ff @(posedge fetch_clk) begin
    next_record <= {
      fetch_antenna,
      fetch_count,
      fetch_blank,
      power_exponent,
      mantissa_of(fetch_power, power_exponent),
      floor_exponent,
      mantissa_of(45'(fetch_floor), floor_exponent)
    };
  end

  // RECORD PORT

  logic ready_seen;
  logic take;
  logic offer_pending;
  logic want_record;
  logic load_record;

  assign take = ready_seen && stat_valid;
  assign want_record = offer_pending || (take && stat_data[65:62] != 4'd15);
  assign load_record = want_record && record_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_seen <= 1'b0;
    else
      ready_seen <= stat_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      offer_pending <= 1'b0;
    end else if (close) begin
      stat_valid <= 1'b0;
      offer_pending <= 1'b0;
    end else if (close_done) begin
      offer_pending <= 1'b1;
    end else begin
      if (load_record)
        stat_valid <= 1'b1;
      else if (take)
        stat_valid <= 1'b0;
      offer_pending <= want_record && !record_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_age <= '0;
    end else if (close_done || load_record) begin
      fetch_index <= close_done ? 4'd0 : fetch_index + 4'd1;
      fetch_age <= '0;
    end else if (!record_ready) begin
      fetch_age <= fetch_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_record)
      stat_data <= next_record;
  end

  always_ff @(posedge clk) begin
    stat_dropped <= dropped_count;
  end

endmodule
