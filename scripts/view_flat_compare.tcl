source scripts/figures.tcl

set step $::env(STEP)
if {![info exists ::env(COMPARE_DIR)] || $::env(COMPARE_DIR) eq ""} {
  error "COMPARE_DIR is not set"
}
set results $::env(COMPARE_DIR)
file mkdir $results
set partition_cell rib_blanker
set optimism_limit 2.0 ;# ps

# PIN GROUPS
# Every partition pin but the clocks, grouped by the interface that the pin order names
proc pin_groups {} {
  set fh [open constraints/rib_blanker.pins.csv]
  set text [read $fh]
  close $fh
  set groups [dict create]
  foreach line [split $text \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} {
      continue
    }
    lassign [split $line ,] port interface
    if {$interface ne "clock"} {
      dict set groups $port $interface
    }
  }
  if {[dict size $groups] < 300} {
    error "only [dict size $groups] pins read from constraints/rib_blanker.pins.csv"
  }
  return $groups
}

# Worst slack of a list of leaf pins, or - when no path through them is constrained
proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  return [format %.2f $worst]
}

proc write_rows {file rows} {
  set fh [open $file w]
  puts $fh [join $rows \n]
  close $fh
}

proc partition_instances {} {
  global partition_cell
  set instances [lsort [lmap cell [get_cells -filter "ref_name==$partition_cell" *] {get_full_name $cell}]]
  if {[llength $instances] != 4} {
    error "[llength $instances] copies of $partition_cell linked, 4 expected"
  }
  return $instances
}

# FLAT AT ONE CORNER
# A path through a partition input passes one of the leaf loads inside on the net of that
# port, and a path through an output one of the leaf loads outside, so the worst slack
# through the pin is the worst slack of those loads.
proc inside_loads {instance port} {
  set net [get_nets -quiet "$instance/$port"]
  if {![llength $net]} {
    error "no net $instance/$port inside the partition"
  }
  return [lmap pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {[get_property $pin is_hierarchical]} continue
    set pin
  }]
}

proc outside_loads {pin} {
  set loads {}
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return {}
  }
  foreach other [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {![get_property $other is_hierarchical]} {
      lappend loads $other
    } elseif {[regexp {^(u_blanker\d)/(.+)$} [get_full_name $other] -> instance port]} {
      lappend loads {*}[inside_loads $instance $port]
    } else {
      error "[get_full_name $other] is a hierarchical pin of no partition"
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
    lappend loads [sta::get_port_pin_error pin $port]
  }
  return $loads
}

# TOP BUDGETS
# The top's own port budgets count from the register nearest its clock's mean. Flat, the
# partitions' flops join that mean and a partition flop is chosen, which moves those
# budgets by 10 to 20 ps whatever the views give (runs/known_risks.rst). The flat session
# therefore counts them from the registers that the session on the views chose. The rx
# budgets keep their flat reference, the partition's rx flops, which the views must
# reproduce.
proc read_references {file} {
  if {![file exists $file]} {
    error "$file not found, so the session on the views has not run"
  }
  set fh [open $file]
  set references [dict create]
  foreach line [split [string trim [read $fh]] \n] {
    if {[llength $line] != 2} {
      error "$file: cannot read '$line'"
    }
    dict set references {*}$line
  }
  close $fh
  if {![dict size $references]} {
    error "$file names no reference register"
  }
  return $references
}

proc hold_references {command code result op} {
  if {[lindex $command 0] ne "source" || [lindex $command end] ne "/opt/signoff/sdc.tcl"} {
    return
  }
  rename ::at_mean_arrival ::flat_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    if {![dict exists $::view_references $clock]} {
      return [::flat_at_mean_arrival $clock]
    }
    set pin [get_pins [dict get $::view_references $clock]]
    set ::clock_arrival::chosen($clock,[get_full_name $pin]) $pin
    return [list -clock $clock -reference_pin $pin]
  }
}

if {$step eq "flat"} {
  set view_references [read_references [required_file REFERENCES]]
  trace add execution source leave hold_references
  source scripts/flat_load.tcl
  trace remove execution source leave hold_references
  set rows {}
  set constrained 0
  set ports [dict keys [pin_groups]]
  foreach instance [partition_instances] {
    foreach port $ports {
      set pin [get_pins -quiet "$instance/$port"]
      if {![llength $pin]} {
        error "no pin $instance/$port"
      }
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set loads [inside_loads $instance $port]
      } else {
        set loads [outside_loads $pin]
      }
      set setup [worst_slack $loads max]
      set hold [worst_slack $loads min]
      if {$setup ne "-" || $hold ne "-"} {
        incr constrained
      }
      lappend rows [join [list $instance $port $direction $setup $hold] \t]
    }
  }
  write_rows $results/flat_$corner.tsv $rows
  figure $corner.flat_pins [llength $rows]
  figure $corner.flat_constrained_pins $constrained min 1
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "NOTE budget reference $key"
  }
  finish view_flat_compare.flat.$corner
}

