import sys
from pathlib import Path

# The proof reads the 1.1 detector with its chain clock gate replaced by the gate's enable,
# because the solver takes one clock. The chain is not part of the compare stages.
source = Path(sys.argv[1]).read_text()
out = Path(sys.argv[2])

GATE = """  rib_clock_gate u_chain_gate (
    .clk       (clk),
    .enable    (valid_pipe[PUSH]),
    .scan_en   (scan_en),
    .gated_clk (chain_clk)
  );"""
CHAIN = "    always_ff @(posedge chain_clk) begin"
STICKY = "        sticky6[k] = |({average6[k], 6'b0} & ~({38{1'b1}} << ctl_threshold[8*k+4 +: 4]));"
PRODUCT = "        product6[k] <= 37'({floor5, 4'b0}) + 37'(product_low5[k]);"


def replaced(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"pattern not found exactly once in {sys.argv[1]}: {old.strip()[:60]}")
    return text.replace(old, new)


text = replaced(source, "module rib_detector #(", "module rib_detector_eco #(")
text = replaced(text, GATE, "  assign chain_clk = clk;")
text = replaced(text, CHAIN, "    always_ff @(posedge clk) if (valid_pipe[PUSH]) begin")

# VERSIONS THAT MUST FAIL
variants = {
    "rib_detector_eco.sv": text,
    "rib_detector_eco_no_sticky.sv": replaced(text, STICKY, "        sticky6[k] = 1'b0;"),
    "rib_detector_eco_narrow.sv": replaced(text, PRODUCT,
                                           "        product6[k] <= {1'b0, 36'({floor5, 4'b0} + product_low5[k])};"),
}
out.mkdir(parents=True, exist_ok=True)
for name, body in variants.items():
    (out / name).write_text(body)
