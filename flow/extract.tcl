# Extraction of a routed stage, in a session of its own
# An extraction drops the router's patches from the session's database, so a stage that goes on to
# route reads these files instead of extracting itself.
source flow/common.tcl

set stage $::env(FTRG_STAGE)
open_kit
read_stage $stage

# Extract the routes and scale the capacitance to each corner
# The kit's extraction rules are nominal, so each corner takes the spread that the views use too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
set nominal $flow_dir/${stage}_nominal.spef
write_spef $nominal
foreach corner $corners {
  set scaled $flow_dir/${stage}_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $capacitance_scale($corner) PF/" $nominal > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $capacitance_scale($corner) PF$" $scaled}]} {
    error "$scaled: no C_UNIT line to scale"
  }
  puts "wrote $scaled"
}
