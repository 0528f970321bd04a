source flow/common/settings.tcl

read_db $build/3_place.odb
set block [ord::get_db_block]
source flow/common/timing.tcl
estimate_parasitics -placement

set stage 3_place_func
source flow/common/reports.tcl
