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

# The blockage stops short of the end caps and taps, which stay where they are.
set tap_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lappend tap_boxes [$inst getBBox]
  }
}
proc free_span {from to y0 y1 side} {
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
  return [list $from $to]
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

  # west of the SRAM: the last VDD and VSS straps that end inside the row
  set row_end [expr {[$box xMin] - $halo_dbu}]
  if {$row_end > [$core_box xMin]} {
    set from $row_end
    dict for {net_name spans} $straps {
      set nearest ""
      foreach span $spans {
        if {[lindex $span 1] <= $row_end - $end_cap_width && ($nearest eq "" || [lindex $span 0] > $nearest)} {
          set nearest [lindex $span 0]
        }
      }
      set from [expr {min($from, $nearest)}]
    }
    lassign [free_span $from $row_end $y0 $y1 west] from to
    if {$to > $from} {
      create_blockage -region [list [expr {double($from) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($to) / $dbu}] [expr {double($y1) / $dbu}]]
      incr end_blockages
    }
  }

  # east of the SRAM: the first VDD and VSS straps that start inside the row
  set row_start [expr {[$box xMax] + $halo_dbu}]
  if {$row_start < [$core_box xMax]} {
    set to $row_start
    dict for {net_name spans} $straps {
      set nearest ""
      foreach span $spans {
        if {[lindex $span 0] >= $row_start + $end_cap_width && ($nearest eq "" || [lindex $span 1] < $nearest)} {
          set nearest [lindex $span 1]
        }
      }
      set to [expr {max($to, $nearest)}]
    }
    lassign [free_span $row_start $to $y0 $y1 east] from to
    if {$to > $from} {
      create_blockage -region [list [expr {double($from) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($to) / $dbu}] [expr {double($y1) / $dbu}]]
      incr end_blockages
    }
  }
}
puts "row ends kept free beside the SRAMs: $end_blockages"
