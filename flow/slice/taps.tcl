# TAPS
# Taps stand 50 um apart in a row, staggered by 25 um between rows, so that no
# cell is more than 25 um from one; the limit is 30 um. Row pieces narrower
# than 14 um beside the SRAMs would get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 14

set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr tap_count
  }
}
puts "taps placed: $tap_count"
