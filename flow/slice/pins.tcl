# PINS
# Register-file pins on their own edge (west or south), with the scan data pins,
# whose chains start and end at that edge and which the top reaches from its
# own die edge beside the slice. Every other port is on the north edge, which
# faces the top's central band.
set rf_side $::env(RF_SIDE)
set rf_ports {}
set top_side_ports {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  if {[string match rf_* $name] || [string match scan_in* $name] || [string match scan_out* $name]} {
    lappend rf_ports [$term getName]
  } else {
    lappend top_side_ports [$term getName]
  }
}

# Pin room on each edge: tracks of the edge's two layers, one pin every
# other track (place_pins' least spacing)
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
proc edge_room {length layers} {
  set room 0
  foreach layer $layers {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set pitch [expr {double([$tech_layer getPitch]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    incr room [expr {int($length / (2 * $pitch))}]
  }
  return $room
}
switch $rf_side {
  west {
    set rf_region left:*
    set rf_room [edge_room $die_height {M4 M6}]
  }
  south {
    set rf_region bottom:*
    set rf_room [edge_room $die_width {M3 M5}]
  }
  default {
    error "RF_SIDE must be west or south, not $rf_side"
  }
}
set top_room [edge_room $die_width {M3 M5}]
puts [format "pins: %d rf_* and scan data on the %s edge, room for %d; %d others on the north edge, room for %d" \
  [llength $rf_ports] $rf_side $rf_room [llength $top_side_ports] $top_room]
if {[llength $rf_ports] > $rf_room || [llength $top_side_ports] > $top_room} {
  error "an edge is too short for its pins"
}

set_io_pin_constraint -pin_names $rf_ports -region $rf_region
set_io_pin_constraint -pin_names $top_side_ports -region top:*
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2
