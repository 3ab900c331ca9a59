source flow/load.tcl
suppress_message STA 1111
suppress_message STA 1140

# The finish stage's clock report, for a database that another stage finished, such as the
# 1.1 partition. It reads the stage's own extraction, as the finish stage does.
read_corner_views {SS FF}
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints [constraints_file]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}

set clocks [lmap clock [all_clocks] {
  if {![llength [get_property $clock sources]]} continue
  get_name $clock
}]
foreach clock $clocks {
  foreach corner {SS FF} {
    puts [format "%s %s mean register insertion %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
foreach corner {SS FF} {
  report_clock_latency -clocks $clocks -scenes $corner -digits 1
}
