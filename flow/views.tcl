source flow/load.tcl
source flow/pin_limits.tcl
set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
load_design $::env(DB) $corner
read_spef $::env(SPEF)
set ::clock_tree_built 1

# CONSTRAINTS WITHOUT PORT BUDGETS
# The partition's budgets, drivers and loads are held back while its SDC is read, because
# the top brings its own, and a budget with a reference pin can't be replaced later. The
# input budgets are kept to learn each port's clock and reference register.
set budgets {}
set held_commands {set_input_delay set_output_delay set_driving_cell set_load}
foreach command $held_commands {
  rename ::$command ::held_$command
  proc ::$command {args} "lappend ::budgets \[list $command \$args\]"
}
set failed [catch {read_constraints [constraints_file]} message]
foreach command $held_commands {
  rename ::$command {}
  rename ::held_$command ::$command
}
if {$failed} {
  error $message
}

# RAW VIEW
# write_timing_model gives the view's pins, capacitances, limits and clock tree arcs. Its
# check and clock-to-output arcs are measured again below.
set raw_view $view_dir/${design}_${corner}_raw.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_view

# TOP DERATES
# The top derates every cell delay, the view's clock-to-output arcs included, and no check.
set top_sdc constraints/sunny_rib.func.sdc
if {[info exists ::env(TOP_SDC)] && $::env(TOP_SDC) ne ""} {
  set top_sdc $::env(TOP_SDC)
}
set fh [open $top_sdc]
set text [read $fh]
close $fh
foreach side {early late} {
  set matches [regexp -all -inline -line "^set_timing_derate -$side (\[0-9.\]+)\$" $text]
  if {[llength $matches] != 2} {
    error "$top_sdc: no single global $side derate"
  }
  set top_derate($side) [lindex $matches 1]
}

# ARCS OF THE RAW VIEW
# Each check or clock-to-output arc is kept by pin, role and clock, and measured again.
proc read_arcs {file} {
  set fh [open $file]
  set lines [split [read $fh] \n]
  close $fh
  set arcs [dict create]
  set pin ""
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
      continue
    }
    if {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
      continue
    }
    if {[regexp {^        timing_type : (setup_rising|hold_rising|rising_edge);$} $line -> role]} {
      if {[dict exists $arcs $pin $role]} {
        error "$file: $pin has two $role arcs"
      }
      dict set arcs $pin $role $related
    }
  }
  return $arcs
}
set arcs [read_arcs $raw_view]

