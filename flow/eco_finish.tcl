source flow/eco_common.tcl

eco_session func $out/3_route.odb
foreach corner {SS FF} {
  read_spef -corner $corner $out/3_route.spef
}
record_slack $out/reports/eco_slack.txt "func, routed and extracted:"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# As in the 1.0 finish: plain fillers of each cell's own flavour, no decap after routing.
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
check_start_cells $out/eco_start_cells.txt $out/eco_cells.txt

# VIEWS
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $out/final.v

# GDS
# The KLayout technology names every LEF by absolute path, as in the 1.0 finish.
set fh [open $platform_dir/KLayout/asap7.lyt]
set tech [read $fh]
close $fh
set lefs [concat [list $tech_lef] $cell_lefs [lmap name $macros {macro_lef $name}]]
set tech [regsub {<lef-files>.*?</lef-files>} $tech [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]]
set fh [open $out/klayout.lyt w]
puts -nonewline $fh $tech
close $fh

set cell_gds [lmap vt $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
file delete $out/final.gds
exec timeout 20m klayout -zz -rd design_name=$design -rd in_def=$out/final.def \
  -rd in_files=[join $cell_gds " "] -rd layer_map= -rd seal_file= -rd out_file=$out/final.gds \
  -rd tech_file=$out/klayout.lyt -r flow/eco_gds.py >@ stdout 2>@ stderr
if {![file exists $out/final.gds]} {
  error "KLayout wrote no GDS"
}
# The time stamps are cleared as in the 1.0 finish, so that a rebuild gives the same bytes.
exec timeout 10m python3 flow/gds_dates.py $out/final.gds >@ stdout 2>@ stderr

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_parasitics $out/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out/final.spef
}
record_slack $out/reports/eco_slack.txt "func, final:"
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

# Cell area and the ECO's counts
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set counts [dict create added 0 removed 0]
set areas [dict create added 0.0 removed 0.0]
set db [ord::get_db]
foreach line [read_lines $out/eco_cells.txt] {
  lassign $line kind name master_name
  set master [$db findMaster $master_name]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set fh [open $out/reports/final_area.txt w]
puts $fh [format "standard cells %.1f um2, %.1f%% of the free core" $cell_area [expr {100.0 * $cell_area / $row_area}]]
puts $fh [format "ECO cells added %d (%.1f um2), removed %d (%.1f um2)" [dict get $counts added] [dict get $areas added] \
  [dict get $counts removed] [dict get $areas removed]]
puts $fh [format "nets routed again %d" [llength [read_lines $out/eco_nets.txt]]]
close $fh
puts [join [read_lines $out/reports/final_area.txt] "\n"]
