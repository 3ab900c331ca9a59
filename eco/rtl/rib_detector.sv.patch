--- a/rtl/rib_detector.sv
+++ b/rtl/rib_detector.sv
@@ -125,14 +125,17 @@
 
     logic [LAST:0][32:0]       step5;
     logic [LAST:0][31:0]       average5;
-    logic [LAST:0][35:0]       product_low5;
-    logic [LAST:0][35:0]       product_high5;
+    logic [LAST:0][35:0]       product_low5;    // F x m
+    logic [LAST:0][3:0]        exponent5;       // e, taken with m
     logic [31:0]               floor5;
     logic [15:0]               count5;
     logic                      settling5;
 
     logic [LAST:0][31:0]       average6;
-    logic [LAST:0][39:0]       product6;
+    logic [LAST:0][36:0]       product6;        // F x (16 + m)
+    logic [LAST:0][3:0]        exponent6;
+    logic [LAST:0][37:0]       scaled6;         // 64 A' >> e
+    logic [LAST:0]             sticky6;         // 64 A' has bits below 2^e
     logic [31:0]               floor6;
     logic [15:0]               count6;
     logic                      settling6;
@@ -194,7 +197,7 @@
         count4 <= count3 + 16'd1;
     end
 
-    // SHIFT AND THRESHOLD PRODUCTS
+    // SHIFT AND THRESHOLD PRODUCT
     always_ff @(posedge clk) begin
       for (int k = 0; k < NUM_LENGTHS; k++) begin
         if (fill_pipe[4])
@@ -202,7 +205,7 @@
         else
           step5[k] <= $signed(difference4[k]) >>> ctl_shift[4*k +: 4];
         product_low5[k] <= 36'(floor4) * 36'(ctl_threshold[8*k +: 4]);
-        product_high5[k] <= 36'(floor4) * 36'(ctl_threshold[8*k+4 +: 4]);
+        exponent5[k] <= ctl_threshold[8*k+4 +: 4];
       end
       average5 <= average4;
       floor5 <= floor4;
@@ -214,7 +217,8 @@
     always_ff @(posedge clk) begin
       for (int k = 0; k < NUM_LENGTHS; k++) begin
         average6[k] <= 32'({1'b0, average5[k]} + step5[k]);
-        product6[k] <= {4'b0, product_low5[k]} + {product_high5[k], 4'b0};
+        product6[k] <= 37'({floor5, 4'b0}) + 37'(product_low5[k]);
+        exponent6[k] <= exponent5[k];
       end
       floor6 <= floor5;
       count6 <= count5;
@@ -222,9 +226,22 @@
     end
 
     // FLOOR GAP AND DETECTION COMPARES
+    // The threshold is (16 + m) x 2^(e - 2) / 16 times the floor, so the
+    // compare is 64 A' > F (16 + m) 2^e. Shifting 64 A' right by e instead
+    // of the product left keeps the product at 37 bits, and the bits shifted
+    // out decide a tie, so the compare stays exact. The exponent is taken
+    // at stage 4 with the mantissa and carried along, so a THRESH write
+    // never gives a sample a threshold mixed from the old and new codes.
+    always_comb begin
+      for (int k = 0; k < NUM_LENGTHS; k++) begin
+        scaled6[k] = {average6[k], 6'b0} >> exponent6[k];
+        sticky6[k] = |({average6[k], 6'b0} & ~({38{1'b1}} << exponent6[k]));
+      end
+    end
+
     always_ff @(posedge clk) begin
       for (int k = 0; k < NUM_LENGTHS; k++)
-        exceed7[k] <= {4'b0, average6[k], 4'b0} > product6[k];
+        exceed7[k] <= {scaled6[k], sticky6[k]} > {1'b0, product6[k], 1'b0};
       gap7 <= average6[LAST] - floor6;
       below7 <= average6[LAST] <= floor6;
       average7 <= average6;
