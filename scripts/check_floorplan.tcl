# LEVEL=wcse_slice_w openroad -no_init -exit scripts/check_floorplan.tcl, from the project's root.
# Optional: DEF (default build/LEVEL/place.def), PLATFORM_DIR, SRAM_HALO_UM, and SLICE_LEFS at the top.

set failures 0
set passes 0
proc report {ok item detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS $item: $detail"
  } else {
    incr failures
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global failures passes level
  puts "$level: $passes passed, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# Runs one check; a check that stops with an error fails.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report 0 $item "could not run: $message"
  }
}

# INPUTS
if {![info exists ::env(LEVEL)]} {
  set level check_floorplan
  report 0 inputs "LEVEL is not set"
  finish
}
set level $::env(LEVEL)
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/$level/place.def"}]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  set platform /opt/orfs/flow/platforms/asap7
}
set limits_file signoff/$level.limits.toml

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram7_256x34.lef
if {$level eq "wcse_top"} {
  if {[info exists ::env(SLICE_LEFS)]} {
    lappend lef_files {*}$::env(SLICE_LEFS)
  } else {
    foreach slice {wcse_slice_w wcse_slice_s} {
      lappend lef_files build/$slice/$slice.lef
    }
  }
}
foreach file [concat $lef_files [list $def_file $limits_file]] {
  if {![file readable $file]} {
    report 0 inputs "cannot read $file"
    finish
  }
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc box_area {box} {
  expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}
proc is_sram {master} {
  string match fakeram7_* [$master getName]
}
proc is_slice {master} {
  string match wcse_slice_* [$master getName]
}
proc is_tap {master} {
  expr {[$master getType] eq "CORE_WELLTAP"}
}

# UTILIZATION
# As the outline is derived: standard cells, taps included, and SRAMs over
# the core area. This is also sign-off's utilisation figure.
check utilization {
  set core [$block getCoreArea]
  set core_area [box_area $core]
  set cell_area 0.0
  set sram_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_sram $master]} {
      set sram_area [expr {$sram_area + [box_area [$inst getBBox]]}]
    } elseif {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
  set detail [format "%.1f%% = (cells and taps %.0f um2 + SRAMs %.0f um2) / core %.0f um2" \
    $utilization $cell_area $sram_area $core_area]
  if {$level eq "wcse_top"} {
    puts "INFO utilization: $detail; the top has no utilization target"
  } else {
    report [expr {abs($utilization - 63.0) <= 3.0}] utilization "$detail, target 63% +- 3%"
  }
}

# SRAM KEEP-OUTS
# The halo is the instance's HALO in the DEF, else SRAM_HALO_UM, the flow's setting.
check keepout {
  set halo_setting [expr {[info exists ::env(SRAM_HALO_UM)] ? $::env(SRAM_HALO_UM) : ""}]
  set srams {}
  foreach inst [$block getInsts] {
    if {[is_sram [$inst getMaster]]} {
      lappend srams $inst
    }
  }
  set intruders {}
  set unknown {}
  foreach sram $srams {
    set box [$sram getBBox]
    set halo [$sram getHalo]
    if {$halo ne "NULL"} {
      set left [$halo xMin]
      set bottom [$halo yMin]
      set right [$halo xMax]
      set top [$halo yMax]
    } elseif {$halo_setting ne ""} {
      set left [expr {round($halo_setting * $dbu)}]
      lassign [list $left $left $left] bottom right top
    } else {
      lappend unknown [$sram getName]
      continue
    }
    set x1 [expr {[$box xMin] - $left}]
    set y1 [expr {[$box yMin] - $bottom}]
    set x2 [expr {[$box xMax] + $right}]
    set y2 [expr {[$box yMax] + $top}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_tap $master] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
        lappend intruders "[$inst getName] at [$sram getName]"
      }
    }
  }
  if {[llength $unknown]} {
    report 0 keepout "no halo in the DEF and no SRAM_HALO_UM for [llength $unknown] SRAMs, such as [lindex $unknown 0]"
  } elseif {![llength $srams]} {
    report 0 keepout "no SRAM in the layout"
  } else {
    report [expr {![llength $intruders]}] keepout \
      "[llength $srams] SRAMs, [llength $intruders] standard cells inside a halo[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"
  }
}

# PIN SIDES
# Each edge of the die outline gets a side: west, east, south or north on the
# bounding box, and notch_west or notch_south for the inner edges of an L,
# which are the notch's west and south sides.
proc die_outline {def_file} {
  set channel [open $def_file]
  set points {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> text]} {
      foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text] {
        lappend points [list $x $y]
      }
      break
    }
  }
  close $channel
  if {[llength $points] == 2} {
    lassign $points low high
    set points [list $low [list [lindex $high 0] [lindex $low 1]] $high [list [lindex $low 0] [lindex $high 1]]]
  }
  if {[llength $points] < 4} {
    error "no DIEAREA in $def_file"
  }
  return $points
}

