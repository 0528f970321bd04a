# CONSTRAINTS AND PARASITICS
# The constraints carry the 5% on-chip variation and the uncertainty.
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# BEHIND THE CLOCK TREE
# The port delays count from the mean clock arrival at the registers, which the
# constraints find only with the tree built and its wires estimated. They are
# read first with ideal clocks, then again once the tree is timed; a port delay
# with a reference pin cannot be replaced later in the session.
proc read_constraints_behind_tree {estimate} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  uplevel #0 $estimate
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  # The SRAMs ask 50 ps of hold themselves, 55 ps with their derate. Their
  # inputs get 10 ps over the constraints' 8 ps of uncertainty, for the gap
  # between estimated and extracted wires.
  set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] -filter "name == clk"]
  set_clock_uncertainty -hold 18 $sram_clocks
  return [llength $sram_clocks]
}

# CORNER REPORTS
# Worst slack and total negative slack, setup and hold, at each corner of the session
proc report_corner_slack {file} {
  foreach scene [sta::scenes] {
    foreach side {max min} check {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      set line [format "%-8s %-5s worst %8.1f tns %10.1f" [$scene name] $check $worst $total]
      puts $line
      set channel [open $file a]
      puts $channel $line
      close $channel
    }
  }
}

# HOLD CELLS
# Hold repair may take the delay cells, which the flow otherwise bars with
# the rest of the weak cells; a hold miss of 50 ps then costs one or two cells
# rather than five buffers.
proc repair_hold {margin} {
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
}
