# Scan chains by placed location
source flow/common.tcl
source flow/chains.tcl

open_kit
read_stage 7_detail_place
read_constraints flow/ftrg_func.sdc

# Restitch on the legal locations
# Global placement stitched the chains before repair and legalization moved the registers.
stitch_by_location
remove_dangling_buffers

connect_supplies
check_supplies
check_constraints
write_stage 8_scan_stitch