set outline [die_outline $def_file]
set xs [lmap point $outline {lindex $point 0}]
set ys [lmap point $outline {lindex $point 1}]
set die_x1 [tcl::mathfunc::min {*}$xs]
set die_x2 [tcl::mathfunc::max {*}$xs]
set die_y1 [tcl::mathfunc::min {*}$ys]
set die_y2 [tcl::mathfunc::max {*}$ys]
set edges {}
foreach start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
  lassign $start xa ya
  lassign $end xb yb
  if {$xa == $xb} {
    set side [expr {$xa == $die_x1 ? "west" : ($xa == $die_x2 ? "east" : "notch_west")}]
    lappend edges [list $side $xa [expr {min($ya, $yb)}] $xa [expr {max($ya, $yb)}]]
  } elseif {$ya == $yb} {
    set side [expr {$ya == $die_y1 ? "south" : ($ya == $die_y2 ? "north" : "notch_south")}]
    lappend edges [list $side [expr {min($xa, $xb)}] $ya [expr {max($xa, $xb)}] $ya]
  } else {
    error "die outline has a slanted edge"
  }
}

# The side whose edge the pin touches, or "inside"
# Pins on the notch's edges may stop up to 0.1 um short of them, since the router
# keeps its spacing to the notch as to an obstruction.
proc pin_side {term} {
  set box [$term getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set notch_gap [ord::microns_to_dbu 0.1]
  foreach edge $::edges {
    lassign $edge side ex1 ey1 ex2 ey2
    set gap [expr {[string match notch_* $side] ? $notch_gap : 0}]
    if {$ex1 == $ex2} {
      set near [expr {abs($x1 - $ex1) <= $gap || abs($x2 - $ex1) <= $gap}]
      if {$near && $y1 >= $ey1 && $y2 <= $ey2} {
        return $side
      }
    } else {
      set near [expr {abs($y1 - $ey1) <= $gap || abs($y2 - $ey1) <= $gap}]
      if {$near && $x1 >= $ex1 && $x2 <= $ex2} {
        return $side
      }
    }
  }
  return inside
}

if {$level eq "wcse_top"} {
  set pin_rules {
    {rf0_* west} {rf1_* west} {rf2_* south} {rf3_* south}
    {l2_* east} {disp_req_[a-v]* notch_west} {disp_rsp_* notch_west} {disp_req_wave* notch_south}
    {csr_* notch_south}
  }
} else {
  set rf_side [expr {$level eq "wcse_slice_w" ? "west" : "south"}]
  set pin_rules [list [list rf_* $rf_side] {cmd_* north} {drain_* north} {fill_* north}]
}

set signal_terms {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend signal_terms $term
  }
}
set ruled {}
foreach rule $pin_rules {
  lassign $rule pattern wanted
  check "pins $pattern" {
    set count 0
    set wrong {}
    foreach term $signal_terms {
      if {![string match $pattern [$term getName]]} {
        continue
      }
      incr count
      dict set ruled [$term getName] 1
      set side [pin_side $term]
      if {$side ne $wanted} {
        lappend wrong "[$term getName] ($side)"
      }
    }
    if {!$count} {
      report 0 "pins $pattern" "no such pin"
    } else {
      report [expr {![llength $wrong]}] "pins $pattern" \
        "$count pins, [llength $wrong] not on the $wanted edge[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]"
    }
  }
}
check "pins other" {
  set count 0
  set inside {}
  foreach term $signal_terms {
    if {[dict exists $ruled [$term getName]]} {
      continue
    }
    incr count
    if {[pin_side $term] eq "inside"} {
      lappend inside [$term getName]
    }
  }
  report [expr {![llength $inside]}] "pins other" \
    "$count pins, [llength $inside] off the die edge[expr {[llength $inside] ? ", such as [lindex $inside 0]" : ""}]"
}

# MACRO ORIENTATION
# SRAMs are mirrored at most, never turned by 90 degrees. At the top, slice 0
# is mirrored about x so that its top-side pins face the central band.
check "sram orientation" {
  set count 0
  set wrong {}
  foreach inst [$block getInsts] {
    if {[is_sram [$inst getMaster]]} {
      incr count
      if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend wrong "[$inst getName] ([$inst getOrient])"
      }
    }
  }
  report [expr {$count && ![llength $wrong]}] "sram orientation" \
    "$count SRAMs, [llength $wrong] turned[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]"
}
if {$level eq "wcse_top"} {
  check "slice orientation" {
    set found {}
    set wrong {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![is_slice $master]} {
        continue
      }
      if {![regexp {(\d+)$} [$inst getName] -> index]} {
        error "slice instance [$inst getName] has no index"
      }
      lappend found $index
      set view [expr {$index < 2 ? "wcse_slice_w" : "wcse_slice_s"}]
      set orient [expr {$index == 0 ? "MX" : "R0"}]
      if {[$master getName] ne $view || [$inst getOrient] ne $orient} {
        lappend wrong "[$inst getName] is [$master getName] [$inst getOrient], not $view $orient"
      }
    }
    report [expr {[lsort $found] eq {0 1 2 3} && ![llength $wrong]}] "slice orientation" \
      "slices [lsort $found][expr {[llength $wrong] ? ", [join $wrong {, }]" : ", slice 0 MX, slices 1 to 3 R0"}]"
  }
}

