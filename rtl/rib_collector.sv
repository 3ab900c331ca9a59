// Collection windows, symbol tags, missing partitions and the combined factor.
module rib_collector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  close,
  input  logic [3:0]  divider_done,
  input  logic [79:0] reciprocal_sum,   // partition p at [20p+19:20p]
  input  logic [9:0]  collect_window,
  input  logic [1:0]  collect_lead,
  input  logic [12:0] prefix_normal,
  input  logic [12:0] prefix_long,
  input  logic [13:0] long_positions,
  output logic [12:0] ctl_prefix,
  input  logic [27:0] unread,
  output logic        assign_valid,
  output logic [4:0]  assign_tag,
  output logic [4:0]  symbol_tag,
  output logic [3:0]  part_store,
  output logic [3:0]  part_discard,
  output logic        fill_valid,
  output logic [4:0]  fill_index,       // group, or 16 for the factor word
  output logic [15:0] fill_factor,
  input  logic        fill_taken,
  output logic        table_drop,
  output logic [4:0]  drop_tag,
  output logic        drop_event,
  output logic [2:0]  missing_event
);

  // WINDOW

  logic       window_open;
  logic [9:0] window_left;     // cycles after this one
  logic [1:0] window_lead;
  logic [3:0] window_joined;
  logic       window_tagged;
  logic [4:0] window_tag;
  logic [4:0] next_tag;
  logic [3:0] next_position;   // next_tag mod 14

  logic [1:0] lead;
  logic       lead_close;
  logic       active;
  logic       ending;
  logic [3:0] joined_now;
  logic       tagged_now;
  logic [4:0] tag_now;
  logic       drop;
  logic       stored;

  assign lead = window_open ? window_lead : collect_lead;
  assign lead_close = close[lead] && !(window_open && window_tagged);
  assign active = window_open || close != 4'd0;
  assign ending = window_open ? window_left == 10'd0 : close != 4'd0 && collect_window <= 10'd1;
  assign joined_now = (window_open ? window_joined : 4'd0) | close;
  assign tagged_now = (window_open && window_tagged) || lead_close;
  assign tag_now = window_open && window_tagged ? window_tag : next_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_joined <= 4'd0;
      window_tagged <= 1'b0;
    end else begin
      window_open <= active && !ending;
      window_joined <= joined_now;
      window_tagged <= tagged_now;
    end
  end

  always_ff @(posedge clk) begin
    if (window_open) begin
      window_left <= window_left - 10'd1;
    end else begin
      window_left <= collect_window - 10'd2;
      window_lead <= collect_lead;
    end
    if (lead_close)
      window_tag <= next_tag;
  end

  // TAGS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= 5'd0;
      next_position <= 4'd0;
    end else if (lead_close) begin
      next_tag <= next_tag == 5'd27 ? 5'd0 : next_tag + 5'd1;
      next_position <= next_position == 4'd13 ? 4'd0 : next_position + 4'd1;
    end
  end

  // STORE DECISION

  // The tag is given at the lead close, but the drop check waits for the
  // window end, so words that eq_ delivers inside the window still free it.

  assign drop = unread[tag_now];
  assign stored = ending && tagged_now && !drop;
  assign assign_valid = stored;
  assign assign_tag = tag_now;

  always_ff @(posedge clk) begin
    if (stored)
      symbol_tag <= tag_now;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_drop <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      table_drop <= ending && tagged_now && drop;
      drop_event <= ending && tagged_now && drop;
    end
    drop_tag <= tag_now;
  end

  // PREFIX

  // The prefix holds the reset selection for position 0 until the first
  // lead close, as PREFIX and LONGPOS are only read there.

  logic [3:0] prefix_position;

  assign prefix_position = next_position == 4'd13 ? 4'd0 : next_position + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctl_prefix <= long_positions[0] ? prefix_long : prefix_normal;
    else if (lead_close)
      ctl_prefix <= long_positions[prefix_position] ? prefix_long : prefix_normal;
  end

  // PARTITION MODES

  // Closes wait for the window end. Their dividers then write to the store
  // or have their words discarded.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_store <= 4'd0;
      part_discard <= 4'd0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (active && joined_now[p]) begin
          part_store[p] <= stored;
          part_discard[p] <= ending && !stored;
        end
      end
    end
  end

  // MISSING COUNT

  always_ff @(posedge clk) begin
    if (!rst_n)
      missing_event <= 3'd0;
    else if (ending && !tagged_now)
      missing_event <= 3'(joined_now[0]) + 3'(joined_now[1]) + 3'(joined_now[2]) + 3'(joined_now[3]);
    else
      missing_event <= 3'd0;
  end

  // SYMBOL COMPLETION

  typedef enum logic [2:0] {
    IDLE,
    MISSING,
    WAIT,
    SUM_PAIRS,
    SUM_TOTAL,
    FACTOR
  } fill_state_t;

  fill_state_t fill_state;
  logic [3:0]  fill_group;
  logic [3:0]  symbol_missing;
  logic [20:0] pair_sum [2];
  logic [19:0] term [4];        // a missing partition adds 16 * 128

  for (genvar p = 0; p < 4; p++) begin : g_term
    assign term[p] = symbol_missing[p] ? 20'd2048 : reciprocal_sum[20*p +: 20];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= IDLE;
      fill_group <= 4'd0;
    end else begin
      case (fill_state)
        IDLE:
          if (stored) begin
            fill_state <= MISSING;
            fill_group <= 4'd0;
          end
        MISSING:
          if (fill_taken || !symbol_missing[fill_group[3:2]]) begin
            fill_group <= fill_group + 4'd1;
            if (fill_group == 4'd15)
              fill_state <= WAIT;
          end
        WAIT:
          if ((divider_done | symbol_missing) == 4'hF)
            fill_state <= SUM_PAIRS;
        SUM_PAIRS:
          fill_state <= SUM_TOTAL;
        SUM_TOTAL:
          fill_state <= FACTOR;
        default:
          if (fill_taken)
            fill_state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state == IDLE && ending)
      symbol_missing <= ~joined_now;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] total;   // divided by 64
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};

  always_ff @(posedge clk) begin
    if (fill_state == SUM_PAIRS) begin
      pair_sum[0] <= {1'b0, term[0]} + {1'b0, term[1]};
      pair_sum[1] <= {1'b0, term[2]} + {1'b0, term[3]};
    end
    if (fill_state == SUM_TOTAL)
      fill_factor <= total[21:6];
  end

  assign fill_valid = (fill_state == MISSING && symbol_missing[fill_group[3:2]]) || fill_state == FACTOR;
  assign fill_index = fill_state == FACTOR ? 5'd16 : {1'b0, fill_group};

endmodule
