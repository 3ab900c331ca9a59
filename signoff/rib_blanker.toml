include = "signoff/rib_blanker.limits.toml"
design = "designs/rib_blanker.json"

[files]
synth = "build/rib_blanker/1_synth.v"
odb = "build/rib_blanker/final.odb"
gds = "build/rib_blanker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rib_blanker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rib_blanker.shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# The factor store is part of the top's RTL, which the bench runs around this partition.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# PORT BUDGETS
# Budgets count from the mean clock arrival, which both levels centre on the neighbours' trees.
# The partition stands in a row along the south edge of the die, 110.16 x 192.24 um, with 8.64 um
# channels. Its rx pins face the top's south pins across the edge channel, and its other pins face
# the top strip to the north. A BUFx4 driving 60 um of M7 (9 fF) takes about 55 ps at SS, and
# the 10 fF load below stands for the first such segment of the top's wire.

# The top's rx budget is 915/60 ps at its south pins. Its port buffer and the 8.64 um channel
# take about 35 ps at SS. The minimum keeps the top's 60 ps and takes no credit for the wire.
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_marker"]
modes = ["func"]
input_ns = [0.060, 0.950]

# The top's FFT budget is 470 ps at its north pins, 120 um north of the partition across the
# strip. The top spends one repeater and its output buffer on that wire, about 120 ps at SS,
# and 150 ps with the 5% derate and a detour round the factor store.
[[timing.port]]
name = ["fft_data*"]
modes = ["func"]
output_ns = [-0.025, 0.620]

# Record port and control bus are registered on both sides. The longest run, from partition 0
# or 3 to the collector in the middle of the strip, is about 230 um of M7 with three repeaters,
# about 200 ps. The rest of the 911 ps after uncertainty is split evenly, so the far side and
# the wire take 355 + 200 = 555 ps. core_rst_n comes from the top's reset synchroniser and is registered here alike.
[[timing.port]]
name = ["stat_ready", "ctl_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.020, 0.555]

[[timing.port]]
name = ["stat_valid", "stat_data*", "stat_dropped*"]
modes = ["func"]
output_ns = [-0.025, 0.555]

# The tester's budget is the top's, since the top passes scan pins straight through.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.5, 4.5]
output_ns = [0.5, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"

# CROSSINGS

# Flops keep the names of their RTL registers, with a suffix.
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "link reset pin, synchronised in the rx_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray*", "u_fifo.read_gray*", "u_fifo.clear_request*", "u_fifo.clear_ack*", "u_fifo.drop_toggle*"]
modes = ["func"]
reason = "Gray pointers, clear handshake and drop toggle of the receive FIFO, each into a two-flop synchroniser"

# The core reset is synchronous to core_clk everywhere else, so the entry names its one crossing.
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n*"]
to = ["u_fifo.u_core_reset_sync.meta*"]
modes = ["func"]
reason = "core reset level seen by the rx side of the receive FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.side_kind*", "u_fifo.side_counted*"]
modes = ["func"]
reason = "entry kind and counted flag of the receive FIFO, read on core_clk once the synchronised write pointer covers the entry"

# The rx_clk chain ends on a register of the FIFO's rx side, and the port that it drives is
# read by the tester in shift mode alone.
[[crossing]]
scheme = "other"
from = ["u_fifo.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the rx_clk scan chain's last register drives scan_out[3], which carries nothing in func mode and is read only by the tester in shift mode"

# POWER

[power]
workload = "case=workload"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["ctl_shift[4]", "ctl_shift[5]", "ctl_shift[6]", "ctl_shift[7]", "ctl_shift[8]", "ctl_shift[9]", "ctl_shift[10]", "ctl_shift[11]",
         "ctl_threshold[8]", "ctl_threshold[9]", "ctl_threshold[10]", "ctl_threshold[11]", "ctl_threshold[12]", "ctl_threshold[13]", "ctl_threshold[14]", "ctl_threshold[15]", "ctl_threshold[16]", "ctl_threshold[17]", "ctl_threshold[18]", "ctl_threshold[19]", "ctl_threshold[20]", "ctl_threshold[21]", "ctl_threshold[22]", "ctl_threshold[23]"]
reason = "with NUM_LENGTHS = 1 only field 0 of SMOOTH and THRESH is used; the ctl_ bus keeps all three fields so that the top serves every NUM_LENGTHS"

[[allow]]
what = "constant_output"
names = ["stat_data[17]"]
reason = "bit 5 of the floor's exponent in the record; the floor is at most 32 bits, so its exponent never exceeds 20"
