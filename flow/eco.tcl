# Timing ECO on the routed design
source flow/common.tcl

open_kit
read_stage 11_detail_route
set_dont_use $placed_dont_use
set ::clock_tree_built 1
read_constraints flow/ftrg_func.sdc
set_max_transition $repair_max_slew [current_design]
file mkdir $flow_dir/reports

# Extract the routes and scale the capacitance to each corner
# The kit's extraction rules are nominal, so each corner takes the spread that the views use too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
set nominal $flow_dir/reports/eco_nominal.spef
write_spef $nominal
foreach corner $corners {
  set scaled $flow_dir/reports/eco_$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF$/*C_UNIT $capacitance_scale($corner) PF/" $nominal > $scaled
  if {[catch {exec grep -c "^\\*C_UNIT $capacitance_scale($corner) PF$" $scaled}]} {
    error "$scaled: no C_UNIT line to scale"
  }
}

# Repair on the extracted parasitics
# Nets that repair changes are routed again globally and estimated from those routes. The extracted
# values stand for every other net.
set block [ord::get_db_block]
set before [snapshot_nets]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $corners {
  read_spef -corner $corner $flow_dir/reports/eco_$corner.spef
}
report_timing_summary "routed, before the ECO"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
report_timing_summary "after the ECO repair"

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[llength $locked] unchanged cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
unroute_changed_nets $before
global_route -end_incremental -allow_congestion -congestion_report_file $flow_dir/reports/congestion_eco.rpt

# Route the repaired design again
# The detailed router does not take a partly routed design here. On the repaired database of the
# first clean run it ended its first pass with 584,127 violations, and before that it stopped on pin
# stubs (DRT-1010). Every wire is removed and the design is routed again from its global routes.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "$unrouted nets unrouted"
filler_placement $fill_cells
connect_supplies
check_supplies
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $flow_dir/reports/route_drc_eco.rpt -droute_end_iter $route_end_iteration -verbose 1

# Check antennas
# Diodes are not inserted. Repair on the global routes ran for over 15 minutes in the congestion loop,
# and a detailed route of the repaired design would again start from a partly routed database.
check_antennas -report_file $flow_dir/reports/antenna_eco.rpt
check_placement -verbose
write_stage 12_eco
