set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)
set_thread_count $::env(TOP_THREADS)

source $flow_dir/libraries.tcl
read_db $out/floorplan.odb
source $flow_dir/wire_rc.tcl

# SUPPLY PINS AT THE BUMPS
# Each bump feeds its net at points on the M9 straps under its pad. A short pin on the strap
# at each point makes the bumps terminals of the grid, which every slice's VDD_SW island needs.
proc add_bump_pins {net_name source_file} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer M9]
  set half_width [expr {[ord::microns_to_dbu 1.6] / 2}]
  set half_length [ord::microns_to_dbu 1.0]
  set channel [open $source_file]
  set index 0
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line ,] x y
    set x [ord::microns_to_dbu [string trim $x]]
    set y [ord::microns_to_dbu [string trim $y]]
    set bterm [odb::dbBTerm_create $net "${net_name}_bump$index"]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half_width}] [expr {$y - $half_length}] \
      [expr {$x + $half_width}] [expr {$y + $half_length}]
    $bpin setPlacementStatus FIRM
    incr index
  }
  close $channel
  puts "BUMPS: $index pins of $net_name"
}

foreach net {VDD VDD_SW VSS} {
  add_bump_pins $net $out/bumps/$net.vsrc
}

# SETTINGS
# The constraints carry the 5 % derates and the uncertainty.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_routing_layers -signal M2-M7 -clock M2-M7

# NOISE CURES OFF
# The repairs would also buffer every net into or over a slice for sharper
# edges against switching neighbours, which no limit of the specification or of
# sign-off asks for (sign-off times without crosstalk). On the CI rehearsal of
# 3567bcc the routing stage's repair on global routes found 22,038 nets into or
# over blocks that "need sharper edges" and put 28,117 buffers on 25,941 nets;
# in trial A of the seventh route the first 13 um above slice 2's band-side
# pins held 1,305 cells in 38 um of its width, 1,282 of them buffers, and
# detailed routing ended there with 53 violations (design review F29). With the cures
# off that repair put 814 buffers, and the same RTL routed clean. The setting is
# kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# SCAN FLOPS
# The swap makes each flop anew, so the constraints are read after it, or the
# exceptions on flops would be lost with the old instances.
source $flow_dir/scan_swap.tcl
read_sdc $::env(TOP_SDC)

# ANCHORED REGISTERS
# A register that drives pins of the slices or the L2 port, or that takes its data from them,
# through buffers, inverters and clamps only, starts global placement at the mean of those
# pins and is held there. The wire to the pins has half a period (or the port's budget)
# while the wire to the logic has the whole period, so the logic side takes the distance.
# The SRAMs' pins have the whole period on both sides, and their registers stay free.
# The L2 pins' registers stand a few microns inside the east edge.
set anchor_margin 6.0
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc is_slice {inst} {
  return [string match wcse_slice_* [[$inst getMaster] getName]]
}

proc passes_through {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^(BUF|INV|HB)} $master] || [string match u_clamp* [$inst getName]]}]
}

proc terminal_center {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_anchor_port {bterm} {
  return [string match l2_* [$bterm getName]]
}

# A cell whose output goes straight back to the register's own D: the hold path of an
# enabled register.
proc feeds_back {inst register} {
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      foreach load [[$out getNet] getITerms] {
        if {[$load getInst] eq $register && [[$load getMTerm] getName] eq "D"} {
          return 1
        }
      }
    }
  }
  return 0
}

# Pins that a net reaches through passing cells; "logic" if it reaches any other cell or
# port than the register's own hold path.
proc loads_of {net depth register} {
  set points {}
  foreach bterm [$net getBTerms] {
    if {![is_anchor_port $bterm]} {
      return logic
    }
    lappend points [terminal_center $bterm]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_slice $inst]} {
      lappend points [terminal_center $iterm]
    } elseif {$inst eq $register || [feeds_back $inst $register]} {
      continue
    } elseif {$depth < 6 && [passes_through $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set more [loads_of [$out getNet] [expr {$depth + 1}] $register]
          if {$more eq "logic"} {
            return logic
          }
          set points [concat $points $more]
        }
      }
    } else {
      return logic
    }
  }
  return $points
}

