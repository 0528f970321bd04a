set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)

source $flow_dir/lefs.tcl
if {$::env(TOP_SLICE_LIBS) eq ""} {
  source $flow_dir/slice_budget.tcl
}
source $flow_dir/libraries.tcl
read_verilog $::env(TOP_NETLIST)
link_design wcse_top
read_sdc $::env(TOP_SDC)
source $flow_dir/wire_rc.tcl

# INSTANCES BY MASTER
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set slices [concat [instances_of wcse_slice_w] [instances_of wcse_slice_s]]
foreach name $slices {
  if {![regexp {slice(\d)$} $name -> index]} {
    error "slice instance $name has no SIMD number in its name"
  }
  set slice($index) $name
}
if {[llength $slices] != 4 || [array size slice] != 4} {
  error "expected four slice instances, found: $slices"
}

set rams [instances_of fakeram7_64x256]
set tag_rams [instances_of fakeram7_256x34]
set desc_rams [lsearch -all -inline -regexp $rams {desc}]
set mask_rams [lsearch -all -inline -regexp -not $rams {desc}]
if {[llength $mask_rams] != 8 || [llength $desc_rams] != 1 || [llength $tag_rams] != 2} {
  error "expected 8 mask, 1 descriptor and 2 tag SRAMs, found $mask_rams / $desc_rams / $tag_rams"
}

# OUTLINE
# The two slice views differ in shape: rf_ pins on the west need height, on the south width.
lassign [master_size wcse_slice_w] width_w height_w
lassign [master_size wcse_slice_s] width_s height_s
lassign [master_size fakeram7_64x256] ram_width ram_height
lassign [master_size fakeram7_256x34] tag_width tag_height

set rf_strip 6.0                ;# port buffers and clamps between die edge and slice
# The buses need about 100 um of tracks, but the fill and command trunks crowd the band's
# lower half over slice 1, so the band is given 120 um.
set least_band 120.0
set north_margin 4.0
set east_strip 79.0             ;# AXI logic, and l2_ wires turning up into the band
set logic_lane 20.0             ;# lookup logic between facing SRAM columns
set back_gap 2.0                ;# SRAM columns back to back

# BUMP ALIGNMENT
# Every slice must hold at least 4 x 4 sites of one 50 um bump grid, each site's centre 2 um
# or more inside the slice. Channel and band grow from their least values until one grid
# offset serves all slices.
set bump_pitch 50.0
set site_inset 2.0
proc sites_along {low high offset} {
  set first [expr {ceil(($low + $::site_inset - $offset) / $::bump_pitch)}]
  set last [expr {floor(($high - $::site_inset - $offset) / $::bump_pitch)}]
  return [expr {int($last - $first + 1)}]
}
proc grid_fits {spans} {
  for {set step 0} {$step < 500} {incr step} {
    set offset [expr {$step * 0.1}]
    set fits 1
    foreach span $spans {
      if {[sites_along {*}$span $offset] < 4} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return 1
    }
  }
  return 0
}

proc lower_row_spans {channel} {
  set x1 [expr {$::rf_strip + $::width_w + $channel}]
  set x2 [expr {$x1 + $::width_s + $channel}]
  return [list [list $::rf_strip [expr {$::rf_strip + $::width_w}]] \
    [list $x1 [expr {$x1 + $::width_s}]] [list $x2 [expr {$x2 + $::width_s}]]]
}
set channel 5.0
while {![grid_fits [lower_row_spans $channel]] && $channel < 10.0} {
  set channel [expr {$channel + 0.5}]
}
if {![grid_fits [lower_row_spans $channel]]} {
  error "no channel of 10 um or less gives every slice 4 bump columns"
}

