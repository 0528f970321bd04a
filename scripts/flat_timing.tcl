# Flat timing of the top with the slices' routed netlists and parasitics in
# place of their timing views. One mode and one corner a session.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set_thread_count $::env(THREADS)
set lib_dir $platform/lib/NLDM
set tag [dict get {slow SS fast FF typical TT} $corner]

foreach path [list $::env(TOP_NETLIST) $::env(TOP_SPEF) {*}$::env(SLICE_NETLISTS) {*}$::env(SLICE_SPEFS)] {
  if {![file exists $path]} {
    error "cannot run: $path is missing"
  }
}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach family {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${family}${vt}_${tag}_nldm_${date}.lib.gz
  }
}
# Every threshold voltage of the sequential cells too: the top's placement
# repair can swap a non-scan flop to SLVT, and without its library such a
# flop's paths go untimed.
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x34.lib

# NETLISTS AND PARASITICS
foreach netlist $::env(SLICE_NETLISTS) {
  read_verilog $netlist
}
read_verilog $::env(TOP_NETLIST)
link_design wcse_top
read_spef $::env(TOP_SPEF)
foreach instance $::env(SLICE_INSTANCES) spef $::env(SLICE_SPEFS) {
  read_spef -path $instance $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# SLACK
set channel [open $report w]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $channel [format "FLAT %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]

# CLOCK AT THE REGISTERS OF EACH LEVEL
# The slices' registers must be clocked within 30 ps of the top's own mean
# arrival. Arrivals are midway between early and late.
proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}
set sums [dict create]
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set instance [get_full_name [$pin instance]]
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set arrival [rising_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  set level top
  foreach slice $::env(SLICE_INSTANCES) {
    if {[string match $slice/* $instance]} {
      set level $slice
    }
  }
  if {![dict exists $sums $level,count]} {
    dict set sums $level,count 0
    dict set sums $level,sum 0.0
  }
  dict incr sums $level,count
  dict set sums $level,sum [expr {[dict get $sums $level,sum] + $arrival}]
}
if {![dict exists $sums top,count]} {
  error "no top register has a clk arrival"
}
set top_mean [expr {[dict get $sums top,sum] / [dict get $sums top,count]}]
puts $channel [format "CLOCK top mean arrival %.1f ps over %d registers" $top_mean [dict get $sums top,count]]
set worst 0.0
foreach slice $::env(SLICE_INSTANCES) {
  if {![dict exists $sums $slice,count]} {
    error "no register of $slice has a clk arrival"
  }
  set mean [expr {[dict get $sums $slice,sum] / [dict get $sums $slice,count]}]
  set offset [expr {$mean - $top_mean}]
  set worst [expr {max($worst, abs($offset))}]
  puts $channel [format "CLOCK %s mean arrival %.1f ps over %d registers, %+.1f ps from the top's" \
    $slice $mean [dict get $sums $slice,count] $offset]
}
puts $channel [format "CLOCK worst level offset %.1f ps (limit 30)" $worst]
puts [format "CLOCK worst level offset %.1f ps (limit 30)" $worst]

close $channel
report_checks -path_delay max -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report

if {$setup < 0 || $hold < 0 || $worst > 30.0} {
  error "FAIL flat timing $mode $corner: setup $setup ps, hold $hold ps, level offset $worst ps"
}
puts "PASS flat timing $mode $corner"
