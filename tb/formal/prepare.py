import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ROOT / "build" / "src" / "rtl"
OUT = pathlib.Path(sys.argv[1])
GATE = re.compile(r"rib_clock_gate\s+\w+\s*\(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),"
                  r"\s*\.scan_en\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)


def swap(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"prepare: expected one match of {old[:60]!r}")
    return text.replace(old, new)


def ungated(name, new_name):
    """The module with every clock gate turned into a register enable, scan_en at 0."""
    text = (RTL / f"{name}.sv").read_text()
    text = swap(text, f"module {name} (", f"module {new_name} (")
    enables = {}

    def to_enable(match):
        enables[match.group(2)] = match.group(1)
        return f"assign {match.group(2)} = clk;"

    text = GATE.sub(to_enable, text)
    for clock, enable in enables.items():
        text = text.replace(f"always_ff @(posedge {clock}) begin", f"always_ff @(posedge clk) if ({enable}) begin")
        if f"posedge {clock}" in text:
            sys.exit(f"prepare: {name} still clocks on {clock}")
    if "rib_clock_gate" in text:
        sys.exit(f"prepare: {name} keeps a clock gate")
    return text


# MASK, WITH THE TAIL-VALID MUTANT AND ITS STATE ON PORTS
mask = ungated("rib_mask", "rib_mask_f")
mask = swap(mask, "module rib_mask_f (", "module rib_mask_f #(parameter bit MUTATE = 0) (")
mask = swap(mask, "  output logic       leave_fill\n);", """  output logic       leave_fill,
  output logic [19:0] probe_tail_valid,
  output logic [19:0] probe_head_valid,
  output logic [19:0] probe_begun,
  output logic [799:0] probe_ends,
  output logic [25:0] probe_pulse
);""")
mask = swap(mask, "      if (clear) begin\n        next_head_valid = 1'b0;", """      if (MUTATE && queue == 16)
        next_tail_valid = !next_tail_valid;

      if (clear) begin
        next_head_valid = 1'b0;""")
mask = swap(mask, "      tail_last <= next_tail_last;\n    end\n  end\n", """      tail_last <= next_tail_last;
    end

    assign probe_tail_valid[queue] = tail_valid;
    assign probe_head_valid[queue] = head_valid;
    assign probe_begun[queue] = begun;
    assign probe_ends[40*queue +: 40] = {head_first, head_last, tail_first, tail_last};
  end

  assign probe_pulse = {pulse_valid, pulse_index, pulse_active, pulse_first, pulse_last};
""")
(OUT / "rib_mask_f.sv").write_text(mask)

# DELAY LINE CONTROL, DATA CUT AT THE RAMS
delay = ungated("rib_delay_line", "rib_delay_line_f")
delay = swap(delay, "  output logic [7:0]  marker_instant\n);", "  output logic [7:0]  marker_instant,\n  output logic [9:0]  probe_instant\n);")
delay = swap(delay, "  // MARKER POSITION", "  assign probe_instant = instant;\n\n  // MARKER POSITION")
(OUT / "rib_delay_line_f.sv").write_text(delay)

# OUTPUT, WITH THE CAPTURE PROPERTY FOR ONE PAIR INDEX AND THE SHADOW MUTANTS
output = ungated("rib_output", "rib_output_f")
output = swap(output, "module rib_output_f (",
              "module rib_output_f #(parameter int CHECK_PAIR = 1, parameter int SHADOW = 0) (")
output = swap(output, "  output logic [15:0] stat_dropped\n);",
              "  output logic [15:0] stat_dropped,\n  output logic        probe_armed,\n"
              "  output logic [7:0]  probe_key,\n  output logic        probe_seen\n);")
output = swap(output, "      floor_key <= marker_instant;\n  end\n", """      floor_key <= marker_instant;
  end

  always_comb begin
    if (SHADOW == 0 && floor_armed && detect_valid && detect_index == 3'(CHECK_PAIR))
      assert (detect_instant == floor_key);
  end

  assign probe_armed = floor_armed;
  assign probe_key = floor_key;
""")
output = swap(output, "\nendmodule", "\n" + (ROOT / "tb" / "formal" / "output_shadow.svh").read_text() + "\nendmodule")
(OUT / "rib_output_f.sv").write_text(output)
