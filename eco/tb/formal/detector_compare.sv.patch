--- /dev/null
+++ b/tb/formal/detector_compare.sv
@@ -0,0 +1,83 @@
+// Exact threshold compare of the 1.1 detector, for every code, floor and average.
+module detector_compare #(
+  parameter int NUM_LENGTHS = 1
+) (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        pair_valid,
+  input  logic [2:0]  pair_index,
+  input  logic [63:0] pair_data,
+  input  logic        pair_marker,
+  input  logic        pair_fill,
+  input  logic        pair_first,
+  input  logic [11:0] ctl_shift,
+  input  logic [23:0] ctl_threshold,
+  input  logic [3:0]  ctl_rise,
+  input  logic [15:0] ctl_settle
+);
+  // The detector starts from any state, so its products are known to follow the floor once
+  // a sample has entered stage 4 after the start. Such a sample reaches the output after
+  // five cycles.
+  localparam int LAST = NUM_LENGTHS - 1;
+
+  logic [2:0] cycles = '0;
+  always_ff @(posedge clk)
+    if (cycles < 3'd5)
+      cycles <= cycles + 3'd1;
+
+  logic [1:0] detect_active;
+
+  rib_detector_eco #(.NUM_LENGTHS(NUM_LENGTHS)) u_detector (
+    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .pair_valid(pair_valid), .pair_index(pair_index),
+    .pair_data(pair_data), .pair_marker(pair_marker), .ctl_shift(ctl_shift),
+    .ctl_threshold(ctl_threshold), .pair_fill(pair_fill), .pair_first(pair_first),
+    .ctl_rise(ctl_rise), .ctl_settle(ctl_settle),
+    .detect_valid(), .detect_index(), .detect_active(detect_active),
+    .detect_floor0(), .detect_floor1());
+
+  // EXACT COMPARE
+  // Active when 64 A' > (16 + m) 2^e F for some length, with A' the new average, F the
+  // floor before the sample and {e, m} the THRESH field that the sample reads at stage 4.
+  // Both halves of the code are taken there and carried to stage 6, so THRESH may change
+  // on any cycle: a sample must use one whole code, never the mantissa of one and the
+  // exponent of the next. A' is taken at stage 6. The widest side is below 2^52.
+  for (genvar a = 0; a < 2; a++) begin : g_antenna
+    logic [6:4][LAST:0][63:0] threshold;   // (16 + m) F
+    logic [6:4][LAST:0][3:0]  exponent;    // e
+    logic                     exact6;
+    logic [9:7]               expected;
+
+    always_comb
+      for (int k = 0; k < NUM_LENGTHS; k++) begin
+        threshold[4][k] = (64'(u_detector.g_antenna[a].floor4) << 4)
+                          + 64'(u_detector.g_antenna[a].floor4) * 64'(ctl_threshold[8*k +: 4]);
+        exponent[4][k] = ctl_threshold[8*k+4 +: 4];
+      end
+
+    always_comb begin
+      exact6 = 1'b0;
+      for (int k = 0; k < NUM_LENGTHS; k++)
+        if (64'(u_detector.g_antenna[a].average6[k]) * 64'd64 > threshold[6][k] << exponent[6][k])
+          exact6 = 1'b1;
+    end
+
+    always_ff @(posedge clk) begin
+      threshold[6:5] <= threshold[5:4];
+      exponent[6:5] <= exponent[5:4];
+      expected <= {expected[8:7], !u_detector.fill_pipe[6] && !u_detector.g_antenna[a].settling6 && exact6};
+    end
+
+    always_comb begin
+      if (cycles == 3'd5)
+        assert (detect_active[a] == expected[9]);
+
+      // The product and the exponent at stage 6 are proved first, so that the compare is
+      // proved from them.
+      if (cycles >= 3'd2)
+        for (int k = 0; k < NUM_LENGTHS; k++) begin
+          assert (64'(u_detector.g_antenna[a].product6[k]) == threshold[6][k]);
+          assert (u_detector.g_antenna[a].exponent6[k] == exponent[6][k]);
+        end
+    end
+  end
+endmodule
