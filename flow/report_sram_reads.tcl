# SRAM read paths of a routed database
source flow/common.tcl

set database $::env(FTRG_REPORT_DB)
set spef $::env(FTRG_REPORT_SPEF)
set corner slow

# Load the slow corner alone
set_thread_count $thread_count
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_constraints flow/ftrg_func.sdc

# Manhattan distance between two pins
proc pin_distance {from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  set dx [expr {abs(([$a xMin] + [$a xMax]) - ([$b xMin] + [$b xMax])) / 2}]
  set dy [expr {abs(([$a yMin] + [$a yMax]) - ([$b yMin] + [$b yMax])) / 2}]
  return [expr {double($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Slack, distance and repeaters from each read pin to its capture register
puts [format "%-32s %9s %9s %11s %11s %9s" macro registers slack_ns mean_dist_um max_dist_um repeaters]
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set worst 1e9
  set lengths {}
  set repeaters 0
  set registers [capture_registers $macro]
  foreach register $registers {
    set pin [get_pins [$register getName]/D]
    set worst [expr {min($worst, [get_property $pin slack_max])}]

    # Walk back from the register through buffers to the macro
    set load [$register findITerm D]
    set length 0.0
    while {1} {
      set driver ""
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "no driver on the read net of [$register getName]"
      }
      set length [expr {$length + [pin_distance $driver $load]}]
      if {[[[$driver getInst] getMaster] isBlock]} {
        break
      }
      incr repeaters
      set load [[$driver getInst] findITerm A]
    }
    lappend lengths $length
  }
  set total [tcl::mathop::+ {*}$lengths]
  puts [format "%-32s %9d %9.3f %11.1f %11.1f %9d" [plain_name $macro] [llength $registers] $worst \
    [expr {$total / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths] $repeaters]
}
