source flow/common/settings.tcl

read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/timing.tcl
set report $reports/4_cts.corners.rpt
file delete -force $report

# PORT BUFFERS
# Every port that switches meets a buffer alone, and the repairs keep them.
set_opt_config -keep_port_buffers 1
buffer_ports
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. Their clock pins are taken off the clock net
# here and hung on the register tree once it is built, beside a register of
# the same clock net, so that no SRAM comes behind another clock gate.
set sram_clock_terms {}
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set term [$inst findITerm clk]
    lappend sram_clock_terms $term
    lappend sram_clock_nets [$term getNet]
  }
}
set register_terms [dict create]
foreach net [lsort -unique $sram_clock_nets] {
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![$master isBlock] && [$master isSequential] && [regexp {^(SDF|DFF)} [$master getName]]} {
      dict lappend register_terms $net $term
    }
  }
}
foreach term $sram_clock_terms net $sram_clock_nets {
  if {![dict exists $register_terms $net]} {
    error "no register shares the clock net [$net getName] of [[$term getInst] getName]"
  }
  $term disconnect
}
puts "SRAM clock pins taken off the clock net: [llength $sram_clock_terms]"

# CLOCK TREE
# Clock wires are estimated on M5, which has about a third of the resistance
# of the platform's clock value. BUFx12f alone keeps the levels few and the
# edges sharp: the limit on register clock pins is 60 ps at the typical corner.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L \
  -max_slew 55 -max_skew 25

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from the
# net above the leaf of the nearest register of its former clock net, so that
# it is clocked with the registers. A register's leaf net alone would take the
# SRAM's 25 fF and the wire to its pin, and slow the edges of its registers.
proc term_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach sram_term $sram_clock_terms net $sram_clock_nets {
  lassign [term_center $sram_term] x y
  set nearest ""
  set best 1e30
  foreach term [dict get $register_terms $net] {
    lassign [term_center $term] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $term
    }
  }
  set leaf [[[$nearest getNet] getFirstOutput] getInst]
  set branch [[$leaf findITerm A] getNet]

  set buffer [odb::dbInst_create $block $leaf_master sram_clkbuf_$index]
  set sram_net [odb::dbNet_create $block sram_clknet_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $sram_net
  $sram_term connect $sram_net
  $buffer setLocation [expr {$x - 4 * [$leaf_master getWidth]}] [expr {$y - $y % int($row_height * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "  %s/clk behind %s on %s, beside %s" [[$sram_term getInst] getName] [$buffer getName] \
    [$branch getName] [[$nearest getInst] getName]]
  incr index
}
detailed_placement

# TIMING BEHIND THE TREE
set sram_count [read_constraints_behind_tree {estimate_parasitics -placement}]
puts "hold uncertainty of 18 ps at $sram_count SRAM clock pins"
repair_clock_tree -max_skew 25
estimate_parasitics -placement
puts "TREE BUILT"
report_corner_slack $report

# USEFUL SKEW
# The 1,024 write data registers take the save or fill select, which fans out
# across the block, and feed only the SRAMs' write data pins, with some 400 ps
# to spare. Two buffers ahead of their clock gate clock the gate and the
# registers later, which gives the select and the gate's enable that much more
# time, and the SRAM inputs that much more hold.
set write_gate_clock [get_pins u_slice.u_stage.u_write_data_gate.u_icg/CLK]
set before [get_property $write_gate_clock arrival_max_rise]
foreach index {0 1} {
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $write_gate_clock \
    -buffer_name write_data_skew_$index -net_name write_data_skew_$index
}
detailed_placement
estimate_parasitics -placement
puts [format "write data clock gate later by %.1f ps" [expr {[get_property $write_gate_clock arrival_max_rise] - $before}]]
report_corner_slack $report

# REPAIR
# Setup at the slow corner, hold at both. The flow constraints time scan_en
# into the clock gates, whose clocks come some 200 ps ahead of the registers',
# and those ends cannot be met; the repair closes the others in reach. The
# 6 ps of hold margin cover the difference to flat timing at the top.
set_effort high
set_opt_config -close_reachable 1
repair_design
repair_timing -setup
repair_hold 6
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "REPAIRED"
report_corner_slack $report

set stage 4_cts
source flow/common/reports.tcl
foreach scene [sta::scenes] {
  tee -file $report -append [list report_clock_latency -corner [$scene name] -digits 1]
  tee -file $report -append [list report_clock_skew -corner [$scene name] -digits 1]
}
set worst_slew 0.0
foreach pin [all_registers -clock_pins] {
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
}
tee -file $report -append [list puts [format "register clock pin slew, worst over corners: %.1f ps" $worst_slew]]

write_db $build/4_cts.odb
