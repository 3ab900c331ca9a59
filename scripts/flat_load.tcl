source scripts/figures.tcl
source flow/platform.tcl
source flow/timing_libs.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set design $::env(DESIGN)
set top_netlist [required_file TOP_NETLIST]

# Without a partition netlist the session holds one level alone.
set partition_netlist ""
if {[info exists ::env(PARTITION_NETLIST)] && $::env(PARTITION_NETLIST) ne ""} {
  set partition_netlist [required_file PARTITION_NETLIST]
}
if {$corner ni $corners} {
  error "corner $corner is not one of $corners"
}

# LIBRARIES
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach name {fakeram_256x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty [macro_lib $name]
}

# NETLISTS
if {$partition_netlist ne ""} {
  read_verilog $partition_netlist
}
read_verilog $top_netlist
link_design $design

set partitions [get_cells -quiet -filter "ref_name==rib_blanker" *]
if {$partition_netlist ne "" && [llength $partitions] != 4} {
  error "[llength $partitions] rib_blanker instances linked, 4 expected"
}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell is_hierarchical] && $cell ni $partitions} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no definition"
  }
}
figure $corner.$mode.instances [llength [get_cells -hierarchical *]]

# PARASITICS
# A database before routing has no extraction, and SPEF none then leaves the wires out.
set spef_files [list $::env(TOP_SPEF) ""]
foreach cell $partitions {
  lappend spef_files $::env(PARTITION_SPEF) [get_full_name $cell]
}
foreach {spef path} $spef_files {
  if {$spef eq "none"} {
    puts "NOTE no parasitics for [expr {$path eq "" ? $design : $path}]"
    continue
  }
  if {$spef eq "" || ![file exists $spef]} {
    error "parasitics '$spef' not found"
  }
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Drivers without parasitics are allowed only on nets that have no load.
if {$::env(TOP_SPEF) ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set unannotated 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
      set driver 0
    } elseif {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set driver 1
      if {![llength $net] || $net eq "NULL"} {
        continue
      }
    } else {
      error "unannotated driver $name not found"
    }
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] > $driver} {
      incr unannotated
      puts "NOTE no parasitics on $name"
    }
  }
  figure $corner.$mode.unannotated_loaded_drivers $unannotated max 0
}

# CONSTRAINTS
# Any warning while reading means a name matched nothing, with one exception. The top's SDC
# ends the link resets at the partition pins, which are hierarchical here, so those paths are
# timed instead from the virtual clock to the synchroniser inside, also over one rx_clk period.
proc read_checked {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  set problems 0
  set partition_pins 0
  foreach line [regexp -all -inline -line {^\[?(?:Warning|WARNING|Error|ERROR).*$} $text] {
    if {[regexp {'u_blanker\d/[^/']+' is not a valid endpoint} $line]} {
      incr partition_pins
    } else {
      incr problems
    }
  }
  if {$problems} {
    error "$problems warnings or errors while reading constraints"
  }
  return $partition_pins
}

set ::clock_tree_built [expr {![info exists ::env(CLOCK_TREE)] || $::env(CLOCK_TREE)}]
set sdc constraints/$design.$mode.sdc
if {![file exists $sdc]} {
  error "constraints $sdc not found"
}
figure $corner.$mode.partition_pin_endpoints [read_checked [list read_sdc $sdc]]

# PARTITION CROSSINGS
# The partition's SDC constrains its own crossings from inside. Its exceptions are read
# again for each copy with nets and clocks moved under the instance. Those that name a
# partition port are left out, because the top's SDC times the same paths from its ports.
namespace eval partition_copy {
  variable instance
  variable rx_clock
  proc get_nets {patterns} {
    variable instance
    return [::get_nets [lmap pattern $patterns {string cat $instance/ $pattern}]]
  }
  proc get_cells {patterns} {
    variable instance
    return [::get_cells [lmap pattern $patterns {string cat $instance/ $pattern}]]
  }
  proc get_clocks {names} {
    variable rx_clock
    return [::get_clocks [lmap name $names {expr {$name eq "rx_clk" ? $rx_clock : $name}}]]
  }
}

set partition_sdc constraints/rib_blanker.$mode.sdc
set fh [open $partition_sdc]
set text [read $fh]
close $fh
set start [string first "\n# EXCEPTIONS" $text]
set exceptions {}
if {$start >= 0} {
  set command ""
  foreach line [split [string range $text $start end] \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[string trim $command] ne "" && ![string match "#*" [string trim $command]] && ![string match *get_ports* $command]} {
      lappend exceptions $command
    }
    set command ""
  }
}
if {$mode eq "func" && [llength $partitions] && ![llength $exceptions]} {
  error "no exceptions found in $partition_sdc"
}
foreach cell $partitions {
  set name [get_full_name $cell]
  set partition_copy::instance $name
  set partition_copy::rx_clock rx_clk[string index $name end]
  read_checked [list namespace eval partition_copy [join $exceptions ""]]
}
figure $corner.$mode.partition_exception_commands [expr {[llength $exceptions] * [llength $partitions]}]
