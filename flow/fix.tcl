# Last timing and antenna fixes on the routed design
# The ECO repairs on estimates and then routes the whole design again, which moves every path a little:
# run 13's routed layout missed recovery by 0.203 ns on 8 reset pins of u_search.operand[1] where the
# ECO's estimate had kept its 0.10 ns margin. This stage repairs on the extracted routes, reroutes only
# the nets that it changes and repairs antennas on the detailed routes.
source flow/common.tcl

# Buffers that the fix upsizes on failing paths, and what each becomes
set fix_upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

open_kit
read_stage 12_eco
set_dont_use $placed_dont_use
file mkdir $flow_dir/reports

# Extracted parasitics from the extraction session, then the constraints
foreach corner $corners {
  read_spef -corner $corner $flow_dir/12_eco_$corner.spef
}
set ::clock_tree_built 1
read_constraints flow/ftrg_func.sdc
set_max_transition $repair_max_slew [current_design]
report_timing_summary "routed, before the fixes"

# Snapshot of the routed design
set block [ord::get_db_block]
set before [snapshot_nets]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Upsize the buffers on the failing paths
# The resizer could not serve on the routed database: with incremental global routing it found no
# route to some reset pins (RSZ-0074 on a net of u_search.operand[1]), even after a full global
# route, and without it its first resize crashed in the router's callback (signal 11 in
# grt::GlobalRouter::addDirtyNet). The fix is therefore a rule: on every path that misses setup or
# recovery on the extracted routes, each buffer of drive 1 or 2 becomes the drive-4 buffer, and each
# drive-8 repeater that no macro drives becomes the drive-16 buffer. On run 13's layout, the 8
# recovery misses of u_search.operand[1] ran through three sg13g2_buf_1 cells with 5 to 8 loads each
# and output slews near 0.39 ns; on run 15's, the one setup miss ran from an SRAM output through
# four sg13g2_buf_8 repeaters. A macro output keeps its load, since its delay grows with it.
proc driven_by_macro {inst} {
  foreach pin [get_pins -of_objects [get_cells [get_full_name $inst]] -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set odb_inst [[ord::get_db_block] findInst [get_full_name [$driver instance]]]
      if {$odb_inst ne "NULL" && [[$odb_inst getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

set weak [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                    -slack_max 0.0] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {![dict exists $fix_upsize $cell] || [dict exists $weak $name]} {
      continue
    }
    if {$cell eq "sg13g2_buf_8" && [driven_by_macro $inst]} {
      continue
    }
    dict set weak $name [dict get $fix_upsize $cell]
  }
}
puts "[dict size $weak] buffers to upsize on failing paths: $weak"
remove_fillers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
dict for {name cell} $weak {
  replace_cell [get_cells $name] $cell
}

# Legalize the new and resized cells alone, and reroute the nets that changed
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
global_route -end_incremental -allow_congestion
detailed_route -output_drc $flow_dir/reports/route_drc_fix.rpt -droute_end_iter $route_end_iteration \
  -verbose 1

# Antenna diodes on the detailed routes, then the route again, as often as the repair inserts any
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $flow_dir/reports/antenna_fix_$round.rpt]} {
    break
  }
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route -output_drc $flow_dir/reports/route_drc_fix_$round.rpt \
    -droute_end_iter $route_end_iteration -verbose 1
}

# Fill, supplies and checks
filler_placement $fill_cells
connect_supplies
check_supplies
check_placement -verbose
check_antennas -report_file $flow_dir/reports/antenna_fix.rpt
write_stage 13_fix
