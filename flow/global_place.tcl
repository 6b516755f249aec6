# Global placement
source flow/common.tcl
source flow/chains.tcl

open_kit
read_stage 4_scan
read_constraints flow/ftrg_func.sdc

# Place
global_placement -density $place_density

# Restitch chains along a serpentine over the placed registers
proc serpentine_key {unit} {
  global scan_band_height
  lassign [[lindex $unit 2 0] getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / $scan_band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}
set keyed {}
foreach unit [scan_units [scan_domains]] {
  lappend keyed [list {*}[serpentine_key $unit] $unit]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}
stitch_chains $ordered

check_constraints
report_timing_summary "after global placement"
write_stage 5_global_place
