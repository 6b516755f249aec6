# Global placement
source flow/common.tcl
source flow/chains.tcl

open_kit
read_stage 4_scan
read_constraints flow/ftrg_func.sdc

# Place
global_placement -density $place_density
place_macro_ties

# Release the capture strips once their registers are placed
# The detailed placer legalizes a group that does not fit at once from a corner of its region, and a
# strip of three rows failed so (DPL-0017). Legalized as free cells, the registers move only a row or two.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {[string match capture_* [$region getName]]} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# Restitch chains by location
stitch_by_location

check_constraints
report_timing_summary "after global placement"
write_stage 5_global_place
