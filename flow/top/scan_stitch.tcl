# SCAN STITCH
# Chains 0 to 3 take the clk flops, chain 4 takes the reg_clk flops. The
# slices' chains pass through the top on their own ports and are not touched
# here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "A" || $pin eq "CLK"} {
          set next [$iterm getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

source flow/common/scan_nets.tcl

# Each chain leaves its ports on the west edge along the upper half of its
# flops and comes back along the lower half, in columns of 10 um walked up and
# down in turn. The halves are split at each column's own median height, so
# that both cross every column and the chain ends in the west-most one, near
# its ports, even where the flops of a band lie far apart in height.
proc loop_order {flops column_width} {
  set columns [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend columns [expr {int($x / $column_width)}] $y
  }
  set medians [dict create]
  dict for {column heights} $columns {
    set heights [lsort -real $heights]
    dict set medians $column [lindex $heights [expr {[llength $heights] / 2}]]
  }
  set order {}
  foreach half {upper lower} {
    set keyed {}
    foreach flop $flops {
      lassign $flop inst x y
      set column [expr {int($x / $column_width)}]
      if {($half eq "upper") != ($y >= [dict get $medians $column])} {
        continue
      }
      set along [expr {$column % 2 ? -$y : $y}]
      if {$half eq "lower"} {
        set column [expr {-$column}]
      }
      lappend keyed [list $inst $column $along]
    }
    set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    lappend order {*}[lmap item $keyed {lindex $item 0}]
  }
  return $order
}

proc stitch {block chain order} {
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

# FLOPS BY DOMAIN
set clk_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] \
    [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk { lappend clk_flops $flop }
    reg_clk { lappend reg_flops $flop }
    default { error "[$inst getName]: clock pin not traced to clk or reg_clk" }
  }
}

# CHAINS
# The clk flops are shared out by height into four chains of equal length.
set column_width 10.0
set clk_chains 4
set clk_flops [lsort -real -decreasing -index 2 $clk_flops]
set clk_count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $clk_count / $clk_chains}]
  set last [expr {($chain + 1) * $clk_count / $clk_chains - 1}]
  stitch $block $chain [loop_order [lrange $clk_flops $first $last] $column_width]
}
stitch $block 4 [loop_order $reg_flops $column_width]

foreach flop [concat $clk_flops $reg_flops] {
  if {[[[lindex $flop 0] findITerm SI] getNet] eq "NULL"} {
    error "[[lindex $flop 0] getName] is on no scan chain"
  }
}
