# Workload power of a stage database
source flow/common.tcl

set database $::env(FTRG_POWER_DB)
set activity $::env(FTRG_POWER_ACTIVITY)
set spef [expr {[info exists ::env(FTRG_POWER_SPEF)] ? $::env(FTRG_POWER_SPEF) : ""}]

# Load the typical corner alone
set_thread_count 4
define_corners typ
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $database
set ::clock_tree_built 1
read_constraints flow/ftrg_func.sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Annotate the pins that the workload run saw
# Pins that the database adds or renames keep the activity that the timer propagates.
namespace eval ::so {}
source $activity

# Sum by group
array set power {}
array set count {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match RM_* $cell]} {
    set group sram
  } elseif {[string match *sdfrbp* $cell]} {
    set group flop
  } elseif {[string match *slgcp* $cell]} {
    set group clock_gate
  } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
    set group clock_buffer
  } elseif {[string match *dlygate* $cell] || [string match hold* $name]} {
    set group delay_cell
  } else {
    set group other
  }
  set values [sta::instance_power $inst [sta::cmd_scene]]
  if {![info exists power($group)]} {
    set power($group) {0 0 0 0}
    set count($group) 0
  }
  set sum {}
  foreach old $power($group) new $values {
    lappend sum [expr {$old + $new}]
  }
  set power($group) $sum
  incr count($group)
}

# Report
set total 0.0
puts [format "%-14s %7s %10s %10s %10s" group cells internal_mw switching_mw total_mw]
foreach group [lsort [array names power]] {
  lassign $power($group) internal switching leakage sum
  set total [expr {$total + $sum}]
  puts [format "%-14s %7d %10.3f %10.3f %10.3f" $group $count($group) [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$sum * 1e3}]]
}
puts [format "%-14s %7s %10s %10s %10.3f" total "" "" "" [expr {$total * 1e3}]]

# Clock pin slew at the typical corner
foreach kind {flop clock_gate} pattern {*sdfrbp* *slgcp*} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match $pattern [get_property [$pin instance] ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "worst %s clock slew %.1f ps at %s" $kind [expr {$worst * 1e3}] $worst_pin]
}
