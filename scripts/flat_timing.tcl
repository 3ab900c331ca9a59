source scripts/flat_load.tcl

# UNCLOCKED REGISTERS
sta::redirect_string_begin
check_setup -verbose -no_clock
set text [sta::redirect_string_end]
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked register} $text -> unclocked
figure $corner.$mode.unclocked_register_pins $unclocked max 0
if {$unclocked} {
  puts -nonewline $text
}

# SLACK
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  figure $corner.$mode.${check}_wns_ps [format %.1f $worst] min 0
  figure $corner.$mode.${check}_tns_ps [format %.1f $total] min 0
  if {$worst < 0} {
    report_checks -path_delay $side -digits 1 -format full_clock_expanded
  }
}

# PARTITION BOUNDARY
# The top is laid out and signed off on the partition views, so the slew and load of every
# net that crosses a partition pin are judged here against the cells' own limits, on both
# sides of the pin.
set boundary_nets [dict create]
foreach cell $partitions {
  foreach pin [get_pins -of_objects $cell] {
    foreach net [concat [get_nets -quiet [get_full_name $pin]] [get_nets -quiet -of_objects $pin]] {
      dict set boundary_nets [get_full_name $net] 1
    }
  }
}
set boundary_rows 0
foreach kind {slew capacitance} {
  set boundary_worst($kind) ""
  set boundary_violations($kind) {}
}
foreach net [dict keys $boundary_nets] {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -digits 2
  set text [sta::redirect_string_end]
  set kind ""
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line] || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
      continue
    }
    if {$kind eq "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack verdict]} {
      error "boundary check of $net: cannot read '$line'"
    }
    incr boundary_rows
    if {$boundary_worst($kind) eq "" || $slack < [lindex $boundary_worst($kind) 0]} {
      set boundary_worst($kind) [list $slack $pin $value $limit]
    }
    if {$verdict eq "VIOLATED"} {
      lappend boundary_violations($kind) "$pin $value (limit $limit)"
    }
  }
}
figure $corner.$mode.boundary_nets [dict size $boundary_nets] min 1
figure $corner.$mode.boundary_checks $boundary_rows min 1
foreach kind {slew capacitance} unit {ps fF} {
  if {$boundary_worst($kind) ne ""} {
    lassign $boundary_worst($kind) slack pin value limit
    puts "NOTE worst boundary $kind slack at $pin: $value $unit against $limit"
    figure $corner.$mode.boundary_${kind}_slack_$unit $slack min 0
  }
  foreach violation $boundary_violations($kind) {
    puts "NOTE boundary $kind violation: $violation"
  }
  figure $corner.$mode.boundary_${kind}_violations [llength $boundary_violations($kind)] max 0
}

finish flat_timing.$corner.$mode
