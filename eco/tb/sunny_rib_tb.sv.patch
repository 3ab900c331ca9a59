--- a/tb/sunny_rib_tb.sv
+++ b/tb/sunny_rib_tb.sv
@@ -5,13 +5,13 @@
 
 module sunny_rib_tb;
 
-  localparam realtime START_NS = 200.0;
   localparam longint START_FS = 200_000_000;
   localparam int EQ_CAP = 1 << 13;
   localparam int BEAT_CAP = 1 << 17;
   localparam int EVENT_CAP = 1 << 12;
   localparam int ERROR_LIMIT = 10;
   localparam int DRAIN_CYCLES = 64;
+  localparam realtime HOLD_NS = 100.0;
 
   // CLOCKS AND RESETS
   bit         core_clk;
@@ -51,8 +51,13 @@
   wire [18:0] scan_out;
 
   // CASE DATA
+  string      case_list [$];
+  int         case_index;
+  string      case_root;
   string      case_name;
   string      case_dir;
+  longint     origin_fs;
+  realtime    origin_ns;
   bit [35:0]  meta [16];
   bit [223:0] eq_expected [EQ_CAP];     // {sentinel, closelines, epoch, symbol, group, data}
   bit [151:0] llr_in_beat [BEAT_CAP];   // {sentinel, after, tlast, tuser, tdata}
@@ -75,6 +80,19 @@
   bit [3:0]   reset_seen_rx;
   int         windows_open;
   bit         events_done;