# TOP ON THE VIEWS AT ONE CORNER
# The top's final database with the partition's Liberty view of the corner from
# VIEWS_DIR/rib_blanker, its parasitics and its own func constraints, as sign-off times it.
if {$step eq "view"} {
  set ::env(LEVEL) sunny_rib
  set ::env(BLOCK_VIEWS) [required_file VIEWS_DIR]
  set label $::env(VIEW_LABEL)
  source flow/load.tcl
  set corner $::env(CORNER)
  load_design [required_file TOP_DB] $corner
  read_spef [required_file TOP_SPEF]
  set ::clock_tree_built 1
  read_constraints [required_file TOP_SDC]
  set rows {}
  set constrained 0
  set ports [dict keys [pin_groups]]
  foreach instance [partition_instances] {
    foreach port $ports {
      set pin [get_pins -quiet "$instance/$port"]
      if {![llength $pin]} {
        error "no pin $instance/$port"
      }
      set setup [worst_slack $pin max]
      set hold [worst_slack $pin min]
      if {$setup ne "-" || $hold ne "-"} {
        incr constrained
      }
      lappend rows [join [list $instance $port [get_property $pin direction] $setup $hold] \t]
    }
  }
  write_rows $results/view_${label}_$corner.tsv $rows
  set fh [open $results/references_${label}_$corner.txt w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts $fh [split $key ,]
  }
  close $fh
  figure $corner.view_pins [llength $rows]
  figure $corner.view_constrained_pins $constrained min 1
  finish view_flat_compare.view.$label.$corner
}

if {$step ne "compare"} {
  error "STEP must be flat, view or compare, not $step"
}

# VIEW AGAINST FLAT
# For each pin the difference is the view's slack less the flat slack, so a positive one
# means that the view is the more optimistic. A pin that flat timing constrains and the
# view does not counts as optimistic without bound.
proc read_rows {file} {
  if {![file exists $file]} {
    error "$file not found, so an earlier session has not run"
  }
  set fh [open $file]
  set rows [dict create]
  foreach line [split [string trimright [read $fh] \n] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "$file: cannot read '$line'"
    }
    lassign $fields instance port direction setup hold
    foreach value [list $setup $hold] {
      if {$value ne "-" && ![string is double -strict $value]} {
        error "$file: cannot read '$line'"
      }
    }
    dict set rows "$instance/$port" [list $direction $setup $hold]
  }
  close $fh
  return $rows
}

set label $::env(VIEW_LABEL)
set corners $::env(CORNERS)
set groups [pin_groups]
set format "%-6s %-14s %-4s %-5s %5s %10s %10s %9s %9s  %s"
set lines [list [format $format corner group dir check pins view_ps flat_ps most_opt most_pess "most optimistic pin"]]
foreach corner $corners {
  set view [read_rows $results/view_${label}_$corner.tsv]
  set flat [read_rows $results/flat_$corner.tsv]
  if {[lsort [dict keys $view]] ne [lsort [dict keys $flat]]} {
    error "view and flat tables of $corner list different pins"
  }
  set table [dict create]
  set unmatched 0
  dict for {name entry} $flat {
    lassign $entry direction flat_setup flat_hold
    lassign [dict get $view $name] view_direction view_setup view_hold
    if {$view_direction ne $direction} {
      error "$name is $view_direction in the view and $direction flat"
    }
    set port [lindex [split $name /] 1]
    set key [list [dict get $groups $port] [expr {$direction eq "input" ? "in" : "out"}]]
    foreach check {setup hold} flat_slack [list $flat_setup $flat_hold] view_slack [list $view_setup $view_hold] {
      if {$flat_slack eq "-" && $view_slack eq "-"} {
        continue
      }
      if {$view_slack eq "-"} {
        incr unmatched
        puts "NOTE $corner $name $check: flat $flat_slack ps, the view constrains no path"
        set difference Inf
      } elseif {$flat_slack eq "-"} {
        puts "NOTE $corner $name $check: view $view_slack ps, flat timing constrains no path"
        continue
      } else {
        set difference [expr {$view_slack - $flat_slack}]
      }
      set row [list $check {*}$key]
      if {![dict exists $table $row]} {
        dict set table $row [dict create pins 0 view Inf flat Inf optimistic -Inf optimistic_pin - pessimistic Inf]
      }
      set summary [dict get $table $row]
      dict incr summary pins
      if {$view_slack ne "-"} {
        dict set summary view [expr {min([dict get $summary view], $view_slack)}]
      }
      dict set summary flat [expr {min([dict get $summary flat], $flat_slack)}]
      if {$difference > [dict get $summary optimistic]} {
        dict set summary optimistic $difference
        dict set summary optimistic_pin $name
      }
      if {$difference < [dict get $summary pessimistic]} {
        dict set summary pessimistic $difference
      }
      dict set table $row $summary
    }
  }
  figure $corner.pins_unconstrained_in_view $unmatched max 0
  foreach row [lsort [dict keys $table]] {
    lassign $row check group direction
    set summary [dict get $table $row]
    set values [lmap key {view flat optimistic pessimistic} {
      set value [dict get $summary $key]
      expr {[string is double -strict $value] && abs($value) < 1e20 ? [format %.1f $value] : $value}
    }]
    lappend lines [format $format $corner $group $direction $check [dict get $summary pins] {*}$values [dict get $summary optimistic_pin]]
    set name [string map {" " _} "$group.$direction.$check"]
    figure $corner.$name.most_optimistic_ps [lindex $values 2] max $optimism_limit
  }
}
write_rows $results/compare_$label.txt $lines
foreach line $lines {
  puts "TABLE $line"
}
finish view_flat_compare.compare.$label