# INPUT BUDGETS OF THE CHARACTERISATION
# Every input arrives at the edge of its budget's clock with no delay. The top counts its
# rx budgets from the partition's rx flops when timed flat, so an rx arc carries the
# arrival at the reference register that the rx budget names. The control inputs come
# from the top's registers, so their arcs are referred to the clock at the pin.
set referred_clocks {rx_clk}
set budget_of [dict create]
foreach call $budgets {
  lassign $call command arguments
  if {$command ne "set_input_delay"} {
    continue
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set reference {}
  set at [lsearch -exact $arguments -reference_pin]
  if {$at >= 0 && $clock in $referred_clocks} {
    set reference [list -reference_pin [lindex $arguments $at+1]]
  }
  foreach port [get_ports [lindex $arguments end]] {
    dict set budget_of [get_name $port] [list $clock $reference]
  }
}
set grouped [dict create]
dict for {port entry} $budget_of {
  dict lappend grouped $entry $port
}
dict for {entry ports} $grouped {
  lassign $entry clock reference
  set_input_delay 0 -clock $clock {*}$reference [get_ports $ports]
}
set_clock_uncertainty 0 [all_clocks]

set clock_ports [lmap clock [all_clocks] {
  if {[$clock is_virtual]} continue
  get_name [get_property $clock sources]
}]
set data_inputs [lmap port [all_inputs] {
  set name [get_name $port]
  if {$name in $clock_ports} continue
  set name
}]
set outputs [lmap port [all_outputs] {get_name $port}]

# TABLE AXES
# Slews at the pins and loads on the outputs as the top presents them: core_clk reaches the
# pins at 40 to 61 ps and rx_clk at 5 to 9 ps, the data inputs at 6 to 410 ps.
set clock_slews {2.0 6.0 10.0 20.0 35.0 45.0 55.0 65.0 80.0}
set data_slews {2.0 6.0 10.0 15.0 25.0 40.0 60.0 100.0 150.0 250.0 400.0 500.0}
set loads {1.44 2.88 4.32 5.76 8.64 11.52 17.28 23.04 34.56 46.08 69.12 92.16}
if {[llength $data_slews] != [llength $loads]} {
  error "the data slews and the loads are swept together and must be as many"
}

# CHARACTERISATION
# With uncertainty at zero, a setup arc is the capture clock's period less the slack from
# the pin, which holds for a bounded path too, since the top bounds it alike. A hold arc is
# the negative hold slack. A clock-to-output arc is the arrival at the pin divided by the
# top's derate, which the top applies to it again.
proc arrival {pin rf side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $side]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# The slack at a port is read from its vertex. An input whose paths are blocked by a
# constant can still get a required time there from the inputs that share its clock, so
# at the first slews each port's slack is checked against its own paths.
proc path_slack {port rf side} {
  set worst ""
  foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc check_port_slacks {} {
  global data_inputs arcs
  set checked 0
  foreach port $data_inputs {
    foreach rf {rise fall} {
      foreach side {max min} {
        set from_paths [path_slack $port $rf $side]
        set at_vertex [get_property [get_ports $port] slack_${side}_$rf]
        if {![dict exists $arcs $port]} {
          if {$from_paths ne ""} {
            error "$port has timed paths and no arc in the raw view"
          }
          continue
        }
        if {($from_paths eq "") != ![finite $at_vertex] || ($from_paths ne "" && abs($from_paths - $at_vertex) > 0.01)} {
          error "$port $rf $side: slack [format %.2f $at_vertex] ps at the port, paths from it [expr {$from_paths eq "" ? "none" : [format %.2f $from_paths]}]"
        }
        incr checked
      }
    }
  }
  puts "port slacks: $checked checked against their paths"
}

# An input on a virtual clock, such as a reset or a scan input, has no clock to be timed
# against. Its paths are bounded from the port, and the top bounds them alike from its own
# port, so its arc is the bounded path's delay and setup time, without clock latency.
set bounded_inputs [lmap port $data_inputs {
  if {![dict exists $arcs $port] || ![[get_clocks [lindex [dict get $budget_of $port] 0]] is_virtual]} continue
  set port
}]

proc bounded_margin {port rf} {
  set worst ""
  foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {![$path_end is_path_delay]} {
      error "$port is on a virtual clock and reaches [get_full_name [get_property $path_end endpoint]] unbounded"
    }
    set margin [sta::time_sta_ui [expr {[$path_end data_arrival_time] + [$path_end margin]}]]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return [expr {$worst eq "" ? "-" : $worst}]
}

# LUMPED PINS
# The top sees each input as its total capacitance at the pin, while flat timing sees the
# port wire's resistance shield part of it from the top's drivers. The top then reaches
# the pin later on the views, which is pessimistic for setup and optimistic for hold. Each hold arc therefore
# carries the delay that the partition's budget driver takes to charge the pin's whole
# capacitance. Behind an output the top's delay calculator reads its own wire faster
# than behind a cell, by up to 0.36 ps per fF of the net against flat timing, so each
# late clock-to-output arc carries 0.4 ps per fF of load.
set output_wire_margin 0.4 ;# ps/fF
set budget_driver ""
foreach call $budgets {
  lassign $call command arguments
  if {$command eq "set_driving_cell"} {
    set budget_driver [lindex $arguments [expr {[lsearch -exact $arguments -lib_cell] + 1}]]
  }
}
if {$budget_driver eq ""} {
  error "[constraints_file] names no driving cell"
}

# The driver's delay by load at its smallest input slew, from its Liberty file
proc driver_table {cell rf} {
  global corner
  foreach lib [corner_libs $corner] {
    set fh [open [expr {[file extension $lib] eq ".gz" ? "|zcat $lib" : $lib}]]
    set text [read $fh]
    close $fh
    set start [string first "cell ($cell)" $text]
    if {$start < 0} {
      continue
    }
    set at [string first "cell_$rf (" $text $start]
    set block [string range $text $at [string first ";" $text [string first "values" $text $at]]]
    if {![regexp {index_2 \("([^"]+)"\)} $block -> loads] || ![regexp {values \(\s*\\?\s*"([^"]+)"} $block -> first_row]} {
      error "$lib: cannot read the cell_$rf table of $cell"
    }
    return [list [split $loads ,] [split $first_row ,]]
  }
  error "$cell is in no Liberty file of $corner"
}

proc driver_delay {table load} {
  lassign $table loads delays
  for {set at 0} {$at < [llength $loads] - 2 && $load > [lindex $loads $at+1]} {incr at} {}
  lassign [lrange $loads $at $at+1] low high
  lassign [lrange $delays $at $at+1] fast slow
  return [expr {$fast + ($load - $low) * ($slow - $fast) / ($high - $low)}]
}

proc pin_charge_delay {port rf} {
  global driver_tables
  sta::redirect_string_begin
  report_net -digits 4 $port
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: (?:[0-9.]+-)?([0-9.]+)\n} $text -> pins] || ![regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)\n} $text -> wire]} {
    error "cannot read the capacitance of net $port"
  }
  set table [dict get $driver_tables $rf]
  return [expr {[driver_delay $table [expr {$pins + $wire}]] - [driver_delay $table 0.0]}]
}
set driver_tables [dict create rise [driver_table $budget_driver rise] fall [driver_table $budget_driver fall]]
set hold_margins [dict create]
foreach port $data_inputs {
  if {[dict exists $arcs $port hold_rising]} {
    foreach rf {rise fall} {
      dict set hold_margins $port $rf [pin_charge_delay $port $rf]
    }
  }
}

