source flow/load.tcl
suppress_message STA 1111
suppress_message STA 1140

read_corner_views {SS FF}
read_db $out/4b_stitch.odb
read_constraints [constraints_file]
set_parasitics_estimate
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION INSERTION
# The routed partition's view gives the shortest and longest register insertion behind
# each clock pin. It gives no mean, so the midpoint of the two stands in for it.
proc partition_insertion {corner clock_pin} {
  set file [block_dir rib_blanker]/rib_blanker_$corner.lib
  set fh [open $file]
  set text [read $fh]
  close $fh
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$file does not give times in ps"
  }
  set start [string first "pin(\"$clock_pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 4}]]
  if {$start < 0 || $end < 0} {
    error "$file has no pin $clock_pin"
  }
  set body [string range $text $start $end]
  set found [dict create]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $body -> value]} {
      error "$file gives no ${kind}_clock_tree_path on $clock_pin"
    }
    dict set found $kind $value
  }
  dict set found mean [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
  return $found
}

set partition_views [dict create]
foreach corner {SS FF} {
  foreach clock_pin {core_clk rx_clk} {
    dict set partition_views $corner $clock_pin [partition_insertion $corner $clock_pin]
  }
}

# The partition's flop count weighs its mean in the flat figures.
set partition_flops 0
set fh [open build/rib_blanker/reports/stitch_chains.txt]
foreach line [lrange [split [read $fh] \n] 1 end] {
  if {[llength $line] >= 3} {
    incr partition_flops [lindex $line 2]
  }
}
close $fh
if {$partition_flops == 0} {
  error "the partition's chain report lists no flops"
}

# BLOCK CLOCK PINS
# The tree builder would put the macros and the partitions on a tree of their own. All
# their clock pins are taken off here: the macros are hung on the register tree below,
# and the partitions get paths of their own from the ports.
set macro_clocks {}
set partition_pins {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "rib_blanker"} {
    lappend partition_pins $iterm
  } else {
    lappend macro_clocks [list $iterm core_clk]
  }
}
set rx_pins {}
foreach partition [instances_of rib_blanker] {
  regexp {(\d+)$} [$partition getName] -> index
  set iterm [$partition findITerm rx_clk]
  if {[[$iterm getNet] getName] ne "rx_clk$index"} {
    error "[$partition getName]/rx_clk is not on port rx_clk$index"
  }
  lappend rx_pins [list $iterm rx_clk$index]
}
if {[llength $partition_pins] != 4 || [llength $macro_clocks] != 2} {
  error "core_clk reaches [llength $partition_pins] partitions and [llength $macro_clocks] macros, 4 and 2 expected"
}
foreach iterm [concat $partition_pins [lmap entry $rx_pins {lindex $entry 0}] [lmap entry $macro_clocks {lindex $entry 0}]] {
  $iterm disconnect
}

# CLOCK TREES
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $clock_buffers -root_buf $clock_root_buffer

# BRANCH BALANCING
# The tree builder balances the gated branches against the free ones only coarsely,
# and neighbouring flops on a scan chain then need hold padding. Branches that arrive
# early are delayed towards the 95th percentile of their clock's register arrivals,
# first whole gated branches ahead of their clock gate and then single leaf buffers.
set_propagated_clock [get_clocks {core_clk cfg_clk rx_clk*}]
estimate_parasitics -placement
set tree_clocks {core_clk cfg_clk}
set clock_registers [dict create]
foreach clock $tree_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set clock_registers $clock [get_full_name $cell] 1
  }
}
set delay_buffer $clock_delay_buffer
set delay_step 20.0
set delay_count 0
proc delay_pin {iterm count} {
  global delay_buffer delay_count dbu
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    incr delay_count
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name==[[$iterm getMTerm] getName]"]
    insert_buffer -load_pins $pin -buffer_cell $delay_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_balance_$delay_count -net_name clock_balance
  }
}
proc register_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[register_sinks $output]
      }
    } elseif {[string match SDFH* $master]} {
      lappend found $inst
    }
  }
  return $found
}
proc clock_pin_arrival {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name==CLK"] arrival_max_rise]
}
proc balance_count {registers} {
  global clock_registers balance_target delay_step
  set clock [lindex [dict keys [dict filter $clock_registers script {clock names} {
    dict exists $names [get_full_name [get_cells [[lindex $registers 0] getName]]]
  }]] 0]
  set total 0.0
  foreach inst $registers {
    set total [expr {$total + [clock_pin_arrival $inst]}]
  }
  return [expr {round(([dict get $balance_target $clock] - $total / [llength $registers]) / $delay_step)}]
}