# The pin that drives a net through passing cells, or "logic".
proc source_of {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [expr {[is_anchor_port $bterm] ? [list [terminal_center $bterm]] : "logic"}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_slice $inst]} {
      return [list [terminal_center $iterm]]
    }
    if {$depth < 6 && [passes_through $inst]} {
      # A clamp's enable comes from a register: follow the input that leads to a pin.
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          set found [source_of [$in getNet] [expr {$depth + 1}]]
          if {$found ne "logic"} {
            return $found
          }
        }
      }
    }
    return logic
  }
  return logic
}

# Keep-out boxes: each macro with the margin around it, and the sparse zones along the
# slices' band edges (partial blockages, which legalization keeps free as well) with room
# beyond them for the buffers between the registers and the pins.
set keep_out {}
set macro_margin [ord::microns_to_dbu $anchor_margin]
foreach box $macro_boxes {
  lappend keep_out [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
    [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
}
set zone_margin [ord::microns_to_dbu 12.0]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend keep_out [list [expr {[$box xMin] - $zone_margin}] [expr {[$box yMin] - $zone_margin}] \
      [expr {[$box xMax] + $zone_margin}] [expr {[$box yMax] + $zone_margin}]]
  }
}

proc kept_out {x y} {
  foreach box $::keep_out {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# Leaves the keep-out boxes from a point in one direction, through every box on the way.
proc escape {x y direction} {
  set distance 0
  while {[set box [kept_out $x $y]] ne ""} {
    lassign $box x0 y0 x1 y1
    switch $direction {
      west { set step [expr {$x - $x0}]; set x $x0 }
      east { set step [expr {$x1 - $x}]; set x $x1 }
      south { set step [expr {$y - $y0}]; set y $y0 }
      north { set step [expr {$y1 - $y}]; set y $y1 }
    }
    incr distance $step
  }
  return [list $distance $x $y]
}

# The mean of the pins, moved out of the keep-out boxes by the shortest way, and kept a
# few microns inside the core.
proc anchor_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {round($x / [llength $points])}]
  set y [expr {round($y / [llength $points])}]
  set inset [ord::microns_to_dbu 3.0]
  set x_low [expr {[$::core xMin] + $inset}]
  set x_high [expr {[$::core xMax] - $inset}]
  set y_low [expr {[$::core yMin] + $inset}]
  set y_high [expr {[$::core yMax] - $inset}]
  set ways {}
  foreach direction {west east south north} {
    lassign [escape $x $y $direction] distance x_out y_out
    if {$x_out >= $x_low && $x_out <= $x_high && $y_out >= $y_low && $y_out <= $y_high} {
      lappend ways [list $distance $x_out $y_out]
    }
  }
  if {[llength $ways] > 0} {
    lassign [lindex [lsort -integer -index 0 $ways] 0] distance x y
  }
  set x [expr {min(max($x, $x_low), $x_high)}]
  set y [expr {min(max($y, $y_low), $y_high)}]
  return [list $x $y]
}

set anchored {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set points logic
  set q_net [[$inst findITerm QN] getNet]
  if {$q_net ne "NULL"} {
    set points [loads_of $q_net 0 $inst]
  }
  if {$points eq "logic" || [llength $points] == 0} {
    set points [source_of [[$inst findITerm D] getNet] 0]
  }
  if {$points eq "logic" || [llength $points] == 0} {
    continue
  }
  lassign [anchor_point $points] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus FIRM
  lappend anchored $inst
}
puts "ANCHORED: [llength $anchored] registers at the pins they face"

# GLOBAL PLACEMENT
# Cells fill about a tenth of the rows. A low target spreads the merge FIFO and the clamps
# instead of piling them against the slice edges, and routability aims at 85 % of the tracks
# so that cells swell early where the buses crowd the band.
set seed [expr {[info exists ::env(TOP_SEED)] ? $::env(TOP_SEED) : 1}]
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.85 -density 0.3 -random_seed $seed

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS BY LOCATION
source $flow_dir/scan_stitch.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement

# The partial blockages at the band's edges only shape global placement. Later repairs may use
# the room, and the taps under them would fail the placement check.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
check_placement

write_db $out/place.odb
write_def $out/place.def

source $flow_dir/reports.tcl
