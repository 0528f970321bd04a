source flow/common/settings.tcl

read_db $build/final.odb
set block [ord::get_db_block]
set corner $corners
set report $reports/views_$corner.rpt
file delete -force $report

# CONSTRAINTS
# The views are written without port drivers: the constraints leave out
# set_driving_cell when timing_views is set, since the clock port's driver
# would otherwise be counted into every arc. The port delays count from the
# mean clock arrival, so the constraints are read again once the tree is
# timed on the extracted wires.
set ::timing_views 1
source flow/common/timing.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views_$corner.spef
read_spef $build/views_$corner.spef
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CLOCK AT THE REGISTERS
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
tee -file $report -append [list puts [format "%s: register clock pin slew at most %.1f ps (%s)" $corner $worst_slew $worst_pin]]
tee -file $report -append [list puts [format "%s: mean clock arrival %.1f ps" $corner [mean_clock_arrival clk]]]
tee -file $report -append {report_clock_latency -digits 1}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}

# TIMING MODEL
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib

# ABSTRACT
# Written once, from the routed block: supply pins on M6, signal pins where
# they were placed, every layer in use blocked over the die.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
