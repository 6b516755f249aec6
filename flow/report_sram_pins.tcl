# SRAM clock arrival and input pin slack of a routed database
source flow/common.tcl

set database $::env(FTRG_REPORT_DB)
set spef $::env(FTRG_REPORT_SPEF)
set corner $::env(FTRG_REPORT_CORNER)

# Load one corner
set_thread_count $thread_count
define_corners $corner
if {$corner eq "typ"} {
  read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach master $macro_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
  }
} else {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_constraints flow/ftrg_func.sdc

# Mean register clock arrival
set block [ord::get_db_block]
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match *sdfrbp* [[$inst getMaster] getName]]} {
    set total [expr {$total + [sta::pin_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
}
if {$count == 0} {
  error "no registers found"
}
set mean [expr {$total / $count}]
puts [format "corner %s: mean register clock arrival %.3f ns over %d registers" $corner $mean $count]

# Clock arrival and the worst slack of each pin group
puts [format "%-32s %-6s %8s %8s %9s %9s" macro group clock_ns ahead_ns setup_ns hold_ns]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set name [$macro getName]
  foreach port {A B} {
    set clock_pin [get_pins -quiet $name/${port}_CLK]
    if {$clock_pin eq ""} {
      continue
    }
    set arrival [sta::pin_property $clock_pin arrival_max_rise]
    foreach group {ADDR DIN WEN MEN REN} {
      set setup ""
      set hold ""
      foreach pin [get_pins -quiet $name/${port}_${group}*] {
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {abs($max) > 1e6} {
          continue
        }
        set setup [expr {$setup eq "" ? $max : min($setup, $max)}]
        set hold [expr {$hold eq "" ? $min : min($hold, $min)}]
      }
      if {$setup eq ""} {
        continue
      }
      puts [format "%-32s %-6s %8.3f %8.3f %9.3f %9.3f" [plain_name $macro] ${port}_$group $arrival \
        [expr {$mean - $arrival}] $setup $hold]
    }
  }
}
