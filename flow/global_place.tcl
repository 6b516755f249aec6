# Global placement
source flow/common.tcl
source flow/chains.tcl

open_kit
read_stage 4_scan
read_constraints flow/ftrg_func.sdc

# Place
global_placement -density $place_density
place_macro_ties

# Put each capture register across from its read pin, then release the strips
# The strip spans the macro, so the placer drew registers along it toward their loads: run 17's
# A_DOUT[10] of the queue crossed four buffers to a register in the same strip. The detailed placer
# legalizes a group that does not fit at once from a corner of its region, and a strip of three rows
# failed so (DPL-0017), so the registers are legalized as free cells.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {![string match capture_* [$region getName]]} {
    continue
  }
  set name [$region getName]
  set strip [lindex [$region getBoundaries] 0]
  set moved 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set driver ""
      foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
        error "capture register [$inst getName] is not driven by a macro pin"
      }
      set pin [$driver getBBox]
      set width [[$inst getMaster] getWidth]
      set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
      set x [expr {min(max($x, [$strip xMin]), [$strip xMax] - $width)}]
      $inst setLocation $x [lindex [$inst getLocation] 1]
      incr moved
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "$name: $moved registers across from their pins"
}

# Restitch chains by location
stitch_by_location

check_constraints
report_timing_summary "after global placement"
write_stage 5_global_place
