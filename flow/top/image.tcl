set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lefs.tcl
read_def $::env(TOP_IMAGE_DEF)

# Without the GUI, save_image takes one display setting per call and keeps it for the next,
# so each setting is made by a call into a scratch file.
set scratch [file normalize $::env(TOP_IMAGE_PNG)].scratch.png
proc display {control visible} {
  save_image -width 64 -display_option [list $control $visible] $::scratch
}

# VIEW
# Cells are below a pixel at this size, so their density stands for them.
foreach control {Nets/Power Nets/Ground} {
  display $control false
}
if {$::env(TOP_IMAGE_KIND) eq "congestion"} {
  set heat_map "Heat Maps/Estimated Congestion (RUDY)"
} else {
  set heat_map "Heat Maps/Placement Density"
}

# The heat map is filled only by the call that draws it.
save_image -width 1000 -display_option [list $heat_map true] [file normalize $::env(TOP_IMAGE_PNG)]
file delete $scratch