set values [dict create]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  foreach data_slew $data_slews load $loads {
    set_input_transition $data_slew [get_ports $data_inputs]
    set_load $load [get_ports $outputs]
    if {$clock_slew == [lindex $clock_slews 0] && $data_slew == [lindex $data_slews 0]} {
      check_port_slacks
    }
    foreach port $data_inputs {
      if {![dict exists $arcs $port]} {
        continue
      }
      set object [get_ports $port]
      set period ""
      foreach role {setup_rising hold_rising} {
        if {[dict exists $arcs $port $role]} {
          set period [get_property [get_clocks [dict get $arcs $port $role]] period]
        }
      }
      foreach rf {rise fall} {
        if {$port in $bounded_inputs} {
          dict lappend values [list $port setup_rising $rf] [bounded_margin $port $rf]
          dict lappend values [list $port hold_rising $rf] [expr {[finite [get_property $object slack_min_$rf]] ? [error "$port has a hold check"] : "-"}]
          continue
        }
        set setup [get_property $object slack_max_$rf]
        set hold [get_property $object slack_min_$rf]
        dict lappend values [list $port setup_rising $rf] [expr {[finite $setup] ? $period - $setup : "-"}]
        dict lappend values [list $port hold_rising $rf] [expr {[finite $hold] ? [dict get $hold_margins $port $rf] - $hold : "-"}]
      }
    }
    foreach port $outputs {
      set pin [sta::get_port_pin_error pin [get_ports $port]]
      foreach rf {rise fall} {
        set late [arrival $pin $rf max]
        set early [arrival $pin $rf min]
        dict lappend values [list $port max $rf] [expr {[finite $late] ? $late / $top_derate(late) + $output_wire_margin * $load : "-"}]
        dict lappend values [list $port min $rf] [expr {[finite $early] ? $early / $top_derate(early) : "-"}]
        dict lappend values [list $port max_slew $rf] [get_property $pin slew_max_$rf]
        dict lappend values [list $port min_slew $rf] [get_property $pin slew_min_$rf]
      }
    }
  }
}

# LIBERTY
proc axis {numbers} {
  return [join [lmap number $numbers {format %.5f $number}] ", "]
}

# One table of a timing group, rows by clock slew
proc table {name template numbers columns} {
  global clock_slews data_slews loads
  set rows {}
  for {set start 0} {$start < [llength $numbers]} {incr start $columns} {
    lappend rows "\"[axis [lrange $numbers $start [expr {$start + $columns - 1}]]]\""
  }
  set second [expr {$template eq "clock_data_constraint" ? $data_slews : $loads}]
  return [join [list \
    "        $name\($template\) \{" \
    "          index_1(\"[axis $clock_slews]\");" \
    "          index_2(\"[axis $second]\");" \
    "          values([join $rows ", "]);" \
    "        \}"] \n]
}

proc measured {port args} {
  global values
  set numbers [dict get $values [list $port {*}$args]]
  if {"-" in $numbers} {
    error "$port $args: measured at some slews and loads only"
  }
  return $numbers
}

