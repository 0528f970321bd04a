# SCAN SWAP
# Every flop becomes the SDFH of the same drive and Vt; SE goes to scan_en,
# SI stays open until the chains are stitched by placement. SDFH stores the
# same value on QN as DFFHQN, so the function is unchanged. swapMaster refuses
# masters with more pins, so each flop is made anew under its own name.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# A level may leave flops out by name in unscanned_patterns.
if {![info exists unscanned_patterns]} {
  set unscanned_patterns {}
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$master getName]
  set excluded 0
  foreach pattern $unscanned_patterns {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set inst_name [$inst getName]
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
    # No scan flop has an asynchronous reset, and other kinds have no twin
    error "[$inst getName] ($name) has no scan flop to swap to"
  }
}
puts "scan swap: $swapped flops to SDFH, $kept left out by name"
