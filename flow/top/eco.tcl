set flow_dir [file dirname [file normalize [info script]]]
set out $::env(TOP_OUT)
set reports $out/reports
set_thread_count $::env(TOP_THREADS)

# ECO ON THE ROUTED TOP
# Three steps on the extracted wires: the slices' clock offsets are balanced
# again (below), hold buffers are taken off late paths, and registers that
# capture late paths from the ports or the slices are clocked later.
#
# Hold repair on the extracted wires pads the port and pair paths for the fast
# corner, and the cells sized for setup after it leave much of that padding in
# hand. On the CI build of a6da38d the 911 L2 read-data registers missed setup
# at the slow corner by up to 54.2 ps behind 11 hold buffers, with 46.2 ps of
# hold slack left at the fast corner. This stage takes hold buffers off paths
# that miss setup wherever every path through the buffer keeps the hold margin
# without it, and routes the joined nets again.
source $flow_dir/corners.tcl
read_db $out/5_route.odb
source $flow_dir/wire_rc.tcl
set_dont_use $dont_use_cells
set report $reports/5_eco.corners.rpt
file delete -force $report
proc read_route_parasitics {} {
  upvar #0 out out
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $out/5_route.spef
  }
}
read_constraints_behind_tree read_route_parasitics
puts "ROUTED"
report_corner_slack $report

# Hold slack kept at every corner, in ps, over the 8 ps of uncertainty, for the
# gap between these estimates and the wires routed again.
set hold_margin 10.0
set rounds 12

# A buffer's own delay on its earliest path, rise or fall, whichever is longer.
proc early_delay {input output} {
  set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
  return [expr {max($rise, $fall)}]
}

# The nets of a run of hold buffers joined pin to pin, through the named buffer.
proc chain_nets {name} {
  set nets {}
  foreach direction {A Y} {
    set cell $name
    while 1 {
      set net [get_nets -quiet -of_objects [get_pins $cell/$direction]]
      if {$net eq ""} {
        break
      }
      lappend nets [get_full_name $net]
      set next ""
      foreach pin [get_pins -quiet -of_objects $net] {
        set other [get_full_name [get_cells -of_objects $pin]]
        if {$other ne $cell && [string match hold* $other]} {
          set next $other
        }
      }
      if {$next eq "" || [llength [get_pins -quiet -of_objects $net]] != 2} {
        break
      }
      set cell $next
    }
  }
  return $nets
}

# One buffer of each run a round, so that a path loses one buffer's delay at
# most between two timings.
proc trim_round {margin} {
  set chosen {}
  set busy [dict create]
  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    set output [get_pins -quiet $name/Y]
    set input [get_pins -quiet $name/A]
    if {$output eq "" || $input eq ""} {
      continue
    }
    # Only a buffer that drives one pin, so that its driver takes on one pin's load.
    set output_net [get_nets -quiet -of_objects $output]
    if {$output_net eq "" || [llength [get_pins -quiet -of_objects $output_net]] != 2} {
      continue
    }
    if {[get_property $output slack_max] >= 0} {
      continue
    }
    if {[get_property $output slack_min] - [early_delay $input $output] < $margin} {
      continue
    }
    set nets [chain_nets $name]
    if {[llength [lmap net $nets {if {[dict exists $busy $net]} {set net} else continue}]]} {
      continue
    }
    foreach net $nets {
      dict set busy $net 1
    }
    lappend chosen $name
  }
  return $chosen
}

global_route -start_incremental
set block [ord::get_db_block]

# New cells, whose names match the pattern or are keys of the dict, are
# legalized with every other cell held where it stands.
proc place_new_cells {block pattern {names {}}} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] || [dict exists $names $name]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The named nets lose their wires, so that the incremental router routes them again.
proc unroute_nets {block names} {
  foreach name $names {
    set db_net [$block findNet $name]
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$db_net getWire]
    }
  }
}

