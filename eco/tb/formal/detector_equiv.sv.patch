--- /dev/null
+++ b/tb/formal/detector_equiv.sv
@@ -0,0 +1,175 @@
+// The 1.1 detector against the released one, for THRESH codes with an exact 1.0 value.
+module detector_equiv #(
+  parameter int NUM_LENGTHS = 1,
+  parameter int EXPONENT = 0,       // field k takes exponent (EXPONENT + k) mod 6
+  parameter bit WRONG_MAP = 0,      // give 48 the code of 50
+  parameter int GROUP = -1          // relations asserted, -1 for all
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
+  input  logic [11:0] mantissa,       // one per field
+  input  logic [23:0] unused_fields,
+  input  logic [3:0]  ctl_rise,
+  input  logic [15:0] ctl_settle
+);
+  logic started = 1'b0;
+  always_ff @(posedge clk) started <= 1'b1;
+
+  // CODES WITH A 1.0 VALUE
+  // Code {e, m} means (16 + m) 2^(e - 2) times the floor, which is a whole 1.0 value T up
+  // to 255 for e from 0 to 5, with m a multiple of 4 at e = 0 and even at e = 1. The
+  // exponent is fixed for a run, because the solver proves the products equal only for a
+  // known shift. The mantissa may change in any cycle.
+  if (EXPONENT < 0 || EXPONENT > 5)
+    $error("detector_equiv: exponent %0d has no 1.0 values", EXPONENT);
+
+  function automatic logic [3:0] exponent_of(int k);
+    return 4'((EXPONENT + k) % 6);
+  endfunction
+
+  function automatic logic [7:0] value_of(int k, logic [3:0] m);
+    logic [19:0] scaled;
+    scaled = 20'(16 + m) << exponent_of(k);
+    value_of = 8'(scaled >> 2);
+    if (WRONG_MAP && value_of == 8'd50)
+      value_of = 8'd48;
+  endfunction
+
+  logic [23:0] released_threshold, eco_threshold;
+  always_comb begin
+    released_threshold = unused_fields;
+    eco_threshold = unused_fields;
+    for (int k = 0; k < NUM_LENGTHS; k++) begin
+      assume (((20'(16 + mantissa[4*k +: 4]) << exponent_of(k)) & 20'd3) == '0);
+      released_threshold[8*k +: 8] = value_of(k, mantissa[4*k +: 4]);
+      eco_threshold[8*k +: 8] = {exponent_of(k), mantissa[4*k +: 4]};
+    end
+  end
+
+  // RELEASED AND ECO DETECTORS
+  logic        released_valid, eco_valid;
+  logic [2:0]  released_index, eco_index;
+  logic [1:0]  released_active, eco_active;
+  logic [31:0] released_floor0, eco_floor0;
+  logic [31:0] released_floor1, eco_floor1;
+
+  rib_detector_released #(.NUM_LENGTHS(NUM_LENGTHS)) u_released (
+    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .pair_valid(pair_valid), .pair_index(pair_index),
+    .pair_data(pair_data), .pair_marker(pair_marker), .ctl_shift(ctl_shift),
+    .ctl_threshold(released_threshold), .pair_fill(pair_fill), .pair_first(pair_first),
+    .ctl_rise(ctl_rise), .ctl_settle(ctl_settle),
+    .detect_valid(released_valid), .detect_index(released_index), .detect_active(released_active),
+    .detect_floor0(released_floor0), .detect_floor1(released_floor1));
+
+  rib_detector_eco #(.NUM_LENGTHS(NUM_LENGTHS)) u_eco (
+    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .pair_valid(pair_valid), .pair_index(pair_index),
+    .pair_data(pair_data), .pair_marker(pair_marker), .ctl_shift(ctl_shift),
+    .ctl_threshold(eco_threshold), .pair_fill(pair_fill), .pair_first(pair_first),
+    .ctl_rise(ctl_rise), .ctl_settle(ctl_settle),
+    .detect_valid(eco_valid), .detect_index(eco_index), .detect_active(eco_active),
+    .detect_floor0(eco_floor0), .detect_floor1(eco_floor1));
+
+  // OUTPUTS
+  always_comb begin
+    if (started && GROUP <= 0) begin
+      assert (eco_valid == released_valid);
+      assert (eco_index == released_index);
+      assert (eco_active == released_active);
+      assert (eco_floor0 == released_floor0);
+      assert (eco_floor1 == released_floor1);
+    end
+  end
+
+  // STATE CORRESPONDENCE
+  // Matching states hold the same value in every register that both copies have, and
+  // products of the same threshold and floor: 4 times the 1.0 product equals the 1.1 product
+  // shifted left by e. Each relation is assumed in the first cycle and proved after it.
+  // At NUM_LENGTHS 3 the solver does not finish all relations in one run, so GROUP asserts
+  // one group of them and a two-cycle check from started = 0 proves that group from all.
+  // Groups: 0 the shared registers and the outputs, 1 + a one antenna's registers, and
+  // 3 + a NUM_LENGTHS + k one field's products and exponents.
+`define HOLDS(group, relation) \
+  if (!started) assume (relation); else if (GROUP < 0 || GROUP == (group)) assert (relation);
+`define SAME(group, path) `HOLDS(group, u_eco.path == u_released.path)
+
+  always_comb begin
+    `SAME(0, restart_instant)
+    `SAME(0, valid_pipe)
+    `SAME(0, index_pipe)
+    `SAME(0, fill_pipe)
+    `SAME(0, clear_pipe)
+    `SAME(0, read_select)
+    `SAME(0, active)
+    `SAME(0, u_power.square)
+    `SAME(0, u_power.power0)
+    `SAME(0, u_power.power1)
+  end
+
+  for (genvar c = 0; c < 4; c++) begin : g_component
+    always_comb begin
+      `SAME(0, u_power.g_component[c].base)
+      `SAME(0, u_power.g_component[c].mixed_reg)
+    end
+  end
+
+  for (genvar a = 0; a < 2; a++) begin : g_antenna
+    always_comb begin
+      `SAME(1 + a, g_antenna[a].chain_average)
+      `SAME(1 + a, g_antenna[a].chain_floor)
+      `SAME(1 + a, g_antenna[a].chain_count)
+      `SAME(1 + a, g_antenna[a].average3)
+      `SAME(1 + a, g_antenna[a].floor3)
+      `SAME(1 + a, g_antenna[a].count3)
+      `SAME(1 + a, g_antenna[a].difference4)
+      `SAME(1 + a, g_antenna[a].average4)
+      `SAME(1 + a, g_antenna[a].floor4)
+      `SAME(1 + a, g_antenna[a].count4)
+      `SAME(1 + a, g_antenna[a].settling4)
+      `SAME(1 + a, g_antenna[a].step5)
+      `SAME(1 + a, g_antenna[a].average5)
+      `SAME(1 + a, g_antenna[a].floor5)
+      `SAME(1 + a, g_antenna[a].count5)
+      `SAME(1 + a, g_antenna[a].settling5)
+      `SAME(1 + a, g_antenna[a].average6)
+      `SAME(1 + a, g_antenna[a].floor6)
+      `SAME(1 + a, g_antenna[a].count6)
+      `SAME(1 + a, g_antenna[a].settling6)
+      `SAME(1 + a, g_antenna[a].exceed7)
+      `SAME(1 + a, g_antenna[a].average7)
+      `SAME(1 + a, g_antenna[a].gap7)
+      `SAME(1 + a, g_antenna[a].below7)
+      `SAME(1 + a, g_antenna[a].floor7)
+      `SAME(1 + a, g_antenna[a].count7)
+      `SAME(1 + a, g_antenna[a].settling7)
+      `SAME(1 + a, g_antenna[a].average8)
+      `SAME(1 + a, g_antenna[a].rise8)
+      `SAME(1 + a, g_antenna[a].follow8)
+      `SAME(1 + a, g_antenna[a].active8)
+      `SAME(1 + a, g_antenna[a].floor8)
+      `SAME(1 + a, g_antenna[a].count8)
+    end
+
+    for (genvar k = 0; k < NUM_LENGTHS; k++) begin : g_length
+      logic [39:0] released_product5;
+      logic [36:0] eco_product5;
+
+      assign released_product5 = {4'b0, u_released.g_antenna[a].product_low5[k]}
+                                 + {u_released.g_antenna[a].product_high5[k], 4'b0};
+      assign eco_product5 = 37'({u_eco.g_antenna[a].floor5, 4'b0}) + 37'(u_eco.g_antenna[a].product_low5[k]);
+
+      always_comb begin
+        `HOLDS(3 + NUM_LENGTHS * a + k, {released_product5, 2'b0} == 42'(eco_product5) << exponent_of(k))
+        `HOLDS(3 + NUM_LENGTHS * a + k, {u_released.g_antenna[a].product6[k], 2'b0} == 42'(u_eco.g_antenna[a].product6[k]) << exponent_of(k))
+        `HOLDS(3 + NUM_LENGTHS * a + k, u_eco.g_antenna[a].exponent5[k] == exponent_of(k))
+        `HOLDS(3 + NUM_LENGTHS * a + k, u_eco.g_antenna[a].exponent6[k] == exponent_of(k))
+      end
+    end
+  end
+endmodule
