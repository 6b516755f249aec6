# Hand-off views of one corner
source flow/common.tcl

set corner $::env(FTRG_CORNER)
set corners [list $corner]
set views_dir $flow_dir/views
file mkdir $views_dir

# Load this corner alone
# With several corners loaded, every timing model would get the slow corner's clock to output.
if {[info exists ::env(FTRG_THREADS)]} {
  set thread_count $::env(FTRG_THREADS)
}
set_thread_count $thread_count
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $flow_dir/final.odb

# Extract at this corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
adjust_rc -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
write_spef $views_dir/ftrg_top_$corner.spef
if {![file exists $views_dir/ftrg_top_$corner.spef]} {
  error "no parasitics written for the $corner corner"
}
# The extraction does not annotate the timer: the model takes the routes' parasitics only through the
# SPEF. Until run 14 the views were timed with ideal wires.
read_spef $views_dir/ftrg_top_$corner.spef

# Read the sign-off constraints, port drivers included
# The constraints follow the extraction, since the SDC picks the port budgets' reference pin from the
# clock arrivals that it finds when it is read.
set ::clock_tree_built 1
read_constraints flow/ftrg_func.sdc
report_timing_summary "$corner corner, extracted"

# Write every derated delay into its arc, at sign-off conditions
# write_timing_model sets all derates aside, so the on-chip variation of the SDC (0.95 early, 1.05 late
# on cells and nets) is written into each delay arc instead. The arcs are written while the port drivers
# still shape the slews at the first cells of every port net, because an ideal ramp at the port reaches
# them slower through the net (1.9 ps more delay in the first clock buffer at the slow corner).
set early_derate 0.95
set late_derate 1.05
proc annotate_edges {vertices} {
  global early_derate late_derate
  set scene [sta::cmd_scene]
  set count 0
  foreach vertex $vertices {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[sta::timing_role_is_check [$edge role]]} {
        continue
      }
      foreach arc [$edge timing_arcs] {
        lassign [$edge arc_delays $arc] fastest slowest
        sta::set_arc_delay $edge $arc $scene min [expr {$fastest * $early_derate}]
        sta::set_arc_delay $edge $arc $scene max [expr {$slowest * $late_derate}]
        incr count
      }
    }
    $edges finish
  }
  return $count
}
sta::find_delays
set cell_vertices {}
foreach pin [get_pins -hierarchical *] {
  lappend cell_vertices {*}[$pin vertices]
}
puts "[annotate_edges $cell_vertices] cell and net arcs annotated"

# Record the delay of each port net with its driver
proc port_net_delays {} {
  set delays {}
  foreach port [all_inputs] {
    foreach vertex [[sta::get_port_pin $port] vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        foreach arc [$edge timing_arcs] {
          dict set delays [list [get_full_name $port] [get_full_name [$edge to_pin]] [$arc to_edge_name]] \
            [$edge arc_delays $arc]
        }
      }
      $edges finish
    }
  }
  return $delays
}
set driven_delays [port_net_delays]

# Replace each input driver by the slews that it gives
# The model's user adds its own driver, whose delay would otherwise count twice in every input arc.
# The slews stay, because the setup and hold arcs are scalars and would otherwise be taken at an
# ideal input. OpenSTA has no command that removes a driving cell, so each is set to a null cell.
set input_slews {}
foreach port [all_inputs] {
  set slews {}
  foreach side {min max} {
    foreach edge {rise fall} {
      lappend slews [get_property $port slew_${side}_$edge]
    }
  }
  lappend input_slews $port $slews
}
foreach {port slews} $input_slews {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  foreach side {min max} {
    foreach edge {rise fall} {
      set_input_transition -$side -$edge [lindex $slews 0] $port
      set slews [lrange $slews 1 end]
    }
  }
}
puts "[expr {[llength $input_slews] / 2}] input drivers replaced by their slews"

# Record each port net's own delay beside its delay with the driver
sta::find_delays
set ports_file $flow_dir/ftrg_top_${corner}_ports.tsv
set stream [open $ports_file w]
dict for {key ideal} [port_net_delays] {
  puts $stream [join [concat $key [lmap delay [concat [dict get $driven_delays $key] $ideal] {
    format %.9f [expr {$delay * 1e9}]
  }]] \t]
}
close $stream

# Write the port nets' own delays into their arcs
set port_vertices {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  lappend port_vertices {*}[[$ports next] vertices]
}
$ports finish
puts "[annotate_edges $port_vertices] port net arcs annotated"

# Remove the SDC derates, which the arcs now hold
unset_timing_derate

# Measure the mean register latency of each clock from its pin
# The latency of each register is taken midway between its early and late arrival, which is its
# delay without derates.
set insertions {}
foreach clock {clk pclk} {
  set mean [mean_clock_arrival $clock]
  lappend insertions $clock $mean
  puts [format "%s mean register latency %.4f ns from the pin" $clock $mean]
}

# Record the earliest and latest clock to output arrival of every output
# The clock source latency is left to the user. The annotated delays hold the SDC's output load, while
# write_timing_model builds each clock to output table as if the arrival had been taken without it and
# adds the load slope of the output's driver on top. Every table is anchored at these arrivals instead,
# at the SDC load, or the load counts twice (14 ps late at the slow corner in release 1.0).
set_clock_latency -source 0 [all_clocks]
set arrivals_file $flow_dir/ftrg_top_${corner}_arrivals.tsv
set stream [open $arrivals_file w]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  foreach edge {rise fall} {
    foreach side {min max} {
      set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1} {
        error "$name: no $side path to a $edge edge"
      }
      set end [lindex $ends 0]
      set start [get_property $end startpoint]
      if {[$start is_top_level_port]} {
        error "$name: the $side path to a $edge edge starts at the port [get_full_name $start]"
      }
      set clock [get_name [get_property $end startpoint_clock]]
      puts $stream [join [list $name $clock $edge $side [format %.9f [expr {[$end data_arrival_time] * 1e9}]] \
        [format %.6f [expr {$load * 1e12}]]] \t]
    }
  }
}
close $stream
puts "[llength [all_outputs]] outputs: clock to output arrivals recorded"

# Write the model with late delays
set main_model $views_dir/ftrg_top_$corner.lib
write_timing_model -library_name ftrg_top_$corner -cell_name ftrg_top $main_model

# Set the clock tree paths and the clock to output arcs, and build the early view
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set tree_options {}
foreach {clock mean} $insertions {
  lappend tree_options --tree $clock [expr {$mean * $early_derate}] [expr {$mean * $late_derate}]
}
set stream [open flow/ftrg_func.sdc]
set constraints [read $stream]
close $stream
if {![regexp {set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]} $constraints -> driver_cell driver_pin]} {
  error "flow/ftrg_func.sdc sets no driving cell on all inputs"
}
puts [exec $python flow/early_liberty.py --main $main_model --arrivals $arrivals_file --ports $ports_file \
  --driver [lindex $corner_libs($corner) 0] $driver_cell $driver_pin --derates $early_derate $late_derate \
  --output $views_dir/ftrg_top_${corner}_early.lib {*}$tree_options]
file delete $arrivals_file $ports_file
puts "wrote $main_model, ftrg_top_${corner}_early.lib and ftrg_top_$corner.spef"

# Layout abstract and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/ftrg_top.lef
  puts "wrote $views_dir/ftrg_top.lef"
}