# SLICE CLOCK BALANCE ON EXTRACTED WIRES
# The tree stage balances each slice's branch on placement estimates. Routed,
# the branches came out later, the long ones to slices 2 and 3 the most: on
# the CI build of a6da38d the slices' offsets were -9.5 to -3.8 ps at SS when
# the tree was built, +4.8 to +28.4 ps on the extracted wires, and +8.9 to
# +33.0 ps in flat timing, against 30. While the middle of the offsets lies
# more than half a delay buffer after the top's mean, a delay buffer goes
# ahead of the top's own tree. New cells are placed with every other cell
# held where it stands.
source $flow_dir/slice_clock.tcl
set slice_clock_terms [slice_clock_terms $block]
set insertion [slice_insertions $slice_clock_terms $corners]
set port_net [[$block findBTerm clk] getNet]
# The port also drives each slice's branch, whose cells are named after the slice.
set branch_pattern "^([join [lmap term $slice_clock_terms {[$term getInst] getName}] |])_clk"
set delay_master BUFx4f_ASAP7_75t_L
set top_delays 0
for {set round 0} {$round < 4} {incr round} {
  set offsets [slice_clock_offsets $slice_clock_terms $insertion slow]
  set middle [expr {([tcl::mathfunc::max {*}$offsets] + [tcl::mathfunc::min {*}$offsets]) / 2}]
  puts [format "SLICE CLOCK slow: offsets %s ps, middle %.1f ps" [lmap offset $offsets {format %.1f $offset}] $middle]
  if {$round > 0} {
    set step [expr {$last_middle - $middle}]
    if {$middle < $step / 2} {
      break
    }
  } elseif {$middle < 10.0} {
    break
  }
  set top_loads {}
  foreach term [$port_net getITerms] {
    set name [[$term getInst] getName]
    if {![regexp $branch_pattern $name]} {
      lappend top_loads [get_pins $name/[[$term getMTerm] getName]]
    }
  }
  insert_buffer -buffer_cell $delay_master -load_pins $top_loads \
    -buffer_name eco_clkdelay_$top_delays -net_name eco_clkdelay_$top_delays
  incr top_delays
  set last_middle $middle
}
if {$top_delays > 0} {
  place_new_cells $block eco_clkdelay_*
  # The delay buffers' own nets are new and unrouted; the port's net is routed again.
  if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }
  foreach corner $corners {
    slice_clock_offsets $slice_clock_terms $insertion $corner
  }
}
puts "SLICE CLOCK: $top_delays delay buffers ahead of the top's tree"

# HOLD BUFFERS TAKEN OFF
set removed 0
set touched_pins {}
set worst [worst_slack -max]
set total [total_negative_slack -max]
for {set round 1} {$round <= $rounds} {incr round} {
  set chosen [trim_round $hold_margin]
  if {![llength $chosen]} {
    break
  }
  set pins {}
  foreach name $chosen {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]]] {
      if {[get_full_name [get_cells -of_objects $pin]] ne $name} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  # A round that worsens the worst setup slack or gains nothing in total is taken back.
  begin_trial
  remove_buffers $chosen
  set new_worst [worst_slack -max]
  set new_total [total_negative_slack -max]
  puts [format "ECO round %d: %d hold buffers, setup %.1f ps (total %.1f ns), hold %.1f ps" $round \
    [llength $chosen] $new_worst [expr {$new_total / 1000.0}] [worst_slack -min]]
  if {$new_worst < $worst - 2.0 || $new_total <= $total} {
    end_trial -undo
    puts "ECO round $round taken back"
    break
  }
  end_trial -keep
  set worst $new_worst
  set total $new_total
  incr removed [llength $chosen]
  lappend touched_pins {*}$pins
}
puts "ECO: $removed hold buffers taken off"

