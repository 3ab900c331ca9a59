source flow/eco_common.tcl

eco_session func $start_dir/final.odb
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record $out/eco_cells.txt
set changed_nets_file $out/eco_nets.txt
file delete $record $changed_nets_file $out/reports/eco_slack.txt
write_start_cells $out/eco_start_cells.txt
set nets_before [name_set [$block getNets]]
foreach corner {SS FF} {
  read_spef -corner $corner $start_dir/final.spef
}
record_slack $out/reports/eco_slack.txt "1.0 layout, its own extraction:"

# Cells without a load in the start database are left alone by the sweep below.
proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|DHH)} [$master getName]]}]
}
proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[is_sequential $inst] || ![string match CORE* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}
set unloaded_at_start [dict create]
foreach inst [$block getInsts] {
  if {[sweepable $inst]} {
    dict set unloaded_at_start [$inst getName] 1
  }
}
puts "cells without a load at the start: [dict size $unloaded_at_start]"

remove_fillers
global_route -start_incremental

# FUNCTIONAL PATCH
# flow/eco_patch.py compared the two synthesised netlists register by register and wrote
# the edits: registers to remove, registers to add beside a neighbour of their bus, and
# the fan-in cones of every changed or added register pin, copied from the new netlist.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}
proc disconnect {iterm} {
  touch [$iterm getNet]
  $iterm disconnect
}
proc connect {iterm net} {
  touch $net
  $iterm connect $net
}
# The patch names cells as the netlist does, and the layout escapes brackets in flat names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

set edits {}
foreach line [read_lines $out/eco_patch.txt] {
  if {![string match #* $line]} {
    lappend edits $line
  }
}
set removed_cells {}
set added_cells {}

# Edits by kind, in the file's order
proc edits_of {kind} {
  global edits
  return [lmap line $edits {
    if {[lindex $line 0] ne $kind} continue
    lrange $line 1 end
  }]
}

proc add_record {kind inst} {
  global record
  set box [$inst getBBox]
  append_lines $record [list [list $kind [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin]]]
}

# Scan path loads of a net: SI pins, and buffers that lead to an SI pin or a scan output
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[is_buffer $inst] && [llength [scan_successors [[$inst findITerm Y] getNet]]]} {
      lappend found $iterm
    }
  }
  return $found
}

# REMOVED REGISTERS
# Each chain closes over a removed flop: what followed it moves to the net before it.
foreach edit [edits_of remove] {
  set inst [find_inst [lindex $edit 0]]
  set before [[$inst findITerm SI] getNet]
  set after [[$inst findITerm QN] getNet]
  if {[llength [$after getBTerms]]} {
    error "[$inst getName] drives a port"
  }
  # A run of removed flops passes its successors along, so a net can hold several.
  set links [scan_loads $after]
  if {![llength $links]} {
    error "[$inst getName] has no scan successor"
  }
  foreach iterm $links {
    disconnect $iterm
    connect $iterm $before
  }
}
foreach edit [edits_of remove] {
  set inst [find_inst [lindex $edit 0]]
  add_record removed $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
}

# NETS OF THE PATCH
proc patch_net {kind name args} {
  set block [ord::get_db_block]
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set iterm [[find_inst $name] findITerm [lindex $args 0]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "leaf $name/[lindex $args 0] is not connected in the layout"
      }
      return [$iterm getNet]
    }
    port {
      # Logic reads an input port behind its port buffer.
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  error "unknown leaf kind $kind"
}

# ADDED REGISTERS
# A register that the old netlist had optimised away joins the clock leaf, scan enable and
# chain of its bus neighbour, just ahead of it, and starts at its place.
foreach edit [edits_of register] {
  lassign $edit name master_name neighbour_name output_name
  set neighbour [find_inst $neighbour_name]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
  foreach pin {CLK SE} {
    connect [$inst findITerm $pin] [[$neighbour findITerm $pin] getNet]
  }
  set chain [[$neighbour findITerm SI] getNet]
  disconnect [$neighbour findITerm SI]
  connect [$inst findITerm SI] $chain
  set output [patch_net net $output_name]
  connect [$inst findITerm QN] $output
  connect [$neighbour findITerm SI] $output
  $inst setLocation {*}[$neighbour getLocation]
  $inst setOrient [$neighbour getOrient]
  lappend added_cells $inst
}

# CONES
foreach edit [edits_of cell] {
  lassign $edit name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  lappend added_cells [odb::dbInst_create $block $master $name]
}
foreach edit [edits_of connect] {
  lassign $edit name pin kind leaf leaf_pin
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    disconnect $iterm
  }
  connect $iterm [patch_net $kind $leaf $leaf_pin]
}

# DEAD LOGIC
# Gates, buffers and delay cells that lost their last load go, until none is left.
set sweep_count 0
set candidates [dict keys $touched]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $unloaded_at_start [$inst getName]] || ![sweepable $inst]} {
      continue
    }
    add_record removed $inst
    lappend removed_cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL"} {
        touch $pin_net
        lappend next [$pin_net getName]
      }
    }
    odb::dbInst_destroy $inst
    incr sweep_count
  }
  set candidates [lsort -unique $next]
}
puts "patch: [llength [edits_of remove]] registers removed, [llength [edits_of register]] added, [llength [edits_of cell]] gates added, $sweep_count cells swept"

