# SCAN STITCH
# Four chains by location, each starting and ending at the register-file edge,
# where the scan pins are, so that the top reaches them from its own die edge
# beside the slice. The flops are cut into four bands along that edge. Each
# band goes out from the edge over its first half and back over its second:
# strips of equal depth from the edge, walked in alternating directions.
# A chain runs scan_in[k] -> SI ... QN -> SI ... QN -> scan_out[k].
set chain_count 4
set strip_depth 10.0

source flow/common/scan_nets.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    # along: position along the pin edge; depth: distance from it
    switch $::env(RF_SIDE) {
      west {
        lappend flops [list $inst $y [expr {$x - $core_x0}]]
      }
      south {
        lappend flops [list $inst $x [expr {$y - $core_y0}]]
      }
      default {
        error "RF_SIDE must be west or south, not $::env(RF_SIDE)"
      }
    }
  }
}
set flop_count [llength $flops]
if {$flop_count < 2 * $chain_count} {
  error "only $flop_count scan flops"
}
set flops [lsort -real -index 1 $flops]

# Orders one half-band: by strip of depth (rising going out, falling coming
# back), alternating the direction along the edge from strip to strip.
proc order_half {half outward strip_depth} {
  set keyed {}
  foreach flop $half {
    lassign $flop inst along depth
    set strip [expr {int($depth / $strip_depth)}]
    set along [expr {$strip % 2 ? -$along : $along}]
    lappend keyed [list $inst [expr {$outward ? $strip : -$strip}] $along]
  }
  # lsort is stable: by position along the strip, then by strip
  set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
  return [lmap item $keyed {lindex $item 0}]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set middle [expr {($first + $last + 1) / 2}]
  set order [concat [order_half [lrange $flops $first [expr {$middle - 1}]] 1 $strip_depth] \
    [order_half [lrange $flops $middle $last] 0 $strip_depth]]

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
