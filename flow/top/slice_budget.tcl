# SLICE BUDGET VIEWS
# Written from the abstracts until the slice flow gives timing views.
# Every top-side port of a slice is registered inside it with half the period on each side, and its
# rf_ ports get the period less the 370 ps rf_ budget. Scan ports reach the end flops of the chains,
# taken as 50 ps from the pin. Setup and clock-to-output carry the budget. Hold and pin loads are
# nominal, so these views serve setup at placement only.
set half_period 333.35
set rf_inside 296.7
set scan_inside 50.0            ;# first and last flop of a chain, at the pin

proc budget_of {port} {
  if {[string match rf_* $port]} {
    return $::rf_inside
  }
  if {[string match scan_* $port]} {
    return $::scan_inside
  }
  return $::half_period
}

proc write_budget_view {master_name path} {
  set master [[ord::get_db] findMaster $master_name]
  array set width {}
  array set direction {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set base $name
    set bits 0
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      set bits [expr {$index + 1}]
    }
    if {![info exists width($base)] || $bits > $width($base)} {
      set width($base) $bits
    }
    set direction($base) [string tolower [$mterm getIoType]]
  }

  set out [open $path w]
  puts $out "library (${master_name}_budget) \{"
  puts $out "  delay_model : table_lookup ;"
  puts $out "  time_unit : \"1ps\" ;"
  puts $out "  voltage_unit : \"1V\" ;"
  puts $out "  current_unit : \"1mA\" ;"
  puts $out "  capacitive_load_unit (1, ff) ;"
  puts $out "  pulling_resistance_unit : \"1kohm\" ;"
  puts $out "  leakage_power_unit : \"1nW\" ;"
  puts $out "  nom_process : 1 ;"
  puts $out "  nom_voltage : 0.63 ;"
  puts $out "  nom_temperature : 100 ;"
  foreach attribute {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    puts $out "  $attribute : 50 ;"
  }
  foreach attribute {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} {
    puts $out "  $attribute : 20 ;"
  }
  foreach attribute {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} {
    puts $out "  $attribute : 80 ;"
  }
  foreach bits [lsort -unique -integer [lmap base [array names width] {set width($base)}]] {
    if {$bits > 0} {
      puts $out "  type (bus$bits) \{ base_type : array ; data_type : bit ; bit_width : $bits ; bit_from : [expr {$bits - 1}] ; bit_to : 0 ; downto : true ; \}"
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $out "  cell ($master_name) \{"
  puts $out "    area : $area ;"
  puts $out "    is_macro_cell : true ;"
  puts $out "    dont_touch : true ;"
  puts $out "    dont_use : true ;"
  foreach base [lsort [array names width]] {
    if {$width($base) > 0} {
      puts $out "    bus ($base) \{"
      puts $out "      bus_type : bus$width($base) ;"
    } else {
      puts $out "    pin ($base) \{"
    }
    puts $out "      direction : $direction($base) ;"
    if {$base eq "clk"} {
      puts $out "      clock : true ;"
      puts $out "      capacitance : 2.0 ;"
    } elseif {$direction($base) eq "input"} {
      set budget [budget_of $base]
      puts $out "      capacitance : 1.0 ;"
      puts $out "      timing () \{ related_pin : \"clk\" ; timing_type : setup_rising ;"
      puts $out "        rise_constraint (scalar) \{ values (\"$budget\") ; \} fall_constraint (scalar) \{ values (\"$budget\") ; \} \}"
      puts $out "      timing () \{ related_pin : \"clk\" ; timing_type : hold_rising ;"
      puts $out "        rise_constraint (scalar) \{ values (\"10\") ; \} fall_constraint (scalar) \{ values (\"10\") ; \} \}"
    } else {
      set budget [budget_of $base]
      puts $out "      max_capacitance : 60.0 ;"
      puts $out "      timing () \{ related_pin : \"clk\" ; timing_type : rising_edge ;"
      puts $out "        cell_rise (scalar) \{ values (\"$budget\") ; \} cell_fall (scalar) \{ values (\"$budget\") ; \}"
      puts $out "        rise_transition (scalar) \{ values (\"20\") ; \} fall_transition (scalar) \{ values (\"20\") ; \} \}"
    }
    puts $out "    \}"
  }
  puts $out "  \}"
  puts $out "\}"
  close $out
}

foreach view {wcse_slice_w wcse_slice_s} {
  write_budget_view $view $out/$view.budget.lib
}