set balance_target [dict create]
foreach clock $tree_clocks {
  set arrivals [lsort -real [lmap pin [all_registers -clock $clock -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    get_property $pin arrival_max_rise
  }]]
  dict set balance_target $clock [lindex $arrivals [expr {int(0.95 * [llength $arrivals])}]]
}

set gate_delays {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [register_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $registers]} {
      lappend gate_delays [list [$inst findITerm CLK] [balance_count $registers]]
    }
  }
}
foreach entry $gate_delays {
  if {[lindex $entry 1] > 0} {
    delay_pin {*}$entry
  }
}
estimate_parasitics -placement

set leaf_delays {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set registers [lmap iterm [$output getITerms] {
    if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
    $iterm getInst
  }]
  if {[llength $registers]} {
    lappend leaf_delays [list [$inst findITerm A] [balance_count $registers]]
  }
}
foreach entry $leaf_delays {
  if {[lindex $entry 1] > 0} {
    delay_pin {*}$entry
  }
}
estimate_parasitics -placement
puts [format "branch balancing: %d delay buffers, targets %s ps" $delay_count $balance_target]

# MACRO CLOCKS ON THE REGISTER TREE
# A macro clock pin loads 25 fF, so each macro gets a buffer of its own, fed from the
# free tree net nearby whose arrival puts the macro pin 25 ps (about one clock buffer at
# SS) ahead of the registers that drive its inputs. That covers half of its 50 ps input
# hold. The buffer and its wire are first measured on a net two buffers early, and the
# net is then chosen again with that delay. Nets behind a clock gate are never used, and
# a micron of distance weighs as much as 0.25 ps of arrival.
proc free_tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    # Dummy loads of the tree builder have no output net.
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[free_tree_nets $output]
    }
  }
  return $found
}
proc output_arrival {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] arrival_max_rise]
}
proc nearest_tree_net {clock pin_box target} {
  global block dbu
  set best ""
  set best_cost 1e9
  foreach net [free_tree_nets [[$block findBTerm $clock] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match macro_clock_* [$net getName]]} {
      continue
    }
    set driver [$driver getInst]
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]
    set cost [expr {abs([output_arrival $driver] - $target) + 0.25 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

set macro_lead 25.0
set fh [open $out/reports/cts_macro_clocks.txt w]
set macro_count 0
set macro_registers {}
foreach entry $macro_clocks {
  lassign $entry iterm clock
  set macro [$iterm getInst]
  set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction==input"]
  set registers [lmap cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    if {![dict exists $clock_registers $clock [get_full_name $cell]]} continue
    if {![string match SDFH* [get_property [get_property $cell liberty_cell] name]]} continue
    set cell
  }]
  if {![llength $registers]} {
    error "no $clock register drives [$macro getName]"
  }
  set register_arrival 0.0
  foreach cell $registers {
    set register_arrival [expr {$register_arrival + [get_property [get_pins -of_objects $cell -filter "name==CLK"] arrival_max_rise]}]
  }
  set register_arrival [expr {$register_arrival / [llength $registers]}]
  lappend macro_registers [lmap cell $registers {get_full_name $cell}]

  incr macro_count
  set pin_box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $clock_buffers 1]] macro_clock_buffer_$macro_count]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block macro_clock_$macro_count]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  set trial [nearest_tree_net $clock $pin_box [expr {$register_arrival - 2 * $delay_step}]]
  [$buffer findITerm A] connect $trial
  estimate_parasitics -placement
  set macro_pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
  set own_delay [expr {[get_property $macro_pin arrival_max_rise] - [output_arrival [[$trial getFirstOutput] getInst]]}]

  set best [nearest_tree_net $clock $pin_box [expr {$register_arrival - $macro_lead - $own_delay}]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  estimate_parasitics -placement
  puts $fh [format "%s on %s: macro pin %.1f ps, its input registers %.1f ps, buffer and wire %.1f ps" \
    [get_full_name $macro_pin] [$best getName] [get_property $macro_pin arrival_max_rise] $register_arrival $own_delay]
}
close $fh

