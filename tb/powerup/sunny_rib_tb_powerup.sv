`timescale 1ns/1ps

// Sign-off bench with receive FIFOs started from states that only a reset can mend.
module sunny_rib_tb_powerup;

  // every reset held for the first 150 ns, with the clocks running
  sunny_rib_tb #(.START_FS(150_000_000)) sunny_rib_tb ();

  // FIFO START STATE
  typedef struct packed {
    logic [1:0]   rx_state;
    logic [6:0]   write_pointer;
    logic [6:0]   write_gray;
    logic [127:0] side_kind;      // entry e in bits [2e+1:2e]
    logic [63:0]  side_counted;
    logic [2:0]   rx_reset;       // u_sync.meta, u_sync.q, rst_n
  } rx_side_t;

  typedef struct packed {
    logic [6:0] read_pointer;
    logic [6:0] read_gray;
    logic       started;
  } core_side_t;

  typedef struct packed {
    rx_side_t   rx;
    core_side_t core;
  } fifo_state_t;

  int          partition;
  int          state;
  string       start;
  int          seed;
  bit          random_start;
  bit          core_alone;
  bit [3:0]    deposited;
  fifo_state_t start_state [4];

`define POWERUP_FIFO(index) sunny_rib_tb.dut.u_blanker``index``.u_fifo

`define POWERUP_DEPOSIT(index) begin \
    `POWERUP_FIFO(index).rx_state[1:0] = start_state[index].rx.rx_state; \
    `POWERUP_FIFO(index).write_pointer = start_state[index].rx.write_pointer; \
    `POWERUP_FIFO(index).write_gray = start_state[index].rx.write_gray; \
    for (int entry = 0; entry < 64; entry++) begin \
      `POWERUP_FIFO(index).side_kind[entry] = start_state[index].rx.side_kind[2 * entry +: 2]; \
      `POWERUP_FIFO(index).side_counted[entry] = start_state[index].rx.side_counted[entry]; \
    end \
    `POWERUP_FIFO(index).u_rx_reset.u_sync.meta = start_state[index].rx.rx_reset[2]; \
    `POWERUP_FIFO(index).u_rx_reset.u_sync.q = start_state[index].rx.rx_reset[1]; \
    `POWERUP_FIFO(index).u_rx_reset.rst_n = start_state[index].rx.rx_reset[0]; \
    `POWERUP_FIFO(index).read_pointer = start_state[index].core.read_pointer; \
    `POWERUP_FIFO(index).read_gray = start_state[index].core.read_gray; \
    `POWERUP_FIFO(index).started = start_state[index].core.started; \
  end

