yosys -import

set level $::env(LEVEL)
source flow/platform.tcl
source flow/settings_$level.tcl
set out build/$level
file mkdir $out/reports

# LIBRARIES
set libs [corner_libs SS]
foreach name $macros {
  lappend libs [macro_lib $name]
}
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The partition's RTL is elaborated for its ports, so its macros must be known too.
foreach name $inner_macros {
  read_liberty -overwrite -lib [macro_lib $name]
}

# ELABORATION
set slang_args {}
foreach name $black_boxes {
  lappend slang_args --blackboxed-module $name
}
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)] && $::env(RTL_DIR) ne ""} {
  set rtl_dir $::env(RTL_DIR)
}
read_slang --top $design --keep-hierarchy --ignore-assertions -y $rtl_dir -Y .sv {*}$slang_args $rtl_dir/$design.sv
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Adders and comparators are built as Kogge-Stone trees, since the default ripple carry
# is far too deep for the core clock.
synth -top $design -noabc -extra-map +/choices/kogge-stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOP MAPPING
set dont_use {}
foreach cell $dont_use_synth {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib_ss {*}$dont_use
opt
setundef -zero

# GATE MAPPING
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell BUFx2_ASAP7_75t_L"
puts $fh "set_load 3.9"
close $fh

# Repeated restructuring and delay mapping, because the default script left the detector
# products 150 ps short of the core clock before placement.
set restructure {&st &syn2 {&if -g -K 6} &synch2 &nf}
set abc_script [list {&get -n} &st &dch &nf {*}[lrepeat 3 {*}$restructure] &put {buffer -c} topo {stime -c} {upsize -c} {dnsize -c}]
abc {*}$lib_args {*}$dont_use -D $clock_period_ps -constr $constr -script +[join $abc_script ";"]
opt_clean -purge

# UNIT REPORT
# The per-instance listing goes to its own file, and the unit summary leads the report.
tee -q -o $out/reports/synth_stat_modules.txt stat -top $design -hierarchy {*}$lib_args
set fh [open $out/reports/synth_stat_modules.txt]
set text [read $fh]
close $fh
set fh [open $out/reports/synth_stat.txt w]
puts $fh [string range $text [string first "=== design hierarchy ===" $text] end]
close $fh

# NETLIST
# A parameter left on a black-box instance stops the netlist reader of the later stages.
foreach name $black_boxes {
  setparam -unset NUM_LENGTHS t:$name
}
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
opt_clean -purge
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -q -a $out/reports/synth_stat.txt stat -top $design {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_yosys.v
