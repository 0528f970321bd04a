# POWER GRID
# Rails on M1 and M2, straps on M5 and M6, supply pins on M6. Inside the slice
# the supply is VDD; the top joins it to the switched rail.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars, crossed by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [$sram_master getName] -halo {1 1 1 1}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ROW ENDS AT THE SRAMS
# A row that stops at an SRAM's halo is fed by the M5 straps from its inner
# side only, and up to 2.7 um of bare rail can lie between its end and the
# first strap. A clock buffer there dropped 0.76% in the south view. Each such
# end is kept free of cells up to the first VDD and VSS straps.
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict lappend straps $net_name [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set end_cap_width [[[ord::get_db] findMaster $tap_master] getWidth]

set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lappend tap_boxes [$inst getBBox]
  }
}

# Blocks a row end, at edge on the given side of an SRAM, up to the far edge
# of the nearest VDD and VSS straps that lie inside the row. The blockage
# stops short of the end caps and taps, which stay where they are.
proc keep_row_end_free {edge y0 y1 side} {
  set reach $edge
  dict for {net_name spans} $::straps {
    set nearest ""
    foreach span $spans {
      lassign $span x0 x1
      if {$side eq "west"} {
        if {$x1 <= $edge - $::end_cap_width && ($nearest eq "" || $x0 > $nearest)} {
          set nearest $x0
        }
      } elseif {$x0 >= $edge + $::end_cap_width && ($nearest eq "" || $x1 < $nearest)} {
        set nearest $x1
      }
    }
    set reach [expr {$side eq "west" ? min($reach, $nearest) : max($reach, $nearest)}]
  }
  if {$side eq "west"} {
    set from $reach
    set to $edge
  } else {
    set from $edge
    set to $reach
  }
  foreach box $::tap_boxes {
    if {[$box xMax] <= $from || [$box xMin] >= $to || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    if {$side eq "west"} {
      set to [$box xMin]
    } else {
      set from [$box xMax]
    }
  }
  if {$to <= $from} {
    return 0
  }
  create_blockage -region [list [expr {double($from) / $::dbu}] [expr {double($y0) / $::dbu}] \
    [expr {double($to) / $::dbu}] [expr {double($y1) / $::dbu}]]
  return 1
}

set halo_dbu [expr {round($sram_halo * $dbu)}]
set core_box [$block getCoreArea]
set end_blockages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$sram_master getName]} {
    continue
  }
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  set row_end [expr {[$box xMin] - $halo_dbu}]
  if {$row_end > [$core_box xMin]} {
    incr end_blockages [keep_row_end_free $row_end $y0 $y1 west]
  }
  set row_start [expr {[$box xMax] + $halo_dbu}]
  if {$row_start < [$core_box xMax]} {
    incr end_blockages [keep_row_end_free $row_start $y0 $y1 east]
  }
}
puts "row ends kept free beside the SRAMs: $end_blockages"
