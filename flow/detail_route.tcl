# Detailed routing
source flow/common.tcl

open_kit
read_stage 10_global_route
file mkdir $flow_dir/reports

# Fill the rows first
# Plain fill cells only, since the kit's decap cells break M1.b. Placed before routing, they stay clean.
filler_placement $fill_cells
connect_supplies
check_supplies
check_placement -verbose

# Route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $flow_dir/reports/antenna_detail_route.rpt
write_stage 11_detail_route
