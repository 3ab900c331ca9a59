source flow/load.tcl
set_thread_count 8
suppress_message STA 1111
suppress_message STA 1140

read_corner_views {SS FF}
read_db $out/5_cts.odb
set ::clock_tree_built 1

# SHIFT MODE HOLD
# One clock drives every clock port in shift mode, so paths between trees of different
# depth (into the synchronisers' first stages, for one) have hold checks that no func
# mode repair sees. They are padded here together with the scan links, which the tree
# stage leaves to this repair.
read_constraints constraints/$design.shift.sdc
set_parasitics_estimate
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use $dont_use_place
estimate_parasitics -placement

proc hold_summary {label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "%s: shift %s hold WNS %.1f TNS %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}
hold_summary before

# The top has no margin of its own yet and takes the partition's.
if {![info exists shift_hold_margin]} {
  set partition_settings [interp create]
  $partition_settings eval {source flow/settings_rib_blanker.tcl}
  set shift_hold_margin [$partition_settings eval {set shift_hold_margin}]
  interp delete $partition_settings
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# CROSSINGS BETWEEN THE TREES
# The partition's shift constraints start both clock pins together, but the top reaches them
# up to its shift pin window apart, either way round. Every path between a register of the
# rx_clk tree and one of the core_clk tree is therefore padded to shift_pin_gap more than the
# margin, with a delay cell in front of its endpoint, at SS and FF. Macros take both clocks
# and are left out of both sides.
if {[info exists shift_pin_gap]} {
  proc tree_registers {port} {
    return [get_cells -quiet -filter "ref_name!~fake*" [get_fanout -from [get_ports $port] -endpoints_only -only_cells -flat]]
  }
  set rx_registers [tree_registers rx_clk]
  set core_registers [tree_registers core_clk]
  set padded 0
  for {set round 0} {$round < 8} {incr round} {
    set endpoints {}
    foreach corner {SS FF} {
      foreach {from to} [list $rx_registers $core_registers $core_registers $rx_registers] {
        foreach path [find_timing_paths -path_delay min -from $from -to $to -scenes $corner \
            -slack_max [expr {$shift_hold_margin + $shift_pin_gap}] -group_path_count 2000 -endpoint_path_count 1] {
          lappend endpoints [get_full_name [get_property $path endpoint]]
        }
      }
    }
    set endpoints [lsort -unique $endpoints]
    if {![llength $endpoints]} {
      break
    }
    foreach pin $endpoints {
      incr padded
      insert_buffer -load_pins [get_pins $pin] -buffer_cell HB1xp67_ASAP7_75t_R -buffer_name shift_cross_$padded
    }
    estimate_parasitics -placement
  }
  puts "crossings: $padded delay cells in $round rounds for a pin gap of $shift_pin_gap ps"
  if {$round == 8} {
    error "crossings still under [expr {$shift_hold_margin + $shift_pin_gap}] ps of shift hold after 8 rounds"
  }
}
detailed_placement
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "illegal placement: $message"
}
global_connect

estimate_parasitics -placement
hold_summary after
write_db $out/5_cts.odb
