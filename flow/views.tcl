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

# Replace each input driver by the slews that it gives
# The model's user adds its own driver, whose delay would otherwise count twice in every input arc.
# The slews stay, because the setup and hold arcs are scalars and would otherwise be taken at an
# ideal input. OpenSTA has no command that removes a driving cell, so each is set to a null cell.
sta::find_delays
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

# Measure the mean register latency of each clock from its pin
set insertions {}
foreach clock {clk pclk} {
  set mean [mean_clock_arrival $clock]
  lappend insertions $clock $mean
  puts [format "%s mean register latency %.4f ns from the pin" $clock $mean]
}

# Write every derated delay into its arc
# write_timing_model sets all derates aside, so the on-chip variation of the SDC (0.95 early, 1.05 late
# on cells and nets) is written into each delay arc instead. In the early pass the late delay takes
# the early value too, which gives the early clock to output.
set early_derate 0.95
set late_derate 1.05
proc annotate_delays {pass} {
  global early_derate late_derate
  set scene [sta::cmd_scene]
  set pins [get_pins -hierarchical *]
  set ports [[sta::top_instance] pin_iterator]
  while {[$ports has_next]} {
    lappend pins [$ports next]
  }
  $ports finish
  set count 0
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[sta::timing_role_is_check [$edge role]]} {
          continue
        }
        foreach arc [$edge timing_arcs] {
          lassign [$edge arc_delays $arc] fastest slowest
          if {$pass eq "derate"} {
            sta::set_arc_delay $edge $arc $scene min [expr {$fastest * $early_derate}]
            sta::set_arc_delay $edge $arc $scene max [expr {$slowest * $late_derate}]
          } else {
            sta::set_arc_delay $edge $arc $scene max $fastest
          }
          incr count
        }
      }
      $edges finish
    }
  }
  puts "$count arcs annotated ($pass)"
}
sta::find_delays
annotate_delays derate

# Write the model with late delays, and again with early ones
# The clock source latency is left to the user.
set_clock_latency -source 0 [all_clocks]
set main_model $views_dir/ftrg_top_$corner.lib
set early_model $flow_dir/ftrg_top_${corner}_early_model.lib
write_timing_model -library_name ftrg_top_$corner -cell_name ftrg_top $main_model
annotate_delays early
write_timing_model -library_name ftrg_top_${corner}_early -cell_name ftrg_top $early_model

# Set the clock tree paths and build the early view
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set tree_options {}
foreach {clock mean} $insertions {
  lappend tree_options --tree $clock [expr {$mean * $early_derate}] [expr {$mean * $late_derate}]
}
puts [exec $python flow/early_liberty.py --main $main_model --early-model $early_model \
  --output $views_dir/ftrg_top_${corner}_early.lib {*}$tree_options]
file delete $early_model
puts "wrote $main_model, ftrg_top_${corner}_early.lib and ftrg_top_$corner.spef"

# Layout abstract and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/ftrg_top.lef
  puts "wrote $views_dir/ftrg_top.lef"
}
