set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(TOP_THREADS)

source $flow_dir/corners.tcl
read_db $out/place.odb
read_sdc $::env(TOP_SDC)
source $flow_dir/wire_rc.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $reports/4_cts.corners.rpt
file delete -force $report

# PORT BUFFERS
# Every port that switches meets a buffer alone, and the repairs keep them.
# The register-file read data are the exception: they enter through the clamps
# at the ports, so that no always-on buffer floats while the register files
# are off.
set clamped_inputs [get_nets -of_objects [get_ports rf*_rd_data*]]
set_dont_touch $clamped_inputs
set_opt_config -keep_port_buffers 1
buffer_ports
unset_dont_touch $clamped_inputs
detailed_placement

# MACRO CLOCK PINS
# The tree builder would put the SRAMs and the slices on a macro tree of their
# own. Their clock pins are taken off here: the SRAMs are hung on the register
# tree once it is built, and each slice gets a branch of its own from the
# clock port, timed so that its registers are clocked with the top's.
set sram_clock_terms {}
set sram_clock_nets {}
set slice_clock_terms {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set term [$inst findITerm clk]
  if {[string match fakeram7_* [$master getName]]} {
    lappend sram_clock_terms $term
    lappend sram_clock_nets [$term getNet]
  } else {
    lappend slice_clock_terms $term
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
foreach term [concat $sram_clock_terms $slice_clock_terms] {
  $term disconnect
}
puts "clock pins taken off: [llength $sram_clock_terms] SRAMs, [llength $slice_clock_terms] slices"

# CLOCK TREE
# As in the slices: clock wires estimated on M5 and a tree of BUFx12f, whose
# sharp edges keep the register clock pins under 60 ps at the typical corner.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
clock_tree_synthesis -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L \
  -max_slew 55 -max_skew 25

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer beside its clock pin, driven from the net above
# the leaf of the nearest register of its former clock net.
proc term_center {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc on_row {y} {
  set row_step [expr {int($::row_height * $::dbu)}]
  expr {$y - $y % $row_step}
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
  $buffer setLocation [expr {$x - 4 * [$leaf_master getWidth]}] [on_row $y]
  $buffer setPlacementStatus PLACED
  incr index
}

# SLICE BRANCHES
# Each slice's clock pin is driven from the clock port by a chain of BUFx16f
# laid along the straight line between them, one buffer every 60 um or less.
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set branch_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set step [expr {60.0 * $dbu}]
set slice_branch_heads {}
foreach term $slice_clock_terms {
  set name [[$term getInst] getName]
  lassign [term_center $term] x y
  set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
  set count [expr {max(2, int(ceil($length / $step)))}]
  set net $port_net
  for {set stage 0} {$stage < $count} {incr stage} {
    set fraction [expr {($stage + 0.5) / $count}]
    set buffer [odb::dbInst_create $block $branch_master ${name}_clkbuf_$stage]
    [$buffer findITerm A] connect $net
    if {$stage == 0} {
      lappend slice_branch_heads [$buffer findITerm A]
    }
    set net [odb::dbNet_create $block ${name}_clknet_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set bx [expr {int($port_x + $fraction * ($x - $port_x))}]
    set by [expr {int($port_y + $fraction * ($y - $port_y))}]
    $buffer setLocation $bx [on_row $by]
    $buffer setPlacementStatus PLACED
  }
  $term connect $net
}
detailed_placement

# SLICE CLOCK BALANCE
# A slice clocks its registers some 300 ps after its clock pin (the mean
# arrival in its slow view's report). Its pin must come that much ahead of the
# top's mean arrival, so that both levels' registers are clocked together:
# delay buffers go ahead of the top's tree while a slice is late, and ahead of
# a slice's branch while it is early, until every slice is within 10 ps.
read_constraints_behind_tree {estimate_parasitics -placement}
source $flow_dir/slice_clock.tcl
set insertion [slice_insertions $slice_clock_terms $corners]
proc slice_offsets {corner} {
  upvar #0 slice_clock_terms terms insertion insertion
  estimate_parasitics -placement
  return [slice_clock_offsets $terms $insertion $corner]
}
set delay_master BUFx4f_ASAP7_75t_L
set top_delays 0
for {set round 0} {$round < 40} {incr round} {
  set offsets [slice_offsets slow]
  puts [format "slice clock offsets at the slow corner: %s ps" [lmap offset $offsets {format %.1f $offset}]]
  if {[tcl::mathfunc::max {*}$offsets] <= 10.0} {
    break
  }
  set top_loads {}
  foreach term [$port_net getITerms] {
    if {[lsearch -exact $slice_branch_heads $term] < 0} {
      lappend top_loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $delay_master -load_pins $top_loads \
    -buffer_name top_clkdelay_$top_delays -net_name top_clkdelay_$top_delays
  incr top_delays
}
for {set round 0} {$round < 40} {incr round} {
  set offsets [slice_offsets slow]
  set moved 0
  foreach term $slice_clock_terms offset $offsets head $slice_branch_heads {
    if {$offset < -10.0} {
      set name [[$term getInst] getName]
      set head_pin [get_pins [[$head getInst] getName]/A]
      insert_buffer -buffer_cell $delay_master -load_pins $head_pin \
        -buffer_name ${name}_clkdelay_$round -net_name ${name}_clkdelay_$round
      set moved 1
    }
  }
  if {!$moved} {
    break
  }
}
detailed_placement
foreach corner $corners {
  puts [format "SLICE CLOCK %s: offsets %s ps, %d delay buffers ahead of the top's tree" $corner \
    [lmap offset [slice_offsets $corner] {format %.1f $offset}] $top_delays]
}

# TIMING BEHIND THE TREE
read_constraints_behind_tree {estimate_parasitics -placement}
puts "TREE BUILT"
report_corner_slack $report

# REPAIR
# Setup at the slow corner, hold at both, with 6 ps of hold margin for the gap
# to extracted wires.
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
foreach scene [sta::scenes] {
  report_clock_skew -corner [$scene name] -digits 1 >> $report
}
foreach corner $corners {
  puts [format "SLICE CLOCK %s after repair: offsets %s ps" $corner [lmap offset [slice_offsets $corner] {format %.1f $offset}]]
}

write_db $out/4_cts.odb
