// Receive FIFO from the link clock into the core clock.
module rib_rx_fifo (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_marker,
  input  logic         core_clk,
  input  logic         core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,  // no gated register group here
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         word_valid,
  input  logic         word_ready,
  output logic [127:0] word_data,
  output logic         word_marker,
  output logic         word_fill,
  output logic         word_first,
  output logic         link_reset,
  output logic [15:0]  dropped_count
);

  // Bit 2 is the clear request seen by the core side.
  typedef enum logic [2:0] {
    CLEAR_REQUEST = 3'b100,
    CLEAR_RELEASE = 3'b000,
    HUNT_FIRST    = 3'b001,
    HUNT          = 3'b010,
    RUN           = 3'b011
  } rx_state_t;

  localparam logic [1:0] KIND_DATA   = 2'b00;
  localparam logic [1:0] KIND_FILL   = 2'b01;
  localparam logic [1:0] KIND_MARKER = 2'b10;
  localparam logic [1:0] KIND_FIRST  = 2'b11;

  rx_state_t  rx_state;
  logic       rx_reset_n;
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] write_gray_core;
  logic [6:0] read_pointer;
  logic [6:0] read_gray;
  logic [6:0] read_gray_rx;
  logic       clear_request;
  logic       clear_request_core;
  logic       clear_ack;
  logic       clear_ack_rx;
  logic       clear_demand;
  logic       clear_demand_rx;
  logic       core_up_rx;
  logic       drop_toggle;
  logic       drop_toggle_core;
  logic [1:0] side_kind [64];

  // CLOCK CROSSINGS

  rib_reset_sync u_rx_reset (
    .clk         (rx_clk),
    /* verilator lint_off PINCONNECTEMPTY */
    .rst_n_early (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rst_n_in    (rx_rst_n),
    .rst_n       (rx_reset_n)
  );

  rib_sync2 #(.WIDTH(7)) u_read_gray_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  rib_sync2 u_ack_sync (
    .clk (rx_clk),
    .d   (clear_ack),
    .q   (clear_ack_rx)
  );

  rib_sync2 u_demand_sync (
    .clk (rx_clk),
    .d   (clear_demand),
    .q   (clear_demand_rx)
  );

  rib_sync2 u_core_reset_sync (
    .clk (rx_clk),
    .d   (core_rst_n),
    .q   (core_up_rx)
  );

  rib_sync2 #(.WIDTH(7)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  rib_sync2 u_request_sync (
    .clk (core_clk),
    .d   (clear_request),
    .q   (clear_request_core)
  );

  rib_sync2 u_drop_sync (
    .clk (core_clk),
    .d   (drop_toggle),
    .q   (drop_toggle_core)
  );

  // RX SIDE

  logic       restart;
  logic       hunting;
  logic       full;
  logic       write;
  logic       drop;
  logic [1:0] write_kind;
  logic [6:0] write_pointer_next;

  assign clear_request = rx_state[2];
  assign restart = !rx_reset_n || clear_demand_rx;
  assign hunting = rx_state == HUNT_FIRST || rx_state == HUNT;
  assign full = write_gray == {~read_gray_rx[6:5], read_gray_rx[4:0]};
  assign write = !restart && !full && (rx_state == RUN || (hunting && rx_valid && rx_marker));
  assign drop = rx_valid && !write;
  assign write_pointer_next = write_pointer + 7'd1;

  always_comb begin
    if (rx_state == HUNT_FIRST)
      write_kind = KIND_FIRST;
    else if (!rx_valid)
      write_kind = KIND_FILL;
    else if (rx_marker)
      write_kind = KIND_MARKER;
    else
      write_kind = KIND_DATA;
  end

  // A full FIFO in RUN drops the word and hunts for the next marker.
  always_ff @(posedge rx_clk) begin
    if (restart) begin
      rx_state <= CLEAR_REQUEST;
    end else begin
      case (rx_state)
        CLEAR_REQUEST: if (clear_ack_rx && write_pointer == '0) rx_state <= CLEAR_RELEASE;
        CLEAR_RELEASE: if (!clear_ack_rx) rx_state <= HUNT_FIRST;
        HUNT_FIRST:    if (write) rx_state <= RUN;
        HUNT:          if (write) rx_state <= RUN;
        RUN:           if (!write) rx_state <= HUNT;
        default:       rx_state <= CLEAR_REQUEST;
      endcase
    end
  end

  // The write pointer is zeroed only after the core side acknowledges, so
  // a multi-bit Gray step is never sampled by a reader that still uses it.
  // Leaving CLEAR_REQUEST waits one more cycle, until the zero is in place.
  always_ff @(posedge rx_clk) begin
    if (rx_state == CLEAR_REQUEST && clear_ack_rx) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write)
      side_kind[write_pointer[5:0]] <= write_kind;
  end

  // Only a core reset returns the toggle to 0, because the count is then
  // held at 0 as well. Words dropped during an rx reset keep counting.
  always_ff @(posedge rx_clk) begin
    if (!core_up_rx)
      drop_toggle <= 1'b0;
    else if (drop)
      drop_toggle <= !drop_toggle;
  end

  // STORAGE

  logic read;

  rib_regfile_64x64 u_low (
    .wclk  (rx_clk),
    .we    (write),
    .waddr (write_pointer[5:0]),
    .wdata (rx_data[63:0]),
    .rclk  (core_clk),
    .re    (read),
    .raddr (read_pointer[5:0]),
    .rdata (word_data[63:0])
  );

  rib_regfile_64x64 u_high (
    .wclk  (rx_clk),
    .we    (write),
    .waddr (write_pointer[5:0]),
    .wdata (rx_data[127:64]),
    .rclk  (core_clk),
    .re    (read),
    .raddr (read_pointer[5:0]),
    .rdata (word_data[127:64])
  );

  // CLEAR HANDSHAKE

  logic clearing;

  // The acknowledge echoes the request with no reset, so a clear also
  // completes while the core side is held in reset.
  always_ff @(posedge core_clk) begin
    clear_ack <= clear_request_core;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      clear_demand <= 1'b1;
    else if (clear_request_core && clear_ack)
      clear_demand <= 1'b0;
  end

  assign clearing = clear_demand || clear_request_core || clear_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      link_reset <= 1'b0;
    else
      link_reset <= clear_request_core && !clear_ack && !clear_demand;
  end

  // CORE READ SIDE

  logic       started;
  logic       primed;
  logic       empty;
  logic       take;
  logic [6:0] read_pointer_next;
  logic [1:0] head_kind;

  // After a clear the first read waits for a second entry. The spare entry
  // absorbs a late pointer sample, so a saturated link runs without bubbles.
  assign primed = started || (write_gray_core != 7'd0 && write_gray_core != 7'd1);
  assign empty = read_gray == write_gray_core;
  assign take = word_valid && word_ready;
  assign read = !clearing && primed && !empty && (!word_valid || take);
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clearing) begin
      read_pointer <= '0;
      read_gray <= '0;
      started <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        started <= 1'b1;
      end
      word_valid <= read || (word_valid && !take);
    end
  end

  // The entry was written at least two core cycles before its pointer
  // arrived here, so the side-band flops are stable when they are read.
  always_ff @(posedge core_clk) begin
    if (read)
      head_kind <= side_kind[read_pointer[5:0]];
  end

  assign word_marker = head_kind[1];
  assign word_fill = head_kind == KIND_FILL;
  assign word_first = head_kind == KIND_FIRST;

  // DROP COUNT

  logic drop_toggle_seen;

  always_ff @(posedge core_clk) begin
    drop_toggle_seen <= drop_toggle_core;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      dropped_count <= '0;
    else if (drop_toggle_core != drop_toggle_seen && dropped_count != 16'hFFFF)
      dropped_count <= dropped_count + 16'd1;
  end

endmodule
