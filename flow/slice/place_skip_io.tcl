source flow/common/settings.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/common/timing.tcl

# FIRST PLACEMENT
# Wire length alone, for the order of the scan chains
global_placement -skip_io -density 0.7
source flow/common/scan_stitch.tcl

write_db $build/3_1_place_gp_skip_io.odb
