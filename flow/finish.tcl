source flow/load.tcl
set_thread_count 8
suppress_message STA 1111
suppress_message STA 1140

read_corner_views {SS FF}
read_db $out/6_vt.odb
set ::clock_tree_built 1
read_constraints [constraints_file]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to wires.
# The placer fills beside each cell with the filler of its own threshold flavour.
set fillers [concat {*}[lmap vt $vt_flavours {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
filler_placement $fillers
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  error "illegal placement after fill: $message"
}
global_connect
check_supplies

# FINAL CHECKS
if {![design_is_routed]} {
  error "design has unrouted nets"
}
set antennas [check_antennas -report_file $out/reports/final_antennas.txt]
if {$antennas > 0} {
  error "$antennas antenna violations"
}

# VIEWS
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $out/final.v

# GDS
# The KLayout technology names every LEF by absolute path, since relative paths count
# from the DEF's folder and a miss drops the vias with only a warning. The fakeram and
# fakeregfile macros have no layout and stay empty cells.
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
lappend cell_gds {*}[lmap name $black_boxes {file normalize build/$name/final.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
file delete $out/final.gds
exec timeout 20m klayout -zz -rd design_name=$design -rd in_def=$out/final.def \
  -rd in_files=[join $cell_gds " "] -rd layer_map= -rd seal_file= -rd out_file=$out/final.gds \
  -rd tech_file=$out/klayout.lyt -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $out/final.gds]} {
  error "KLayout wrote no GDS"
}
# KLayout stamps the library and every cell with the time of writing. The stamps are
# cleared, so that a rebuild gives the same bytes and the top's stages, which take the
# partition's GDS as an input, stay up to date.
exec timeout 10m python3 flow/gds_dates.py $out/final.gds >@ stdout 2>@ stderr

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_parasitics $out/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}
set fh [open $out/reports/final_timing.txt w]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts $fh [format "%s setup WNS %.1f TNS %.1f hold WNS %.1f TNS %.1f ps" $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $fh
report_checks -path_delay max -group_path_count 3 -digits 1 >> $out/reports/final_timing.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out/reports/final_timing.txt

set clocks [lmap clock [all_clocks] {
  if {![llength [get_property $clock sources]]} continue
  get_name $clock
}]
set fh [open $out/reports/final_clocks.txt w]
foreach clock $clocks {
  foreach corner {SS FF} {
    puts $fh [format "%s %s mean register insertion %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
close $fh
foreach corner {SS FF} {
  report_clock_latency -clocks $clocks -scenes $corner -digits 1 >> $out/reports/final_clocks.txt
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
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set fh [open $out/reports/final_area.txt w]
puts $fh [format "standard cells %.1f um2, %.1f%% of the free core" $cell_area [expr {100.0 * $cell_area / $row_area}]]
puts $fh [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $fh