# USEFUL SKEW
# Registers that capture from the ports or the slices lose the clock tree's
# OCV on some 550 ps of insertion, since the port delays count from the mean
# clock arrival, and most of them launch paths with slack in hand. A register
# that misses setup, whose launched paths keep the setup margin after one
# delay buffer at SS and whose functional inputs keep the hold margin after
# one at FF, is moved behind a delay buffer on its own leaf net. A round that
# worsens the worst setup slack or gains no total slack is taken back. The scan
# input counts among the inputs that must keep the hold margin: in trial B of
# the seventh route, the W data registers moved so missed hold at their scan
# inputs by up to 20.4 ps at SS and 12.2 ps at FF, and the hold repair below
# took both its rounds back for the setup slack that they cost.
set skew_master BUFx4f_ASAP7_75t_L
set skew_delay 30.0
set skew_fast_delay 20.0
set skew_margin 10.0
proc skew_groups {delay fast_delay setup_margin hold_margin} {
  set groups [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set inst [[$path_end pin] instance]
    if {![get_property $inst is_sequential] || [get_property $inst is_clock_gate] || [get_property $inst is_macro]} {
      continue
    }
    set name [get_full_name $inst]
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    set launched [lmap pin [get_pins -of_objects $inst -filter "direction == output"] {get_property $pin slack_max}]
    set held [lmap pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_name $pin] in {CLK SE}} continue
      get_property $pin slack_min
    }]
    if {[tcl::mathfunc::min {*}$launched] < $delay + $setup_margin || [tcl::mathfunc::min {*}$held] < $fast_delay + $hold_margin} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
  return $groups
}
set skew_buffers 0
set skew_nets {}
set worst [worst_slack -max]
set total [total_negative_slack -max]
for {set round 1} {$round <= 3} {incr round} {
  set groups [skew_groups $skew_delay $skew_fast_delay $skew_margin $hold_margin]
  if {![dict size $groups]} {
    break
  }
  begin_trial
  dict for {net pins} $groups {
    set name eco_skew_$skew_buffers
    insert_buffer -buffer_cell $skew_master -load_pins $pins -buffer_name $name -net_name $name
    incr skew_buffers
  }
  set new_worst [worst_slack -max]
  set new_total [total_negative_slack -max]
  set new_hold [worst_slack -min]
  puts [format "USEFUL SKEW round %d: %d delay buffers, setup %.1f ps (total %.1f ns), hold %.1f ps" $round \
    [dict size $groups] $new_worst [expr {$new_total / 1000.0}] $new_hold]
  if {$new_worst < $worst || $new_total <= $total} {
    end_trial -undo
    incr skew_buffers -[dict size $groups]
    puts "USEFUL SKEW round $round taken back"
    break
  }
  end_trial -keep
  lappend skew_nets {*}[dict keys $groups]
  set worst $new_worst
  set total $new_total
}
set skew_nets [lsort -unique $skew_nets]
if {$skew_buffers > 0} {
  place_new_cells $block eco_skew_*
  unroute_nets $block $skew_nets
}
puts "USEFUL SKEW: $skew_buffers delay buffers on [llength $skew_nets] leaf nets"

# SCAN CONTROL SLEWS
# The constraints hold scan_en and scan_mode constant in every mode, so the
# timer gives their trees no slews and no repair sees them, while the slew
# limit holds with the ports free. On the CI build of 3b69115, with the ports
# free, 368 pins were over 290 ps at SS (worst 373.8 ps, limit 320), all
# behind 13 BUFx2 that drive 18 to 38 scan-enable pins each. With the ports
# free here, each buffer or inverter of the two trees that drives a pin over
# the target is sized up one step, in up to four rounds, since a larger cell
# loads the net above it. The cells are then legalized with the rest held, and
# their nets routed again.
set scan_slew_target 290.0
set scan_ladders {BUF {x2 x3 x4f x6f x12f} INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}}
proc scan_tree_drivers {target} {
  set over [dict create]
  set nets [get_nets -of_objects [get_ports {scan_en scan_mode}]]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set worst 0.0
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$worst > $target && $driver ne ""} {
        dict set over [get_full_name [get_cells -of_objects $driver]] $worst
      }
    }
    set nets $next
  }
  return $over
}
# Sizes up, with the scan ports free, each driver of the two trees that drives a
# pin over the target, in up to four rounds; returns the sized cells as a dict.
proc size_scan_trees {label} {
  global scan_slew_target scan_ladders
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set scan_sized [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    set over [scan_tree_drivers $scan_slew_target]
    set sized 0
    dict for {name slew} $over {
      set master [get_property [get_cells $name] ref_name]
      if {![regexp {^(BUF|INV)(x[0-9]+f?)(_ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} {
        puts "$label round $round: $name ($master) drives [format %.1f $slew] ps and is no buffer to size"
        continue
      }
      set ladder [dict get $scan_ladders $kind]
      set step [lsearch $ladder $size]
      set bigger ""
      if {$step >= 0 && $step < [llength $ladder] - 1} {
        set bigger $kind[lindex $ladder [expr {$step + 1}]]$suffix
      }
      if {$bigger eq "" || [get_lib_cells -quiet */$bigger] eq ""} {
        puts "$label round $round: $name ($master) drives [format %.1f $slew] ps with no larger cell of its kind"
        continue
      }
      replace_cell [get_cells $name] [get_lib_cells */$bigger]
      dict set scan_sized $name 1
      incr sized
    }
    puts "$label round $round: [dict size $over] drivers over [format %.0f $scan_slew_target] ps, $sized sized up"
    if {!$sized} {
      break
    }
  }
  # A last round that sized nothing has walked the trees as they stand.
  if {$sized} {
    set over [scan_tree_drivers $scan_slew_target]
  }
  set scan_over $over
  set scan_worst 0.0
  foreach pin [get_pins -hierarchical */SE -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $scan_worst} {
      set scan_worst $slew
    }
  }
  puts [format "%s: %d drivers sized up, %d still over %.0f ps; worst scan-enable pin %.1f ps" \
    $label [dict size $scan_sized] [dict size $scan_over] $scan_slew_target $scan_worst]
  # Back to the functional mode's constants, as its constraints set them.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  return $scan_sized
}

# The nets of the named cells.
proc nets_of_cells {names} {
  set nets {}
  foreach name $names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend nets [get_full_name $net]
      }
    }
  }
  return [lsort -unique $nets]
}

