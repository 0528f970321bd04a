# STAGING SRAMS
# SRAMs that share their write data (the two halves of one lane group) are
# stacked in one column, so that the write-data flops and the landing flops
# of both sit in the channel beside their pins. Pairs are found by the net on
# wd_in[0], not by name.
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$sram_master getName]} {
    dict lappend pairs [[[$inst findITerm {wd_in[0]}] getNet] getName] $inst
  }
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set groups [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} \
  [lmap {net insts} $pairs {lsort -command $by_name $insts}]]
if {[llength $groups] != 4 || [llength [concat {*}$groups]] != 8} {
  error "expected four pairs of staging SRAMs sharing write data, found [llength $groups] groups"
}

set column_pitch [expr {$sram_width + $pin_channel}]
set slot 0
foreach group $groups {
  foreach inst $group {
    set column [expr {$slot / $sram_rows}]
    set row [expr {$slot % $sram_rows}]
    set x [expr {$core_urx - ($sram_columns - $column) * $column_pitch + $pin_channel}]
    set y [expr {$core_ury - $top_channel - ($row + 1) * $sram_height - $row * $row_gap}]
    set x [expr {$core_llx + $site_width * round(($x - $core_llx) / $site_width)}]
    set y [expr {$core_lly + $row_height * round(($y - $core_lly) / $row_height)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "  %-50s column %d row %d at %8.3f %8.3f" [$inst getName] $column $row $x $y]
    incr slot
  }
}
