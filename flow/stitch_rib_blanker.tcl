source flow/load.tcl
set_thread_count 8
suppress_message STA 1111
suppress_message STA 1140

define_corners SS FF
foreach corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  foreach name $macros {
    read_liberty -corner $corner [macro_lib $name]
  }
}
read_db $out/4_place.odb
read_constraints [constraints_file]
set_parasitics_estimate
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# SCAN OUTPUT TIES
# The RTL ties every scan output low, and the chains take those ports over.
foreach k [lsort -integer [lmap port [get_ports scan_out*] {regsub {.*\[(\d+)\]} [get_full_name $port] {\1}}]] {
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIELO* [[$inst getMaster] getName]]} {
      error "scan_out\[$k\] is driven by [$inst getName], not by a tie cell"
    }
    odb::dbInst_destroy $inst
  }
}

# CHAIN MEMBERS
# Flops behind a clock gate belong to its clock, so each domain is taken from the timer.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match SDFH* [get_property [get_property $cell liberty_cell] name]]} {
      set inst [sta::sta_to_db_inst $cell]
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $flops
}

set core_flops [lsort -integer -index 1 [scan_flops core_clk]]
set rx_flops [scan_flops rx_clk]
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
  }
}
if {[llength $core_flops] + [llength $rx_flops] != $total} {
  error "[expr {$total - [llength $core_flops] - [llength $rx_flops]}] scan flops are on neither core_clk nor rx_clk"
}

# The core flops are cut into three strips of equal count, west to east.
set third [expr {([llength $core_flops] + 2) / 3}]
set members [dict create \
  0 [lrange $core_flops 0 [expr {$third - 1}]] \
  1 [lrange $core_flops $third [expr {2 * $third - 1}]] \
  2 [lrange $core_flops [expr {2 * $third}] end] \
  3 $rx_flops]
set chain_clock {0 core_clk 1 core_clk 2 core_clk 3 rx_clk}

# CHAIN ORDER
# A chain runs down the half of its strip nearer its scan input and back up the other,
# in bands of eight rows walked in alternate directions, so it starts and ends near the
# north edge where the scan ports are.
set band [expr {8 * 0.270 * $dbu}]
proc chain_order {flops start_x band} {
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  if {abs($start_x - [lindex $xs 0]) < abs($start_x - [lindex $xs end])} {
    set halves [list $west $east]
  } else {
    set halves [list $east $west]
  }

  set order {}
  foreach half $halves downward {1 0} {
    set bands {}
    foreach flop $half {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap flop $row {lindex $flop 0}]
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# STITCHING
# SDFH has only QN, so each link inverts and the tester patterns account for the
# parity of each chain. A chain never ends on the first stage of a synchroniser, which
# would put the metastable node on a port, nor on a register that another domain reads
# through a listed crossing, which would add the port as a second reader.
set chain_end_avoid {*meta* u_fifo.side_kind* u_fifo.side_counted* u_fifo.write_gray* u_fifo.read_gray* u_fifo.clear_* u_fifo.drop_toggle*}
proc avoided_end {name} {
  foreach pattern $::chain_end_avoid {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
foreach k [dict keys $members] {
  set in_bterm [$block findBTerm "scan_in\[$k\]"]
  set out_bterm [$block findBTerm "scan_out\[$k\]"]
  set in_box [$in_bterm getBBox]
  set out_box [$out_bterm getBBox]
  set order [chain_order [dict get $members $k] [$in_box xCenter] $band]

  set last [expr {[llength $order] - 1}]
  while {[avoided_end [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set input_buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$k]
  $input_buffer setLocation [$in_box xMin] [expr {[$in_box yMin] - 4 * $dbu}]
  $input_buffer setPlacementStatus PLACED
  [$input_buffer findITerm A] connect [$in_bterm getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$k]
  [$input_buffer findITerm Y] connect $previous

  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  set output_buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$k]
  $output_buffer setLocation [$out_box xMin] [expr {[$out_box yMin] - 4 * $dbu}]
  $output_buffer setPlacementStatus PLACED
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect [$out_bterm getNet]
}

# SCAN ENABLE TREE
# Both modes hold scan_en by case analysis, so placement left it unbuffered on about
# 9,000 pins. The case is lifted here so that repair builds a tree behind a port buffer.
unset_case_analysis [get_ports scan_en]
set scan_en_box [[$block findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer \
  -net_name scan_en_buffered -location [list \
  [expr {[$scan_en_box xMin] / double($dbu)}] [expr {[$scan_en_box yMin] / double($dbu) - 4}]]

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "illegal placement: $message"
}
global_connect
check_supplies

# CHAIN CHECK
# Each chain is traced from its port through buffers, and must hold each flop of its
# clock once, end on no synchroniser first stage and reach its own scan output.
proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend found {*}[scan_successors [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set unchained [dict create]
foreach k [dict keys $members] {
  foreach flop [scan_flops [dict get $chain_clock $k]] {
    dict set unchained [[lindex $flop 0] getName] [dict get $chain_clock $k]
  }
}
set fh [open $out/reports/stitch_chains.txt w]
puts $fh [format "%-6s %-9s %6s %9s  %s" chain clock flops length_um "last flop"]
foreach k [dict keys $members] {
  set clock [dict get $chain_clock $k]
  set in_box [[$block findBTerm "scan_in\[$k\]"] getBBox]
  set last_x [$in_box xCenter]
  set last_y [$in_box yCenter]
  set next [scan_successors [[$block findBTerm "scan_in\[$k\]"] getNet]]
  set flops 0
  set length 0
  set last_flop ""
  while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
    set inst [lindex $next 0]
    set name [$inst getName]
    if {![dict exists $unchained $name] || [dict get $unchained $name] ne $clock} {
      error "chain $k: $name is not a $clock flop, or is chained twice"
    }
    dict unset unchained $name
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    set last_flop $name
    incr flops
    set next [scan_successors [[$inst findITerm QN] getNet]]
  }
  if {$next ne [list "scan_out\[$k\]"]} {
    error "chain $k: after $flops flops it reaches {$next}, not scan_out\[$k\] alone"
  }
  if {[string match *meta* $last_flop]} {
    error "chain $k ends on synchroniser stage $last_flop"
  }
  puts $fh [format "%-6d %-9s %6d %9.0f  %s" $k $clock $flops [expr {$length / double($dbu)}] $last_flop]
}
close $fh
if {[dict size $unchained] > 0} {
  error "[dict size $unchained] scan flops are on no chain, first [lindex [dict keys $unchained] 0]"
}

# REPORTS
# The scan port exceptions wait for the chains, so the constraints are read again.
read_constraints [constraints_file]
estimate_parasitics -placement
set fh [open $out/reports/stitch_timing.txt w]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts $fh [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $fh
report_checks -path_delay max -group_path_count 3 -digits 1 >> $out/reports/stitch_timing.txt

write_db $out/4b_stitch.odb
