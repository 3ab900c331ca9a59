source flow/load.tcl
set_thread_count 8
suppress_message STA 1111
suppress_message STA 1140

# The stage runs three sessions, since the port budgets of the two modes can't share one:
# shift hold repair on the routed database, then the func repairs and the route of
# every change, then the shift figures of the result. ECO_PASS names the session.
set pass $::env(ECO_PASS)
set mode [expr {$pass eq "func" ? "func" : "shift"}]
set input [dict get {shift 6_route func 6_eco_shift check 6_eco} $pass]
set parasitics [expr {$pass eq "check" ? "6_eco" : "6_route"}]

read_corner_views $corners
read_db $out/$input.odb
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints [constraints_file]
} else {
  read_constraints constraints/$design.shift.sdc
}

# The kit has one extraction corner, so one SPEF serves every corner. In the func session
# the SPEF still names the pins that the shift session's hold buffers took over.
suppress_message STA 1651
foreach corner $corners {
  read_spef -corner $corner $out/$parasitics.spef
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_slew_limit 60.0
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set delay_cell HB1xp67_ASAP7_75t_R

# FIGURES
# Worst clock pin slew of a register at one corner
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach {match value} [regexp -all -inline {:([0-9.]+)} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc slow_clock_pins {} {
  global clock_slew_limit
  return [lmap pin [all_registers -clock_pins] {
    if {[pin_slew $pin TT] <= $clock_slew_limit} continue
    set pin
  }]
}

# One line per corner in the stage's figures file, which the last session turns into the table
proc record_figures {when} {
  global out mode corners
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set clock_pins [llength [slow_clock_pins]]
  set fh [open $out/reports/eco_figures.txt a]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts $fh [format "%s %s %s %.1f %.1f %.1f %.1f %d %d %d" $mode $corner $when \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}] \
      $slews $caps $clock_pins]
  }
  close $fh
}

proc hold_violators {} {
  global corners
  set pins {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $pins]
}

if {$pass eq "shift"} {
  file delete $out/reports/eco_figures.txt
}

# LAST SESSION
# Shift figures of the routed result, then the table of both modes
if {$pass eq "check"} {
  record_figures after
  set fh [open $out/reports/eco_figures.txt]
  set rows [split [string trim [read $fh]] "\n"]
  close $fh
  set figures [dict create]
  foreach row $rows {
    lassign $row row_mode corner when
    dict set figures $row_mode $corner $when [lrange $row 3 end]
  }
  set fh [open $out/6_eco.txt]
  set added [llength [lsearch -all -inline -not [split [read $fh] "\n"] ""]]
  close $fh
  set table [format "%-6s %-6s" mode corner]
  foreach label {"setup WNS before/after" "setup TNS before/after" "hold WNS before/after" "hold TNS before/after"} {
    append table [format "  %21s" $label]
  }
  foreach label {"slew viol" "cap viol" "clock pins"} {
    append table [format "  %11s" $label]
  }
  foreach row_mode {func shift} {
    foreach corner $corners {
      set before [dict get $figures $row_mode $corner before]
      set after [dict get $figures $row_mode $corner after]
      set line [format "%-6s %-6s" $row_mode $corner]
      foreach index {0 1 2 3} {
        append line [format "  %10.1f %10.1f" [lindex $before $index] [lindex $after $index]]
      }
      foreach index {4 5 6} {
        append line [format "  %5d %5d" [lindex $before $index] [lindex $after $index]]
      }
      append table "\n" $line
    }
  }
  append table "\ncells added or resized: $added"
  append table "\nclock pins: register clock pins over $clock_slew_limit ps at TT; times in ps"
  set fh [open $out/reports/eco_table.txt w]
  puts $fh $table
  close $fh
  puts $table
  exit
}

record_figures before

# Masters before the edits, so that only new and resized cells move and only their nets are routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set changed_insts {}
if {$pass eq "func"} {
  set fh [open $out/6_eco_shift.txt]
  foreach name [split [string trim [read $fh]] "\n"] {
    if {$name ne ""} {
      lappend changed_insts [$block findInst $name]
    }
  }
  close $fh
}

remove_fillers
global_route -start_incremental

