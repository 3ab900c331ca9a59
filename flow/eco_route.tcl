source flow/eco_common.tcl

eco_session shift $out/2_patch.odb
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_place

set block [ord::get_db_block]
set record $out/eco_cells.txt
set start_cells $out/eco_start_cells.txt
set changed_nets [read_lines $out/eco_nets.txt]
set cells_before [name_set [$block getInsts]]
set nets_before [name_set [$block getNets]]

global_route -start_incremental

# SHIFT HOLD
# Links around removed flops and into added ones, with the 1.0 tree stage's shift margin.
read_parasitics $start_dir/final.spef $changed_nets
record_slack $out/reports/eco_slack.txt "shift, before repair:"
protect_start_cells $start_cells $changed_nets
unset_dont_use [get_lib_cells $hold_cells_pattern]
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 2
set_dont_use [get_lib_cells $hold_cells_pattern]
legalise $start_cells
global_connect
release_start_cells
record_slack $out/reports/eco_slack.txt "shift, after repair:"

rename_new $cells_before $nets_before
set new_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  append_lines $record [list [list added [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin]]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend new_nets [[$iterm getNet] getName]
    }
  }
}
append_lines $out/eco_nets.txt [lsort -unique $new_nets]
check_start_cells $start_cells $record

# ROUTING
# Every net whose pins changed loses its wire and is routed again from a new guide.
set route_nets [lsort -unique [concat [read_lines $out/eco_nets.txt] [stranded_nets]]]
set routed 0
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr routed
}
puts "routing: $routed nets routed again"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

file delete $out/reports/eco_drc.rpt
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
global_connect

# CHECKS
set violations 0
if {[file exists $out/reports/eco_drc.rpt]} {
  set fh [open $out/reports/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $fh]]
  close $fh
}
if {$violations > 0} {
  error "$violations DRC violations after the ECO route"
}
if {![design_is_routed]} {
  error "design has unrouted nets after the ECO route"
}

# The kit's LEF has neither antenna rules nor a diode cell, so there is nothing for
# repair_antennas to do, and the check must come out clean.
set antennas [check_antennas -report_file $out/reports/eco_antennas.txt]
if {$antennas > 0} {
  error "$antennas antenna violations after the ECO route"
}
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "illegal placement after the ECO route: $message"
}
check_start_cells $start_cells $record

# The router's patches are lost at extraction, so the database is written first.
write_db $out/3_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_parasitics $out/3_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/3_route.spef
}
record_slack $out/reports/eco_slack.txt "shift, routed and extracted:"
write_chain_report $out/reports/stitch_chains.txt [chain_clocks $start_dir/reports/stitch_chains.txt]
