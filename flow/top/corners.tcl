# LIBERTY, SLOW AND FAST CORNERS
# Setup is repaired at the slow corner and hold at both. The SRAMs have one
# view for every corner, and each slice has a view written for each corner in
# a session of its own.
set platform $::env(TOP_PLATFORM)
set lib_dir $platform/lib/NLDM
set corners {slow fast}
define_corners {*}$corners

foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach family {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}${vt}_${tag}_nldm_${date}.lib.gz
    }
  }
  # Every threshold voltage of the sequential cells, as at placement: repair there swaps
  # non-scan flops to SLVT, and without their library their paths went untimed.
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }

  # The SRAM views are in ns and pF, so they come after a cell library has set ps and fF.
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $lib_dir/fakeram7_256x34.lib

  foreach slow_view $::env(TOP_SLICE_LIBS) {
    read_liberty -corner $corner [string map [list _slow.lib _$corner.lib] $slow_view]
  }
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFFL* DHLx* DLLx* FAx1*}
set row_height 0.270

# BEHIND THE CLOCK TREE
# The port delays count from the mean clock arrival at the registers, which
# the constraints find only once the tree is timed. The SRAMs ask 50 ps of
# hold themselves, so their clock pins get 10 ps over the 8 ps uncertainty
# for the gap between estimated and extracted wires.
proc read_constraints_behind_tree {estimate} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  uplevel #0 $estimate
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "name == clk"]
  set_clock_uncertainty -hold 18 $sram_clocks
}

proc report_corner_slack {file} {
  foreach scene [sta::scenes] {
    foreach side {max min} check {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      set line [format "%-8s %-5s worst %8.1f tns %10.1f" [$scene name] $check $worst $total]
      puts $line
      set channel [open $file a]
      puts $channel $line
      close $channel
    }
  }
}

proc repair_hold {margin} {
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
  repair_timing -hold -hold_margin $margin
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
}

# ROUTER VIOLATIONS LEFT
# Detailed routing can end with violations where repair buffers crowd a slice's
# pins: trial 9 of the sixth route left 53 in the first rows above slice 2's
# top-side pins (design review F29), and extraction then refused the layout.
# The router's finishing step mends the markers left on the routed design; on
# that layout it mended 2 of the 53 (trial A of the seventh route), and the
# cure for that band is the repairs' setting in place.tcl. It stays for the
# last few violations that a routing run may leave.
proc finish_violations {stage} {
  set left [drt::detailed_route_num_drvs]
  if {$left > 0} {
    set mended [finish_route -verbose]
    puts "ROUTER VIOLATIONS $stage: $left left by detailed routing, $mended after finish_route"
  } else {
    puts "ROUTER VIOLATIONS $stage: none"
  }
}
