`timescale 1ns/1ps

// verilator lint_off ZERODLY

module sunny_rib_tb_clock (
  output bit     clk,
  output longint period_fs
);

  longint origin_fs;
  longint phase_fs;
  bit     running;
  bit     restart;

  // A later start moves the clock onto the new grid at its next edge.
  task automatic start(input longint origin, input longint period, input longint phase);
    origin_fs = origin;
    period_fs = period;
    phase_fs = phase;
    running = 1'b1;
    restart = 1'b1;
  endtask

  task automatic set_period(input longint period);
    period_fs = period;
  endtask

  // Edges are kept on an exact femtosecond grid and rounded to the picosecond only when
  // scheduled, so the long-run rate holds at 1 ps precision.
  function automatic real wait_ns(input longint target_fs);
    real delay;
    delay = real'((target_fs + 500) / 1000) / 1000.0 - $realtime;
    return (delay > 0.0) ? delay : 0.0;
  endfunction

  initial begin
    longint rise_fs;
    longint now_fs;
    clk = 1'b0;
    wait (running);

    forever begin
      // first rising edge on the origin grid, at least one picosecond in
      if (restart) begin
        restart = 1'b0;
        now_fs = longint'($realtime * 1.0e6);
        rise_fs = origin_fs + phase_fs - (origin_fs + phase_fs - now_fs) / period_fs * period_fs;
        if (rise_fs < now_fs + 1000)
          rise_fs += period_fs;
      end

      #(wait_ns(rise_fs));
      if (!restart) begin
        clk = 1'b1;
        #(wait_ns(rise_fs + period_fs / 2)) clk = 1'b0;
        rise_fs += period_fs;
      end
    end
  end

endmodule
