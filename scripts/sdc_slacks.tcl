# WORST SLACK BY GROUP AND CONSTRAINED ENDPOINTS
# Sourced by flow/plain_sdc.tcl for the project's SDC, and run here for the plain SDC and
# for the comparison of the two.
proc slack_group {path_end} {
  if {[$path_end is_path_delay]} {
    return "path_delay"
  }
  if {[$path_end is_gated_clock]} {
    return "gated_clock"
  }
  if {[string match *recovery* [$path_end check_role]] || [string match *removal* [$path_end check_role]]} {
    return asynchronous
  }
  return [get_name [$path_end target_clk]]
}

proc write_slacks {file} {
  set rows {}
  foreach side {max min} {
    set worst [dict create]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set group [slack_group $path_end]
      set slack [get_property $path_end slack]
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
    }
    dict for {group slack} $worst {
      lappend rows [join [list slack $side $group [format %.4f $slack]] \t]
    }
    set constrained 0
    foreach pin [sta::endpoints] {
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        incr constrained
      }
    }
    lappend rows [join [list endpoints $side all $constrained] \t]
  }
  set fh [open $file w]
  puts $fh [join $rows \n]
  close $fh
}

if {[info exists ::env(STEP)] && $::env(STEP) eq "plain"} {
  source scripts/figures.tcl
  source flow/load.tcl
  set corner $::env(CORNER)
  set plain [required_file PLAIN_SDC]
  load_design [required_file DB] $corner
  read_spef [required_file SPEF]

  # Commands only: a helper, a procedure or a Tcl variable means that the file is not plain.
  set fh [open $plain]
  set text [read $fh]
  close $fh
  set commands 0
  foreach line [split $text \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {![regexp {^(create_clock|create_generated_clock|set_[a-z_]+) } $line] || [regexp {\$|^set_[a-z_]*\s*$|\mat_mean_arrival\M|\mmean_clock_arrival\M|\msource\M} $line]} {
      error "$plain: not a plain SDC line: [string range $line 0 120]"
    }
    incr commands
  }
  figure $corner.plain_commands $commands min 1
  read_constraints $plain
  if {![info exists ::env(SLACKS)] || $::env(SLACKS) eq ""} {
    error "SLACKS is not set"
  }
  write_slacks $::env(SLACKS)
  finish sdc_slacks.plain.$corner
}

if {[info exists ::env(STEP)] && $::env(STEP) eq "compare"} {
  source scripts/figures.tcl
  proc read_slacks {file} {
    if {![file exists $file]} {
      error "$file not found, so an earlier session has not run"
    }
    set fh [open $file]
    set rows [dict create]
    foreach line [split [string trimright [read $fh] \n] \n] {
      set fields [split $line \t]
      if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
        error "$file: cannot read '$line'"
      }
      dict set rows [lrange $fields 0 2] [lindex $fields 3]
    }
    close $fh
    if {![dict exists $rows {endpoints max all}] || ![dict exists $rows {endpoints min all}]} {
      error "$file has no endpoint count"
    }
    return $rows
  }

  # Slack to 0.1 fs, as the tables are written; the files must agree row for row.
  set tolerance 0.0001
  set format "%-11s %-5s %-6s %-5s %-13s %12s %12s %8s"
  set lines [list [format $format level mode corner check group project_ps plain_ps diff_ps]]
  set dir [required_file SLACK_DIR]
  foreach case $::env(CASES) {
    lassign [split $case .] level mode corner
    set project [read_slacks $dir/$level.$mode.$corner.project.tsv]
    set plain [read_slacks $dir/$level.$mode.$corner.plain.tsv]
    set differences 0
    foreach key [lsort -unique [concat [dict keys $project] [dict keys $plain]]] {
      lassign $key kind side group
      foreach source {project plain} {
        set value($source) [expr {[dict exists [set $source] $key] ? [dict get [set $source] $key] : "-"}]
      }
      set difference -
      if {$value(project) eq "-" || $value(plain) eq "-"} {
        incr differences
      } else {
        set difference [expr {$value(plain) - $value(project)}]
        if {abs($difference) > $tolerance} {
          incr differences
        }
        set difference [format %.4f $difference]
      }
      set check [expr {$kind eq "endpoints" ? "$side ends" : ($side eq "max" ? "setup" : "hold")}]
      lappend lines [format $format $level $mode $corner $check $group $value(project) $value(plain) $difference]
    }
    figure $level.$mode.$corner.differing_rows $differences max 0
  }
  set fh [open $dir/compare.txt w]
  puts $fh [join $lines \n]
  close $fh
  foreach line $lines {
    puts "TABLE $line"
  }
  finish sdc_slacks.compare
}
