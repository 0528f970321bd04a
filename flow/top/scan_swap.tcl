# SCAN SWAP
# Every flop of the top becomes the SDFH of the same drive and Vt, except the
# isolation flops, which must keep the clamps closed through a shift, and the
# reset synchronizers, whose asynchronous clear has no scan twin. SE goes to
# scan_en; SI stays open until the chains are stitched by placement.
set block [ord::get_db_block]
set db [ord::get_db]
set unscanned_patterns {u_power.clamp_enable* u_power.slice_reset_hold* slice_rst_n_q* u_clk_reset.* u_reg_reset.*}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  set inst_name [$inst getName]
  set excluded 0
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $inst_name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set pin_nets {}
    foreach pin {D CLK QN} {
      lappend pin_nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
    foreach {pin net} $pin_nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {![string match ICG* $name] && ![string match SDFH* $name]} {
    error "$inst_name ($name) has no scan flop to swap to"
  }
}
puts "scan swap: $swapped flops to SDFH, $kept isolation and reset flops left out"
