source flow/load.tcl
source flow/pin_limits.tcl
set corner $::env(CORNER)
load_design $out/4_place.odb $corner

# A driving cell on the clock port would be counted into every arc of the view, so the
# views are written from a copy of the constraints without one.
set sdc [constraints_file]
set fh [open $sdc]
set text [read $fh]
close $fh
set view_sdc $out/abstract_$corner.sdc
set fh [open $view_sdc w]
puts -nonewline $fh [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
close $fh
read_constraints $view_sdc

set_parasitics_estimate
estimate_parasitics -placement
set view $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# Before the clock tree is built the gated clock nets are unbuffered, so the views' clock
# tree latency is meaningless. It is set to zero, and the top sees ideal partition clocks.
set fh [open $view]
set text [read $fh]
close $fh
set latency {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
set text [regsub -all $latency $text {\10.00000\20.00000\3}]
set fh [open $view w]
puts -nonewline $fh $text
close $fh
limit_view_file $view $corner

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
