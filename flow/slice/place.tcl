source flow/common/settings.tcl

read_db $build/3_1_place_gp_skip_io.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/timing.tcl

# PINS
# Placed again now that the cells, scan chains included, have places
source flow/slice/pins.tcl

# GLOBAL PLACEMENT
# Density a little over the standard cells' share of the free rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set density [format %.2f [expr {min(0.9, $std_area / $row_area + 0.1)}]]
puts [format "rows %.1f um2, standard cells %.1f um2, density %s" $row_area $std_area $density]
global_placement -timing_driven -virtual_cts -density $density

# REPAIR AND LEGALIZATION
# -case_ports buffers scan_en also where the constraints hold it at 0.
# repair_design buffers the wide control nets (rst_n, stage and lane selects)
# for slew alone; repair_timing rebuilds those trees for delay.
estimate_parasitics -placement
repair_design -case_ports
set stage 3_2_repair_design
source flow/common/reports.tcl
repair_timing -setup
detailed_placement

# A second repair on the legal placement. With scan_en free, the first one
# starts from its slew-only tree, with some 15,000 SE pins late by up to
# 600 ps, spends its passes there and stops short.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

set stage 3_place
source flow/common/reports.tcl
write_db $build/3_place.odb
write_def $build/place.def
