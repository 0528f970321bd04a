# TECHNOLOGY, CELLS AND MACROS
set platform $::env(TOP_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x34.lef

foreach lef $::env(TOP_SLICE_LEFS) {
  read_lef $lef
}
