# SLICE CLOCK OFFSETS
# A slice clocks its registers some 300 ps after its clock pin: the mean
# arrival in the report of its timing view for each corner. A slice's offset
# is its pin's arrival plus that insertion, less the top's own mean arrival,
# so that a positive offset is a slice clocked after the top.

# Clock pins of the slices: the hardened blocks that are not SRAMs.
proc slice_clock_terms {block} {
  set terms {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram7_* [$master getName]]} {
      lappend terms [$inst findITerm clk]
    }
  }
  return $terms
}

proc slice_insertion {view corner} {
  set path [file join [file dirname $view] reports views_$corner.rpt]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp "$corner: mean clock arrival (\[-0-9.\]+) ps" $text -> value]} {
    error "no mean clock arrival in $path"
  }
  return $value
}

# Each slice instance's insertion at every corner, from the view that its master names.
proc slice_insertions {slice_terms corners} {
  set insertion [dict create]
  foreach term $slice_terms {
    set master_name [[[$term getInst] getMaster] getName]
    set view [lsearch -inline $::env(TOP_SLICE_LIBS) *$master_name*]
    foreach corner $corners {
      dict set insertion [$term getInst] $corner [slice_insertion $view $corner]
    }
  }
  return $insertion
}

# Rising clk edge at a pin, midway between early and late
proc clock_pin_arrival {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin_name at the $corner corner"
  }
  expr {($early + $late) / 2}
}

# Offsets on the parasitics at hand.
proc slice_clock_offsets {slice_terms insertion corner} {
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  set arrivals {}
  foreach term $slice_terms {
    set inst [$term getInst]
    set arrival [clock_pin_arrival [$inst getName]/clk $corner]
    lappend arrivals [format %.1f $arrival]
    lappend offsets [expr {$arrival + [dict get $insertion $inst $corner] - $mean}]
  }
  puts [format "  %s: top mean arrival %.1f ps, slice pins %s ps" $corner $mean $arrivals]
  return $offsets
}
