# SLICES
# Slice 0 is mirrored about x so that its band-facing pins point south.
set slice_y0 $rf_strip
foreach index {1 2 3} {
  place_macro -macro_name $slice($index) -location [list $slice_x($index) $slice_y0] -orientation R0
}

# A mirrored copy puts its horizontal pins on the top's tracks only at some heights. The
# lowest shift at or above the planned height that puts one pin of every horizontal layer
# on a track is taken; the pins that still miss a track are counted below for every slice.
proc mirrored_on_track {name x y} {
  set block [ord::get_db_block]
  set master [[$block findInst $name] getMaster]
  set height [$master getHeight]
  set centers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getDirection] eq "HORIZONTAL"} {
          dict lappend centers [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set grids {}
  set span 1
  dict for {layer_name values} $centers {
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridY]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    dict set grids $layer_name [list $pitch [lindex $tracks 0]]
    set span [expr {$span * $pitch}]
  }
  set y_dbu [ord::microns_to_dbu $y]
  set placed ""
  for {set shift 0} {$shift < $span} {incr shift} {
    set fits 1
    dict for {layer_name values} $centers {
      lassign [dict get $grids $layer_name] pitch first
      if {($y_dbu + $shift + $height - [lindex $values 0] - $first) % $pitch != 0} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set placed [expr {$y_dbu + $shift}]
      break
    }
  }
  if {$placed eq ""} {
    error "no height puts the horizontal pins of every layer of $name on track"
  }
  place_macro -macro_name $name -location [list $x [ord::dbu_to_microns $placed]] -orientation MX -exact
}

if {[catch {place_macro -macro_name $slice(0) -location [list $slice_x(0) $band_top] -orientation MX} message]} {
  puts "WARNING: $message"
  # Same column as slice 1, whose snapped position has its vertical pins on track
  set column_x [ord::dbu_to_microns [lindex [[[ord::get_db_block] findInst $slice(1)] getLocation] 0]]
  mirrored_on_track $slice(0) $column_x $band_top
}

# Slice pins that miss a track of their layer, which the router cannot reach
proc pins_off_track {name} {
  set block [ord::get_db_block]
  set counts {}
  foreach iterm [[$block findInst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpin [lindex [$mterm getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    dict incr counts [$layer getName],all
    if {($center - [lindex $tracks 0]) % $pitch != 0} {
      dict incr counts [$layer getName],off
    }
  }
  return $counts
}
foreach index {0 1 2 3} {
  puts "PINS $slice($index): [pins_off_track $slice($index)]"
}

# SRAM COLUMNS
# Columns A and B face each other across one logic lane, column C faces the notch edge.
# SRAM pins are on the left edge, so MY turns them east.
set column_a $ram_x0
set column_b [expr {$column_a + $ram_width + $logic_lane}]
set column_c [expr {$column_b + $ram_width + $back_gap}]
set ram_y0 [expr {$band_top + ($die_height - $band_top - $column_height) / 2.0}]

set row 0
foreach ram [lrange $mask_rams 0 3] {
  place_macro -macro_name $ram -location [list $column_a [expr {$ram_y0 + $row * ($ram_height + $ram_gap)}]] -orientation MY
  incr row
}
set row 0
foreach ram [lrange $mask_rams 4 7] {
  place_macro -macro_name $ram -location [list $column_b [expr {$ram_y0 + $row * ($ram_height + $ram_gap)}]] -orientation R0
  incr row
}

# Descriptor and tags sit low in column C, nearest the band.
place_macro -macro_name [lindex $desc_rams 0] -location [list $column_c $ram_y0] -orientation MY
set tag_x [expr {$column_c + $ram_width - $tag_width}]
set tag_y0 [expr {$ram_y0 + $ram_height + $ram_gap}]
set y $tag_y0
foreach ram $tag_rams {
  place_macro -macro_name $ram -location [list $tag_x $y] -orientation MY
  set y [expr {$y + $tag_height + $ram_gap}]
}

foreach name [concat $slices $mask_rams $desc_rams $tag_rams] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# KEEP-OUTS
# Channels between slices, and between slice 0 and the SRAMs, carry wires only.
set keep_outs {}
set lower_top [expr {$slice_y0 + min($height_w, $height_s)}]
foreach index {2 3} {
  lappend keep_outs [list [expr {$slice_x($index) - $channel}] $slice_y0 $slice_x($index) $lower_top]
}
lappend keep_outs [list [expr {$slice_x(0) + $width_w}] $band_top $column_a $die_height]
# The pocket behind the tags, between column B and the tags' backs, has no pins to serve.
lappend keep_outs [list [expr {$column_b + $ram_width}] $tag_y0 $tag_x $y]

# BAND EDGES
# Slice pins along both edges of the band need its first tracks for their own wires, so cells
# there are held to a fifth of the rows. The register banks of the buses then sit nearer the
# middle of the band.
set edge_depth 25.0
set slice_top(1) [expr {$slice_y0 + $height_w}]
set slice_top(2) [expr {$slice_y0 + $height_s}]
set slice_top(3) $slice_top(2)
foreach index {1 2 3} {
  set width [expr {$index == 1 ? $width_w : $width_s}]
  create_blockage -region [list $slice_x($index) $slice_top($index) [expr {$slice_x($index) + $width}] \
    [expr {$slice_top($index) + $edge_depth}]] -max_density 20
}
create_blockage -region [list $slice_x(0) [expr {$band_top - $edge_depth}] [expr {$slice_x(0) + $width_w}] $band_top] -max_density 20