# SCAN CHAINS
# Flops that stay out of the chains at the top: the reset synchronizers (no
# scan flop has an asynchronous reset) and the clamp-enable and slice-reset
# flops, which a shifted pattern must never set.
set unscanned_patterns {}
set isolation_patterns {}
if {$level eq "wcse_top"} {
  set isolation_patterns {u_power.clamp_enable* u_power.slice_reset_hold* g_slice_reset*}
  set unscanned_patterns [concat {u_clk_reset.* u_reg_reset.*} $isolation_patterns]
}
proc is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}
proc is_scan_flop {master} {
  regexp {^SDF} [$master getName]
}
set flops {}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  lappend flops $inst
  if {[is_scan_flop $master]} {
    lappend scan_flops $inst
  } else {
    set allowed 0
    foreach pattern $unscanned_patterns {
      if {[string match $pattern [$inst getName]]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend plain_flops [$inst getName]
    }
  }
}
report [expr {[llength $flops] && ![llength $plain_flops]}] "scan flops" \
  "[llength $scan_flops] of [llength $flops] flops are scan flops, [llength $plain_flops] others not allowed[expr {[llength $plain_flops] ? ", such as [lindex $plain_flops 0]" : ""}]"

foreach pattern $isolation_patterns {
  check "unscanned $pattern" {
    set found 0
    set scanned {}
    foreach inst $flops {
      if {[string match $pattern [$inst getName]]} {
        incr found
        if {[is_scan_flop [$inst getMaster]]} {
          lappend scanned [$inst getName]
        }
      }
    }
    report [expr {$found > 0 && ![llength $scanned]}] "unscanned $pattern" \
      "$found flops, [llength $scanned] of them scan flops[expr {[llength $scanned] ? ", such as [lindex $scanned 0]" : ""}]; all must be plain flops"
  }
}

# What drives a net, back through buffers, inverters and delay cells (and the
# top's clamps, on their input from a slice): {port NAME}, {flop INST},
# {slice INST PIN}, {cell INST} or {open}.
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return open
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return open
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[is_scan_flop $master]} {
      return [list flop $inst]
    } elseif {[is_slice $master]} {
      return [list slice $inst [[$driver getMTerm] getName]]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^AND2} $name]} {
      set found [list cell $inst]
      foreach pin {A B} {
        set input [source_of [[$inst findITerm $pin] getNet]]
        if {[lindex $input 0] eq "slice"} {
          set found $input
        }
      }
      return $found
    } else {
      return [list cell $inst]
    }
  }
  return open
}

proc source_key {source} {
  switch [lindex $source 0] {
    port {return "port [lindex $source 1]"}
    flop {return "flop [[lindex $source 1] getName]"}
    slice {return "slice [[lindex $source 1] getName] [lindex $source 2]"}
    cell {return "cell [[lindex $source 1] getName]"}
    default {return open}
  }
}

# The clock port behind a flop, back through the tree's buffers and inverters
# and through clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $name]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  return unknown
}

check "scan enable" {
  set wrong {}
  foreach inst $scan_flops {
    set source [source_of [[$inst findITerm SE] getNet]]
    if {$source ne {port scan_en}} {
      lappend wrong "[$inst getName] from [source_key $source]"
    }
  }
  report [expr {![llength $wrong]}] "scan enable" \
    "[llength $wrong] of [llength $scan_flops] scan flops have SE off scan_en[expr {[llength $wrong] ? ", such as [lindex $wrong 0]" : ""}]"
}

# Each link of a chain, from what drives an SI pin, a slice's scan_in pin or
# a scan_out port to that load
set next {}
set open_inputs {}
foreach inst $scan_flops {
  set key [source_key [source_of [[$inst findITerm SI] getNet]]]
  if {[string match {[co]*} $key]} {
    lappend open_inputs "[$inst getName]/SI from $key"
  }
  dict lappend next $key [list flop $inst]
}
foreach inst [$block getInsts] {
  if {![is_slice [$inst getMaster]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      dict lappend next [source_key [source_of [$iterm getNet]]] [list slice $inst $bit]
    }
  }
}
set scan_in_terms {}
foreach term $signal_terms {
  if {[regexp {^scan_out\[\d+\]$} [$term getName]]} {
    dict lappend next [source_key [source_of [$term getNet]]] [list port [$term getName]]
  }
  if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} {
    lappend scan_in_terms [list $bit [$term getName]]
  }
}
report [expr {![llength $open_inputs]}] "scan inputs" \
  "[llength $open_inputs] SI pins driven by no chain[expr {[llength $open_inputs] ? ", such as [lindex $open_inputs 0]" : ""}]"

