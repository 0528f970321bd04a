# LIBERTY, SLOW CORNER
set platform $::env(TOP_PLATFORM)
set lib_dir $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}

# The SRAM views are in ns and pF, so they come after a cell library has set ps and fF.
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x34.lib

# Slice timing views, or the budget views that the floorplan wrote in their place
set slice_libs $::env(TOP_SLICE_LIBS)
if {$slice_libs eq ""} {
  set slice_libs [glob -nocomplain $out/wcse_slice_*.budget.lib]
  puts "LIBRARIES: slices timed by budget views: $slice_libs"
}
foreach lib $slice_libs {
  read_liberty $lib
}
