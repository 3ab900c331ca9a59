source flow/load.tcl
set_thread_count 8
suppress_message STA 1111
suppress_message STA 1140

# VT_PASS hold mends the last shift-mode hold misses of the setup swap's database, and VT_PASS
# check judges the result in func mode, since one session holds only one mode's budgets.
set pass $::env(VT_PASS)

read_corner_views $corners
read_db $out/6_vt.odb
set ::clock_tree_built 1
if {$pass eq "hold"} {
  read_constraints constraints/$design.shift.sdc
} else {
  read_constraints [constraints_file]
}
foreach corner $corners {
  read_spef -corner $corner $out/6_eco.spef
}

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

proc worst_hold {} {
  global corners
  set worst 1.0
  foreach corner $corners {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  return $worst
}

set report [open $out/reports/vt_hold_$pass.txt w]
puts $report "corner setup/hold before: [join $corners { }]: [worst_slacks]"

# HOLD BY THRESHOLD FLAVOUR
# A hold miss left by the post-route ECO is mended by a slower flavour of a logic cell on
# the path, with the same layout and pins, so no wire changes. The logic cell nearest the
# capture is taken first, because it is shared with the fewest other paths, and the launching
# register only when every logic cell is already of the slowest flavour. A swap that leaves
# the worst hold no better is undone, and the check session judges func mode afterwards.
set vt_hold_margin 1.0
set block [ord::get_db_block]
set db [ord::get_db]

proc hold_stage_to_swap {path tried} {
  set logic {}
  set registers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match *_R $master] || [regexp {^ICG} $master] || [get_full_name $cell] in $tried} {
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      lappend registers $cell
    } else {
      lappend logic $cell
    }
  }
  if {[llength $logic]} {
    return [lindex $logic end]
  }
  return [lindex $registers 0]
}

set swapped 0
if {$pass eq "hold"} {
  set tried {}
  for {set round 0} {$round < 50} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $vt_hold_margin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      break
    }
    set cell [hold_stage_to_swap [lindex $paths 0] $tried]
    if {$cell eq ""} {
      puts $report "no cell left to swap on the path to [get_full_name [get_property [lindex $paths 0] endpoint]]"
      break
    }
    set name [get_full_name $cell]
    lappend tried $name
    set inst [sta::sta_to_db_inst $cell]
    set before [worst_hold]
    set old [[$inst getMaster] getName]
    set new [regsub {_SL$} $old _L]
    if {$new eq $old} {
      set new [regsub {_L$} $old _R]
    }
    $inst swapMaster [$db findMaster $new]
    if {[worst_hold] <= $before} {
      $inst swapMaster [$db findMaster $old]
      puts $report "undone $name $old $new, no gain"
      continue
    }
    puts $report "swapped $name $old $new"
    incr swapped
  }
  puts $report "cells swapped: $swapped"
  if {$swapped} {
    if {![design_is_routed]} {
      error "the swaps left unrouted nets"
    }
    write_db $out/6_vt.odb
  }
}

# CHECK
set after [worst_slacks]
puts $report "corner setup/hold after: [join $corners { }]: $after"
close $report
foreach {setup hold} $after corner $corners {
  if {$hold < 0.0} {
    error "$pass hold at $corner is $hold ps after the swaps"
  }
  if {$setup < 0.0} {
    error "$pass setup at $corner is $setup ps after the swaps"
  }
}