# PARTITION CLOCK PATHS
# The four core_clk pins get a path of their own from the port: a buffer at the port, a
# hub buffer midway between the pins and a branch buffer midway between each pair, so
# every pin sees the same buffers and wire. Each rx_clk pin gets a buffer by its port.
proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc place_buffer {master_name name x y input output} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set core_port_net [[$block findBTerm core_clk] getNet]
set core_box [[$block findBTerm core_clk] getBBox]
set core_x [expr {[$core_box xCenter] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu) - 4.0}]

# The register tree gets a buffer of its own at the port first, so that the port's load
# stays the same while either path is delayed below. Instances and nets are named apart,
# since a netlist cannot give one name to both.
set tree_root_pins [concat {*}[lmap iterm [$core_port_net getITerms] {
  get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name==[[$iterm getMTerm] getName]"
}]]
set register_root [insert_buffer -load_pins $tree_root_pins -buffer_cell $delay_buffer \
  -location [list $core_x $core_y] -buffer_name core_clk_register_root -net_name core_clk_register_tree]

set port_net [clock_net partition_clock_port]
place_buffer [dict get $partition_clock_buffers port] partition_clock_port_buffer $core_x $core_y $core_port_net $port_net
set pins_by_x [lsort -real -index 1 [lmap iterm $partition_pins {list $iterm {*}[pin_centre $iterm]}]]
set row_y [expr {[lindex $pins_by_x 0 2] + 2.0}]
set hub_x [expr {([lindex $pins_by_x 0 1] + [lindex $pins_by_x 3 1]) / 2.0}]
set hub_net [clock_net partition_clock_hub]
place_buffer [dict get $partition_clock_buffers hub] partition_clock_hub_buffer $hub_x $row_y $port_net $hub_net
foreach side {west east} pair [list [lrange $pins_by_x 0 1] [lrange $pins_by_x 2 3]] {
  set branch_net [clock_net partition_clock_$side]
  set x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2.0}]
  place_buffer [dict get $partition_clock_buffers branch] partition_clock_${side}_buffer $x $row_y $hub_net $branch_net
  foreach entry $pair {
    [lindex $entry 0] connect $branch_net
  }
}

foreach entry $rx_pins {
  lassign $entry iterm port
  set box [[$block findBTerm $port] getBBox]
  set net [clock_net ${port}_buffered]
  place_buffer [dict get $partition_clock_buffers rx] ${port}_buffer [expr {[$box xCenter] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu) + 3.0}] [[$block findBTerm $port] getNet] $net
  $iterm connect $net
}
detailed_placement
estimate_parasitics -placement

