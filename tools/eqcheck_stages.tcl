# The level's own synthesis script, run again with its inner stages written
# out. The stages only guide the equivalence check, and the netlist of this
# run is the same as that of tools/synth.tcl.
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::env(SYNTH_STAGES) {*}$args
}

source tools/synth.tcl
