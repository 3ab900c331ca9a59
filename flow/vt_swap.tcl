source flow/load.tcl
set_thread_count 8
suppress_message STA 1111
suppress_message STA 1140

# The stage runs two sessions, since the port budgets of the two modes can't share one: the
# func session swaps and writes the database, and the shift session judges the result.
# VT_PASS names the session.
set pass $::env(VT_PASS)
set input [dict get {func 6_eco shift 6_vt} $pass]

read_corner_views $corners
read_db $out/$input.odb
set ::clock_tree_built 1
if {$pass eq "func"} {
  read_constraints [constraints_file]
} else {
  read_constraints constraints/$design.shift.sdc
}
foreach corner $corners {
  read_spef -corner $corner $out/6_eco.spef
}
set_parasitics_estimate
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

proc worst_slacks {} {
  global corners
  set line {}
  foreach corner $corners {
    foreach side {max min} {
      lappend line [format %.1f [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]]
    }
  }
  return $line
}

set report [open $out/reports/vt_swap_$pass.txt w]
puts $report "corner setup/hold before: [join $corners { }]: [worst_slacks]"

# SETUP BY THRESHOLD FLAVOUR
# The last setup misses of the routed database are mended only by a faster threshold flavour
# of the same cell, whose layout and pins are those of the cell it replaces, so no cell moves
# and no wire changes. The margin covers the step from the flow's extraction to sign-off's.
set vt_setup_margin 5.0
set block [ord::get_db_block]
if {$pass eq "func"} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $vt_setup_margin -sequence vt_swap
  global_route -end_incremental
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "repair_timing added $name, which a threshold swap must not"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
      if {[string map {_L {} _R {} _SL {}} $old] ne [string map {_L {} _R {} _SL {}} $new]} {
        error "$name changed from $old to $new, which is no threshold swap"
      }
      puts $report "swapped $name $old $new"
      incr swapped
    }
  }
  puts $report "cells swapped: $swapped"
  write_db $out/6_vt.odb
}

# CHECK
# A swap speeds its cell's own paths, so hold is judged again in both modes and setup in this
# one, all against zero.
set after [worst_slacks]
puts $report "corner setup/hold after: [join $corners { }]: $after"
close $report
foreach {setup hold} $after corner $corners {
  if {$hold < 0.0} {
    error "$pass hold at $corner is $hold ps after the swap"
  }
  if {$pass eq "func" && $setup < 0.0} {
    error "func setup at $corner is $setup ps after the swap"
  }
}
