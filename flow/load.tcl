set level $::env(LEVEL)
source flow/platform.tcl
source flow/settings_$level.tcl
source flow/timing_libs.tcl
set out build/$level
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set out $::env(BUILD_DIR)
}
file mkdir $out/reports
set_thread_count 4
suppress_message STA 1212

# Partition views: abstracts of the placed partition for floorplan and placement, views of
# the routed partition (BLOCK_VIEWS=build/views) from the clock tree on
proc block_dir {name} {
  if {[info exists ::env(BLOCK_VIEWS)] && $::env(BLOCK_VIEWS) ne ""} {
    return $::env(BLOCK_VIEWS)/$name
  }
  return build/$name
}

# Views of every corner in one session, for the stages after placement
proc read_corner_views {corners} {
  global macros black_boxes
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach name $macros {
      read_liberty -corner $corner [macro_lib $name]
    }
    foreach name $black_boxes {
      read_liberty -corner $corner [block_dir $name]/${name}_$corner.lib
    }
  }
}

# Views of one corner, for the netlist or a stage's database
proc load_design {input {corner SS}} {
  global tech_lef cell_lefs macros black_boxes design
  if {[file extension $input] eq ".v"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    foreach name $macros {
      read_lef [macro_lef $name]
    }
    foreach name $black_boxes {
      read_lef [block_dir $name]/$name.lef
    }
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach name $macros {
    read_liberty [macro_lib $name]
  }
  foreach name $black_boxes {
    read_liberty [block_dir $name]/${name}_$corner.lib
  }
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $design
  } else {
    read_db $input
  }
}

# Any warning while reading the constraints means a name matched nothing.
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    error "constraints $sdc not found"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "reading $sdc: $message"
  }
  set problems [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*$} $text]
  if {$problems > 0} {
    error "$sdc: $problems warnings or errors while reading"
  }
}

proc constraints_file {} {
  global design
  if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    return $::env(FUNC_SDC)
  }
  return constraints/$design.func.sdc
}

# SPEF with an empty date. write_spef puts the time of writing in the header, and the stages
# that read the file would run again after a rebuild that changed nothing else.
proc write_parasitics {file} {
  write_spef $file
  set input [open $file]
  set output [open $file.partial w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  set found 0
  for {set line 0} {$line < 20 && [gets $input text] >= 0} {incr line} {
    if {[string match {\*DATE *} $text]} {
      set text {*DATE ""}
      set found 1
    }
    puts $output $text
    if {$found} {
      break
    }
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    file delete $file.partial
    error "$file has no *DATE line in its header"
  }
  file rename -force $file.partial $file
}

# The kit's clock wire estimate is 51 ohm/um, but the tree is routed on M5 at about 19.
proc set_parasitics_estimate {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Instances of one master, in order of their hierarchical names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Every supply pin on its net, and each net's grid reaching every placed instance
proc check_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        incr floating
        if {$floating <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$floating > 0} {
    error "$floating supply pins are not connected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      error "power grid check of $net failed: $message"
    }
  }
}

# Every macro inside the core, on the manufacturing grid and clear of the others, then fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        error "macro $name overlaps $other_name"
      }
    }
    lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst setPlacementStatus FIRM
  }
}
