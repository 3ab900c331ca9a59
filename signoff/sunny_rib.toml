include = "signoff/sunny_rib.limits.toml"
design = "designs/sunny_rib.json"

[files]
synth = "build/sunny_rib/1_synth.v"
odb = "build/sunny_rib/final.odb"
gds = "build/sunny_rib/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sunny_rib.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sunny_rib.shift.sdc"]

# MACROS

# The top is laid out on the partition's abstract from its placement, which the floorplan
# reads so that the top can start before the partition is routed. The routed partition's
# abstract (build/views, in the hand-off) blocks M1 to M6 and the threshold layers 0.023 um
# further east, where its routing ends; sign-off's drc on the merged GDS judges that edge.
[[macro]]
name = "rib_blanker"
lef = "build/rib_blanker/rib_blanker.lef"
gds = "build/rib_blanker/final.gds"
lib = { SS = "build/views/rib_blanker/rib_blanker_SS.lib", TT = "build/views/rib_blanker/rib_blanker_TT.lib", FF = "build/views/rib_blanker/rib_blanker_FF.lib" }
report = "build/signoff/rib_blanker/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Memories inside the partition
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the top's scan outputs low"

# CROSSINGS
# Flops keep the names of their RTL registers, with a suffix.

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "reset pins, each synchronised in its own clock domain"

# The top's last chain ends on a register of u_reg_block that the stitching by placement
# picks, so the entry names the block and only its path to the scan outputs. It comes ahead
# of the synchroniser and qualified entries, which name registers that can end the chain.
[[crossing]]
scheme = "other"
from = ["u_blanker*.scan_out", "u_reg_block.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the chains' last registers drive scan outputs that carry nothing in func mode and are read only by the tester in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.port_state*", "u_reg_block.ack_level*"]
modes = ["func"]
reason = "request and acknowledge levels of the register port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_block.hold_*", "u_reg_block.core_rdata*"]
modes = ["func"]
reason = "held command and read data, stable from before the synchronised request or acknowledge that enables their capture"

# The partitions are hardened blocks, so their own sign-off checks the synchronisers behind
# these pins, and the scan ports carry nothing in func mode.
[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_blanker*.rx_rst_n"]
modes = ["func"]
reason = "each link reset goes straight to its partition, which synchronises it on its rx_clk"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_blanker*.scan_in"]
modes = ["func"]
reason = "the scan inputs are held by the tester in func mode and only shift mode reads them"

# POWER

[power]
workload = "case=workload"
