--- /dev/null
+++ b/tb/formal/detector_prepare.py
@@ -0,0 +1,66 @@
+import pathlib
+import re
+import sys
+
+RELEASED = pathlib.Path(sys.argv[1])
+ECO = pathlib.Path(sys.argv[2])
+OUT = pathlib.Path(sys.argv[3])
+GATE = re.compile(r"rib_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),"
+                  r"\s*\.scan_en\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)
+
+
+def swap(text, old, new):
+    if text.count(old) != 1:
+        sys.exit(f"detector_prepare: expected one match of {old[:60]!r}")
+    return text.replace(old, new)
+
+
+def detector(folder, new_name):
+    """The detector renamed, with its chain clock gate turned into a register enable."""
+    text = swap((folder / "rib_detector.sv").read_text(), "module rib_detector #(", f"module {new_name} #(")
+    gates = GATE.findall(text)
+    if len(gates) != 1:
+        sys.exit(f"detector_prepare: expected one clock gate in {folder}, found {len(gates)}")
+    enable, clock = gates[0]
+    text = GATE.sub(f"assign {clock} = clk;", text)
+    text = swap(text, f"always_ff @(posedge {clock}) begin", f"always_ff @(posedge clk) if ({enable}) begin")
+    return text
+
+
+# SHARED UNITS
+# Both detectors instantiate the same power unit, so the two copies must agree.
+power = (RELEASED / "rib_power.sv").read_text()
+if (ECO / "rib_power.sv").read_text() != power:
+    sys.exit("detector_prepare: rib_power differs between the released and the ECO RTL")
+(OUT / "rib_power.sv").write_text(power)
+
+# RELEASED AND ECO DETECTORS
+released = detector(RELEASED, "rib_detector_released")
+if "product_high5" not in released:
+    sys.exit("detector_prepare: the released detector is not the 1.0 one")
+(OUT / "rib_detector_released.sv").write_text(released)
+
+eco = detector(ECO, "rib_detector_eco")
+if "sticky6" not in eco:
+    sys.exit("detector_prepare: the ECO detector lacks the 1.1 compare")
+(OUT / "rib_detector_eco.sv").write_text(eco)
+
+# WRONG VERSIONS OF THE ECO DETECTOR
+compare = "exceed7[k] <= {scaled6[k], sticky6[k]} > {1'b0, product6[k], 1'b0};"
+sticky = "sticky6[k] = |({average6[k], 6'b0} & ~({38{1'b1}} << exponent6[k]));"
+shift = "scaled6[k] = {average6[k], 6'b0} >> exponent6[k];"
+carry = "exponent6[k] <= exponent5[k];"
+product = "product6[k] <= 37'({floor5, 4'b0}) + 37'(product_low5[k]);"
+wrong = {
+    "at_least": swap(eco, compare, compare.replace("} > {", "} >= {")),
+    "no_sticky": swap(eco, sticky, "sticky6[k] = 1'b0;"),
+    "narrow": swap(eco, product, "product6[k] <= {1'b0, 36'({floor5, 4'b0} + product_low5[k])};"),
+    # The first 1.1 draft: the exponent read at stage 6, two cycles after the mantissa.
+    "late_exponent": swap(swap(eco, shift, shift.replace("exponent6[k]", "ctl_threshold[8*k+4 +: 4]")),
+                          sticky, sticky.replace("exponent6[k]", "ctl_threshold[8*k+4 +: 4]")),
+    # Two mutants that the bench cannot see, because its THRESH writes meet no sample in flight.
+    "exponent_from_stage5": swap(eco, carry, "exponent6[k] <= ctl_threshold[8*k+4 +: 4];"),
+    "exponent_bit2_from_stage5": swap(eco, carry, "exponent6[k] <= {exponent5[k][3], ctl_threshold[8*k+6], exponent5[k][1:0]};"),
+}
+for name, text in wrong.items():
+    (OUT / f"rib_detector_eco_{name}.sv").write_text(text)
