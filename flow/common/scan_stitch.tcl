# SCAN STITCH
# Four chains by location: the flops are cut into four bands from west to
# east, and each band is walked in strips from the north edge (where the scan
# pins are) downwards, alternating direction. A chain runs
# scan_in[k] -> SI ... QN -> SI ... QN -> scan_out[k].
set chain_count 4
set strip_height 10.0

source flow/common/scan_nets.tcl

set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
      [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}
set flops [lsort -real -index 1 $flops]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set strip [expr {int(($core_top - $y) / $strip_height)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $inst $strip $along]
  }
  # lsort is stable: by position along the strip, then by strip
  set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  set order [lmap item $keyed {lindex $item 0}]

  # A chain must not end on the first stage of a synchronizer
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [net_of_pin $block $inst QN]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    drop_dangling $old_net
  }
  $scan_out connect $net
  puts [format "scan chain %d: %d flops, from %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Every scan flop on a chain
foreach flop $flops {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    error "[[lindex $flop 0] getName] is on no scan chain"
  }
}
