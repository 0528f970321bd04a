# SLICES
# Slice 0 is mirrored about x so that its band-facing pins point south.
set slice_y0 $rf_strip
foreach index {1 2 3} {
  place_macro -macro_name $slice($index) -location [list $slice_x($index) $slice_y0] -orientation R0
}

# A mirrored copy can put pins of only some layers on the track grid. If place_macro cannot
# align them all, the layer with the most pins of the view is aligned and the rest are counted.
proc mirrored_on_track {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  set height [$master getHeight]
  array set pins_on {}
  array set center_on {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set layer_name [$layer getName]
        incr pins_on($layer_name)
        set center_on($layer_name) [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set best ""
  foreach layer_name [array names pins_on] {
    if {$best eq "" || $pins_on($layer_name) > $pins_on($best)} {
      set best $layer_name
    }
  }
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $best]]
  set tracks [$grid getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set first [lindex $tracks 0]
  set y_dbu [ord::microns_to_dbu $y]
  set pin_y [expr {$y_dbu + $height - $center_on($best)}]
  set shift [expr {($first - $pin_y) % $pitch}]
  place_macro -macro_name $name -location [list $x [ord::dbu_to_microns [expr {$y_dbu + $shift}]]] -orientation MX -exact
  foreach layer_name [array names pins_on] {
    if {$layer_name ne $best} {
      puts "WARNING: $name is mirrored with $best pins on track; $pins_on($layer_name) shapes on $layer_name may be off track"
    }
  }
}

if {[catch {place_macro -macro_name $slice(0) -location [list $slice_x(0) $band_top] -orientation MX} message]} {
  puts "WARNING: $message"
  mirrored_on_track $slice(0) $slice_x(0) $band_top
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
