source flow/load.tcl
suppress_message STA 1111
suppress_message STA 1140

# The 1.0 routed partition is the start of every session, and is read, never written.
set start_dir build/$design
set eco_prefix eco11_
set hold_cells_pattern */HB*xp67_ASAP7_75t_*

proc eco_session {mode database} {
  global design
  read_corner_views {SS FF}
  read_db $database
  set ::clock_tree_built 1
  if {$mode eq "func"} {
    read_constraints [constraints_file]
  } else {
    read_constraints constraints/$design.shift.sdc
  }
}

# FIGURES
proc slack_line {label} {
  set line $label
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %.1f hold %.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  return $line
}

proc record_slack {file label} {
  set line [slack_line $label]
  puts $line
  set fh [open $file a]
  puts $fh $line
  close $fh
}

# PARASITICS
# Nets that the ECO left alone keep their extracted parasitics from the 1.0 layout, and the
# others are estimated from placement. The estimate comes first, because read_spef
# -increment replaces the nets that the file holds and keeps the rest.
proc read_parasitics {spef changed_nets} {
  global out
  set block [ord::get_db_block]
  set_parasitics_estimate
  estimate_parasitics -placement
  set skip [dict create]
  foreach name $changed_nets {
    dict set skip $name 1
  }
  set kept $out/scratch_parasitics.spef
  set in [open $spef]
  set outfile [open $kept w]
  set names [dict create]
  set copying 1
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match {\**} $line]} {
      if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set names $index $name
      } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
        # SPEF escapes the dots of flat names as well as their brackets, the layout only the brackets.
        set name [string map {\\. .} [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]]
        set copying [expr {![dict exists $skip $name] && [$block findNet $name] ne "NULL"}]
        if {!$copying} {
          incr dropped
        }
      }
    }
    if {$copying} {
      puts $outfile $line
    }
    if {!$copying && [string match {\*END*} $line]} {
      set copying 1
    }
  }
  close $in
  close $outfile

  # The kept nets' coupling to the estimated ones is lost, with a warning for each.
  suppress_message STA 1650
  foreach corner {SS FF} {
    read_spef -increment -corner $corner $kept
  }
  unsuppress_message STA 1650
  file delete $kept
  puts "parasitics: $dropped nets estimated from placement or gone, the rest from $spef"
}

# START CELLS
# Every cell of the start database that the patch did not remove keeps its master, place
# and orientation.
proc write_start_cells {file} {
  set fh [open $file w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    puts $fh [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  close $fh
}

proc check_start_cells {file removed_file} {
  set block [ord::get_db_block]
  set removed [dict create]
  if {[file exists $removed_file]} {
    set fh [open $removed_file]
    foreach line [split [read $fh] "\n"] {
      if {[lindex $line 0] eq "removed"} {
        dict set removed [lindex $line 1] 1
      }
    }
    close $fh
  }
  set fh [open $file]
  set problems 0
  foreach line [split [read $fh] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name master x y orient
    if {[dict exists $removed $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set problem "is gone"
    } elseif {[[$inst getMaster] getName] ne $master} {
      set problem "is now [[$inst getMaster] getName]"
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      set problem "moved to [$inst getLocation] [$inst getOrient]"
    } else {
      continue
    }
    incr problems
    if {$problems <= 10} {
      puts "start cell $name ($master at $x $y $orient) $problem"
    }
  }
  close $fh
  if {$problems > 0} {
    error "$problems cells of the start database changed"
  }
}

# Cells and nets that this session added, renamed with the ECO's prefix unless kept
proc rename_new {keep nets_before} {
  global eco_prefix
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $keep $name] || [string match $eco_prefix* $name] || [string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    $inst rename $eco_prefix$name
  }
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] && ![string match $eco_prefix* $name]} {
      $net rename $eco_prefix$name
    }
  }
}