+  bit         case_done;
+
+  // RUN FIGURES
+  // A run of several cases reports the worst value of each figure over its cases.
+  real        run_delay_min = 1.0e9;
+  real        run_delay_max;
+  int         run_llr_latency;
+  int         run_factor_latency;
+  bit         run_factors;
+  bit         run_samples_seen;
+  real        run_samples_per_cycle;
+  bit         run_llr_seen;
+  real        run_llr_per_cycle;
 
   // DESIGN
   sunny_rib dut (
@@ -272,18 +290,45 @@
       return;
     end
 
-    if (flags[0])
-      $display("FIGURE samples_per_cycle %0.3f", u_link0.samples_per_cycle());
-    if (flags[1])
-      $display("FIGURE llr_per_cycle %0.3f",
-               (llr_out_taken == 0) ? 0.0
-                                    : 16.0 * real'(llr_out_taken)
-                                      / real'(llr_out_span + llr_out_last - llr_out_first + 1));
-    $display("FIGURE llr_latency_cycles %0d", llr_latency);
-    if (eq_count > 0)
-      $display("FIGURE factor_latency_cycles %0d", factor_latency);
-    $display("FIGURE delay_min_samples %0.3f", delay_min);
-    $display("FIGURE delay_max_samples %0.3f", delay_max);
+    // figures of this case
+    if (flags[0]) begin
+      run_samples_seen = 1'b1;
+      run_samples_per_cycle = u_link0.samples_per_cycle();
+    end
+    if (flags[1]) begin
+      run_llr_seen = 1'b1;
+      run_llr_per_cycle = (llr_out_taken == 0) ? 0.0
+                          : 16.0 * real'(llr_out_taken)
+                            / real'(llr_out_span + llr_out_last - llr_out_first + 1);
+    end
+    if (llr_latency > run_llr_latency)
+      run_llr_latency = llr_latency;
+    if (eq_count > 0) begin
+      run_factors = 1'b1;
+      if (factor_latency > run_factor_latency)
+        run_factor_latency = factor_latency;
+    end
+    if (delay_min < run_delay_min)
+      run_delay_min = delay_min;
+    if (delay_max > run_delay_max)
+      run_delay_max = delay_max;
+
+    // next case of the list
+    if (reason == "" && errors == 0 && case_index + 1 < case_list.size()) begin
+      $display("CASE PASS %s", case_name);
+      case_done = 1'b1;
+      return;
+    end
+
+    if (run_samples_seen)
+      $display("FIGURE samples_per_cycle %0.3f", run_samples_per_cycle);
+    if (run_llr_seen)
+      $display("FIGURE llr_per_cycle %0.3f", run_llr_per_cycle);
+    $display("FIGURE llr_latency_cycles %0d", run_llr_latency);
+    if (run_factors)
+      $display("FIGURE factor_latency_cycles %0d", run_factor_latency);
+    $display("FIGURE delay_min_samples %0.3f", run_delay_min);
+    $display("FIGURE delay_max_samples %0.3f", run_delay_max);
 
     if (reason != "")
       $display("BENCH FAIL %s: %s", case_name, reason);
@@ -295,20 +340,35 @@
   endtask
 
   // CASE LOADING
-  task automatic load_case(output bit ok);
-    string path;
-    bit    link_ok;
+  // +case takes one name or a list separated by commas
+  task automatic read_case_list(output bit ok);
+    string list;
+    int    first;
     ok = 1'b1;
-
-    if (!$value$plusargs("case=%s", case_name)) begin
+    if (!$value$plusargs("case=%s", list)) begin
       case_name = "?";
       fail("no +case plusarg");
       ok = 1'b0;
       return;
     end
-    if (!$value$plusargs("case_root=%s", case_dir))
-      case_dir = "tests/cases";
-    case_dir = {case_dir, "/", case_name};
+    if (!$value$plusargs("case_root=%s", case_root))
+      case_root = "tests/cases";
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        case_list.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    case_name = case_list[0];
+  endtask
+
+  task automatic load_case(output bit ok);
+    string path;
+    bit    link_ok;
+    ok = 1'b1;
+
+    case_name = case_list[case_index];
+    case_dir = {case_root, "/", case_name};
 
     // meta
     path = {case_dir, "/meta.hex"};
@@ -415,16 +475,59 @@
     end
 
     // links
-    u_link0.load(case_dir, 0, int'(meta[0][31:0]), int'(meta[4][31:0]), START_NS, link_ok);
+    u_link0.load(case_dir, 0, int'(meta[0][31:0]), int'(meta[4][31:0]), origin_ns, link_ok);
     ok &= link_ok;
-    u_link1.load(case_dir, 1, int'(meta[1][31:0]), int'(meta[5][31:0]), START_NS, link_ok);
+    u_link1.load(case_dir, 1, int'(meta[1][31:0]), int'(meta[5][31:0]), origin_ns, link_ok);
     ok &= link_ok;
-    u_link2.load(case_dir, 2, int'(meta[2][31:0]), int'(meta[6][31:0]), START_NS, link_ok);
+    u_link2.load(case_dir, 2, int'(meta[2][31:0]), int'(meta[6][31:0]), origin_ns, link_ok);
     ok &= link_ok;
-    u_link3.load(case_dir, 3, int'(meta[3][31:0]), int'(meta[7][31:0]), START_NS, link_ok);
+    u_link3.load(case_dir, 3, int'(meta[3][31:0]), int'(meta[7][31:0]), origin_ns, link_ok);
     ok &= link_ok;
   endtask
 
+  // Every check variable starts again for the next case of a list. Errors are kept, so a
+  // fault seen while the resets are held between cases still fails the run.
+  task automatic clear_case();
+    finishing = 1'b0;
+    case_done = 1'b0;
+    events_done = 1'b0;
+    reset_seen_core = 1'b0;
+    reset_seen_rx = '0;
+    eq_next = 0;
+    eq_taken = 0;
+    factor_latency = 0;
+    llr_in_next = 0;
+    llr_out_next = 0;
+    llr_out_taken = 0;
+    llr_out_first = 0;
+    llr_out_last = 0;
+    llr_out_span = 0;
+    llr_starved = 1'b0;
+    llr_latency = 0;
+    accept_cycle.delete();
+    clear_since.delete();
+    eq_stalled = 1'b0;
+    llr_out_stalled = 1'b0;
+    eq_gap = 0;
+    tready_gap = 0;
+    eq_stress = 1'b0;
+    tready_stress = 1'b0;
+    drain = 0;
+    cfg_next = 0;
+    cfg_state = CFG_IDLE;
+  endtask
+
+  task automatic watch(input int index, input realtime limit_ns);
+    #(limit_ns - $realtime);
+    if (case_index == index)
+      finish_run($sformatf("watchdog at %0d ns: fft %0d/%0d %0d/%0d %0d/%0d %0d/%0d, eq %0d/%0d, llr_in %0d/%0d, llr_out %0d/%0d, next cfg event %0d, events done %0d",
+                           meta[13][31:0],
+                           u_link0.next_word, u_link0.word_count, u_link1.next_word, u_link1.word_count,
+                           u_link2.next_word, u_link2.word_count, u_link3.next_word, u_link3.word_count,
+                           eq_next, eq_count, llr_in_next, llr_in_count, llr_out_next, llr_out_count,
+                           cfg_next, events_done));
+  endtask
+
   // START, EVENTS AND WATCHDOG
   task automatic set_rx_period(input int index, input longint period);
     case (index)
@@ -482,107 +585,120 @@
     bit [31:0] data;
     bit [31:0] at_ns;
 
-    load_case(ok);
+    read_case_list(ok);
     if (!ok)
       finish_run("case files unusable");
 
-    // clock settings that apply from time 0
-    core_fs = 941_176;
-    if ($value$plusargs("period_ns=%f", period_ns))
-      core_fs = longint'(period_ns * 1.0e6);
-    for (int p = 0; p < 4; p++) begin
-      rx_fs[p] = 2_034_505;
-      phase_fs[p] = 0;
-    end
-    for (int i = 0; i < event_count; i++) begin
-      kind = event_line[i][79:72];
-      data = event_line[i][63:32];
-      if (event_line[i][31:0] == 0) begin
-        if (kind >= 8'h30 && kind <= 8'h33)
-          rx_fs[kind[1:0]] = longint'(data);
-        else if (kind >= 8'h34 && kind <= 8'h37)
-          phase_fs[kind[1:0]] = longint'(data);
-        else if (kind == 8'h40)
-          core_fs = longint'(data);
-      end else if (kind >= 8'h34 && kind <= 8'h37) begin
-        fail($sformatf("events line %0d sets a clock phase after time 0", i));
-        finish_run("case files unusable");
+    for (case_index = 0; case_index < case_list.size(); case_index++) begin
+      // Between cases every reset is held until the next case's time 0, as at the start.
+      origin_fs = START_FS;
+      if (case_index > 0) begin
+        core_rst_n <= 1'b0;
+        rx_rst_n <= 4'h0;
+        cfg_rst_n <= 1'b0;
+        loaded = 1'b0;
+        #(HOLD_NS);
+        origin_fs = (longint'($realtime * 1.0e6) + START_FS) / 10_000_000 * 10_000_000;
       end
-    end
+      origin_ns = real'(origin_fs) / 1.0e6;
+      clear_case();
+      load_case(ok);
+      if (!ok)
+        finish_run("case files unusable");
 
-    // cfg_clk edges sit 2.5 ns off the integer nanosecond grid of the events,
-    // so an access started at a reset release never races the release itself.
-    u_core_clock.start(START_FS, core_fs, 0);
-    u_cfg_clock.start(START_FS, 10_000_000, 2_500_000);
-    u_rx_clock0.start(START_FS, rx_fs[0], phase_fs[0]);
-    u_rx_clock1.start(START_FS, rx_fs[1], phase_fs[1]);
-    u_rx_clock2.start(START_FS, rx_fs[2], phase_fs[2]);
-    u_rx_clock3.start(START_FS, rx_fs[3], phase_fs[3]);
-    loaded = 1'b1;
-
-    // release every reset at time 0
-    #(START_NS);
-    core_rst_n <= 1'b1;
-    rx_rst_n <= 4'hF;
-    cfg_rst_n <= 1'b1;
-
-    for (int i = 0; i < event_count; i++) begin
-      kind = event_line[i][79:72];
-      data = event_line[i][63:32];
-      at_ns = event_line[i][31:0];
-      if (kind == 8'hFF)
-        break;
-      if ($realtime < START_NS + real'(at_ns))
-        #(START_NS + real'(at_ns) - $realtime);
-
-      case (kind)
-        8'h01, 8'h02: ;
-        8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: begin
-          if (kind == 8'h10)
-            reset_seen_core = 1'b1;
-          else if (kind != 8'h15)
-            reset_seen_rx[2'(kind - 8'h11)] = 1'b1;
-          fork
-            automatic int index = int'(kind[2:0]);
-            automatic int unsigned span = data;
-            pulse_reset(index, span);
-          join_none
-        end
-        8'h20:
-          fork
-            automatic int unsigned span = data;
-            hold_eq_ready(span);
-          join_none
-        8'h21:
-          fork
-            automatic int unsigned span = data;
-            randomise_tready(span);
-          join_none
-        8'h30, 8'h31, 8'h32, 8'h33:
-          if (at_ns != 0)
-            set_rx_period(int'(kind[1:0]), longint'(data));
-        8'h34, 8'h35, 8'h36, 8'h37: ;
-        8'h40:
-          if (at_ns != 0)
-            u_core_clock.set_period(longint'(data));
-        default: begin
-          fail($sformatf("events line %0d has unknown kind %02h", i, kind));
-          finish_run("");
+      // clock settings that apply from time 0
+      core_fs = 941_176;
+      if ($value$plusargs("period_ns=%f", period_ns))
+        core_fs = longint'(period_ns * 1.0e6);
+      for (int p = 0; p < 4; p++) begin
+        rx_fs[p] = 2_034_505;
+        phase_fs[p] = 0;
+      end
+      for (int i = 0; i < event_count; i++) begin
+        kind = event_line[i][79:72];
+        data = event_line[i][63:32];
+        if (event_line[i][31:0] == 0) begin
+          if (kind >= 8'h30 && kind <= 8'h33)
+            rx_fs[kind[1:0]] = longint'(data);
+          else if (kind >= 8'h34 && kind <= 8'h37)
+            phase_fs[kind[1:0]] = longint'(data);
+          else if (kind == 8'h40)
+            core_fs = longint'(data);
+        end else if (kind >= 8'h34 && kind <= 8'h37) begin
+          fail($sformatf("events line %0d sets a clock phase after time 0", i));
+          finish_run("case files unusable");
         end
-      endcase
-    end
-    events_done = 1'b1;
-  end
+      end
 
-  initial begin
-    wait (loaded);
-    #(START_NS + real'(meta[13][31:0]));
-    finish_run($sformatf("watchdog at %0d ns: fft %0d/%0d %0d/%0d %0d/%0d %0d/%0d, eq %0d/%0d, llr_in %0d/%0d, llr_out %0d/%0d, next cfg event %0d, events done %0d",
-                         meta[13][31:0],
-                         u_link0.next_word, u_link0.word_count, u_link1.next_word, u_link1.word_count,
-                         u_link2.next_word, u_link2.word_count, u_link3.next_word, u_link3.word_count,
-                         eq_next, eq_count, llr_in_next, llr_in_count, llr_out_next, llr_out_count,
-                         cfg_next, events_done));
+      // cfg_clk edges sit 2.5 ns off the integer nanosecond grid of the events,
+      // so an access started at a reset release never races the release itself.
+      u_core_clock.start(origin_fs, core_fs, 0);
+      u_cfg_clock.start(origin_fs, 10_000_000, 2_500_000);
+      u_rx_clock0.start(origin_fs, rx_fs[0], phase_fs[0]);
+      u_rx_clock1.start(origin_fs, rx_fs[1], phase_fs[1]);
+      u_rx_clock2.start(origin_fs, rx_fs[2], phase_fs[2]);
+      u_rx_clock3.start(origin_fs, rx_fs[3], phase_fs[3]);
+      loaded = 1'b1;
+      fork
+        automatic int index = case_index;
+        automatic realtime limit = origin_ns + real'(meta[13][31:0]);
+        watch(index, limit);
+      join_none
+
+      // release every reset at time 0
+      #(origin_ns - $realtime);
+      core_rst_n <= 1'b1;
+      rx_rst_n <= 4'hF;
+      cfg_rst_n <= 1'b1;
+
+      for (int i = 0; i < event_count; i++) begin
+        kind = event_line[i][79:72];
+        data = event_line[i][63:32];
+        at_ns = event_line[i][31:0];
+        if (kind == 8'hFF)
+          break;
+        if ($realtime < origin_ns + real'(at_ns))
+          #(origin_ns + real'(at_ns) - $realtime);
+
+        case (kind)
+          8'h01, 8'h02: ;
+          8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15: begin
+            if (kind == 8'h10)
+              reset_seen_core = 1'b1;
+            else if (kind != 8'h15)
+              reset_seen_rx[2'(kind - 8'h11)] = 1'b1;
+            fork
+              automatic int index = int'(kind[2:0]);
+              automatic int unsigned span = data;
+              pulse_reset(index, span);
+            join_none
+          end
+          8'h20:
+            fork
+              automatic int unsigned span = data;
+              hold_eq_ready(span);
+            join_none
+          8'h21:
+            fork
+              automatic int unsigned span = data;
+              randomise_tready(span);
+            join_none
+          8'h30, 8'h31, 8'h32, 8'h33:
+            if (at_ns != 0)
+              set_rx_period(int'(kind[1:0]), longint'(data));
+          8'h34, 8'h35, 8'h36, 8'h37: ;
+          8'h40:
+            if (at_ns != 0)
+              u_core_clock.set_period(longint'(data));
+          default: begin
+            fail($sformatf("events line %0d has unknown kind %02h", i, kind));
+            finish_run("");
+          end
+        endcase
+      end
+      events_done = 1'b1;
+      wait (case_done);
+    end
   end
 
   // CORE DOMAIN
@@ -876,7 +992,7 @@
     case (cfg_state)
       CFG_IDLE:
         if (loaded && cfg_next < event_count && cfg_rst_n && !cfg_ack
-            && $realtime >= START_NS + real'(access[31:0])) begin
+            && $realtime >= origin_ns + real'(access[31:0])) begin
           cfg_write <= access[79:72] == 8'h01;
           cfg_addr <= access[71:64];
           cfg_wdata <= (access[79:72] == 8'h01) ? access[63:32] : 32'd0;
