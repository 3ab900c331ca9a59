--- a/tb/sunny_rib_tb_link.sv
+++ b/tb/sunny_rib_tb_link.sv
@@ -46,6 +46,9 @@
     string fft_path;
     partition = index;
     start_ns = origin;
+    next_line = 0;
+    next_word = 0;
+    matched = 0;
     line_count = lines;
     word_count = words;
     rx_path = $sformatf("%s/rx%0d.hex", dir, index);
