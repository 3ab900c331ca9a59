`timescale 1ns/1ps

// verilator lint_off INITIALDLY
// verilator lint_off ZERODLY

module sunny_rib_tb;

  parameter longint START_FS = 200_000_000;
  localparam int EQ_CAP = 1 << 13;
  localparam int BEAT_CAP = 1 << 17;
  localparam int EVENT_CAP = 1 << 12;
  localparam int ERROR_LIMIT = 10;
  localparam int DRAIN_CYCLES = 64;
  localparam realtime HOLD_NS = 100.0;

  // CLOCKS AND RESETS
  bit         core_clk;
  bit         cfg_clk;
  bit [3:0]   rx_clk;
  longint     rx_period_fs [4];
  bit         core_rst_n;
  bit [3:0]   rx_rst_n;
  bit         cfg_rst_n;

  // PORTS
  bit [127:0] rx_data [4];
  bit [3:0]   rx_valid;
  bit [3:0]   rx_marker;
  wire [71:0] fft_data [4];
  wire        eq_valid;
  bit         eq_ready;
  wire [127:0] eq_data;
  wire [4:0]  eq_symbol;
  wire [3:0]  eq_group;
  bit [127:0] llr_in_tdata;
  bit         llr_in_tvalid;
  wire        llr_in_tready;
  bit         llr_in_tlast;
  bit [4:0]   llr_in_tuser;
  wire [127:0] llr_out_tdata;
  wire        llr_out_tvalid;
  bit         llr_out_tready;
  wire        llr_out_tlast;
  wire [4:0]  llr_out_tuser;
  bit         cfg_req;
  wire        cfg_ack;
  bit         cfg_write;
  bit [7:0]   cfg_addr;
  bit [31:0]  cfg_wdata;
  wire [31:0] cfg_rdata;
  wire [18:0] scan_out;

  // CASE DATA
  string      case_list [$];
  int         case_index;
  string      case_root;
  string      case_name;
  string      case_dir;
  longint     origin_fs;
  realtime    origin_ns;
  bit [35:0]  meta [16];
  bit [223:0] eq_expected [EQ_CAP];     // {sentinel, closelines, epoch, symbol, group, data}
  bit [151:0] llr_in_beat [BEAT_CAP];   // {sentinel, after, offer, tlast, tuser, tdata}
  bit [139:0] llr_out_beat [BEAT_CAP];  // {sentinel, may_drop, tlast, tuser, tdata}
  bit [83:0]  event_line [EVENT_CAP];   // {sentinel, kind, arg, data, time_ns}
  int         eq_count;
  int         llr_in_count;
  int         llr_out_count;
  int         event_count;
  bit [31:0]  flags;
  bit         random_ready;
  int         eq_epoch_start;
  bit         loaded;

  // CHECK STATE
  int         errors;
  string      first_error;
  bit         finishing;
  bit         reset_seen_core;
  bit [3:0]   reset_seen_rx;
  int         windows_open;
  bit         events_done;
  bit         case_done;

  // RUN FIGURES
  // A run of several cases reports the worst value of each figure over its cases.
  real        run_delay_min = 1.0e9;
  real        run_delay_max;
  int         run_llr_latency;
  int         run_factor_latency;
  bit         run_factors;
  bit         run_samples_seen;
  real        run_samples_per_cycle;
  bit         run_llr_seen;
  real        run_llr_per_cycle;

  // DESIGN
  sunny_rib dut (
    .core_clk       (core_clk),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .cfg_rst_n      (cfg_rst_n),
    .rx0_data       (rx_data[0]),
    .rx0_valid      (rx_valid[0]),
    .rx0_marker     (rx_marker[0]),
    .rx1_data       (rx_data[1]),
    .rx1_valid      (rx_valid[1]),
    .rx1_marker     (rx_marker[1]),
    .rx2_data       (rx_data[2]),
    .rx2_valid      (rx_valid[2]),
    .rx2_marker     (rx_marker[2]),
    .rx3_data       (rx_data[3]),
    .rx3_valid      (rx_valid[3]),
    .rx3_marker     (rx_marker[3]),
    .fft0_data      (fft_data[0]),
    .fft1_data      (fft_data[1]),
    .fft2_data      (fft_data[2]),
    .fft3_data      (fft_data[3]),
    .eq_valid       (eq_valid),
    .eq_ready       (eq_ready),
    .eq_data        (eq_data),
    .eq_symbol      (eq_symbol),
    .eq_group       (eq_group),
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
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .scan_in        (19'd0),
    .scan_out       (scan_out)
  );

  // CLOCK GENERATORS
  sunny_rib_tb_clock u_core_clock (.clk(core_clk), .period_fs());
  sunny_rib_tb_clock u_cfg_clock (.clk(cfg_clk), .period_fs());
  sunny_rib_tb_clock u_rx_clock0 (.clk(rx_clk[0]), .period_fs(rx_period_fs[0]));
  sunny_rib_tb_clock u_rx_clock1 (.clk(rx_clk[1]), .period_fs(rx_period_fs[1]));
  sunny_rib_tb_clock u_rx_clock2 (.clk(rx_clk[2]), .period_fs(rx_period_fs[2]));
  sunny_rib_tb_clock u_rx_clock3 (.clk(rx_clk[3]), .period_fs(rx_period_fs[3]));

  // CORE RESET TRACKING
  int unsigned cycle;
  int unsigned core_low;       // consecutive core edges that saw core_rst_n low
  int unsigned core_releases;
  bit          core_held;

  // Outputs launched by the fourth edge after core_rst_n falls already come from reset
  // registers (two synchroniser flops, the reset register, then the flop itself).
  assign core_held = core_low >= 4;

  // Outputs hold their power-up contents until the first reset reaches them.
  bit          core_checked;
  bit          cfg_checked;

  // LINKS
  sunny_rib_tb_link u_link0 (
    .core_clk     (core_clk),
    .core_held    (core_held),
    .core_checked (core_checked),
    .reset_seen   (reset_seen_core || reset_seen_rx[0]),
    .cycle        (cycle),
    .rx_clk       (rx_clk[0]),
    .rx_period_fs (rx_period_fs[0]),
    .rx_data      (rx_data[0]),
    .rx_valid     (rx_valid[0]),
    .rx_marker    (rx_marker[0]),
    .fft_data     (fft_data[0])
  );

  sunny_rib_tb_link u_link1 (
    .core_clk     (core_clk),
    .core_held    (core_held),
    .core_checked (core_checked),
    .reset_seen   (reset_seen_core || reset_seen_rx[1]),
    .cycle        (cycle),
    .rx_clk       (rx_clk[1]),
    .rx_period_fs (rx_period_fs[1]),
    .rx_data      (rx_data[1]),
    .rx_valid     (rx_valid[1]),
    .rx_marker    (rx_marker[1]),
    .fft_data     (fft_data[1])
  );

  sunny_rib_tb_link u_link2 (
    .core_clk     (core_clk),
    .core_held    (core_held),
    .core_checked (core_checked),
    .reset_seen   (reset_seen_core || reset_seen_rx[2]),
    .cycle        (cycle),
    .rx_clk       (rx_clk[2]),
    .rx_period_fs (rx_period_fs[2]),
    .rx_data      (rx_data[2]),
    .rx_valid     (rx_valid[2]),
    .rx_marker    (rx_marker[2]),
    .fft_data     (fft_data[2])
  );

  sunny_rib_tb_link u_link3 (
    .core_clk     (core_clk),
    .core_held    (core_held),
    .core_checked (core_checked),
    .reset_seen   (reset_seen_core || reset_seen_rx[3]),
    .cycle        (cycle),
    .rx_clk       (rx_clk[3]),
    .rx_period_fs (rx_period_fs[3]),
    .rx_data      (rx_data[3]),
    .rx_valid     (rx_valid[3]),
    .rx_marker    (rx_marker[3]),
    .fft_data     (fft_data[3])
  );

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= ERROR_LIMIT)
      $display("MISMATCH %s: %s", case_name, message);
  endfunction

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // LLR AND FACTOR FIGURES
  int          eq_next;
  int          eq_taken;
  int          factor_latency;
  int          llr_in_next;
  int          llr_out_next;
  int          llr_out_taken;
  int unsigned llr_out_first;
  int unsigned llr_out_last;
  int unsigned llr_out_span;    // closed bursts only
  bit          llr_starved;
  int          llr_latency;
  int unsigned accept_cycle [$];
  int unsigned clear_since [$];   // tready must have stayed high from here on
  int unsigned eq_ready_low_cycle;
  int unsigned tready_low_cycle;

  task automatic finish_run(input string reason);
    real delay_min;
    real delay_max;
    if (finishing)
      return;
    finishing = 1'b1;

    delay_min = u_link0.delay_min;
    delay_max = u_link0.delay_max;
    if (u_link1.delay_min < delay_min) delay_min = u_link1.delay_min;
    if (u_link2.delay_min < delay_min) delay_min = u_link2.delay_min;
    if (u_link3.delay_min < delay_min) delay_min = u_link3.delay_min;
    if (u_link1.delay_max > delay_max) delay_max = u_link1.delay_max;
    if (u_link2.delay_max > delay_max) delay_max = u_link2.delay_max;
    if (u_link3.delay_max > delay_max) delay_max = u_link3.delay_max;
    if (delay_min > delay_max)
      delay_min = 0.0;

    if (!loaded) begin
      $display("BENCH FAIL %s: case files unusable, %s", case_name, first_error);
      $finish;
      return;
    end

    // figures of this case
    if (flags[0]) begin
      run_samples_seen = 1'b1;
      run_samples_per_cycle = u_link0.samples_per_cycle();
    end
    if (flags[1]) begin
      run_llr_seen = 1'b1;
      run_llr_per_cycle = (llr_out_taken == 0) ? 0.0
                          : 16.0 * real'(llr_out_taken)
                            / real'(llr_out_span + llr_out_last - llr_out_first + 1);
    end
    if (llr_latency > run_llr_latency)
      run_llr_latency = llr_latency;
    if (eq_count > 0) begin
      run_factors = 1'b1;
      if (factor_latency > run_factor_latency)
        run_factor_latency = factor_latency;
    end
    if (delay_min < run_delay_min)
      run_delay_min = delay_min;
    if (delay_max > run_delay_max)
      run_delay_max = delay_max;

    // next case of the list
    if (reason == "" && errors == 0 && case_index + 1 < case_list.size()) begin
      $display("CASE PASS %s", case_name);
      case_done = 1'b1;
      return;
    end

    if (run_samples_seen)
      $display("FIGURE samples_per_cycle %0.3f", run_samples_per_cycle);
    if (run_llr_seen)
      $display("FIGURE llr_per_cycle %0.3f", run_llr_per_cycle);
    $display("FIGURE llr_latency_cycles %0d", run_llr_latency);
    if (run_factors)
      $display("FIGURE factor_latency_cycles %0d", run_factor_latency);
    $display("FIGURE delay_min_samples %0.3f", run_delay_min);
    $display("FIGURE delay_max_samples %0.3f", run_delay_max);

    if (reason != "")
      $display("BENCH FAIL %s: %s", case_name, reason);
    else if (errors != 0)
      $display("BENCH FAIL %s: %0d errors, first: %s", case_name, errors, first_error);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // CASE LOADING
  // +case takes one name or a list separated by commas
  task automatic read_case_list(output bit ok);
    string list;
    int    first;
    ok = 1'b1;
    if (!$value$plusargs("case=%s", list)) begin
      case_name = "?";
      fail("no +case plusarg");
      ok = 1'b0;
      return;
    end
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        case_list.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    case_name = case_list[0];
  endtask

  task automatic load_case(output bit ok);
    string path;
    bit    link_ok;
    ok = 1'b1;

    case_name = case_list[case_index];
    case_dir = {case_root, "/", case_name};

    // meta
    path = {case_dir, "/meta.hex"};
    if (!file_exists(path)) begin
      ok = 1'b0;
      return;
    end
    meta[13][35] = 1'b1;
    meta[14][35] = 1'b1;
    $readmemh(path, meta, 0, 13);
    if (meta[13][35] || !meta[14][35]) begin
      fail($sformatf("%s does not hold 14 lines", path));
      ok = 1'b0;
      return;
    end
    eq_count = int'(meta[8][31:0]);
    llr_in_count = int'(meta[9][31:0]);
    llr_out_count = int'(meta[10][31:0]);
    event_count = int'(meta[11][31:0]);
    flags = meta[12][31:0];
    if (eq_count > EQ_CAP || llr_in_count > BEAT_CAP || llr_out_count > BEAT_CAP
        || event_count > EVENT_CAP || event_count == 0) begin
      fail("case counts out of the bench's range");
      ok = 1'b0;
      return;
    end

    // random backpressure, never in runs that measure throughput
    random_ready = flags[2] && !flags[0] && !flags[1];

    // equalizer words
    path = {case_dir, "/eq.hex"};
    if (!file_exists(path)) begin
      ok = 1'b0;
      return;
    end
    eq_epoch_start = eq_count;
    if (eq_count > 0) begin
      eq_expected[eq_count - 1][223] = 1'b1;
      if (eq_count < EQ_CAP)
        eq_expected[eq_count][223] = 1'b1;
      $readmemh(path, eq_expected, 0, eq_count - 1);
      if (eq_expected[eq_count - 1][223] || (eq_count < EQ_CAP && !eq_expected[eq_count][223])) begin
        fail($sformatf("%s does not hold %0d lines", path, eq_count));
        ok = 1'b0;
      end
    end
    for (int i = eq_count - 1; i >= 0; i--)
      if (eq_expected[i][137])
        eq_epoch_start = i;

    // LLR beats
    path = {case_dir, "/llr_in.hex"};
    if (!file_exists(path)) begin
      ok = 1'b0;
      return;
    end
    if (llr_in_count > 0) begin
      llr_in_beat[llr_in_count - 1][151] = 1'b1;
      if (llr_in_count < BEAT_CAP)
        llr_in_beat[llr_in_count][151] = 1'b1;
      $readmemh(path, llr_in_beat, 0, llr_in_count - 1);
      if (llr_in_beat[llr_in_count - 1][151]
          || (llr_in_count < BEAT_CAP && !llr_in_beat[llr_in_count][151])) begin
        fail($sformatf("%s does not hold %0d lines", path, llr_in_count));
        ok = 1'b0;
      end
    end

    path = {case_dir, "/llr_out.hex"};
    if (!file_exists(path)) begin
      ok = 1'b0;
      return;
    end
    if (llr_out_count > 0) begin
      llr_out_beat[llr_out_count - 1][139] = 1'b1;
      if (llr_out_count < BEAT_CAP)
        llr_out_beat[llr_out_count][139] = 1'b1;
      $readmemh(path, llr_out_beat, 0, llr_out_count - 1);
      if (llr_out_beat[llr_out_count - 1][139]
          || (llr_out_count < BEAT_CAP && !llr_out_beat[llr_out_count][139])) begin
        fail($sformatf("%s does not hold %0d lines", path, llr_out_count));
        ok = 1'b0;
      end
    end

    // events
    path = {case_dir, "/events.hex"};
    if (!file_exists(path)) begin
      ok = 1'b0;
      return;
    end
    event_line[event_count - 1][83] = 1'b1;
    if (event_count < EVENT_CAP)
      event_line[event_count][83] = 1'b1;
    $readmemh(path, event_line, 0, event_count - 1);
    if (event_line[event_count - 1][83]
        || (event_count < EVENT_CAP && !event_line[event_count][83])) begin
      fail($sformatf("%s does not hold %0d lines", path, event_count));
      ok = 1'b0;
    end else if (event_line[event_count - 1][79:72] != 8'hFF) begin
      fail($sformatf("%s does not end with kind FF", path));
      ok = 1'b0;
    end

    // links
    u_link0.load(case_dir, 0, int'(meta[0][31:0]), int'(meta[4][31:0]), origin_ns, link_ok);
    ok &= link_ok;
    u_link1.load(case_dir, 1, int'(meta[1][31:0]), int'(meta[5][31:0]), origin_ns, link_ok);
    ok &= link_ok;
    u_link2.load(case_dir, 2, int'(meta[2][31:0]), int'(meta[6][31:0]), origin_ns, link_ok);
    ok &= link_ok;
    u_link3.load(case_dir, 3, int'(meta[3][31:0]), int'(meta[7][31:0]), origin_ns, link_ok);
    ok &= link_ok;
  endtask

  // Every check variable starts again for the next case of a list. Errors are kept, so a
  // fault seen while the resets are held between cases still fails the run.
  task automatic clear_case();
    finishing = 1'b0;
    case_done = 1'b0;
    events_done = 1'b0;
    reset_seen_core = 1'b0;
    reset_seen_rx = '0;
    eq_next = 0;
    eq_taken = 0;
    factor_latency = 0;
    llr_in_next = 0;
    llr_out_next = 0;
    llr_out_taken = 0;
    llr_out_first = 0;
    llr_out_last = 0;
    llr_out_span = 0;
    llr_starved = 1'b0;
    llr_latency = 0;
    accept_cycle.delete();
    clear_since.delete();
    eq_stalled = 1'b0;
    llr_out_stalled = 1'b0;
    eq_gap = 0;
    tready_gap = 0;
    eq_stress = 1'b0;
    tready_stress = 1'b0;
    drain = 0;
    offer_hold_cycles = 0;
    offer_wait = 0;
    cfg_next = 0;
    cfg_state = CFG_IDLE;
  endtask

  task automatic watch(input int index, input realtime limit_ns);
    #(limit_ns - $realtime);
    if (case_index == index)
      finish_run($sformatf("watchdog at %0d ns: fft %0d/%0d %0d/%0d %0d/%0d %0d/%0d, eq %0d/%0d, llr_in %0d/%0d, llr_out %0d/%0d, next cfg event %0d, events done %0d",
                           meta[13][31:0],
                           u_link0.next_word, u_link0.word_count, u_link1.next_word, u_link1.word_count,
                           u_link2.next_word, u_link2.word_count, u_link3.next_word, u_link3.word_count,
                           eq_next, eq_count, llr_in_next, llr_in_count, llr_out_next, llr_out_count,
                           cfg_next, events_done));
  endtask

  // START, EVENTS AND WATCHDOG
  task automatic set_rx_period(input int index, input longint period);
    case (index)
      0: u_rx_clock0.set_period(period);
      1: u_rx_clock1.set_period(period);
      2: u_rx_clock2.set_period(period);
      default: u_rx_clock3.set_period(period);
    endcase
  endtask

  // Event-driven inputs change through nonblocking assignments, so at an edge that coincides
  // with an event the design and the checks both still see the old value.
  task automatic pulse_reset(input int index, input int unsigned span_ns);
    windows_open++;
    case (index)
      0: core_rst_n <= 1'b0;
      5: cfg_rst_n <= 1'b0;
      default: rx_rst_n[index - 1] <= 1'b0;
    endcase
    #(real'(span_ns));
    case (index)
      0: core_rst_n <= 1'b1;
      5: cfg_rst_n <= 1'b1;
      default: rx_rst_n[index - 1] <= 1'b1;
    endcase
    windows_open--;
  endtask

  int unsigned eq_hold;
  int unsigned tready_random;
  int unsigned offer_hold_cycles;   // eq_ready low after the beats that wait for a first word
  int unsigned offer_wait;

  task automatic hold_eq_ready(input int unsigned span_ns);
    windows_open++;
    eq_hold++;
    #(real'(span_ns));
    eq_hold--;
    windows_open--;
  endtask

  task automatic randomise_tready(input int unsigned span_ns);
    windows_open++;
    tready_random++;
    #(real'(span_ns));
    tready_random--;
    windows_open--;
  endtask

  initial begin
    longint core_fs;
    longint rx_fs [4];
    longint phase_fs [4];
    real    period_ns;
    bit     ok;
    bit [7:0]  kind;
    bit [31:0] data;
    bit [31:0] at_ns;

    read_case_list(ok);
    if (!ok)
      finish_run("case files unusable");

    for (case_index = 0; case_index < case_list.size(); case_index++) begin
      // Between cases every reset is held until the next case's time 0, as at the start.
      origin_fs = START_FS;
      if (case_index > 0) begin
        core_rst_n <= 1'b0;
        rx_rst_n <= 4'h0;
        cfg_rst_n <= 1'b0;
        loaded = 1'b0;
        #(HOLD_NS);
        origin_fs = (longint'($realtime * 1.0e6) + START_FS) / 10_000_000 * 10_000_000;
      end
      origin_ns = real'(origin_fs) / 1.0e6;
      clear_case();
      load_case(ok);
      if (!ok)
        finish_run("case files unusable");

      // clock settings that apply from time 0
      core_fs = 941_176;
      if ($value$plusargs("period_ns=%f", period_ns))
        core_fs = longint'(period_ns * 1.0e6);
      for (int p = 0; p < 4; p++) begin
        rx_fs[p] = 2_034_505;
        phase_fs[p] = 0;
      end
      for (int i = 0; i < event_count; i++) begin
        kind = event_line[i][79:72];
        data = event_line[i][63:32];
        if (event_line[i][31:0] == 0) begin
          if (kind >= 8'h30 && kind <= 8'h33)
            rx_fs[kind[1:0]] = longint'(data);
          else if (kind >= 8'h34 && kind <= 8'h37)
            phase_fs[kind[1:0]] = longint'(data);
          else if (kind == 8'h40)
            core_fs = longint'(data);
          else if (kind == 8'h22)
            offer_hold_cycles = data;
        end else if (kind >= 8'h34 && kind <= 8'h37) begin
          fail($sformatf("events line %0d sets a clock phase after time 0", i));
          finish_run("case files unusable");
        end
      end

      // cfg_clk edges sit 2.5 ns off the integer nanosecond grid of the events,
      // so an access started at a reset release never races the release itself.
      u_core_clock.start(origin_fs, core_fs, 0);
      u_cfg_clock.start(origin_fs, 10_000_000, 2_500_000);
      u_rx_clock0.start(origin_fs, rx_fs[0], phase_fs[0]);
      u_rx_clock1.start(origin_fs, rx_fs[1], phase_fs[1]);
      u_rx_clock2.start(origin_fs, rx_fs[2], phase_fs[2]);
      u_rx_clock3.start(origin_fs, rx_fs[3], phase_fs[3]);
      loaded = 1'b1;
      fork
        automatic int index = case_index;
        automatic realtime limit = origin_ns + real'(meta[13][31:0]);
        watch(index, limit);
      join_none

      // release every reset at time 0
      #(origin_ns - $realtime);
      core_rst_n <= 1'b1;
      rx_rst_n <= 4'hF;
      cfg_rst_n <= 1'b1;

      for (int i = 0; i < event_count; i++) begin
        kind = event_line[i][79:72];
        data = event_line[i][63:32];
        at_ns = event_line[i][31:0];
        if (kind == 8'hFF)
          break;
        if ($realtime < origin_ns + real'(at_ns))
          #(origin_ns + real'(at_ns) - $realtime);

        case (kind)
          8'h01, 8'h02: ;
          8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: begin
            if (kind == 8'h10)
              reset_seen_core = 1'b1;
            else if (kind != 8'h15)
              reset_seen_rx[2'(kind - 8'h11)] = 1'b1;
            fork
              automatic int index = int'(kind[2:0]);
              automatic int unsigned span = data;
              pulse_reset(index, span);
            join_none
          end
          8'h20:
            fork
              automatic int unsigned span = data;
              hold_eq_ready(span);
            join_none
          8'h21:
            fork
              automatic int unsigned span = data;
              randomise_tready(span);
            join_none
          8'h22:
            if (at_ns != 0) begin
              fail($sformatf("events line %0d sets the offer hold after time 0", i));
              finish_run("");
            end
          8'h30, 8'h31, 8'h32, 8'h33:
            if (at_ns != 0)
              set_rx_period(int'(kind[1:0]), longint'(data));
          8'h34, 8'h35, 8'h36, 8'h37: ;
          8'h40:
            if (at_ns != 0)
              u_core_clock.set_period(longint'(data));
          default: begin
            fail($sformatf("events line %0d has unknown kind %02h", i, kind));
            finish_run("");
          end
        endcase
      end
      events_done = 1'b1;
      wait (case_done);
    end
  end

  // CORE DOMAIN
  bit [136:0]  eq_last;
  bit          eq_stalled;
  bit [133:0]  llr_out_last_fields;
  bit          llr_out_stalled;
  int unsigned eq_gap;
  int unsigned tready_gap;

  // Random stalls hit every other symbol only, so the symbols in between still give clean
  // latency figures.
  bit          eq_stress;
  bit          tready_stress;
  int unsigned drain;

  task automatic take_eq();
    bit [223:0] want;
    bit [136:0] got;
    int         close;
    int         latest;
    bit         seen;
    got = {eq_symbol, eq_group, eq_data};
    eq_taken++;
    if (eq_group == 4'd15)
      eq_stress = !eq_stress;

    if (eq_next < eq_count) begin
      want = eq_expected[eq_next];
      if (want[136:0] != got && !want[137] && eq_epoch_start < eq_count
          && (reset_seen_core || reset_seen_rx != 0))
        eq_next = eq_epoch_start;
    end
    if (eq_next >= eq_count) begin
      fail($sformatf("unexpected eq word symbol %0d group %0d data %032h",
                     eq_symbol, eq_group, eq_data));
      return;
    end

    want = eq_expected[eq_next];
    if (want[136:0] != got) begin
      fail($sformatf("eq word %0d: expected symbol %0d group %0d data %032h got symbol %0d group %0d data %032h",
                     eq_next, want[136:132], want[131:128], want[127:0], eq_symbol, eq_group, eq_data));
    end else if (want[131:128] == 4'd15) begin
      // latency from the symbol's last FFT word, counted only with eq_ready high all along
      latest = -1;
      seen = 1'b1;
      for (int p = 0; p < 4; p++) begin
        close = int'(want[140 + 20 * p +: 20]);
        if (close != 32'hFFFFF) begin
          case (p)
            0: close = u_link0.arrival_cycle(close);
            1: close = u_link1.arrival_cycle(close);
            2: close = u_link2.arrival_cycle(close);
            default: close = u_link3.arrival_cycle(close);
          endcase
          if (close < 0)
            seen = 1'b0;
          else if (close > latest)
            latest = close;
        end
      end
      if (seen && latest >= 0 && eq_ready_low_cycle < int'(latest)
          && int'(cycle) - latest > factor_latency)
        factor_latency = int'(cycle) - latest;
    end
    eq_next++;
  endtask

  // trailing may_drop beats need not come
  function automatic bit llr_out_complete();
    for (int i = llr_out_next; i < llr_out_count; i++)
      if (!reset_seen_core || !llr_out_beat[i][134] || i - llr_out_next >= 6)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic take_llr_out();
    bit [139:0] want;
    int unsigned accepted;
    int unsigned since;
    if (llr_out_next >= llr_out_count) begin
      fail($sformatf("unexpected llr_out beat tuser %0d tlast %0d tdata %032h",
                     llr_out_tuser, llr_out_tlast, llr_out_tdata));
      return;
    end

    // up to six consecutive may_drop beats can be lost to a core reset
    want = llr_out_beat[llr_out_next];
    if (want[133:0] != {llr_out_tlast, llr_out_tuser, llr_out_tdata} && want[134]) begin
      for (int k = 1; k <= 6 && llr_out_next + k < llr_out_count; k++) begin
        if (!llr_out_beat[llr_out_next + k - 1][134])
          break;
        if (llr_out_beat[llr_out_next + k][133:0] == {llr_out_tlast, llr_out_tuser, llr_out_tdata}) begin
          llr_out_next += k;
          want = llr_out_beat[llr_out_next];
          break;
        end
      end
    end
    if (want[133:0] != {llr_out_tlast, llr_out_tuser, llr_out_tdata})
      fail($sformatf("llr_out beat %0d: expected tlast %0d tuser %0d tdata %032h got tlast %0d tuser %0d tdata %032h",
                     llr_out_next, want[133], want[132:128], want[127:0],
                     llr_out_tlast, llr_out_tuser, llr_out_tdata));
    // Bursts held back by their `after` counts are timed separately, so the gaps between
    // symbols do not count against the scaler's rate.
    if (llr_out_tlast)
      tready_stress = !tready_stress;
    if (llr_out_taken == 0) begin
      llr_out_first = cycle;
    end else if (llr_starved) begin
      llr_out_span += llr_out_last - llr_out_first + 1;
      llr_out_first = cycle;
    end
    llr_starved = 1'b0;
    llr_out_last = cycle;
    llr_out_taken++;
    llr_out_next++;

    if (accept_cycle.size() != 0) begin
      accepted = accept_cycle.pop_front();
      since = clear_since.pop_front();
      if (tready_low_cycle < since && int'(cycle - accepted) > llr_latency)
        llr_latency = int'(cycle - accepted);
    end
  endtask

  // eq_valid must stay up with stable fields until taken, except across a core reset
  task automatic check_eq();
    if (eq_stalled && core_rst_n && core_low == 0
        && (!eq_valid || {eq_symbol, eq_group, eq_data} != eq_last))
      fail($sformatf("eq word dropped or changed before eq_ready took it (symbol %0d group %0d)",
                     eq_last[136:132], eq_last[131:128]));
    eq_stalled = eq_valid && !eq_ready;
    eq_last = {eq_symbol, eq_group, eq_data};
    if (eq_valid && eq_ready)
      take_eq();
  endtask

  task automatic check_llr_out();
    if (llr_out_stalled && core_rst_n && core_low == 0
        && (!llr_out_tvalid || {llr_out_tlast, llr_out_tuser, llr_out_tdata} != llr_out_last_fields))
      fail($sformatf("llr_out beat %0d dropped or changed before llr_out_tready took it", llr_out_next));
    llr_out_stalled = llr_out_tvalid && !llr_out_tready;
    llr_out_last_fields = {llr_out_tlast, llr_out_tuser, llr_out_tdata};
    if (llr_out_tvalid && llr_out_tready)
      take_llr_out();
  endtask

  always @(posedge core_clk) begin
    bit [151:0] beat;
    int         eq_seen;
    bit         offer_held;
    cycle <= cycle + 1;
    core_low <= core_rst_n ? 0 : core_low + 1;
    if (core_rst_n && core_low != 0)
      core_releases <= core_releases + 1;
    if (core_held)
      core_checked <= 1'b1;

    // port rules under core reset
    if (core_held && core_checked) begin
      if (eq_valid)
        fail("eq_valid high during core reset");
      if (llr_out_tvalid)
        fail("llr_out_tvalid high during core reset");
      if (llr_in_tready)
        fail("llr_in_tready high during core reset");
      if (core_low == 4) begin
        accept_cycle.delete();
        clear_since.delete();
      end
    end

    // equalizer stream
    if (core_checked)
      check_eq();
    if (!eq_ready)
      eq_ready_low_cycle = cycle;

    // LLR input
    // A beat counts for latency only if every beat ahead of it also saw no backpressure,
    // since a pipeline still draining a stall delays it without any fault.
    if (llr_in_tvalid && llr_in_tready) begin
      clear_since.push_back((clear_since.size() == 0) ? cycle : clear_since[0]);
      accept_cycle.push_back(cycle);
      llr_in_next++;
      if (offer_hold_cycles != 0 && llr_in_beat[llr_in_next - 1][134]
          && (llr_in_next >= llr_in_count || !llr_in_beat[llr_in_next][134]
              || llr_in_beat[llr_in_next][147:136] != llr_in_beat[llr_in_next - 1][147:136]))
        offer_wait = offer_hold_cycles;
    end
    beat = llr_in_beat[llr_in_next];

    // An offer beat waits for eq word `after` to be offered rather than taken. A word taken
    // at this edge is already in eq_taken.
    eq_seen = eq_taken + int'(eq_valid && !eq_ready && core_checked);
    if (!beat[134])
      eq_seen = eq_taken;
    if (!core_rst_n || llr_in_next >= llr_in_count || eq_seen < int'(beat[147:136])) begin
      llr_in_tvalid <= 1'b0;
    end else begin
      llr_in_tvalid <= 1'b1;
      llr_in_tlast <= beat[133];
      llr_in_tuser <= beat[132:128];
      llr_in_tdata <= beat[127:0];
    end

    // LLR output
    if (core_checked)
      check_llr_out();
    if (!llr_out_tready)
      tready_low_cycle = cycle;
    if (!llr_in_tvalid && accept_cycle.size() == 0)
      llr_starved = 1'b1;

    // sink backpressure
    // With an offer hold, eq_ready stays low while the next beat waits for the offer of the
    // next eq word, and for offer_hold_cycles after the last such beat was accepted.
    offer_held = offer_hold_cycles != 0 && (offer_wait != 0
                 || (llr_in_next < llr_in_count && beat[134] && int'(beat[147:136]) == eq_taken + 1));
    if (offer_wait != 0)
      offer_wait--;
    if (eq_gap != 0)
      eq_gap--;
    else if (random_ready && eq_stress && $urandom_range(31) == 0)
      eq_gap = 1 + $urandom_range(15);
    eq_ready <= eq_hold == 0 && eq_gap == 0 && !offer_held;
    if (tready_gap != 0)
      tready_gap--;
    else if (random_ready && tready_stress && $urandom_range(31) == 0)
      tready_gap = 1 + $urandom_range(15);
    if (tready_random != 0)
      llr_out_tready <= $urandom_range(1) == 1;
    else
      llr_out_tready <= tready_gap == 0;

    // end of run
    if (errors >= ERROR_LIMIT)
      finish_run("");
    if (drain != 0) begin
      drain--;
      if (drain == 0)
        finish_run("");
    end else if (loaded && events_done && windows_open == 0 && cfg_next >= event_count
                 && u_link0.finished() && u_link1.finished() && u_link2.finished() && u_link3.finished()
                 && eq_next >= eq_count && llr_in_next >= llr_in_count && llr_out_complete()) begin
      drain = DRAIN_CYCLES;
    end
  end

  // REGISTER PORT
  typedef enum bit [1:0] {CFG_IDLE, CFG_WAIT_ACK, CFG_WAIT_DROP} cfg_state_t;
  cfg_state_t  cfg_state;
  int          cfg_next;
  int unsigned cfg_low;
  bit          cfg_ack_last;
  bit          cfg_req_last;
  bit [31:0]   cfg_rdata_last;
  bit          cfg_req_in_reset;
  int unsigned cfg_req_releases;

  // move to the next access event, or past the end
  task automatic seek_cfg();
    while (cfg_next < event_count
           && event_line[cfg_next][79:72] != 8'h01 && event_line[cfg_next][79:72] != 8'h02)
      cfg_next++;
  endtask

  always @(posedge cfg_clk) begin
    bit [83:0] access;
    cfg_low <= cfg_rst_n ? 0 : cfg_low + 1;
    if (cfg_low >= 4)
      cfg_checked <= 1'b1;

    // port rules
    if (cfg_checked) begin
      if (!cfg_ack && cfg_rdata != 0)
        fail($sformatf("cfg_rdata %08h with cfg_ack low", cfg_rdata));
      if (cfg_low >= 4 && cfg_ack)
        fail("cfg_ack high during cfg reset");

      // The register port may still answer an abandoned request until the cfg reset reaches it.
      if (cfg_ack && !cfg_ack_last) begin
        if (!cfg_req && cfg_rst_n && cfg_low == 0)
          fail("cfg_ack rose without a request");
        if (cfg_req_in_reset && core_releases == cfg_req_releases)
          fail("cfg_ack rose for a request made during core reset");
      end
      if (cfg_ack_last && cfg_req_last && cfg_rst_n && cfg_low == 0
          && (!cfg_ack || cfg_rdata != cfg_rdata_last))
        fail("cfg_ack or cfg_rdata changed before cfg_req fell");
    end
    cfg_ack_last = cfg_ack;
    cfg_req_last = cfg_req;
    cfg_rdata_last = cfg_rdata;

    // A cfg reset drops the access in flight, since the register port goes idle without
    // acknowledging it.
    if (!cfg_rst_n && cfg_state != CFG_IDLE) begin
      cfg_req <= 1'b0;
      cfg_state = CFG_IDLE;
      cfg_next++;
    end

    // four-phase access
    seek_cfg();
    access = event_line[cfg_next];
    case (cfg_state)
      CFG_IDLE:
        if (loaded && cfg_next < event_count && cfg_rst_n && !cfg_ack
            && $realtime >= origin_ns + real'(access[31:0])) begin
          cfg_write <= access[79:72] == 8'h01;
          cfg_addr <= access[71:64];
          cfg_wdata <= (access[79:72] == 8'h01) ? access[63:32] : 32'd0;
          cfg_req <= 1'b1;
          cfg_req_in_reset = core_held;
          cfg_req_releases = core_releases;
          cfg_state = CFG_WAIT_ACK;
        end
      CFG_WAIT_ACK:
        if (cfg_ack) begin
          if (access[79:72] == 8'h02 && cfg_rdata != access[63:32])
            fail($sformatf("cfg read of %02h (events line %0d): expected %08h got %08h",
                           access[71:64], cfg_next, access[63:32], cfg_rdata));
          if (access[79:72] == 8'h01 && cfg_rdata != 0)
            fail($sformatf("cfg write of %02h acknowledged with cfg_rdata %08h",
                           access[71:64], cfg_rdata));
          cfg_req <= 1'b0;
          cfg_state = CFG_WAIT_DROP;
        end
      default:
        if (!cfg_ack) begin
          cfg_state = CFG_IDLE;
          cfg_next++;
        end
    endcase
  end

endmodule