# CLOCK SLEW
# The registers over the limit on a leaf net move to a copy of the leaf driver, placed at
# their centre and fed from the driver's own input, so that they keep their depth in the
# tree: a buffer behind the driver would add a stage that the hold repair below cannot see,
# since its new nets have no parasitics yet (it left -1.6 ps of hold at FF on the top's
# first routed pass). A driver that is no buffer gets a BUFx8 behind it, as before.
set extra_nets {}
if {$mode eq "func"} {
  set slow_nets [dict create]
  foreach pin [slow_clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend slow_nets [$net getName] $pin
  }
  set split_count 0
  dict for {name pins} $slow_nets {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    incr split_count
    set count [llength $pins]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    if {[string match BUF* [$master getName]]} {
      set copy [odb::dbInst_create $block $master eco_clock_$split_count]
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      set leaf [odb::dbNet_create $block eco_clock_net_$split_count]
      $leaf setSigType CLOCK
      [$copy findITerm Y] connect $leaf
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $leaf
      }
      $copy setLocation [expr {round($x)}] [expr {round($y)}]
      $copy setPlacementStatus PLACED
      # The leaf net lost pins that no changed cell holds, so it is routed again too.
      lappend extra_nets $net
    } else {
      insert_buffer -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_clock_$split_count -net_name eco_clock_net_$split_count
    }
  }
  puts "clock slew: [dict size $slow_nets] leaf nets split"

  # DATA SLEW
  # On a routed database repair_design has no estimate and falls back to wire load models,
  # with which it found nothing on the top's first routed pass, while sign-off read 14 to 27
  # scan-enable pins over the limit there. Cell input pins within eco_slew_margin percent
  # of the limit by the routed parasitics, at any corner, move behind a BUFx8 placed midway
  # between their net's driver and their centre. Pins of the partitions and of macros, and
  # clock nets, are left alone. The limit is the kit's default max_transition and the
  # specification's.
  set data_slew_limit 320.0
  # The route of the changes moves neighbouring wires too: on the top's first routed pass
  # the pins over the limit rose from 11 to 27 across the ECO. The partition's routed
  # database has no cell pin over 288 ps at any corner, so the margin leaves it unchanged.
  set eco_slew_margin 10.0
  set_max_transition [expr {$data_slew_limit * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
  set slow_loads [dict create]
  foreach corner $corners {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "input"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![string match CORE* [[[$iterm getInst] getMaster] getType]]} {
        continue
      }
      dict set slow_loads [$net getName] $name 1
    }
  }
  set_max_transition $data_slew_limit [current_design]
  set slew_count 0
  dict for {name names} $slow_loads {
    set net [$block findNet $name]
    set pins [get_pins [dict keys $names]]
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $pins]
    set output [$net getFirstOutput]
    if {$output ne "NULL"} {
      set box [[$output getInst] getBBox]
      set x [expr {($x / $count + ([$box xMin] + [$box xMax]) / 2.0) / 2.0}]
      set y [expr {($y / $count + ([$box yMin] + [$box yMax]) / 2.0) / 2.0}]
    } else {
      set x [expr {$x / $count}]
      set y [expr {$y / $count}]
    }
    incr slew_count
    insert_buffer -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_slew_$slew_count -net_name eco_slew_net_$slew_count
  }
  puts "data slew: $slew_count nets buffered"
}

# HOLD
# Endpoints that repair_timing leaves (RSZ-0064) get a delay cell in front of the pin.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
set mended 0
foreach pin [hold_violators] {
  incr mended
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell -buffer_name eco_${mode}_hold_$mended
}
set_dont_use $hold_cells

# INPUT PORTS AT A LEVEL WITH PARTITION VIEWS
# An input budget counts from the register nearest its clock's mean. Timed through the
# partitions' views, that mean is the top's registers' alone; timed flat, it is mostly the
# partitions' flops, which stand 12 to 20 ps ahead of the top's registers at FF. On the top's
# routed pass eq_ready into u_factor_unit.u_store.spare_tag[4] held with 6.5 ps here and
# missed by 4.7 ps flat. At a level with partition views, register inputs that an input port
# reaches with less than eco_port_hold_margin at any corner get one more delay cell.
set eco_port_hold_margin 15.0
if {$mode eq "func" && [llength $black_boxes]} {
  set port_ends {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -from [all_inputs] -scenes $corner -slack_max $eco_port_hold_margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property [get_cells -of_objects $pin] is_hierarchical] || ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      lappend port_ends [get_full_name $pin]
    }
  }
  foreach pin [lsort -unique $port_ends] {
    incr mended
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_cell -buffer_name eco_${mode}_hold_$mended
  }
  puts "input ports: [llength [lsort -unique $port_ends]] register inputs given a delay cell"
}

