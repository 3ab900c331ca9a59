source flow/load.tcl
load_design $out/3_pdn.odb
read_constraints [constraints_file]
set_parasitics_estimate
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_place

# CONSTRAINT COVERAGE
# Ports under a false path in this mode (unconstrained_ports in the settings)
# are dropped from the port lists of the report. Every other line stops the flow.
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set setup_issues {}
set port_list 0
foreach line [split $setup_report "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string match " *" $line]} {
    set port_list [regexp {unconstrained endpoints|missing set_output_delay} $line]
    if {!$port_list} {
      lappend setup_issues $line
    }
    continue
  }
  set allowed 0
  foreach pattern $unconstrained_ports {
    if {$port_list && [string match $pattern [string trim $line]]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend setup_issues $line
  }
}
if {[llength $setup_issues] > 0} {
  puts $setup_report
  error "check_setup reports unconstrained or unclocked logic"
}

# GLOBAL PLACEMENT
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
# Extraction read up to 14% more slew than the estimate on a fanout-86 net.
repair_design -slew_margin 15 -cap_margin 15
repair_tie_fanout -separation 2 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 2 [lindex $tie_hi 0]/[lindex $tie_hi 1]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup

# PORT BUFFERS
# Repair can drop a data input's buffer and leave the pin on a long wire into a repeater
# (21 fF behind two control pins, against 1.5 fF behind a buffer at the pin). The top's
# timing views hold such a pin as one lumped capacitance, which reads its hold several ps
# better than flat timing does. Where the first load lies beyond pin_buffer_reach, a buffer
# is put back at the pin. Later stages may add hold buffers at the pin, so the buffers are
# not made dont_touch.
if {[info exists pin_buffer_reach]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports [lmap clock [all_clocks] {
    if {[$clock is_virtual]} continue
    get_name [get_property $clock sources]
  }]
  set restored 0
  set kept 0
  foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $clock_ports || $name in $pin_buffer_skip} {
      continue
    }
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set farthest 0.0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set farthest [expr {max($farthest, $reach)}]
    }
    if {[llength $loads] == 1 && $farthest <= $pin_buffer_reach} {
      set first [[lindex $loads 0] getInst]
      if {[string match BUF* [[$first getMaster] getName]]} {
        incr kept
      }
      continue
    }
    set pins [lmap load $loads {
      get_pins -of_objects [get_cells [[$load getInst] getName]] -filter "name==[[$load getMTerm] getName]"
    }]
    incr restored
    insert_buffer -load_pins $pins -buffer_cell $pin_buffer_cell \
      -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
      -buffer_name pin_buffer -net_name pin_buffer
  }
  puts "port buffers: $restored put back at their pins, $kept kept"
}

# DETAILED PLACEMENT
# The channel density caps steer global placement only. The legalizer and the placement
# check take every blockage as hard, so they are removed here.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
optimize_mirroring
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "illegal placement: $message"
}

# SUPPLIES
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
set timing $out/reports/place_timing.txt
report_wns -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $timing

set cell_area 0.0
set slvt_cells 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set dbu [$block getDbUnitsPerMicron]
set fh [open $out/reports/place_area.txt w]
puts $fh [format "standard cells %d, %.1f um2" $cells [expr {$cell_area / $dbu / $dbu}]]
puts $fh [format "free core (rows) %.1f um2" [expr {$row_area / $dbu / $dbu}]]
puts $fh [format "utilization of the free core %.1f%%" [expr {100.0 * $cell_area / $row_area}]]
puts $fh [format "SLVT cells %.1f%%" [expr {100.0 * $slvt_cells / $cells}]]
close $fh

write_db $out/4_place.odb
