# INPUT SLEW LIMITS OF A PARTITION VIEW
# write_timing_model gives a view's input pins no transition limit, so the top's repair and
# timing would let a partition pin's slew grow past what the cells behind it allow. Each
# input pin of the view gets the kit's limit: the smallest max_transition or
# default_max_transition in the corner's cell libraries, which must be in the view's time
# unit.

proc kit_slew_limit {corner} {
  set limit ""
  foreach lib [corner_libs $corner] {
    set fh [open [expr {[file extension $lib] eq ".gz" ? "|zcat $lib" : $lib}]]
    set text [read $fh]
    close $fh
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      error "$lib: time unit is not 1ps"
    }
    foreach {match value} [regexp -all -inline {max_transition : ([0-9.]+);} $text] {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    error "no max_transition in the $corner cell libraries"
  }
  return $limit
}

# Lines of a view in, lines out. An input pin's own max_transition, if any, is replaced.
proc add_input_slew_limits {lines limit} {
  set result {}
  set in_pin 0
  set inputs 0
  foreach line $lines {
    if {[regexp {^    pin\("[^"]+"\) \{$} $line]} {
      set in_pin 1
    } elseif {$in_pin && $line eq "    \}"} {
      set in_pin 0
    }
    if {$in_pin && [regexp {^      max_transition : } $line]} {
      continue
    }
    lappend result $line
    if {$in_pin && $line eq "      direction : input;"} {
      lappend result "      max_transition : $limit;"
      incr inputs
    }
  }
  if {!$inputs} {
    error "the view has no input pin to limit"
  }
  return $result
}

proc limit_view_file {view corner} {
  set fh [open $view]
  set text [read $fh]
  close $fh
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$view: time unit is not 1ps"
  }
  set limit [kit_slew_limit $corner]
  set lines [add_input_slew_limits [split [string trimright $text \n] \n] $limit]
  set fh [open $view w]
  puts $fh [join $lines \n]
  close $fh
  puts "input slew limit: $limit ps on the input pins of $view"
}
