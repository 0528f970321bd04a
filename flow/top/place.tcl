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

# SCAN FLOPS
# The swap makes each flop anew, so the constraints are read after it, or the
# exceptions on flops would be lost with the old instances.
source $flow_dir/scan_swap.tcl
read_sdc $::env(TOP_SDC)

# GLOBAL PLACEMENT
# Cells fill about a tenth of the rows. A low target spreads the merge FIFO and the clamps
# instead of piling them against the slice edges, and routability aims at 85 % of the tracks
# so that cells swell early where the buses crowd the band.
set seed [expr {[info exists ::env(TOP_SEED)] ? $::env(TOP_SEED) : 1}]
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.85 -density 0.3 -random_seed $seed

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