set band_bottom [expr {$rf_strip + $height_w}]
set band_top [snap_up [expr {$band_bottom + $least_band}] 0.27]
proc row_spans {band_top} {
  return [list [list $::rf_strip [expr {$::rf_strip + $::height_w}]] \
    [list $::rf_strip [expr {$::rf_strip + $::height_s}]] [list $band_top [expr {$band_top + $::height_w}]]]
}
while {![grid_fits [row_spans $band_top]]} {
  set band_top [snap [expr {$band_top + 0.27}] 0.27]
  if {$band_top > $band_bottom + $least_band + $bump_pitch} {
    error "no band height gives every slice 4 bump rows"
  }
}
set band [expr {$band_top - $band_bottom}]

# Slices 1 and 0 are the west views. Slices 2 and 3 sit beside slice 1 on the south edge.
set slice_x(1) $rf_strip
set slice_x(2) [expr {$rf_strip + $width_w + $channel}]
set slice_x(3) [expr {$slice_x(2) + $width_s + $channel}]
set slice_x(0) $rf_strip
set die_width [expr {$slice_x(3) + $width_s + $east_strip}]
set ram_gap 1.0
set column_height [expr {4 * $ram_height + 3 * $ram_gap}]
set upper_height [expr {max($height_w + $north_margin, $column_height + 2 * $north_margin)}]
set die_height [expr {$band_top + $upper_height}]
set ram_x0 [expr {$rf_strip + $width_w + $channel}]
set notch_x [expr {$ram_x0 + 3 * $ram_width + $back_gap + 2 * $logic_lane}]

set die_width [snap $die_width 0.054]
set die_height [snap $die_height 0.27]
set notch_x [snap $notch_x 0.054]
set notch_area [expr {($die_width - $notch_x) * ($die_height - $band_top)}]

puts [format "OUTLINE slices: west view %.3f x %.3f um, south view %.3f x %.3f um" $width_w $height_w $width_s $height_s]
puts [format "OUTLINE channel %.1f um and band %.2f um: the least from 5 and %.0f um that give every slice 4 x 4 bump sites" $channel $band $least_band]
puts [format "OUTLINE width  = rf strip %.1f + slice %.2f + 2 x (channel %.1f + slice %.2f) + east strip %.1f = %.2f um" \
  $rf_strip $width_w $channel $width_s $east_strip $die_width]
puts [format "OUTLINE height = rf strip %.1f + slice %.2f + band %.2f + upper leg %.2f (the taller of slice and SRAM column, with margins) = %.2f um" \
  $rf_strip $height_w $band $upper_height $die_height]
puts [format "OUTLINE notch x %.2f = slice 0 edge %.2f + channel %.1f + 3 SRAM columns of %.2f + %.1f + 2 lanes of %.1f" \
  $notch_x [expr {$rf_strip + $width_w}] $channel $ram_width $back_gap $logic_lane]
puts [format "OUTLINE notch %.1f x %.1f um = %.1f %% of the %.1f x %.1f um box" \
  [expr {$die_width - $notch_x}] [expr {$die_height - $band_top}] \
  [expr {100.0 * $notch_area / ($die_width * $die_height)}] $die_width $die_height]

# DIE AND CORE
# An L: the notch takes the north-east corner above the band. The core keeps two rows from the
# die edge so that the edge rails stay under the M5 straps.
set outline [list 0 0  $die_width 0  $die_width $band_top  $notch_x $band_top  $notch_x $die_height  0 $die_height]
set core_margin 0.54
set core {}
foreach {x y} $outline {
  lappend core [expr {$x == 0 ? $core_margin : $x - $core_margin}] [expr {$y == 0 ? $core_margin : $y - $core_margin}]
}
initialize_floorplan -die_area $outline -core_area $core -site asap7sc7p5t
source flow/common/tracks.tcl

source $flow_dir/macros.tcl
source $flow_dir/taps.tcl
source $flow_dir/power_grid.tcl
source $flow_dir/pins.tcl

# CHECKS AND SAVE
# Each slice's VDD_SW grid is an island fed by its own bumps, so VDD_SW is checked with its sources
# at placement.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
write_db $out/floorplan.odb
write_def $out/floorplan.def
