  // SHADOW MUTANTS
  // SHADOW 1 holds the fetch clock gate open, as scan_en stuck at 1 on its SE pin does.
  // SHADOW 2 loads both fetch stages only at fetch_age 0, which is not equivalent.
  // SHADOW 3 writes the pair-3 floor without the instant compare.
  // SHADOW 4 writes it at every pair 3, which is not equivalent.
  // A shadow copies only the registers that the change reaches, so the rest of the
  // output block is shared and needs no invariant.

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  logic seen;          // keyed pair 3 written since the close
  logic captured;      // a capture has ended since the reset

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= 1'b0;
      captured <= 1'b0;
    end else begin
      if (close)
        seen <= 1'b0;
      else if (floor_write[3])
        seen <= 1'b1;
      if (floor_write[7])
        captured <= 1'b1;
    end
  end

  assign probe_seen = seen;

  // FETCH GATE
  if (SHADOW == 1 || SHADOW == 2) begin : g_fetch
    logic        load;
    logic [3:0]  antenna;
    logic [12:0] count;
    logic [12:0] blank;
    logic [44:0] power;
    logic [31:0] floor;
    logic [5:0]  power_exp;
    logic [5:0]  floor_exp;
    logic [65:0] next;
    logic [65:0] stat;
    logic        stage_equal;

    assign load = SHADOW == 1 ? 1'b1 : fetch_age == 2'd0;

    always_ff @(posedge clk) begin
      if (load) begin
        antenna <= fetch_index;
        count <= hold_count[fetch_index[3:1]][fetch_index[0]];
        blank <= hold_blank[fetch_index[3:1]][fetch_index[0]];
        power <= pick_power;
        floor <= pick_floor;
        power_exp <= exponent_of(pick_power);
        floor_exp <= exponent_of(45'(pick_floor));
      end
    end

    always_ff @(posedge clk) begin
      if (load)
        next <= {antenna, count, blank, power_exp, mantissa_of(power, power_exp),
                 floor_exp, mantissa_of(45'(floor), floor_exp)};
      if (load_record)
        stat <= next;
    end

    assign stage_equal = antenna == fetch_antenna && count == fetch_count && blank == fetch_blank
                         && power == fetch_power && floor == fetch_floor
                         && power_exp == power_exponent && floor_exp == floor_exponent;

    // Free inputs from a reset on
    always_comb begin
      if (!started)
        assume (!rst_n);
      if (started) begin
        assert (stat == stat_data);
        assert (fetch_age != 2'd3);
        assert (!sums_wait || close_wait);
        assert (!floor_armed || close_wait);
        assert (!close_wait || (!stat_valid && !offer_pending));
        if (!close_wait && fetch_age != 2'd0)
          assert (stage_equal && !tally[0].close && !tally[1].close && !tally[2].close);
        if (!close_wait && fetch_age == 2'd2)
          assert (next == next_record && !tally[3].close);
      end
    end
  end

  // PAIR-3 FLOOR
  // Only the floor fields of the record depend on it.
  if (SHADOW == 3 || SHADOW == 4) begin : g_floor3
    logic        write;
    logic [31:0] pair_floor [2];
    logic [31:0] pick;
    logic [31:0] floor;
    logic [5:0]  floor_exp;
    logic [17:0] next;
    logic [17:0] stat;

    assign write = SHADOW == 3 ? floor_armed && detect_valid && detect_index == 3'd3
                               : detect_valid && detect_index == 3'd3;

    always_ff @(posedge clk) begin
      if (write) begin
        pair_floor[0] <= detect_floor0;
        pair_floor[1] <= detect_floor1;
      end
    end

    assign pick = fetch_index[3:1] == 3'd3 ? pair_floor[fetch_index[0]] : pick_floor;

    always_ff @(posedge clk) begin
      if (!record_ready) begin
        floor <= pick;
        floor_exp <= exponent_of(45'(pick));
        next <= {floor_exp, mantissa_of(45'(floor), floor_exp)};
      end
      if (load_record)
        stat <= next;
    end

    // Inside floor_env, which orders the pairs
    always_comb begin
      if (started) begin
        assert (stat == stat_data[17:0]);
        assert (fetch_age != 2'd3);
        assert (!floor_armed || close_wait);
        assert (!close_wait || (!stat_valid && !offer_pending));
        if (!captured)
          assert (!stat_valid && !offer_pending && (!close_wait || floor_armed));
        if ((captured && !floor_armed) || (floor_armed && seen))
          assert (pair_floor == hold_floor[3]);
        if (captured && !close_wait && fetch_age != 2'd0)
          assert (floor == fetch_floor && floor_exp == floor_exponent);
        if (captured && !close_wait && fetch_age == 2'd2)
          assert (next == next_record[17:0]);
      end
    end
  end
