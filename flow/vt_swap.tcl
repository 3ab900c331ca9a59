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
set before [worst_slacks]
puts $report "corner setup/hold before: [join $corners { }]: $before"
set hold_floor [dict create]
foreach corner $corners {
  dict set hold_floor $corner [expr {min(0.0, 1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min])}]
}

# SETUP BY THRESHOLD FLAVOUR
# The last setup misses of the routed database are mended only by the fastest threshold
# flavour of a cell on the path, whose layout and pins are those of the cell it replaces,
# so no cell moves and no wire changes. The swap is made in the database alone: the
# resizer's swap reroutes the cell's nets, and this stage does not route. Each round swaps
# the slowest stage of the worst path that misses the margin, and undoes a swap that takes a
# corner's hold below zero or below where the stage found it. A hold miss that the post-route
# ECO left is the next session's (flow/vt_hold.tcl at the top), so it does not stop the setup
# swaps. The margin covers the step from the flow's extraction to sign-off's.
set vt_setup_margin 5.0
# Port budgets count from the register nearest the clock's mean arrival. With three corners
# in one session that register is picked over all three, while sign-off, one corner a
# session, picks it per corner. On the fourth partition layout the picks differed by 16 ps
# at SS, and an output budget that held here by 15.7 ps missed in sign-off by 0.1 ps. Paths
# to or from a data port are therefore held to vt_port_margin.
set vt_port_margin 20.0
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_sources} continue
  set port
}]
set block [ord::get_db_block]
set db [ord::get_db]

proc stage_to_swap {path tried} {
  set best ""
  set best_delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      set delay [expr {$arrival - $previous}]
      if {![string match *_SL $master] && $name ni $tried && $delay > $best_delay} {
        set best $name
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  return $best
}

set swapped 0
if {$pass eq "func"} {
  set tried {}
  for {set round 0} {$round < 200} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $vt_setup_margin -group_path_count 1 -endpoint_path_count 1]
    set name ""
    if {[llength $paths]} {
      set name [stage_to_swap [lindex $paths 0] $tried]
      if {$name eq ""} {
        puts $report "no cell left to swap on the path to [get_full_name [get_property [lindex $paths 0] endpoint]]"
        break
      }
    } else {
      # A call to find_timing_paths frees the paths of the call before it.
      set best_slack ""
      foreach query [list [list -to [all_outputs]] [list -from $data_inputs]] {
        foreach path [find_timing_paths {*}$query -path_delay max -slack_max $vt_port_margin -group_path_count 1000 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$best_slack ne "" && $slack >= $best_slack} {
            continue
          }
          set candidate [stage_to_swap $path $tried]
          if {$candidate ne ""} {
            set name $candidate
            set best_slack $slack
          }
        }
      }
      if {$name eq ""} {
        break
      }
    }
    lappend tried $name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$name not found in the database"
    }
    set old [[$inst getMaster] getName]
    set new [regsub {_(L|R)$} $old _SL]
    $inst swapMaster [$db findMaster $new]
    set hold_ok 1
    foreach corner $corners {
      if {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min] < [dict get $hold_floor $corner]} {
        set hold_ok 0
      }
    }
    if {!$hold_ok} {
      $inst swapMaster [$db findMaster $old]
      puts $report "undone $name $old $new, hold"
      continue
    }
    puts $report "swapped $name $old $new"
    incr swapped
  }
  puts $report "cells swapped: $swapped"
  if {![design_is_routed]} {
    error "the swaps left unrouted nets"
  }
  write_db $out/6_vt.odb
}

# CHECK
# A swap speeds its cell's own paths, so hold is judged again in both modes, against zero or
# where the stage found it, and setup in this one against zero.
set after [worst_slacks]
puts $report "corner setup/hold after: [join $corners { }]: $after"
close $report
foreach {setup hold} $after corner $corners {
  if {$hold < [dict get $hold_floor $corner] - 0.05} {
    error "$pass hold at $corner is $hold ps after the swap"
  }
  if {$pass eq "func" && $setup < 0.0} {
    error "func setup at $corner is $setup ps after the swap"
  }
}