proc name_set {objects} {
  set names [dict create]
  foreach object $objects {
    dict set names [$object getName] 1
  }
  return $names
}

# Appends to one of the stage's lists, one name a line
proc append_lines {file lines} {
  set fh [open $file a]
  foreach line $lines {
    puts $fh $line
  }
  close $fh
}

proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set fh [open $file]
  set lines [lsearch -all -inline -not [split [read $fh] "\n"] ""]
  close $fh
  return $lines
}

# REPAIR SCOPE
# Repair works on the nets that the ECO changed or added. The others are dont_touch, as are
# the unchanged cells, but for those that load a changed net, since the resizer cannot put
# a buffer in front of a dont_touch load. check_start_cells then proves them unchanged.
proc protect_start_cells {start_file changed_nets} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name $changed_nets {
    dict set changed $name 1
  }
  set free [dict create]
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set free [[$iterm getInst] getName] 1
      }
    }
  }
  foreach line [read_lines $start_file] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst ne "NULL" && ![dict exists $free [lindex $line 0]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
}

proc release_start_cells {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
    }
  }
}

# LEGALISATION
# Unchanged cells are locked, so that only the ECO's cells move.
proc legalise {start_file} {
  set block [ord::get_db_block]
  set start [dict create]
  foreach line [read_lines $start_file] {
    dict set start [lindex $line 0] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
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
}

# SCAN CHAINS
# Links pass through buffers and delay cells.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_successors $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

# Chain numbers and clocks from a chain report
proc chain_clocks {file} {
  set chains {}
  foreach line [lrange [read_lines $file] 1 end] {
    lappend chains [lindex $line 0] [lindex $line 1]
  }
  if {![llength $chains]} {
    error "$file lists no chains"
  }
  return $chains
}

# The chains in the stitching stage's report format, which the shift test reads. Every
# scan flop must be on exactly one chain.
proc write_chain_report {file chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set on_chain [dict create]
  set fh [open $file w]
  puts $fh [format "%-6s %-9s %6s %9s  %s" chain clock flops length_um "last flop"]
  foreach {k clock} $chains {
    set in_box [[$block findBTerm "scan_in\[$k\]"] getBBox]
    set here [list [$in_box xCenter] [$in_box yCenter]]
    set length 0
    set flops {}
    set next [scan_successors [[$block findBTerm "scan_in\[$k\]"] getNet]]
    while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
      set inst [lindex $next 0]
      if {[llength $flops] > 100000} {
        error "chain $k does not end"
      }
      if {[dict exists $on_chain [$inst getName]]} {
        error "[$inst getName] is on two chains or twice on one"
      }
      dict set on_chain [$inst getName] $k
      lappend flops $inst
      set box [$inst getBBox]
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set length [expr {$length + abs([lindex $centre 0] - [lindex $here 0]) + abs([lindex $centre 1] - [lindex $here 1])}]
      set here $centre
      set next [scan_successors [[$inst findITerm QN] getNet]]
    }
    if {$next ne [list "scan_out\[$k\]"]} {
      error "chain $k: after [llength $flops] flops it reaches {$next}, not scan_out\[$k\] alone"
    }
    set last [[lindex $flops end] getName]
    if {[string match *meta* $last]} {
      error "chain $k ends on synchroniser stage $last"
    }
    puts $fh [format "%-6d %-9s %6d %9.0f  %s" $k $clock [llength $flops] [expr {$length / double($dbu)}] $last]
  }
  close $fh
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      error "scan flop [$inst getName] is on no chain"
    }
  }
}

# STRANDED PIN CONNECTIONS
# As in the 1.0 post-route stage (runs/eco_stage.rst): a route that meets a pin on a gcell
# line outside the gcells of the pin's access points stops the incremental router with
# DRT-1231, however far it is from the edits, so such nets are routed again from their guides.
proc stranded_nets {} {
  set block [ord::get_db_block]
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
  return [dict keys $found]
}
