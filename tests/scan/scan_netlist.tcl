# TOP NETLIST FOR THE SCAN SHIFT SIMULATION
# A database placed before the flow had its scan steps gets them here, in the
# order of the flow (flop swap, then stitching by location), so that the
# netlist carries the chains that the flow would make from it.
set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)

read_db $database
set block [ord::get_db_block]

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $master]} {
    incr plain_flops
  }
}
puts "scan netlist: $scan_flops scan flops and $plain_flops plain flops in $database"

if {$scan_flops == 0} {
  puts "scan netlist: no chains in the database, running the flow's swap and stitch"

  # The swap makes each scan flop anew, unplaced. Each one is put back where
  # its flop stood, or the stitch would order the chains by nothing.
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]] && [$inst isPlaced]} {
      dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  source flow/top/scan_swap.tcl
  set replaced 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $places $name]} {
      lassign [dict get $places $name] x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr replaced
    }
  }
  puts "scan netlist: $replaced scan flops put back in place"
  source flow/top/scan_stitch.tcl
}

write_verilog $netlist
puts "scan netlist: wrote $netlist"
