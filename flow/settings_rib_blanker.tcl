# SYNTHESIS
set design rib_blanker
set black_boxes {}
set macros {fakeram_256x64 fakeregfile_64x64}
set inner_macros {}
set clock_period_ps 941

# FLOORPLAN
# The height gives 52% of the free core to the 6,870 um2 of cells at first placement.
# Sizes and the margin are multiples of 2.16 um, so rows, M4 pin tracks and M5 tracks
# line up at macro edges and inside the top.
set die_width 110.160
set die_height 192.240
set core_margin 2.160
set macro_halo 1.0
set channel_min 14.0

# PINS
set pin_order constraints/rib_blanker.pins.csv

# PLACEMENT
set place_density 0.60
# The top's timing views hold each input pin as a lumped capacitance, so every data input
# keeps a buffer next to its pin.
set pin_buffer_reach 10.0
set pin_buffer_cell BUFx2_ASAP7_75t_L
set pin_buffer_skip {scan_en} ;# held by case analysis here, buffered by the stitch stage

# CLOCK TREES
# Means at SS with placement parasitics. The top reaches both clock pins after about
# 145 ps, the delay of its path to the core_clk pins, so that one shift clock finds the
# pins close together. The core_clk target is the specification's flat mean of 500 ps less
# 120 ps, plus the 10 to 25 ps by which the estimate came out above the extracted tree after
# routing; the top's own registers then set the level. The rx_clk target puts the rx flops
# on the senders' 420 ps: the top sets each rx_clk pin about 8 ps after the core_clk pin, and
# the routed rx tree came out 12 ps below its estimate, which in turn came out 8 ps above
# the target of 310 ps that left the rx flops at 458 ps.
set clock_latency_target {core_clk 400 rx_clk 285}
set macro_clock_lead 20.0
set clock_leaf_slew 50.0 ;# at SS, which keeps TT near 40 ps
set scan_reorder_chains {0 1 2 3}

# Links on one clock leaf time at most 4.2 ps worse extracted than estimated at FF, and
# flat timing saw no partition path worse than the partition alone.
set shift_hold_margin 5.0
# The top holds each partition's two clock pins within its 20 ps shift pin window at SS and
# FF, and a path inside a block times up to 6 ps worse flat than alone.
set shift_pin_gap 26.0

# ROUTING
set min_layer M2
set max_layer M6
set supply_pin_layer M6

# SCAN
set scan_chains 4

# Every port of the partition is constrained in func mode.
set unconstrained_ports {}

# ECO
set eco_hold_margin 3.0 ;# ps over the routed parasitics
