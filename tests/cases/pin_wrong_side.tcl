# Writes a copy of a placed slice with one register-file pin moved to the
# north edge, on which scripts/check_floorplan.tcl must fail.
#   LEVEL=wcse_slice_w DEF=build/wcse_slice_w/place.def OUT=build/tests/pin_wrong_side.def \
#     openroad -no_init -exit tests/cases/pin_wrong_side.tcl

set level $::env(LEVEL)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set term [$block findBTerm rf_rd_valid]
set bpin [lindex [$term getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $bpin

# Middle of the north edge
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set moved [odb::dbBPin_create $term]
odb::dbBox_create $moved $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$moved setPlacementStatus PLACED

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
puts "moved rf_rd_valid of $level to the north edge in $::env(OUT)"
