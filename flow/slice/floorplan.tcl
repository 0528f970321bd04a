source flow/common/settings.tcl

read_verilog $build/synth.v
link_design $level
source flow/common/timing.tcl

# OUTLINE
# The core is sized at 63% from the netlist as it will stand after the scan
# swap, with its taps and SRAMs, so that the swap does not push the rows over.
set utilization 0.63
set tap_distance 25
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_count 0
set cell_area 0.0
set flop_count 0
set scan_growth 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - $area}]
  }
}

# SRAM BLOCK
# The staging SRAMs stand across the data flow, against the edge opposite the
# register-file pins: two columns of four along the east edge for west pins,
# four columns of two along the north edge for south pins. Each column has a
# channel of rows on its left for the pins, which the fakeram has on its left
# edge only. The channel keeps 20 um of rows beside the halos: 14 um at least
# for the taps, and the rest for the pin wires of two or four stacked SRAMs,
# which overflowed global routing in narrower channels.
set sram_master [[ord::get_db] findMaster fakeram7_64x256]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set sram_halo [expr {4 * $row_height}]
set sram_columns [dict get {west 2 south 4} $::env(RF_SIDE)]
set sram_rows [expr {8 / $sram_columns}]
set pin_channel [expr {$site_width * ceil((20.0 + 2 * $sram_halo + 1.0) / $site_width)}]
set top_channel [expr {40 * $row_height}]
set bottom_channel [expr {20 * $row_height}]
set row_gap [expr {8 * $row_height}]
set block_width [expr {$sram_columns * ($pin_channel + $sram_width)}]
set block_height [expr {$top_channel + $sram_rows * $sram_height + ($sram_rows - 1) * $row_gap + $bottom_channel}]

set tap_area [master_area [[ord::get_db] findMaster $tap_master]]
set side [expr {sqrt(($cell_area + $scan_growth + $macro_area) / $utilization)}]
set rows [expr {int(ceil(max($side, $block_height) / $row_height))}]
# An end cap (the tap cell) at each end of a row piece, rows beside the SRAMs
# being cut into one piece per column, and a tap every 2 x 25 um of free row
set sram_side_rows [expr {int(ceil($sram_rows * $sram_height / $row_height))}]
set tap_estimate [expr {2 * $rows + 2 * $sram_side_rows * ($sram_columns - 1) \
  + int(($side * $side - $macro_area) / $row_height / (2 * $tap_distance))}]
set needed [expr {$cell_area + $scan_growth + $tap_estimate * $tap_area + $macro_area}]
# The block sets the core's height (east block) or width (north block), and
# the area at 63% sets the other side.
if {$sram_columns == 2} {
  set core_height [expr {$row_height * ceil(max(sqrt($needed / $utilization), $block_height) / $row_height)}]
  set core_width [expr {$site_width * ceil($needed / $utilization / $core_height / $site_width)}]
} else {
  set core_width [expr {$site_width * ceil(max(sqrt($needed / $utilization), $block_width) / $site_width)}]
  set core_height [expr {$row_height * ceil($needed / $utilization / $core_width / $row_height)}]
}
if {$core_width < $block_width || $core_height < $block_height} {
  error "the SRAM block does not fit the core"
}

puts "OUTLINE DERIVATION"
puts [format "  standard cells from synthesis   %7d  %10.1f um2" $cell_count $cell_area]
puts [format "  flops to SDFH (x1.25 each)      %7d  %+10.1f um2" $flop_count $scan_growth]
puts [format "  taps (estimate)                 %7d  %10.1f um2" $tap_estimate [expr {$tap_estimate * $tap_area}]]
puts [format "  SRAMs                           %7d  %10.1f um2" $macro_count $macro_area]
puts [format "  total                                    %10.1f um2" $needed]
puts [format "  SRAM block, %d x %d with channels: %.3f x %.3f um" $sram_columns $sram_rows $block_width $block_height]
puts [format "  core at %.0f%%: %.3f x %.3f um = %.1f um2" [expr {100 * $utilization}] $core_width $core_height \
  [expr {$core_width * $core_height}]]

# Margin between core and die, a whole number of rows and sites
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source flow/common/tracks.tcl
set_routing_layers -signal M2-M6

source flow/slice/macros.tcl
source flow/slice/taps.tcl
source flow/common/scan_swap.tcl
source flow/slice/pdn.tcl
source flow/slice/pins.tcl

set stage 2_floorplan
source flow/common/reports.tcl
write_db $build/2_floorplan.odb
