# CLOCKS

create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name rx_clk -period 2034.5 [get_ports rx_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# The link reset and the scan ports have no clock in this mode. A virtual clock launches them so that every timer sees them constrained, and the exceptions below bound them.
create_clock -name async_in -period 2034.5

# VARIATION

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros ship a typical view only, so they carry twice the cell derate.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# MODE

# Functional mode keeps every scan flop on its data input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# RECEIVE LINK (rx_clk)

set outside [at_mean_arrival rx_clk]
set link_inputs [get_ports {rx_data[*] rx_valid rx_marker}]
set_input_delay {*}$outside -max 950 $link_inputs
set_input_delay {*}$outside -min 60 $link_inputs

# LINK RESET AND SCAN PORTS (async_in)

set_input_delay 0 -clock async_in [get_ports {rx_rst_n scan_in[*]}]
set_output_delay 0 -clock async_in [get_ports {scan_out[*]}]

# FFT WORDS (core_clk)

set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 620 [get_ports {fft_data[*]}]
set_output_delay {*}$outside -min -25 [get_ports {fft_data[*]}]

# RECORD PORT AND CONTROL BUS (core_clk)

set edge_inputs [get_ports {stat_ready ctl_* core_rst_n}]
set_input_delay {*}$outside -max 555 $edge_inputs
set_input_delay {*}$outside -min 20 $edge_inputs

set edge_outputs [get_ports {stat_valid stat_data[*] stat_dropped[*]}]
set_output_delay {*}$outside -max 555 $edge_outputs
set_output_delay {*}$outside -min -25 $edge_outputs

# EXCEPTIONS

# Scan ports are used only in shift mode, so here the scan inputs get one core period and the scan outputs are cut. Both wait for the stitched chains, because before stitching nothing reaches the ports and the exceptions would match no path.
set stitched [get_cells -quiet -filter {ref_name=~SDF*} [get_fanout -from [get_ports {scan_in[*]}] -only_cells -flat]]
if {[llength $stitched]} {
  set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# Capture flops are found from the RTL names of the nets that they drive, because synthesis may leave the flops themselves unnamed.
proc flops_driving {nets} {
  return [get_fanin -to [get_nets $nets] -startpoints_only -only_cells -flat]
}

# The link reset is asynchronous and reaches only its rx_clk synchroniser, so it is bounded to one rx_clk period with no hold check.
set_max_delay 2034.5 -ignore_clock_latency -from [get_ports rx_rst_n] -to [flops_driving u_fifo.u_rx_reset.u_sync.meta]
set_false_path -hold -from [get_ports rx_rst_n]

# The read pointer can step every core cycle, so its Gray bits are bounded to one core period on the way to the rx side.
set read_pointer_sync [flops_driving u_fifo.u_read_gray_sync.meta*]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# Clear acknowledge and the core reset level change at most once in several rx_clk cycles, and each enters a two-flop synchroniser.
set rx_side_sync [flops_driving {u_fifo.u_ack_sync.meta u_fifo.u_core_reset_sync.meta}]
set_max_delay 2034.5 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_side_sync
set_false_path -hold -from [get_clocks core_clk] -to $rx_side_sync

# Write pointer, clear request and drop toggle enter core_clk synchronisers and are bounded to one core period.
set core_side_sync [flops_driving {u_fifo.u_write_gray_sync.meta* u_fifo.u_request_sync.meta u_fifo.u_drop_sync.meta}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks rx_clk] -to $core_side_sync
set_false_path -hold -from [get_clocks rx_clk] -to $core_side_sync

# The side band (entry kind and counted flag) is written on rx_clk at least two core cycles before its write pointer reaches the core side, so one core period bounds it.
set side_band [get_cells {u_fifo.side_kind*_reg u_fifo.side_counted*_reg}]
set_max_delay 941 -ignore_clock_latency -from $side_band -to [get_clocks core_clk]
set_false_path -hold -from $side_band -to [get_clocks core_clk]