set on_chain {}
set chain_count 0
foreach entry [lsort -integer -index 0 $scan_in_terms] {
  lassign $entry bit port
  check "scan chain $bit" {
    set key "port $port"
    set length 0
    set slices {}
    set clocks {}
    set last ""
    set end ""
    set problem ""
    while {$problem eq "" && $end eq ""} {
      set loads [expr {[dict exists $next $key] ? [dict get $next $key] : {}}]
      if {[llength $loads] != 1} {
        set problem "[llength $loads] scan loads after $key"
        break
      }
      lassign [lindex $loads 0] kind object slice_bit
      switch $kind {
        port {
          set end $object
        }
        flop {
          set last [$object getName]
          if {[dict exists $on_chain $last]} {
            set problem "$last is reached twice"
          }
          dict set on_chain $last $bit
          dict set clocks [clock_root $object] 1
          incr length
          set key "flop $last"
        }
        slice {
          lappend slices "[$object getName] chain $slice_bit"
          set key "slice [$object getName] scan_out\[$slice_bit\]"
        }
      }
    }
    if {$problem eq "" && $end ne "scan_out\[$bit\]"} {
      set problem "ends at $end"
    }
    if {$problem eq "" && !$length && ![llength $slices]} {
      set problem "holds no flop"
    }
    if {$problem eq "" && ([dict size $clocks] > 1 || [dict exists $clocks unknown])} {
      set problem "flops on more than one clock or on none: [dict keys $clocks]"
    }
    if {$problem eq "" && [string match *first_stage* $last]} {
      set problem "ends on a synchronizer's first stage, $last"
    }
    if {$problem eq ""} {
      incr chain_count
      report 1 "scan chain $bit" "$length flops[expr {$length ? " on [dict keys $clocks]" : ""}][expr {[llength $slices] ? ", [join $slices {, }]" : ""}], to $end"
    } else {
      report 0 "scan chain $bit" $problem
    }
  }
}
set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
report [expr {[llength $scan_in_terms] && $chain_count == [llength $scan_in_terms] && !$off_chain}] "scan chains" \
  "$chain_count of [llength $scan_in_terms] chains traced from scan_in to scan_out, $off_chain scan flops on no chain"

# ROUTING LAYERS
# The top layer is the specification's, from the level's limits.
check "routing layers" {
  set channel [open $limits_file]
  set text [read $channel]
  close $channel
  if {![regexp {\[routing\][^\[]*?top_layer\s*=\s*"(\w+)"} $text -> top_layer]} {
    error "no routing top_layer in $limits_file"
  }
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set above {}
  foreach term $signal_terms {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend above "[$term getName] on [$layer getName]"
        }
      }
    }
  }
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "net [$net getName] on [$layer getName]"
        break
      }
    }
  }
  report [expr {![llength $above]}] "routing layers" \
    "[llength $signal_terms] pins and $wired routed nets, [llength $above] above $top_layer[expr {[llength $above] ? ", such as [lindex $above 0]" : ""}]"
}

# CHANNELS BETWEEN SLICES
# Slices side by side in one row leave channels of 10 um or less.
if {$level eq "wcse_top"} {
  check "slice channels" {
    set boxes {}
    foreach inst [$block getInsts] {
      if {[is_slice [$inst getMaster]]} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set boxes [lsort -integer -index 1 $boxes]
    set channels {}
    set wide {}
    foreach first $boxes {
      lassign $first name_a ax1 ay1 ax2 ay2
      set next ""
      foreach second $boxes {
        lassign $second name_b bx1 by1 bx2 by2
        if {$bx1 >= $ax2 && $by1 < $ay2 && $by2 > $ay1 && ($next eq "" || $bx1 < [lindex $next 1])} {
          set next $second
        }
      }
      if {$next ne ""} {
        set gap [um [expr {[lindex $next 1] - $ax2}]]
        lappend channels [format "%s to %s %.2f um" $name_a [lindex $next 0] $gap]
        if {$gap > 10.0} {
          lappend wide [lindex $channels end]
        }
      }
    }
    report [expr {[llength $channels] && ![llength $wide]}] "slice channels" \
      "[join $channels {, }][expr {[llength $wide] ? "; over 10 um: [join $wide {, }]" : ""}]"
  }
}

finish
