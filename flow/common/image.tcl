# PICTURE OF THE BLOCK
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$::env(BUILD)/place.def"}]

# Cells are drawn only at a fine resolution; the picture is scaled down after.
# The supply grid is left out, since its rails cover the rows.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