`define POWERUP_HELD(index) begin \
    held.rx.rx_state = `POWERUP_FIFO(index).rx_state[1:0]; \
    held.rx.write_pointer = `POWERUP_FIFO(index).write_pointer; \
    held.rx.write_gray = `POWERUP_FIFO(index).write_gray; \
    for (int entry = 0; entry < 64; entry++) begin \
      held.rx.side_kind[2 * entry +: 2] = `POWERUP_FIFO(index).side_kind[entry]; \
      held.rx.side_counted[entry] = `POWERUP_FIFO(index).side_counted[entry]; \
    end \
    held.rx.rx_reset = {`POWERUP_FIFO(index).u_rx_reset.u_sync.meta, \
                        `POWERUP_FIFO(index).u_rx_reset.u_sync.q, \
                        `POWERUP_FIFO(index).u_rx_reset.rst_n}; \
    held.core.read_pointer = `POWERUP_FIFO(index).read_pointer; \
    held.core.read_gray = `POWERUP_FIFO(index).read_gray; \
    held.core.started = `POWERUP_FIFO(index).started; \
  end

  task automatic deposit(input int index);
    case (index)
      0: `POWERUP_DEPOSIT(0)
      1: `POWERUP_DEPOSIT(1)
      2: `POWERUP_DEPOSIT(2)
      default: `POWERUP_DEPOSIT(3)
    endcase
  endtask

  function automatic fifo_state_t state_held(input int index);
    fifo_state_t held;
    case (index)
      0: `POWERUP_HELD(0)
      1: `POWERUP_HELD(1)
      2: `POWERUP_HELD(2)
      default: `POWERUP_HELD(3)
    endcase
    return held;
  endfunction

`undef POWERUP_HELD
`undef POWERUP_DEPOSIT
`undef POWERUP_FIFO

  // RANDOM STATES
  // A counter hashed with the seed gives the same states in every simulator. Verilator's
  // $urandom ignores srandom, and the bench's own random backpressure must not move.
  int unsigned draws;

  function automatic bit [31:0] draw();
    bit [31:0] value;
    draws++;
    value = 32'(seed) ^ (draws * 32'h9E37_79B9);
    value = (value ^ (value >> 16)) * 32'h7FEB_352D;
    value = (value ^ (value >> 15)) * 32'h846C_A68B;
    return value ^ (value >> 16);
  endfunction

  function automatic fifo_state_t random_state();
    fifo_state_t drawn;
    bit [31:0]   word;
    word = draw();
    drawn.rx.rx_state = word[1:0];
    drawn.rx.write_pointer = word[8:2];
    drawn.rx.write_gray = word[15:9];
    drawn.core.read_pointer = word[22:16];
    drawn.core.read_gray = word[29:23];
    drawn.core.started = word[30];
    for (int part = 0; part < 4; part++)
      drawn.rx.side_kind[32 * part +: 32] = draw();
    drawn.rx.side_counted = {draw(), draw()};
    return drawn;
  endfunction

  // READBACK
  function automatic string rx_difference(input rx_side_t want, input rx_side_t got);
    if (got.rx_state != want.rx_state)
      return $sformatf("rx_state %0d for %0d", got.rx_state, want.rx_state);
    if (got.write_pointer != want.write_pointer || got.write_gray != want.write_gray)
      return $sformatf("write pointer and Gray code %0d/%0d for %0d/%0d", got.write_pointer,
                       got.write_gray, want.write_pointer, want.write_gray);
    if (got.side_kind != want.side_kind || got.side_counted != want.side_counted)
      return "side-band entries changed";
    if (got.rx_reset != want.rx_reset)
      return $sformatf("rx reset synchroniser %03b for %03b", got.rx_reset, want.rx_reset);
    return "";
  endfunction

  function automatic string core_difference(input core_side_t want, input core_side_t got);
    if (got != want)
      return $sformatf("read pointer, Gray code and started %0d/%0d/%0d for %0d/%0d/%0d",
                       got.read_pointer, got.read_gray, got.started,
                       want.read_pointer, want.read_gray, want.started);
    return "";
  endfunction

  // Each part of a state is read back at the first edge of its own clock, before that
  // edge's updates, so a deposit that the design overwrote at time 0 fails the run.
  task automatic check_rx_side(input int index);
    string difference;
    case (index)
      0: @(posedge sunny_rib_tb.rx_clk[0]);
      1: @(posedge sunny_rib_tb.rx_clk[1]);
      2: @(posedge sunny_rib_tb.rx_clk[2]);
      default: @(posedge sunny_rib_tb.rx_clk[3]);
    endcase
    difference = rx_difference(start_state[index].rx, state_held(index).rx);
    if (difference != "")
      sunny_rib_tb.fail($sformatf("deposit not held: partition %0d %s at the first rx_clk edge",
                                  index, difference));
  endtask

  task automatic check_core_side();
    string difference;
    @(posedge sunny_rib_tb.core_clk);
    for (int index = 0; index < 4; index++) begin
      difference = deposited[index] ? core_difference(start_state[index].core,
                                                      state_held(index).core) : "";
      if (difference != "")
        sunny_rib_tb.fail($sformatf("deposit not held: partition %0d %s at the first core_clk edge",
                                    index, difference));
    end
  endtask

  // CORE RESET ALONE
  // The bench's rx_rst_n is forced high from time 0, so its release at START_FS does
  // nothing. The pins are checked at every core_clk edge.
  bit rx_pins_failed;

  always @(posedge sunny_rib_tb.core_clk) begin
    bit [3:0] pins;
    pins = {sunny_rib_tb.dut.rx_rst_n3, sunny_rib_tb.dut.rx_rst_n2,
            sunny_rib_tb.dut.rx_rst_n1, sunny_rib_tb.dut.rx_rst_n0};
    if (core_alone && pins != 4'hF && !rx_pins_failed) begin
      rx_pins_failed = 1'b1;
      sunny_rib_tb.fail($sformatf("deposit not held: rx_rst_n pins %04b at %0.3f ns", pins, $realtime));
    end
  end

  // POWER-UP STATE
  // State a starts the write side at zero and the read side at entry 40, state b the write
  // side at 76 with the Gray code of 119 and the read side at zero. A seed draws a state for
  // every partition instead. Bits [1:0] of rx_state are written because the state has three
  // bits before the release 1.2 FIFO mend. Value 1 is HUNT_FIRST in both encodings.
  // Registers that are not written start at zero in this simulator.
  initial begin
    if (!$value$plusargs("powerup_partition=%d", partition))
      partition = 0;
    if (!$value$plusargs("powerup_state=%d", state))
      state = 1;
    if (!$value$plusargs("powerup_start=%s", start))
      start = "a";
    random_start = $value$plusargs("powerup_seed=%d", seed);
    core_alone = $test$plusargs("powerup_core_alone");
    if (partition < 0 || partition > 3 || state < 0 || state > 1 || (start != "a" && start != "b")
        || (random_start && seed <= 0)) begin
      $display("BENCH FAIL powerup: partition %0d, rx_state %0d, start %s or seed %0d out of range",
               partition, state, start, seed);
      $finish;
    end

    if (core_alone)
      force sunny_rib_tb.rx_rst_n = 4'hF;

    for (int index = 0; index < 4; index++) begin
      if (random_start) begin
        start_state[index] = random_state();
        deposited[index] = 1'b1;
      end else begin
        start_state[index] = '0;
        start_state[index].rx.rx_state = 2'(state);
        if (start == "b") begin
          start_state[index].rx.write_pointer = 7'd76;
          start_state[index].rx.write_gray = 7'd76;
        end else begin
          start_state[index].core.read_pointer = 7'd40;
          start_state[index].core.read_gray = 7'd60;
        end
        deposited[index] = index == partition;
      end
      start_state[index].rx.rx_reset = core_alone ? 3'b111 : 3'b000;
    end

    for (int index = 0; index < 4; index++) begin
      if (!deposited[index])
        continue;
      deposit(index);
      $display("POWERUP partition %0d rx_state %0d write %0d/%0d read %0d/%0d started %0d side %032h/%016h rx reset %03b%s",
               index, start_state[index].rx.rx_state, start_state[index].rx.write_pointer,
               start_state[index].rx.write_gray, start_state[index].core.read_pointer,
               start_state[index].core.read_gray, start_state[index].core.started,
               start_state[index].rx.side_kind, start_state[index].rx.side_counted,
               start_state[index].rx.rx_reset, core_alone ? ", rx_rst_n held high" : "");
      fork
        automatic int part = index;
        check_rx_side(part);
      join_none
    end
    fork
      check_core_side();
    join_none
  end

endmodule
