source scripts/figures.tcl
source flow/load.tcl

set database [required_file DB]
set prefix hold
if {[info exists ::env(HOLD_PREFIX)]} {
  set prefix $::env(HOLD_PREFIX)
}
set limits {rib_blanker 8.0 sunny_rib 10.0}

load_design $database SS
set ::clock_tree_built [expr {![info exists ::env(CLOCK_TREE)] || $::env(CLOCK_TREE)}]
read_constraints [constraints_file]

# AREA
# repair_timing names its hold cells hold<n> unless given another prefix, and the flow gives
# none. The number is required, so that no RTL name starting with hold can match. The 1.0
# post-route ECO names its delay cells eco_<mode>_hold_<n>, and the 1.1 stage renames the
# cells that it adds to eco11_<name>, so both forms count too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp "^(eco11_)?$prefix\\d+\$|^eco_\[a-z\]+_${prefix}_\\d+\$" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    lappend hold_cells [list [$inst getName] $area]
  }
}
if {![llength $hold_cells]} {
  error "no cell is named $prefix<n>, so either the prefix is wrong or hold was never repaired"
}
figure $level.cell_area_um2 [format %.1f $cell_area]
figure $level.hold_buffers [llength $hold_cells]
figure $level.hold_area_um2 [format %.1f $hold_area]
figure $level.hold_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]] max [dict get $limits $level]

# REGISTERS BY CLOCK
# Clocks are those of func mode, the mode of the constraints read above.
set register_clock [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend register_clock [get_full_name $cell] [get_name $clock]
  }
}

# Reset synchronisers are the rib_reset_sync copies and the other u_*reset* instances. The
# partition's edge register of the core reset (core_reset_n_reg) carries a synchronised reset too.
set reset_pattern {(^|[./])u_[A-Za-z0-9_]*reset[A-Za-z0-9_]*[./]|(^|[./])[A-Za-z0-9_]*reset_n_reg$}

# One start or end point as a list of tags
proc pin_kinds {pin} {
  global register_clock reset_pattern
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  set reference [get_property $cell ref_name]
  if {$reference eq "rib_blanker"} {
    return partition
  }
  if {[string match fake* $reference]} {
    return macro
  }
  set kinds {}
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend kinds scan
  }
  if {[regexp $reset_pattern $cell_name]} {
    lappend kinds reset
  }
  if {[dict exists $register_clock $cell_name]} {
    lappend kinds {*}[lmap clock [dict get $register_clock $cell_name] {string cat clock: $clock}]
  }
  return $kinds
}

proc clocks_of {kinds} {
  return [lsort -unique [lmap kind $kinds {
    if {![string match clock:* $kind]} continue
    string range $kind 6 end
  }]]
}

# PATH CLASSES
# Each buffer goes in the first class that one of its start or end points fits. A buffer
# whose ends fit none of them is counted as other, which should stay empty.
set classes {scan_links macro_outputs macro_inputs partition_pins ports resets crossings register_to_register other}
if {![llength [get_cells -quiet -filter "ref_name==rib_blanker" *]]} {
  set classes [lsearch -all -inline -not -exact $classes partition_pins]
}
foreach class $classes {
  dict set class_count $class 0
  dict set class_area $class 0.0
}
foreach entry $hold_cells {
  lassign $entry name area
  set cell [get_cells $name]
  set input [get_pins -of_objects $cell -filter "direction==input"]
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set ends [concat {*}[lmap pin [get_fanout -from $output -endpoints_only -flat] {pin_kinds $pin}]]
  set starts [concat {*}[lmap pin [get_fanin -to $input -startpoints_only -flat] {pin_kinds $pin}]]
  set start_clocks [clocks_of $starts]
  set end_clocks [clocks_of $ends]
  if {"scan" in $ends} {
    set class scan_links
  } elseif {"macro" in $starts} {
    set class macro_outputs
  } elseif {"macro" in $ends} {
    set class macro_inputs
  } elseif {"partition" in $starts || "partition" in $ends} {
    set class partition_pins
  } elseif {"port" in $starts || "port" in $ends} {
    set class ports
  } elseif {"reset" in $starts || "reset" in $ends} {
    set class resets
  } elseif {[llength $start_clocks] && [llength $end_clocks] && $start_clocks ne $end_clocks} {
    set class crossings
  } elseif {[llength $start_clocks] && $start_clocks eq $end_clocks} {
    set class register_to_register
  } else {
    set class other
  }
  dict incr class_count $class
  dict set class_area $class [expr {[dict get $class_area $class] + $area}]
}

# TABLE
puts [format "TABLE %-22s %8s %9s %9s %8s" class buffers um2 cells_% hold_%]
foreach class $classes {
  set area [dict get $class_area $class]
  puts [format "TABLE %-22s %8d %9.1f %9.2f %8.1f" $class [dict get $class_count $class] $area \
    [expr {100.0 * $area / $cell_area}] [expr {100.0 * $area / $hold_area}]]
}
puts [format "TABLE %-22s %8d %9.1f %9.2f %8.1f" all [llength $hold_cells] $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] 100.0]

foreach class $classes {
  set area [dict get $class_area $class]
  figure $level.$class.hold_buffers [dict get $class_count $class]
  figure $level.$class.hold_area_um2 [format %.1f $area]
  figure $level.$class.cell_area_pct [format %.2f [expr {100.0 * $area / $cell_area}]]
  figure $level.$class.hold_share_pct [format %.1f [expr {100.0 * $area / $hold_area}]]
}

finish hold_buffers.$level