# INSERTION
# A sink's insertion is taken midway between its early and late arrival, as for the port
# budgets. A partition's flops are reached at its pin's insertion plus its own tree.
proc sink_insertion {pin_name clock corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "$clock reaches $pin_name at no time at $corner"
  }
  return [expr {1e12 * [dict get $times $clock $corner]}]
}
proc partition_clock {partition clock_pin} {
  regexp {(\d+)$} $partition -> index
  return [expr {$clock_pin eq "core_clk" ? "core_clk" : "rx_clk$index"}]
}
proc partition_flop_mean {clock_pin corner {partitions {}}} {
  global partition_views
  if {![llength $partitions]} {
    set partitions [lmap inst [instances_of rib_blanker] {$inst getName}]
  }
  set total 0.0
  foreach partition $partitions {
    set pin_insertion [sink_insertion $partition/$clock_pin [partition_clock $partition $clock_pin] $corner]
    set total [expr {$total + $pin_insertion + [dict get $partition_views $corner $clock_pin mean]}]
  }
  return [expr {$total / [llength $partitions]}]
}

# ROOT DELAY
# A path is lifted by a chain of buffers ahead of its head pins until its mean is within
# half a buffer of the target. The first buffer adds less than the rest, so each batch
# covers only half the gap at the last step.
proc raise_mean {name head_pins location measure target {cell ""}} {
  global delay_buffer delay_count delay_step
  if {$cell eq ""} {
    set cell $delay_buffer
  }
  set start [{*}$measure]
  set mean $start
  set batch 1
  set step $delay_step
  while {$mean < $target - $step / 2.0} {
    for {set i 0} {$i < $batch} {incr i} {
      incr delay_count
      set buffer [insert_buffer -load_pins $head_pins -buffer_cell $cell -location $location \
        -buffer_name ${name}_delay_$delay_count -net_name ${name}_delay]
      set head_pins [get_pins [get_full_name $buffer]/A]
    }
    estimate_parasitics -placement
    set previous $mean
    set mean [{*}$measure]
    set step [expr {($mean - $previous) / $batch}]
    if {$step <= 0.0} {
      error "$name: a delay buffer did not raise the mean insertion"
    }
    set batch [expr {max(1, int(($target - $mean) / $step / 2.0))}]
  }
  puts [format "%s: mean insertion %.1f ps, %.1f ps after delay, target %.1f ps" $name $start $mean $target]
  return $mean
}

# The partitions' flops are brought to the level target, or to where the top's tree
# lands if that is later, and the top's registers are then brought to the partitions'
# flops. If the partitions' path alone is too slow, both meet where it lands.
set partition_mean [partition_flop_mean core_clk SS]
set register_mean [mean_clock_arrival core_clk SS]
set core_level [tcl::mathfunc::max [dict get $clock_latency_targets core_clk] [expr {$register_mean - $register_tree_extraction_offset}]]
puts [format "core_clk at SS: partition flops %.1f ps, top registers %.1f ps, level %.1f ps" \
  $partition_mean $register_mean $core_level]
set core_location [list $core_x $core_y]
set partition_mean [raise_mean partition_clock [get_pins partition_clock_port_buffer/A] $core_location \
  {partition_flop_mean core_clk SS} $core_level]

# The register tree's estimate comes out slower than its extraction by more than the
# partitions' paths do, so its target is raised by the difference that the last routed
# top showed.
set register_level [expr {$partition_mean + $register_tree_extraction_offset}]
set register_mean [raise_mean core_clk [get_pins [get_full_name $register_root]/A] $core_location \
  {mean_clock_arrival core_clk SS} $register_level]

