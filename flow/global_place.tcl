# Global placement
source flow/common.tcl
source flow/chains.tcl

open_kit
read_stage 4_scan
read_constraints flow/ftrg_func.sdc

# Place
global_placement -density $place_density
place_macro_ties

# Restitch chains by location
stitch_by_location

check_constraints
report_timing_summary "after global placement"
write_stage 5_global_place
