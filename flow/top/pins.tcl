# TRACKS OF A LAYER ACROSS ITS DIRECTION
proc track_positions {layer_name} {
  if {[info exists ::tracks_of($layer_name)]} {
    return $::tracks_of($layer_name)
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set ::tracks_of($layer_name) [$grid getGridY]
  } else {
    set ::tracks_of($layer_name) [$grid getGridX]
  }
  return $::tracks_of($layer_name)
}

proc nearest_track {layer_name value} {
  set tracks [track_positions $layer_name]
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  return [expr {$first + round(double($value - $first) / $pitch) * $pitch}]
}

proc place_on_track {port layer_name along fixed} {
  set along [ord::dbu_to_microns [nearest_track $layer_name [ord::microns_to_dbu $along]]]
  if {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    place_pin -pin_name $port -layer $layer_name -location [list $fixed $along] -pin_size [list $::pin_length [pin_width $layer_name]]
  } else {
    place_pin -pin_name $port -layer $layer_name -location [list $along $fixed] -pin_size [list [pin_width $layer_name] $::pin_length]
  }
}

# Spreads ports evenly along one inner edge of the notch, alternating layers, each pin on a track.
# place_pins and -force_to_die_boundary reach only the outer box, so the notch edges get their
# pins by position, each pin ending on the edge.
proc spread_on_edge {ports layers fixed from to} {
  set ports [lsort -dictionary $ports]
  set step [expr {($to - $from) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    place_on_track $port $layer_name [expr {$from + ($index + 0.5) * $step}] $fixed
    incr index
  }
}

# Each rf port faces its own slice pin across the strip, on the same layer, so that port
# buffer and clamp sit on a straight wire and the strip needs no vertical tracks.
proc face_slice_pin {index port pin_name side} {
  set inst [[ord::get_db_block] findInst $::slice($index)]
  set iterm [$inst findITerm $pin_name]
  set box [$iterm getBBox]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer_name [[$shape getTechLayer] getName]
  if {$side eq "west"} {
    set along [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set along [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  place_on_track $port $layer_name $along $::inward
}

proc facing_slice_pins {index side} {
  foreach port [port_names rf${index}_*] {
    regsub "^rf${index}_" $port rf_ pin_name
    face_slice_pin $index $port $pin_name $side
  }
}

# A slice's scan chains start and end at its register-file edge: the top's scan ports of
# slice k (bits 5 + 4k to 8 + 4k) face the slice's own scan pins there.
proc scan_port_bits {index} {
  return [lmap chain {0 1 2 3} {expr {5 + 4 * $index + $chain}}]
}

proc facing_slice_scan {index side} {
  foreach chain {0 1 2 3} bit [scan_port_bits $index] {
    face_slice_pin $index "scan_in\[$bit\]" "scan_in\[$chain\]" $side
    face_slice_pin $index "scan_out\[$bit\]" "scan_out\[$chain\]" $side
  }
}

proc pin_width {layer_name} {
  return [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
}

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}

# NOTCH EDGES
# disp_ on the west-facing edge beside lookup, csr_ and the clock pins on the south-facing edge.
# disp_req_wave goes to the south-facing edge too, between the clock pins and csr_: it selects
# desc's candidate reads, whose registers sit in the band below the notch, and from the middle
# of the west-facing edge its paths were the top's worst in every routed trial (-47.3 ps on
# the CI rehearsal of 3567bcc, 240 um of wire and buffers ahead of the logic).
# The router takes the notch for an obstruction, so these pins stop 0.1 um short of its edges
# to keep their spacing to it.
set margin 2.0
set pin_length 0.3
set inward [expr {$pin_length / 2.0}]
set notch_gap 0.1
set notch_inward [expr {$inward + $notch_gap}]
set west_disp {}
foreach port [port_names disp_*] {
  if {![string match disp_req_wave* $port]} {
    lappend west_disp $port
  }
}
spread_on_edge $west_disp {M4 M6} [expr {$notch_x - $notch_inward}] [expr {$band_top + $margin}] [expr {$die_height - $margin}]
set corner_x [expr {$notch_x + $margin}]
spread_on_edge [port_names {clk rst_n}] {M5} [expr {$band_top - $notch_inward}] $corner_x [expr {$corner_x + 4.0}]
spread_on_edge [port_names disp_req_wave*] {M5 M3} [expr {$band_top - $notch_inward}] [expr {$corner_x + 4.0}] [expr {$corner_x + 8.0}]
spread_on_edge [port_names {csr_* reg_clk reg_rst_n}] {M5 M3} [expr {$band_top - $notch_inward}] [expr {$corner_x + 8.0}] [expr {$die_width - $margin}]

# REGISTER-FILE EDGES
facing_slice_pins 0 west
facing_slice_pins 1 west
facing_slice_pins 2 south
facing_slice_pins 3 south
facing_slice_scan 0 west
facing_slice_scan 1 west
facing_slice_scan 2 south
facing_slice_scan 3 south

# OTHER OUTER EDGES
set_io_pin_constraint -pin_names [get_ports l2_*] -region right:0-$band_top
# The top's own chains (bits 0 to 4), with scan_en and scan_mode, between slice 1 and the band.
set slice_scan {}
foreach index {0 1 2 3} {
  foreach bit [scan_port_bits $index] {
    lappend slice_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
set west_scan [lmap port [port_names scan_*] {expr {$port in $slice_scan ? [continue] : $port}}]
set_io_pin_constraint -pin_names $west_scan -region left:[expr {$slice_y0 + $height_w}]-$band_top

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