# Every input of the new cells must be driven, and nothing the patch touched left floating.
set floating 0
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ([$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]])} {
      incr floating
      puts "floating input [$iterm getName]"
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [has_loads $net] && [$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
    incr floating
    puts "undriven net $name"
  }
}
if {$floating > 0} {
  error "$floating inputs or nets left undriven by the patch"
}

# PLACEMENT
# Each new gate starts at the mean of the cells it connects to, placed ones fixed, over a
# few rounds, then is legalised with every unchanged cell locked. Nets of more than
# max_spread pins (clock, scan enable, shared controls) do not pull.
set max_spread 24
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set positions [dict create]
set neighbours [dict create]
foreach inst $added_cells {
  set name [$inst getName]
  if {[is_sequential $inst]} {
    dict set positions $name [centre $inst]
    continue
  }
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $max_spread} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others [[$other getInst] getName]
      }
    }
  }
  dict set neighbours $name $others
}
proc position {name} {
  global positions
  if {[dict exists $positions $name]} {
    return [dict get $positions $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
    return [centre $inst]
  }
  return ""
}
for {set round 0} {$round < 30} {incr round} {
  dict for {name others} $neighbours {
    set x 0.0
    set y 0.0
    set count 0
    foreach other $others {
      set place [position $other]
      if {$place ne ""} {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
        incr count
      }
    }
    if {$count} {
      dict set positions $name [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $added_cells {
  set name [$inst getName]
  if {![dict exists $positions $name]} {
    error "$name has no placed neighbour to start from"
  }
  lassign [dict get $positions $name] x y
  set x [expr {$x - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y - [[$inst getMaster] getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
legalise $out/eco_start_cells.txt
set displacement 0.0
foreach inst $added_cells {
  lassign [centre $inst] x y
  lassign [dict get $positions [$inst getName]] x0 y0
  set displacement [expr {max($displacement, abs($x - $x0) + abs($y - $y0))}]
}
puts [format "placement: %d cells placed, largest move in legalisation %.1f um" [llength $added_cells] [expr {$displacement / $dbu}]]
global_connect

# TIMING OF THE PATCH
# The stage-7 compare now has the exponent's shifter in front of it, fed by the exponent
# registers of stages 5 and 6, so the new paths are
# reported before any repair, with placement parasitics on every changed net.
set changed_nets [dict keys $touched]
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend changed_nets [[$iterm getNet] getName]
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
read_parasitics $start_dir/final.spef $changed_nets
record_slack $out/reports/eco_slack.txt "patched and placed, before repair:"
set patched_pins [dict create]
foreach edit [edits_of connect] {
  lassign $edit name pin
  if {![string match $eco_prefix* $name]} {
    if {![regexp {\.(exceed7|product6|product_low5|exponent5|exponent6)} $name -> group]} {
      error "$name is outside the detector's compare stages"
    }
    dict lappend patched_pins $group [sta::find_pin [db_name $name]/$pin]
  }
}
set fh [open $out/reports/eco_place_timing.txt w]
foreach corner {SS FF} {
  dict for {group pins} $patched_pins {
    foreach kind {max min} {
      set path [lindex [find_timing_paths -path_delay $kind -to $pins -scenes $corner -group_path_count 1] 0]
      puts $fh [format "%s %-12s %-5s %6.1f ps at %s" $corner $group [dict get {max setup min hold} $kind] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $fh
report_checks -path_delay max -to [dict get $patched_pins exceed7] -scenes SS -format full_clock_expanded -digits 1 \
  >> $out/reports/eco_place_timing.txt
report_checks -path_delay min -scenes FF -group_path_count 3 -digits 1 >> $out/reports/eco_place_timing.txt
puts [join [lrange [read_lines $out/reports/eco_place_timing.txt] 0 11] "\n"]

# REPAIR
# With the 1.0 routing stage's margins, on the ECO's cells alone.
protect_start_cells $out/eco_start_cells.txt $changed_nets
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells_pattern]
repair_timing -hold -hold_margin 5 -max_buffer_percent 15
set_dont_use [get_lib_cells $hold_cells_pattern]
legalise $out/eco_start_cells.txt
global_connect
record_slack $out/reports/eco_slack.txt "after repair, func:"
release_start_cells

# RECORD
set cells_before [dict create]
foreach line [read_lines $out/eco_start_cells.txt] {
  dict set cells_before [lindex $line 0] 1
}
set registers [name_set [lmap edit [edits_of register] {find_inst [lindex $edit 0]}]]
rename_new [dict merge $cells_before $registers] $nets_before
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  add_record added $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
check_start_cells $out/eco_start_cells.txt $record
write_chain_report $out/reports/stitch_chains.txt [chain_clocks $start_dir/reports/stitch_chains.txt]
append_lines $changed_nets_file [lmap name [lsort [dict keys $touched]] {
  if {[$block findNet $name] eq "NULL"} continue
  set name
}]

global_route -end_incremental
write_db $out/2_patch.odb
