source flow/load.tcl
set_thread_count 8
suppress_message STA 1111
suppress_message STA 1140

read_corner_views {SS FF}
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_constraints [constraints_file]
set_parasitics_estimate
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_place

proc write_slack_report {file} {
  set fh [open $file w]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts $fh [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $fh
  report_checks -path_delay max -group_path_count 3 -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
}

# GLOBAL ROUTE
# The lower layers are derated harder than the stock 0.25, to ease detailed routing there.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_layer 0.20
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
# Extraction read up to 14% more slew than the estimate on a fanout-86 net.
repair_design -slew_margin 15 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 15
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_timing.rpt

sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "illegal placement: $message"
}
global_connect

estimate_parasitics -global_routing
write_slack_report $out/reports/grt_timing.txt
write_db $out/6_grt.odb

# Detailed routing takes most of the stage, so it starts only from a global route that
# is near closure. ROUTE_SETUP_FLOOR lowers the bar for a trial run with a known miss.
set setup_floor -20.0
if {[info exists ::env(ROUTE_SETUP_FLOOR)]} {
  set setup_floor $::env(ROUTE_SETUP_FLOOR)
}
set setup_wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
if {$setup_wns < $setup_floor} {
  error [format "setup WNS %.1f ps at SS after global routing is below %.1f ps" $setup_wns $setup_floor]
}

# ANTENNAS
# The kit's LEF has neither antenna rules nor a diode cell, so the check must come out
# clean and nothing can be repaired.
set antennas [check_antennas -report_file $out/reports/grt_antennas.txt]
if {$antennas > 0} {
  error "$antennas antenna violations after global routing"
}

# DETAILED ROUTE
detailed_route -output_drc $out/reports/route_drc.rpt -output_maze $out/logs/route_maze.log -verbose 1

set antennas [check_antennas -report_file $out/reports/route_antennas.txt]
set violations 0
if {[file exists $out/reports/route_drc.rpt]} {
  set fh [open $out/reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
set fh [open $out/reports/route_summary.txt w]
puts $fh "DRC violations after detailed route: $violations"
puts $fh "antenna violations: $antennas"
close $fh

# The router's patches are lost at extraction, so the database is written first.
write_db $out/6_route.odb

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_parasitics $out/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_route.spef
}
write_slack_report $out/reports/route_timing.txt
