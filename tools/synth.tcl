# SETTINGS FROM tools/tools.mk
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Flops come from LVT alone, logic from LVT, RVT and SLVT. The RVT sequential
# file is read only for the clock gate that the RTL instantiates by name.
# SRAM views go last, since the first file sets the time unit (ps).
set liberty_files {}
lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {LVT RVT SLVT} {
  foreach family {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    lappend liberty_files $lib_dir/asap7sc7p5t_${family}${vt}_SS_nldm_${date}.lib.gz
  }
}
foreach ram {fakeram7_64x256 fakeram7_256x34} {
  lappend liberty_files $lib_dir/$ram.lib
}
read_liberty $liberty_files

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeram7_64x256.lef $lef_dir/fakeram7_256x34.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# DONT USE
# DFFHQx4 has no scan twin, and the layout swaps every flop to SDFH. FAx1
# chains set the slice's deepest paths (50 to 60 ps a stage at placement),
# so sums are built from other gates.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFFL* DHLx* DLLx* FAx1*}
set_dont_use -quiet $dont_use

# DESIGN
# The package and the top's own file are read; every other module is found
# by its name in the RTL folder, so that files of other levels are not read.
set rtl_options [list -top $top -library_dir $::env(SYNTH_RTL_DIR)]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# ISOLATION CLAMPS
# Each clamp stays a gate of its own between the slice or register-file pin
# and the top's logic, so that no always-on gate with other inputs takes the
# floating value while the slices are off.
if {$top eq "wcse_top"} {
  set_keep_hierarchy wcse_clamp
}

# REGISTERS
# Registers keep their names, polarity and number, so that the sign-off
# RTL check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

synthesize -effort $::env(SYNTH_EFFORT)

# REPORTS
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_checks -path_count 10 > $out_dir/reports/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv

write_netlist $out_dir/synth.v
