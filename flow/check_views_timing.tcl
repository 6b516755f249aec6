# Port timing through one corner's Liberty views

# Load one corner, the block as its late and early views
# OpenSTA takes late delays and setup arcs from the -max view, early delays and hold arcs from the -min
# view. The hold arcs of the two views are equal, and an output hold check gets the early clock to output.
read_liberty $::env(CHECK_VIEWS_CELLS)
read_liberty -max $::env(CHECK_VIEWS_LATE)
read_liberty -min $::env(CHECK_VIEWS_EARLY)
read_verilog $::env(CHECK_VIEWS_TOP)
link_design views_top
read_sdc $::env(CHECK_VIEWS_SDC)

# Write the worst slack at every endpoint
set out [open $::env(CHECK_VIEWS_SLACKS) w]
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  puts "$side: [llength $ends] endpoints"
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    puts $out [join [list $side [get_full_name [$end pin]] [format %.6f [expr {[$end slack] * 1e9}]] $start] \t]
  }
}
close $out

# Show the tightest path of each kind
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