# Timing groups of one pin. A clock-to-output arc has a late and an early group, the two
# values of the mode group delay_bound. No mode is set in timing, so both stay active and
# the timer takes the later arc for setup and the earlier for hold. Two plain groups
# between the same pins are merged into one by OpenSTA.
proc timing_groups {port} {
  global arcs values data_slews loads
  set groups {}
  if {![dict exists $arcs $port]} {
    return {}
  }
  dict for {role clock} [dict get $arcs $port] {
    if {$role eq "rising_edge"} {
      foreach side {max min} {
        set tables {}
        foreach rf {rise fall} {
          lappend tables [table cell_$rf clock_load_delay [measured $port $side $rf] [llength $loads]]
          lappend tables [table ${rf}_transition clock_load_delay [measured $port ${side}_slew $rf] [llength $loads]]
        }
        lappend groups [join [list "      timing() \{" "        related_pin : \"$clock\";" \
          "        timing_type : rising_edge;" "        mode(delay_bound, \"[dict get {max late min early} $side]\");" \
          {*}$tables "      \}"] \n]
      }
      continue
    }
    set tables {}
    foreach rf {rise fall} {
      if {![dict exists $values [list $port $role $rf]]} {
        error "$port: no $role margins measured"
      }
      set numbers [dict get $values [list $port $role $rf]]
      if {[lsearch -exact -not $numbers -] < 0} {
        continue
      }
      lappend tables [table ${rf}_constraint clock_data_constraint [measured $port $role $rf] [llength $data_slews]]
    }
    if {![llength $tables]} {
      error "$port: the raw view has a $role arc and no path was timed"
    }
    lappend groups [join [list "      timing() \{" "        related_pin : \"$clock\";" \
      "        timing_type : $role;" {*}$tables "      \}"] \n]
  }
  return $groups
}

# The raw view's own check and clock-to-output groups are replaced, everything else kept.
set fh [open $raw_view]
set raw_lines [split [string trimright [read $fh] \n] \n]
close $fh
set templates [join [list \
  "  lu_table_template(clock_data_constraint) \{" \
  "    variable_1 : related_pin_transition;" \
  "    variable_2 : constrained_pin_transition;" \
  "    index_1(\"[axis $clock_slews]\");" \
  "    index_2(\"[axis $data_slews]\");" \
  "  \}" \
  "  lu_table_template(clock_load_delay) \{" \
  "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" \
  "    index_1(\"[axis $clock_slews]\");" \
  "    index_2(\"[axis $loads]\");" \
  "  \}"] \n]
set mode_definition [list "    mode_definition(delay_bound) \{" "      mode_value(late) \{" "      \}" \
  "      mode_value(early) \{" "      \}" "    \}"]
set lines {}
set pin ""
set group {}
set replaced 0
foreach line $raw_lines {
  if {$templates ne "" && [regexp {^  type \(} $line]} {
    lappend lines $templates
    set templates ""
  }
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    lappend lines $line
    continue
  }
  if {$pin ne "" && $line eq "      timing() \{"} {
    set group [list $line]
    continue
  }
  if {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      if {![regexp {timing_type : (setup_rising|hold_rising|rising_edge);} [join $group \n]]} {
        lappend lines {*}$group
      }
      set group {}
    }
    continue
  }
  if {[regexp {^    is_macro_cell : true;$} $line]} {
    lappend lines $line {*}$mode_definition
    set mode_definition {}
    continue
  }
  if {$pin ne "" && $line eq "    \}"} {
    set added [timing_groups $pin]
    incr replaced [llength $added]
    lappend lines {*}$added $line
    set pin ""
    continue
  }
  lappend lines $line
}
set expected 0
dict for {port roles} $arcs {
  incr expected [dict size $roles]
  if {[dict exists $roles rising_edge]} {
    incr expected
  }
}
if {[llength $mode_definition]} {
  error "$raw_view: no cell attributes to add the mode group to"
}
if {$replaced != $expected} {
  error "$replaced timing groups written, $expected expected"
}
set view $view_dir/${design}_$corner.lib
set fh [open $view w]
puts $fh [join $lines \n]
close $fh
limit_view_file $view $corner
file delete $raw_view
puts "view: $view, [dict size $arcs] pins with arcs, $replaced timing groups"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
