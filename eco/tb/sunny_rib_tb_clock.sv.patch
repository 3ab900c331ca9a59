--- a/tb/sunny_rib_tb_clock.sv
+++ b/tb/sunny_rib_tb_clock.sv
@@ -10,12 +10,15 @@
   longint origin_fs;
   longint phase_fs;
   bit     running;
+  bit     restart;
 
+  // A later start moves the clock onto the new grid at its next edge.
   task automatic start(input longint origin, input longint period, input longint phase);
     origin_fs = origin;
     period_fs = period;
     phase_fs = phase;
     running = 1'b1;
+    restart = 1'b1;
   endtask
 
   task automatic set_period(input longint period);
@@ -32,18 +35,26 @@
 
   initial begin
     longint rise_fs;
+    longint now_fs;
     clk = 1'b0;
     wait (running);
 
-    // first rising edge on the origin grid, at least one picosecond in
-    rise_fs = (origin_fs + phase_fs) % period_fs;
-    if (rise_fs < 1000)
-      rise_fs += period_fs;
-
     forever begin
-      #(wait_ns(rise_fs)) clk = 1'b1;
-      #(wait_ns(rise_fs + period_fs / 2)) clk = 1'b0;
-      rise_fs += period_fs;
+      // first rising edge on the origin grid, at least one picosecond in
+      if (restart) begin
+        restart = 1'b0;
+        now_fs = longint'($realtime * 1.0e6);
+        rise_fs = origin_fs + phase_fs - (origin_fs + phase_fs - now_fs) / period_fs * period_fs;
+        if (rise_fs < now_fs + 1000)
+          rise_fs += period_fs;
+      end
+
+      #(wait_ns(rise_fs));
+      if (!restart) begin
+        clk = 1'b1;
+        #(wait_ns(rise_fs + period_fs / 2)) clk = 1'b0;
+        rise_fs += period_fs;
+      end
     end
   end
 