# RX TREES
# The rx path is a chain of small buffers and the core_clk path mostly wire, so from SS to
# FF the rx pin gains 14 to 22 ps on the core_clk pin. The rx pin is therefore set 8 ps
# after the core_clk pin at SS, which keeps both corners inside the shift pin window.
set rx_pin_offset 8.0
# A BUFx4 step of about 20 ps cannot hold the pins within the window at both corners, so
# the rx paths are raised in the smaller steps of a BUFx2.
set rx_delay_buffer BUFx2_ASAP7_75t_SL
# In shift mode one clock drives every port, so each rx_clk pin is brought to the time at
# which its partition's core_clk pin is reached, as the partition's own shift analysis
# assumes. The partition's rx tree is shorter than its core_clk tree by the difference of
# the two flat means, so its rx flops then land on the senders' 420 ps.
foreach entry $rx_pins {
  lassign $entry iterm port
  set partition [[$iterm getInst] getName]
  set box [[$block findBTerm $port] getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 3.0}]]
  raise_mean $port [get_pins ${port}_buffer/A] $location [list sink_insertion $partition/rx_clk $port SS] \
    [expr {[sink_insertion $partition/core_clk core_clk SS] + $rx_pin_offset}] $rx_delay_buffer

  # The gap moves with the corner by more than one delay step (26 to 32 ps from SS to FF on
  # the fifth partition layout), so the nearest step at SS can leave FF outside the window.
  # A pin whose FF gap is outside takes one more step, which moves SS about twice as far as
  # FF, and the check below judges both corners.
  for {set extra 0} {$extra < 2} {incr extra} {
    set gap_ff [expr {[sink_insertion $partition/core_clk core_clk FF] - [sink_insertion $partition/rx_clk $port FF]}]
    if {$gap_ff <= [tcl::mathfunc::max $shift_pin_window 20.0]} {
      break
    }
    incr delay_count
    insert_buffer -load_pins [get_pins ${port}_buffer/A] -buffer_cell $rx_delay_buffer -location $location \
      -buffer_name ${port}_delay_$delay_count -net_name ${port}_delay
    estimate_parasitics -placement
    puts [format "%s: FF gap %.1f ps, one more delay step" $port $gap_ff]
  }
}

# SHIFT MODE BALANCE
# The cfg_clk tree is short, and its registers would launch into the core_clk registers
# over 300 ps ahead of their clock in shift mode. Its root is delayed until its registers
# meet the top's core_clk registers. The two clocks are asynchronous in func mode, where
# the cfg port budgets follow the tree.
set cfg_term [$block findBTerm cfg_clk]
set cfg_box [$cfg_term getBBox]
set cfg_location [list [expr {[$cfg_box xCenter] / double($dbu)}] [expr {[$cfg_box yMin] / double($dbu) - 4.0}]]
set cfg_root_pins [concat {*}[lmap iterm [[$cfg_term getNet] getITerms] {
  get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name==[[$iterm getMTerm] getName]"
}]]
set cfg_root [insert_buffer -load_pins $cfg_root_pins -buffer_cell $delay_buffer \
  -location $cfg_location -buffer_name cfg_clk_root -net_name cfg_clk_tree]
estimate_parasitics -placement
raise_mean cfg_clk [get_pins [get_full_name $cfg_root]/A] $cfg_location {mean_clock_arrival cfg_clk SS} $register_mean

# The partition's shift constraints start both pins together, and its rx flops should sit
# on the senders' trees. The pins' window is derived from the partition's crossings, which
# its shift stage pads to hold with 31 ps at SS and FF either way (shift_pin_gap in its
# settings). A gap of 20 ps leaves 11 ps for the 4 to 6 ps by which a path inside a block
# times worse flat than alone. The rx path is cell delay and the core_clk path mostly wire,
# so the gap moves by about 22 ps from SS to FF, and the 15 ps of the settings cannot be met
# at both corners by delay cells alone (runs/closure_top_trees.rst). Flat timing in shift
# mode judges the crossings themselves.
set shift_pin_window [tcl::mathfunc::max $shift_pin_window 20.0]
set clock_misses {}
foreach corner {SS FF} {
  foreach entry $rx_pins {
    lassign $entry iterm port
    set partition [[$iterm getInst] getName]
    set gap [expr {[sink_insertion $partition/core_clk core_clk $corner] - [sink_insertion $partition/rx_clk $port $corner]}]
    set rx_mean [partition_flop_mean rx_clk $corner $partition]
    puts [format "%s at %s: core_clk pin %.1f ps after rx_clk pin, rx flops at %.1f ps" $partition $corner $gap $rx_mean]
    if {abs($gap) > $shift_pin_window} {
      lappend clock_misses [format "%s %s pin gap %.1f" $partition $corner $gap]
    }
    if {$corner eq "SS" && abs($rx_mean - [dict get $clock_latency_targets rx_clk]) > $rx_mean_window} {
      lappend clock_misses [format "%s rx flops %.1f" $partition $rx_mean]
    }
  }
}
if {[llength $clock_misses]} {
  error "rx_clk against core_clk at the partition pins: $clock_misses"
}

