# SUPPLY NETS
# The slices run on the switched rail, so their VDD pins join VDD_SW, never VDD.
set slice_names [lmap index {0 1 2 3} {set slice($index)}]
set slice_pattern "^([join $slice_names |])$"
add_global_connection -net VDD -inst_pattern "^(?!([join $slice_names |])$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern $slice_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# TOP GRID
# M8 and M9 interleave all three nets over the whole die, and VDD_SW is cut back to the slices
# and two bridges between them below. VDD stays over the slices, because the rf strips beside them have no bumps of their own.
set strap_pitch 12.0
set strap_offset 2.0
# M8 and M9 carry no signal, so their straps stand 8 um apart for each net (three nets, 1.07 um
# between neighbours against the deck's 1.0 um for wide metal): at 12 um, sign-off's static drop
# was 3.51 % on VDD, and halving the two layers' resistance took it to 2.32 %.
set top_strap_pitch 8.0
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch $strap_pitch -offset $strap_offset -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch $top_strap_pitch -offset $strap_offset -nets {VDD VSS VDD_SW}
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch $top_strap_pitch -offset $strap_offset -nets {VDD VSS VDD_SW}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Stock via arrays above M6 break the cut spacing rules, hence the cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# M7 straps join the slices' M6 supply pins to the M8 straps above.
define_pdn_grid -name slice -macro -instances $slice_pattern -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid slice -layer M7 -width 0.544 -pitch $strap_pitch -offset $strap_offset -nets {VDD_SW VSS}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# SRAM GRID
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram7_256x34} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

proc via_bottom_layer {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [$via getBottomLayer]
}

# SLIVERS
# Where the top grid's M8 straps are cut back at slice 0's halo, within a
# strap's width of the core's edge, a 100 nm VDD and VSS pair is left 60 nm
# apart, against the 80 nm of M8.S.5. Straps narrower than half their width
# go, with the vias that land on them from M7 and M9. The row rails beneath
# keep their vias up to M7 and reach the grid beside the slice.
set sliver_width [expr {int(0.8 * [[ord::get_db_block] getDbUnitsPerMicron])}]
set slivers_removed 0
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set sliver_boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {M8 M9}
          && min([$sbox getDX], [$sbox getDY]) < $sliver_width} {
        lappend sliver_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        odb::dbSBox_destroy $sbox
        incr slivers_removed
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      if {[[via_bottom_layer $sbox] getName] ni {M7 M8}} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box $sliver_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $sbox
          incr slivers_removed
          break
        }
      }
    }
  }
}
puts "SLIVERS: $slivers_removed straps and vias removed"

# VDD_SW ONLY OVER SLICES
proc inside_any {box areas} {
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

set slice_areas {}
foreach name $slice_names {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  lappend slice_areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# BRIDGES BETWEEN THE SLICES
# VDD_SW is one rail, switched in the package, and each slice's island has its own bumps.
# One M9 strap joins slice 0 to slice 1 across the band, and one M8 strap joins slices 1,
# 2 and 3 across their channels, so that the rail is also one net on the die.
lassign [lindex $slice_areas 0] x0_0 y0_0 x1_0 y1_0
lassign [lindex $slice_areas 1] x0_1 y0_1 x1_1 y1_1
lassign [lindex $slice_areas 2] x0_2 y0_2 x1_2 y1_2
lassign [lindex $slice_areas 3] x0_3 y0_3 x1_3 y1_3
set west_bridge [list [expr {max($x0_0, $x0_1)}] [expr {min($y0_0, $y0_1)}] \
  [expr {min($x1_0, $x1_1)}] [expr {max($y1_0, $y1_1)}]]
set south_bridge [list [expr {min($x0_1, $x0_2, $x0_3)}] [expr {max($y0_1, $y0_2, $y0_3)}] \
  [expr {max($x1_1, $x1_2, $x1_3)}] [expr {min($y1_1, $y1_2, $y1_3)}]]

set switched [[ord::get_db_block] findNet VDD_SW]
proc bridge_strap {net layer_name area vertical} {
  lassign $area x0 y0 x1 y1
  set middle [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
  set chosen ""
  set best ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$vertical} {
        set center [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set inside [expr {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1}]
      } else {
        set center [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set inside [expr {[$sbox yMin] >= $y0 && [$sbox yMax] <= $y1}]
      }
      if {$inside && ($best eq "" || abs($center - $middle) < $best)} {
        set best [expr {abs($center - $middle)}]
        set chosen $sbox
      }
    }
  }
  if {$chosen eq ""} {
    error "no $layer_name strap of [$net getName] to bridge the slices"
  }
  return $chosen
}
set bridges [dict create [bridge_strap $switched M9 $west_bridge 1] $west_bridge \
  [bridge_strap $switched M8 $south_bridge 0] $south_bridge]

set kept 0
set removed 0
foreach swire [$switched getSWires] {
  foreach sbox [$swire getWires] {
    if {[dict exists $bridges $sbox]} {
      lassign [dict get $bridges $sbox] x0 y0 x1 y1
      set layer [$sbox getTechLayer]
      odb::dbSBox_create $swire $layer [expr {max([$sbox xMin], $x0)}] [expr {max([$sbox yMin], $y0)}] \
        [expr {min([$sbox xMax], $x1)}] [expr {min([$sbox yMax], $y1)}] STRIPE
      odb::dbSBox_destroy $sbox
      incr kept
      continue
    }
    if {[$sbox isVia]} {
      set layer [via_bottom_layer $sbox]
    } else {
      set layer [$sbox getTechLayer]
    }
    set layer_name [$layer getName]
    if {$layer_name ni {M7 M8 M9}} {
      continue
    }
    if {[inside_any $sbox $slice_areas]} {
      incr kept
      continue
    }
    if {[$sbox isVia]} {
      odb::dbSBox_destroy $sbox
      incr removed
      continue
    }
    # Clip a strap to each slice that it crosses.
    foreach area $slice_areas {
      lassign $area x0 y0 x1 y1
      set cx0 [expr {max([$sbox xMin], $x0)}]
      set cy0 [expr {max([$sbox yMin], $y0)}]
      set cx1 [expr {min([$sbox xMax], $x1)}]
      set cy1 [expr {min([$sbox yMax], $y1)}]
      if {$cx0 < $cx1 && $cy0 < $cy1 && ($cx1 - $cx0 == [$sbox getDX] || $cy1 - $cy0 == [$sbox getDY])} {
        odb::dbSBox_create $swire $layer $cx0 $cy0 $cx1 $cy1 STRIPE
        incr kept
      }
    }
    odb::dbSBox_destroy $sbox
    incr removed
  }
}
puts "VDD_SW: $removed shapes above M6 removed or clipped outside the slices, $kept kept"
