# CONSTRAINTS AND PARASITICS
# The constraints carry the 5% on-chip variation and the uncertainty.
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