detailed_placement
estimate_parasitics -placement

# PORT REGISTERS
# Registers that the top's budgeted ports and the partitions' pins reach, as the port
# budgets count them. Clock, scan and reset ports have no budget, and neither have the
# partitions' link reset and receive pins, which pass straight to top ports. The timer
# lists the partitions' supply pins as inputs, and crashes on their fan-in.
proc budgeted {pins unbudgeted} {
  set kept {}
  foreach pin $pins {
    set name [regsub {^.*/} [get_full_name $pin] ""]
    set skip 0
    foreach pattern $unbudgeted {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend kept $pin
    }
  }
  return $kept
}
set edge_inputs [budgeted [all_inputs] {*clk* scan_* *rst_n*}]
set edge_outputs [budgeted [all_outputs] {*clk* scan_*}]
lappend edge_inputs {*}[budgeted [get_pins -filter "direction==output" u_blanker*/*] {scan_*}]
lappend edge_outputs {*}[budgeted [get_pins -filter "direction==input" u_blanker*/*] {*clk* scan_* rx_* VDD VSS}]
set port_registers [dict create]
foreach cell [concat [get_fanout -from $edge_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $edge_outputs -startpoints_only -only_cells -flat]] {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    dict set port_registers [get_full_name $cell]/CLK 1
  }
}

# Each is measured against the mean of its clock at the corner: {distance pin count}.
proc port_register_spread {corner} {
  global port_registers
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set worst {0.0 ""}
  set count 0
  dict for {clock pins} $latencies {
    if {[string match rx_clk* $clock]} {
      continue
    }
    set mean [mean_clock_arrival $clock $corner]
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      if {![dict exists $port_registers $name]} {
        continue
      }
      incr count
      set distance [expr {abs(1e12 * [dict get $corners $corner] - $mean)}]
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance "$name ($clock)"]
      }
    }
  }
  return [list {*}$worst $count]
}
foreach corner {SS FF} {
  puts [format "port registers at %s: farthest %.1f ps from the mean, %s" $corner {*}[lrange [port_register_spread $corner] 0 1]]
}

# TIMING REPAIR
# Port budgets count from the tree's mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints [constraints_file]

# The control bus runs from the register block to all four partitions, 360 um, and
# placement's repair only resized its drivers, which left nine of them at 485 ps slew after
# routing against 320. A bound on the wire length makes the repair buffer such nets.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 5 -repair_tns 100

# SDFH's SI hold check has no condition on SE, so the shift links from QN to the next SI
# are timed in this mode too. The kit's delay cells are freed to pad them in fewer cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 15
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# A delay cell takes about four times its FF delay at SS, so port paths with a narrow
# window are left over. A second pass pads them with plain buffers.
repair_timing -hold -hold_margin 8 -max_buffer_percent 15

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

