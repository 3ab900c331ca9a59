`timescale 1ns/1ps

// Sign-off bench with one receive FIFO started from a state that only its clear can mend.
module sunny_rib_tb_powerup;

  localparam logic [6:0] READ_START = 7'd40;
  localparam logic [6:0] READ_START_GRAY = READ_START ^ (READ_START >> 1);

  // every reset held for the first 150 ns, with the clocks running
  sunny_rib_tb #(.START_FS(150_000_000)) sunny_rib_tb ();

  int partition;
  int state;

  // POWER-UP STATE
  // Only rx_state, read_pointer and read_gray are set. Every other register starts at zero
  // in this simulator, so the write side is at zero and the clear request, its acknowledge
  // and their synchronisers are low. Bits [1:0] of rx_state are written because the state
  // has three bits before the release 1.2 FIFO mend. Value 1 is HUNT_FIRST in both
  // encodings, and 0 is CLEAR_RELEASE in the older one and no state in the newer.
  task automatic deposit();
    case (partition)
      0: begin
        sunny_rib_tb.dut.u_blanker0.u_fifo.rx_state[1:0] = 2'(state);
        sunny_rib_tb.dut.u_blanker0.u_fifo.read_pointer = READ_START;
        sunny_rib_tb.dut.u_blanker0.u_fifo.read_gray = READ_START_GRAY;
      end
      1: begin
        sunny_rib_tb.dut.u_blanker1.u_fifo.rx_state[1:0] = 2'(state);
        sunny_rib_tb.dut.u_blanker1.u_fifo.read_pointer = READ_START;
        sunny_rib_tb.dut.u_blanker1.u_fifo.read_gray = READ_START_GRAY;
      end
      2: begin
        sunny_rib_tb.dut.u_blanker2.u_fifo.rx_state[1:0] = 2'(state);
        sunny_rib_tb.dut.u_blanker2.u_fifo.read_pointer = READ_START;
        sunny_rib_tb.dut.u_blanker2.u_fifo.read_gray = READ_START_GRAY;
      end
      default: begin
        sunny_rib_tb.dut.u_blanker3.u_fifo.rx_state[1:0] = 2'(state);
        sunny_rib_tb.dut.u_blanker3.u_fifo.read_pointer = READ_START;
        sunny_rib_tb.dut.u_blanker3.u_fifo.read_gray = READ_START_GRAY;
      end
    endcase
  endtask

  function automatic bit [1:0] state_held();
    case (partition)
      0: return sunny_rib_tb.dut.u_blanker0.u_fifo.rx_state[1:0];
      1: return sunny_rib_tb.dut.u_blanker1.u_fifo.rx_state[1:0];
      2: return sunny_rib_tb.dut.u_blanker2.u_fifo.rx_state[1:0];
      default: return sunny_rib_tb.dut.u_blanker3.u_fifo.rx_state[1:0];
    endcase
  endfunction

  function automatic bit [13:0] pointers_held();
    case (partition)
      0: return {sunny_rib_tb.dut.u_blanker0.u_fifo.read_pointer, sunny_rib_tb.dut.u_blanker0.u_fifo.read_gray};
      1: return {sunny_rib_tb.dut.u_blanker1.u_fifo.read_pointer, sunny_rib_tb.dut.u_blanker1.u_fifo.read_gray};
      2: return {sunny_rib_tb.dut.u_blanker2.u_fifo.read_pointer, sunny_rib_tb.dut.u_blanker2.u_fifo.read_gray};
      default: return {sunny_rib_tb.dut.u_blanker3.u_fifo.read_pointer, sunny_rib_tb.dut.u_blanker3.u_fifo.read_gray};
    endcase
  endfunction

  // Each part of the state is read back at the first edge of its own clock, before that
  // edge's updates, so a deposit that the design overwrote at time 0 fails the run.
  initial begin
    if (!$value$plusargs("powerup_partition=%d", partition))
      partition = 0;
    if (!$value$plusargs("powerup_state=%d", state))
      state = 1;
    if (partition < 0 || partition > 3 || state < 0 || state > 1) begin
      $display("BENCH FAIL powerup: partition %0d or rx_state %0d out of range", partition, state);
      $finish;
    end
    deposit();
    $display("POWERUP partition %0d rx_state %0d read_pointer %0d read_gray %0d",
             partition, state, READ_START, READ_START_GRAY);
    fork
      begin
        @(posedge sunny_rib_tb.rx_clk[partition]);
        if (state_held() != 2'(state))
          sunny_rib_tb.fail($sformatf("deposit not held: rx_state %0d at the first rx_clk edge",
                                      state_held()));
      end
      begin
        @(posedge sunny_rib_tb.core_clk);
        if (pointers_held() != {READ_START, READ_START_GRAY})
          sunny_rib_tb.fail($sformatf("deposit not held: read pointer and Gray code %04h at the first core_clk edge",
                                      pointers_held()));
      end
    join_none
  end

endmodule
