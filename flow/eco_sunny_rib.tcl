source flow/load.tcl
set_thread_count 4
suppress_message STA 1111
suppress_message STA 1140

# The top keeps its 1.0 layout. Each session times it on the 1.1 partition's views
# (BLOCK_VIEWS) in one mode, and the last one writes the result. ECO_PASS names the session.
set pass $::env(ECO_PASS)
set start build/$design
file mkdir $out/reports

# TIMING ON THE NEW VIEWS
# One session for each mode, since the port budgets of the two modes can't share one.
if {$pass in {func shift}} {
  read_corner_views {SS FF}
  read_db $start/final.odb
  set ::clock_tree_built 1
  if {$pass eq "func"} {
    read_constraints [constraints_file]
  } else {
    read_constraints constraints/$design.shift.sdc
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $start/final.spef
  }
  set fh [open $out/reports/eco_timing_$pass.txt w]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    set line [format "%s %s setup %.1f hold %.1f ps" $pass $corner $setup $hold]
    puts $line
    puts $fh $line
  }
  close $fh
  report_checks -path_delay max -group_path_count 3 -digits 1 >> $out/reports/eco_timing_$pass.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $out/reports/eco_timing_$pass.txt
  exit
}

# RESULT
# A miss on the new views needs a repair round on the routed database, which this stage
# does not make: it stops, and the miss is in the timing reports.
set misses {}
foreach mode {func shift} {
  set fh [open $out/reports/eco_timing_$mode.txt]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^\S+ (\S+) setup (\S+) hold (\S+) ps$} $line -> corner setup hold]} {
      if {$setup < 0.0 || $hold < 0.0} {
        lappend misses "$mode $corner setup $setup hold $hold"
      }
    }
  }
  close $fh
}
if {[llength $misses] > 0} {
  error "the top misses timing on the 1.1 partition views: [join $misses {; }]"
}

# The database is copied as it is, so that the frozen comparison starts from the same bytes.
file copy -force $start/final.odb $out/final.odb
read_db $out/final.odb
write_def $out/final.def
file copy -force $start/final.v $out/final.v
file copy -force $start/final.spef $out/final.spef

# GDS
# As in the 1.0 finish, with the 1.1 partition's layout merged. The LEF paths are absolute
# because KLayout counts relative ones from the DEF's folder.
set fh [open $platform_dir/KLayout/asap7.lyt]
set tech [read $fh]
close $fh
set lefs [concat [list $tech_lef] $cell_lefs [lmap name $macros {macro_lef $name}] \
  [lmap name $black_boxes {string cat [block_dir $name]/$name.lef}]]
set tech [regsub {<lef-files>.*?</lef-files>} $tech [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]]
set fh [open $out/klayout.lyt w]
puts -nonewline $fh $tech
close $fh

set cell_gds [lmap vt $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
lappend cell_gds {*}[lmap name $black_boxes {file normalize $::env(BLOCK_GDS_DIR)/$name/final.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
file delete $out/final.gds
exec timeout 20m klayout -zz -rd design_name=$design -rd in_def=$out/final.def \
  -rd in_files=[join $cell_gds " "] -rd layer_map= -rd seal_file= -rd out_file=$out/final.gds \
  -rd tech_file=$out/klayout.lyt -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $out/final.gds]} {
  error "KLayout wrote no GDS"
}
# The time stamps are cleared as in the 1.0 finish, so that a rebuild gives the same bytes.
exec timeout 10m python3 flow/gds_dates.py $out/final.gds >@ stdout 2>@ stderr
