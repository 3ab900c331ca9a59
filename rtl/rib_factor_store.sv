// Factor store for 28 symbols and the equalizer word stream.
module rib_factor_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   word_valid,
  input  logic [511:0] word_data,      // divider p at [128p+127:128p]
  input  logic [7:0]   word_index,     // divider p at [2p+1:2p]
  output logic [3:0]   word_taken,
  input  logic [3:0]   part_store,
  input  logic [3:0]   part_discard,
  input  logic [4:0]   symbol_tag,
  input  logic         fill_valid,
  input  logic [4:0]   fill_index,
  input  logic [15:0]  fill_factor,
  output logic         fill_taken,
  input  logic         assign_valid,
  input  logic [4:0]   assign_tag,
  output logic [27:0]  unread,
  output logic         eq_valid,
  input  logic         eq_ready,
  output logic [127:0] eq_data,
  output logic [4:0]   eq_symbol,
  output logic [3:0]   eq_group,
  output logic         table_write,
  output logic [4:0]   table_tag,
  output logic [15:0]  table_value,
  input  logic         drop_request,
  input  logic [4:0]   drop_request_tag,
  output logic         table_drop,
  output logic [4:0]   drop_tag
);

  localparam logic [3:0] FACTOR_ROW = 4'hE;   // factor of position k at word 224 + k

  // WRITE ARBITRATION

  logic [4:0] request;
  logic [4:0] grant;
  logic       symbol_bank;
  logic [3:0] symbol_position;

  assign request = {fill_valid, word_valid & part_store};
  assign grant = request & ~(request - 5'd1);
  assign word_taken = grant[3:0] | (word_valid & part_discard);
  assign fill_taken = grant[4];
  assign symbol_bank = symbol_tag >= 5'd14;
  assign symbol_position = symbol_bank ? 4'(symbol_tag - 5'd14) : symbol_tag[3:0];

  logic [3:0]   grant_group;
  logic [127:0] grant_data;

  always_comb begin
    grant_group = fill_index[3:0];
    grant_data = fill_index[4] ? {112'd0, fill_factor} : {128{1'b1}};
    for (int p = 3; p >= 0; p--) begin
      if (grant[p]) begin
        grant_group = {2'(p), word_index[2*p +: 2]};
        grant_data = word_data[128*p +: 128];
      end
    end
  end

  // WRITE STAGE

  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_address;
  logic         write_factor;
  logic [4:0]   write_tag;
  logic         write_clk;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= grant != 5'd0;
  end

  always_ff @(posedge clk) begin
    write_bank <= symbol_bank;
    write_tag <= symbol_tag;
    write_factor <= grant[4] && fill_index[4];
    write_address <= grant[4] && fill_index[4] ? {FACTOR_ROW, symbol_position} : {symbol_position, grant_group};
  end

  rib_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (grant != 5'd0),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= grant_data;
  end

  // SYMBOL ORDER

  // Stored symbols queue in the order of their tags. A drop leaves a gap in
  // the tag sequence, so the reader follows this queue, not a tag counter.

  logic [4:0] order_tag [28];
  logic [4:0] order_head;
  logic [4:0] order_tail;
  logic [5:0] order_count;
  logic       order_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= 5'd0;
      order_tail <= 5'd0;
      order_count <= 6'd0;
    end else begin
      if (assign_valid)
        order_tail <= order_tail == 5'd27 ? 5'd0 : order_tail + 5'd1;
      if (order_pop)
        order_head <= order_head == 5'd27 ? 5'd0 : order_head + 5'd1;
      order_count <= order_count + 6'(assign_valid) - 6'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (assign_valid)
      order_tag[order_tail] <= assign_tag;
  end

  // READ SEQUENCE

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_FACTOR,
    READ_WORDS
  } read_state_t;

  read_state_t read_state;
  logic [4:0]  read_tag;
  logic        read_bank;
  logic [3:0]  read_position;
  logic [3:0]  read_group;
  logic [27:0] ready;            // all words and the factor are written
  logic        factor_busy;      // last word of the previous symbol not yet offered
  logic [1:0]  pending;          // words read and not yet taken
  logic        read_request;
  logic        read_issue;
  logic [7:0]  read_address;
  logic [4:0]  head_tag;

  assign head_tag = order_tag[order_head];
  assign order_pop = read_state == READ_IDLE && order_count != 6'd0;
  assign read_request = (read_state == READ_FACTOR && !factor_busy) || (read_state == READ_WORDS && pending != 2'd3);
  assign read_issue = read_request && !(write_valid && write_bank == read_bank);
  assign read_address = read_state == READ_FACTOR ? {FACTOR_ROW, read_position} : {read_position, read_group};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
    end else begin
      case (read_state)
        READ_IDLE:
          if (order_pop)
            read_state <= READ_WAIT;
        READ_WAIT:
          if (ready[read_tag])
            read_state <= READ_FACTOR;
        READ_FACTOR:
          if (read_issue)
            read_state <= READ_WORDS;
        default:
          if (read_issue && read_group == 4'd15)
            read_state <= READ_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      read_tag <= head_tag;
      read_bank <= head_tag >= 5'd14;
      read_position <= head_tag >= 5'd14 ? 4'(head_tag - 5'd14) : head_tag[3:0];
    end
    if (read_state == READ_FACTOR)
      read_group <= 4'd0;
    else if (read_issue)
      read_group <= read_group + 4'd1;
  end

  // MEMORIES

  logic [127:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid && write_bank == 1'(bank);
    assign read_here = read_issue && read_bank == 1'(bank);

    rib_ram_256x128 u_ram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? write_address : read_address),
      .wdata (write_data),
      .rdata (read_data[bank])
    );
  end

  // ARRIVAL

  logic       flight_word;
  logic       flight_factor;
  logic       flight_bank;
  logic [4:0] flight_tag;
  logic [3:0] flight_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_word <= 1'b0;
      flight_factor <= 1'b0;
    end else begin
      flight_word <= read_issue && read_state == READ_WORDS;
      flight_factor <= read_issue && read_state == READ_FACTOR;
    end
  end

  always_ff @(posedge clk) begin
    flight_bank <= read_bank;
    flight_tag <= read_tag;
    flight_group <= read_group;
  end

  // Each bank lands in its own register, since a macro output takes no
  // logic before its first flop.

  logic [127:0] landing [2];
  logic [15:0]  factor [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_landing
    logic         landing_clk;
    logic [127:0] held;

    rib_clock_gate u_landing_gate (
      .clk       (clk),
      .enable    (flight_word && flight_bank == 1'(bank)),
      .scan_en   (scan_en),
      .gated_clk (landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      held <= read_data[bank];
    end

    assign landing[bank] = held;

    always_ff @(posedge clk) begin
      if (flight_factor && flight_bank == 1'(bank))
        factor[bank] <= read_data[bank][15:0];
    end
  end

  // OUTPUT QUEUE

  // Words pass from a landing register to the spare register or straight to
  // the port register. Reads stop at three words outstanding, so a landing
  // register is always free when its word arrives and eq_ready only steers
  // the last two registers.

  logic         arrival_valid;
  logic         arrival_bank;
  logic [4:0]   arrival_tag;
  logic [3:0]   arrival_group;
  logic [127:0] arrival_data;
  logic         spare_valid;
  logic [4:0]   spare_tag;
  logic [3:0]   spare_group;
  logic [127:0] spare_data;
  logic         take;
  // The gate model's latch makes these look asynchronous to lint.
  /* verilator lint_off SYNCASYNCNET */
  logic         output_free;
  logic         output_load;
  logic         arrival_to_spare;
  /* verilator lint_on SYNCASYNCNET */
  logic         arrival_moves;
  logic [4:0]   source_tag;
  logic [3:0]   source_group;
  logic         last_offered;
  logic         spare_clk;
  logic         output_clk;

  assign arrival_data = arrival_bank ? landing[1] : landing[0];
  assign take = eq_valid && eq_ready;
  assign output_free = !eq_valid || eq_ready;
  assign output_load = output_free && (spare_valid || arrival_valid);
  assign arrival_to_spare = arrival_valid && (spare_valid ? output_free : !output_free);
  assign arrival_moves = arrival_valid && (!spare_valid || output_free);
  assign source_tag = spare_valid ? spare_tag : arrival_tag;
  assign source_group = spare_valid ? spare_group : arrival_group;
  assign last_offered = output_load && source_group == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      spare_valid <= 1'b0;
      eq_valid <= 1'b0;
      pending <= 2'd0;
    end else begin
      arrival_valid <= flight_word || (arrival_valid && !arrival_moves);
      spare_valid <= spare_valid ? !output_free || arrival_valid : arrival_to_spare;
      eq_valid <= !output_free || spare_valid || arrival_valid;
      pending <= pending + 2'(read_issue && read_state == READ_WORDS) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (flight_word) begin
      arrival_bank <= flight_bank;
      arrival_tag <= flight_tag;
      arrival_group <= flight_group;
    end
    if (arrival_to_spare) begin
      spare_tag <= arrival_tag;
      spare_group <= arrival_group;
    end
    if (output_load) begin
      eq_symbol <= source_tag;
      eq_group <= source_group;
    end
  end

  rib_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (arrival_to_spare),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= arrival_data;
  end

  rib_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    eq_data <= spare_valid ? spare_data : arrival_data;
  end

  // FACTOR TABLE UPDATE

  always_ff @(posedge clk) begin
    if (!rst_n)
      table_write <= 1'b0;
    else
      table_write <= last_offered;
    table_tag <= source_tag;
    table_value <= source_tag >= 5'd14 ? factor[1] : factor[0];
  end

  // SYMBOL FLAGS

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= 28'd0;
      ready <= 28'd0;
      factor_busy <= 1'b0;
    end else begin
      if (assign_valid)
        unread[assign_tag] <= 1'b1;
      if (take && eq_group == 4'd15)
        unread[eq_symbol] <= 1'b0;
      if (write_valid && write_factor)
        ready[write_tag] <= 1'b1;
      if (read_issue && read_state == READ_WORDS && read_group == 4'd15) begin
        ready[read_tag] <= 1'b0;
        factor_busy <= 1'b1;
      end else if (last_offered) begin
        factor_busy <= 1'b0;
      end
    end
  end

  // DROP NOTICE

  // A drop can come while the older symbol under its tag waits for its last
  // word to be offered. Its notice to the LLR table is held back until that
  // factor has been written, so the older factor is kept for its own beats.

  logic [27:0] awaiting_offer;
  logic [27:0] drop_waiting;
  logic [27:0] drop_eligible;
  logic [27:0] drop_first;
  logic [4:0]  drop_first_tag;

  assign drop_eligible = drop_waiting & ~awaiting_offer;
  assign drop_first = drop_eligible & ~(drop_eligible - 28'd1);

  always_comb begin
    drop_first_tag = 5'd0;
    for (int tag = 0; tag < 28; tag++) begin
      if (drop_first[tag])
        drop_first_tag = 5'(tag);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting_offer <= 28'd0;
      drop_waiting <= 28'd0;
      table_drop <= 1'b0;
    end else begin
      if (assign_valid)
        awaiting_offer[assign_tag] <= 1'b1;
      if (table_write)
        awaiting_offer[table_tag] <= 1'b0;
      drop_waiting <= (drop_waiting & ~drop_first) | (drop_request ? 28'd1 << drop_request_tag : 28'd0);
      table_drop <= drop_eligible != 28'd0;
    end
    drop_tag <= drop_first_tag;
  end

endmodule
