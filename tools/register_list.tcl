# SETTINGS FROM tools/sim.mk
set top $::env(LIST_TOP)
set out_dir $::env(LIST_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(LIST_THREADS)

# LIBRARIES
# Logic from LVT alone: the netlist only has to name the RTL's registers,
# clock gates and macros, and its timing does not matter.
set liberty_files [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach family {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
  lappend liberty_files $lib_dir/asap7sc7p5t_${family}LVT_SS_nldm_${date}.lib.gz
}
lappend liberty_files $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_256x34.lib
read_liberty $liberty_files

# DESIGN
set rtl_options [list -top $top -library_dir $::env(LIST_RTL_DIR)]
foreach box $::env(LIST_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(LIST_RTL)
set_keep_hierarchy wcse_clamp
set_register_policy keep

# Fastest build. The record names every register bit of the RTL, kept or not.
synthesize -effort 0

write_register_record -declared $out_dir/$top.registers.tsv
write_netlist $out_dir/$top.v