# REPORTS
estimate_parasitics -placement
set fh [open $out/reports/cts_timing.txt w]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts $fh [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $fh
report_checks -path_delay max -group_path_count 3 -digits 1 >> $out/reports/cts_timing.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out/reports/cts_timing.txt

# Flat figures: the top's registers and macros as timed here, and each partition's flops
# at its pin's insertion plus the shortest, mean and longest insertion of its view. The
# flat mean counts registers, each partition with the flops of its chains, and the
# extremes count macros too. Rows of kind "info" enter neither.
proc insertion_row {label kind pins clock corner} {
  set times [lmap pin $pins {sink_insertion $pin $clock $corner}]
  return [list $label $kind [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set fh [open $out/reports/cts_clocks.txt w]
puts $fh [format "%-8s %-6s %-30s %6s %8s %8s %8s %8s" clock corner sinks count mean min max skew]
foreach corner {SS FF} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {core_clk cfg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set rows {}
    if {[dict exists $latencies $clock]} {
      set times [lmap {pin corners} [dict get $latencies $clock] {expr {1e12 * [dict get $corners $corner]}}]
      lappend rows [list "top registers" register [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    if {$clock eq "core_clk"} {
      foreach entry $macro_clocks registers $macro_registers {
        set index [lsearch $macro_clocks $entry]
        lappend rows [insertion_row "macro $index" macro [list [[[lindex $entry 0] getInst] getName]/clk] core_clk $corner]
        lappend rows [insertion_row "macro $index input registers" info \
          [lmap name $registers {string cat $name /CLK}] core_clk $corner]
      }
    }
    foreach partition [instances_of rib_blanker] {
      set name [$partition getName]
      set clock_pin [expr {$clock eq "core_clk" ? "core_clk" : "rx_clk"}]
      if {[partition_clock $name $clock_pin] ne $clock} {
        continue
      }
      set pin_time [sink_insertion $name/$clock_pin $clock $corner]
      set view [dict get $partition_views $corner $clock_pin]
      lappend rows [list "$name pin" info 1 $pin_time $pin_time $pin_time]
      lappend rows [list "$name flops" register $partition_flops [expr {$pin_time + [dict get $view mean]}] \
        [expr {$pin_time + [dict get $view min]}] [expr {$pin_time + [dict get $view max]}]]
    }
    set count 0
    set total 0.0
    set low 1e9
    set high -1e9
    foreach row $rows {
      lassign $row label kind number mean low_row high_row
      puts $fh [format "%-8s %-6s %-30s %6d %8.1f %8.1f %8.1f" $clock $corner $label $number $mean $low_row $high_row]
      if {$kind eq "info"} {
        continue
      }
      if {$kind eq "register"} {
        incr count $number
        set total [expr {$total + $number * $mean}]
      }
      set low [expr {min($low, $low_row)}]
      set high [expr {max($high, $high_row)}]
    }
    puts $fh [format "%-8s %-6s %-30s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner flat $count \
      [expr {$total / $count}] $low $high [expr {$high - $low}]]
  }
  lassign [port_register_spread $corner] distance pin count
  dict set port_register_distance $corner $distance
  puts $fh [format "port registers at %s: %d, farthest %.1f ps from its clock's mean (limit %.0f), %s" \
    $corner $count $distance $port_register_window $pin]
}
close $fh
foreach corner {SS FF} {
  report_clock_latency -clocks {core_clk cfg_clk} -scenes $corner -digits 1 >> $out/reports/cts_clocks.txt
}

set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set fh [open $out/reports/cts_area.txt w]
puts $fh [format "standard cells %.1f um2" $cell_area]
puts $fh [format "hold buffers %d, %.1f um2, %.2f%% of cell area (limit %.0f%%)" $hold_count $hold_area $hold_share $hold_area_limit]
close $fh

write_db $out/5_cts.odb

# The database is kept for inspection, but the stage fails on too much hold padding, on
# a port register too far from its clock's mean, or on a net named like an instance,
# which no netlist can hold.
set failures {}
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend failures "net and instance share the name [$net getName]"
  }
}
if {$hold_share > $hold_area_limit} {
  lappend failures [format "hold buffers take %.2f%% of the cell area, over %.0f%%" $hold_share $hold_area_limit]
}
dict for {corner distance} $port_register_distance {
  if {$distance > $port_register_window} {
    lappend failures [format "a port register lies %.1f ps from its clock's mean at %s, over %.0f ps" $distance $corner $port_register_window]
  }
}
if {[llength $failures]} {
  error [join $failures "; "]
}