# PLACEMENT OF NEW CELLS
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  lappend changed_insts $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "illegal placement: $message"
}
global_connect

# The shift session hands its cells to the func session, which routes them.
if {$pass eq "shift"} {
  set fh [open $out/6_eco_shift.txt w]
  foreach inst $changed_insts {
    puts $fh [$inst getName]
  }
  close $fh
  global_route -end_incremental
  write_db $out/6_eco_shift.odb
  exit
}

set fh [open $out/6_eco.txt w]
foreach inst $changed_insts {
  puts $fh [$inst getName]
}
close $fh

if {![llength $changed_insts]} {
  puts "nothing to repair, the routed database is kept"
  file copy -force $out/6_route.odb $out/6_eco.odb
  file copy -force $out/6_route.spef $out/6_eco.spef
  record_figures after
  exit
}

# STRANDED PIN CONNECTIONS
# The router works in windows of whole gcells, shifted between passes, and every window
# takes up the old routes inside it. A route that meets a pin shape exactly on a window
# edge, away from the pin's access points, hands that pin to the window on the other
# side, which holds none of them, and the router stops with DRT-1231 however far from
# the edits it is. Any gcell line can be such an edge, so a net whose wire meets a pin on
# a gcell line outside the gcells of the pin's access points is routed again from its guide.
proc stranded_nets {} {
  global block
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set window_x [expr {[lindex $xs 1] - $x0}]
  set window_y [expr {[lindex $ys 1] - $y0}]
  set decoder [odb::dbWireDecoder]
  set found [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # wire points on a window edge, with their layer
    set points {}
    set layer ""
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {($x - $x0) % $window_x == 0 || ($y - $y0) % $window_y == 0} {
          lappend points [list $layer $x $y]
        }
      }
    }
    if {![llength $points]} {
      continue
    }

    foreach iterm [$net getITerms] {
      set access [$iterm getPrefAccessPoints]
      if {![llength $access]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set windows {}
      foreach point $access {
        lassign [$point getPoint] x y
        lappend windows [expr {($inst_x + $x - $x0) / $window_x}],[expr {($inst_y + $y - $y0) / $window_y}]
      }
      foreach point $points {
        lassign $point layer x y
        foreach geometry [$iterm getGeometries] {
          lassign $geometry shape_layer rect
          if {[$shape_layer getName] ne $layer || $x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} {
            continue
          }
          set columns [list [expr {($x - $x0) / $window_x}]]
          set rows [list [expr {($y - $y0) / $window_y}]]
          if {($x - $x0) % $window_x == 0} {
            lappend columns [expr {($x - $x0) / $window_x - 1}]
          }
          if {($y - $y0) % $window_y == 0} {
            lappend rows [expr {($y - $y0) / $window_y - 1}]
          }
          foreach column $columns {
            foreach row $rows {
              if {"$column,$row" ni $windows} {
                dict set found [$net getName] "[$iterm getName] at ($x $y) on $layer"
              }
            }
          }
        }
      }
    }
  }
  dict for {name where} $found {
    puts "stranded pin of $name: $where"
  }
  return [lmap name [dict keys $found] {$block findNet $name}]
}

# ROUTING
set changed_nets [concat [stranded_nets] $extra_nets]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets $net
    }
  }
}
# The nets are sorted by name. A handle names the object's address, which differs from
# session to session, and the order in which the old wires go sets the ids of the new ones.
set changed_nets [lmap name [lsort -unique [lmap net $changed_nets {$net getName}]] {$block findNet $name}]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $changed_insts] cells added or resized, [llength $changed_nets] nets routed again"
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

# The router's patches are lost at extraction, so the database is written first.
write_db $out/6_eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_parasitics $out/6_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out/6_eco.spef
}
record_figures after
