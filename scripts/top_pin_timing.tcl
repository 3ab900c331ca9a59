source scripts/figures.tcl
set ::env(LEVEL) sunny_rib
set ::env(BLOCK_VIEWS) [required_file VIEWS_DIR]
source flow/load.tcl

# Two threads, so that the session can run beside a build
set_thread_count 2

set corner $::env(CORNER)
load_design [required_file DB] $corner
read_spef [required_file SPEF]
set ::clock_tree_built 1
read_constraints [constraints_file]

set instances [lsort [lmap cell [get_cells -filter "ref_name==rib_blanker" *] {get_full_name $cell}]]
if {[llength $instances] != 4} {
  error "[llength $instances] copies of rib_blanker linked, 4 expected"
}

# CLOCK PINS
# Late and early rise arrival of each partition clock pin, as the top is signed off on the views
foreach instance $instances {
  foreach port {core_clk rx_clk} {
    set pin [get_pins $instance/$port]
    foreach property {arrival_max_rise arrival_min_rise slew_max_rise} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        error "$instance/$port has no $property"
      }
      figure $corner.$instance/$port.$property [format %.2f $value]
    }
  }
}

# DATA INPUTS
# Worst slew at the partition's data inputs by interface of the pin order
set fh [open constraints/rib_blanker.pins.csv]
set groups [dict create]
foreach line [split [read $fh] \n] {
  if {$line eq "" || [string match "#*" $line] || [string match "port,*" $line]} {
    continue
  }
  lassign [split $line ,] port interface
  if {$interface ne "clock"} {
    dict lappend groups $interface $port
  }
}
close $fh
dict for {interface ports} $groups {
  set worst ""
  foreach instance $instances {
    foreach port $ports {
      set pin [get_pins $instance/$port]
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
          error "$instance/$port has no $property"
        }
        if {$worst eq "" || $value > [lindex $worst 0]} {
          set worst [list $value $instance/$port]
        }
      }
    }
  }
  if {$worst ne ""} {
    set label [string map {" " _} $interface]
    figure $corner.inputs.$label.slew_max [format %.2f [lindex $worst 0]]
    puts "NOTE $corner $label slowest input [lindex $worst 1]"
  }
}
finish top_pin_timing.$corner