set scan_sized [size_scan_trees "SCAN SLEW"]
if {[dict size $scan_sized]} {
  place_new_cells $block "" $scan_sized
  unroute_nets $block [nets_of_cells [dict keys $scan_sized]]
}

# Each joined net is routed again from its driver.
set nets [dict create]
foreach pin_name [lsort -unique $touched_pins] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set nets [get_full_name $net] 1
  }
}
unroute_nets $block [dict keys $nets]
puts "ECO: [dict size $nets] nets routed again"
global_route -end_incremental
puts "overflow left: [grt::crowded]"
# Detailed routing of what the incremental router left unrouted, with the
# finishing step for any violations left.
proc route_eco {stage} {
  upvar #0 reports reports
  detailed_route -output_drc $reports/5_eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  finish_violations $stage
}
route_eco eco

# EXTRACTED AGAIN
proc extract_for_corners {} {
  upvar #0 platform platform out out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/5_eco.spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $out/5_eco.spef
  }
}
extract_for_corners
puts "ECO ROUTED"
report_corner_slack $report

# HOLD MENDED
# The estimates above miss a buffer's effect on its neighbours' slews, so a
# few ends can fall short of hold on the extracted wires; only those are padded.
if {[worst_slack -min] < 0} {
  unset_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
  repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -hold_margin 6 \
    -hold_args {-hold_missed_only} -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
  set_dont_use [get_lib_cells */HB*_ASAP7_75t_*]
  extract_for_corners
  puts "HOLD MENDED"
  report_corner_slack $report
}

# SCAN CONTROL SLEWS ON THE EXTRACTED WIRES
# The sizing above reads the routing stage's wires, and nets that this stage
# routes again can come out longer: in trial H of the seventh route a
# scan-enable net of nine pins over 100 um read under 290 ps there and 434.7 ps
# at SS in the final report. Each driver still over the target on the extracted
# wires is sized up, its nets routed again and the layout extracted again, in
# up to two passes.
for {set pass 1} {$pass <= 2} {incr pass} {
  set late_sized [size_scan_trees "SCAN SLEW EXTRACTED $pass"]
  if {![dict size $late_sized]} {
    break
  }
  global_route -start_incremental
  place_new_cells $block "" $late_sized
  unroute_nets $block [nets_of_cells [dict keys $late_sized]]
  global_route -end_incremental
  route_eco "eco scan $pass"
  extract_for_corners
  puts "SCAN SLEW ROUTED $pass"
  report_corner_slack $report
}

write_db $out/5_eco.odb
