# Scan chains

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# Clock domain of every scan flop, traced from the clock ports through clock gates and buffers
proc scan_domains {} {
  global clock_ports
  set block [ord::get_db_block]
  set domains [dict create]
  foreach clock $clock_ports {
    set pending [list [[$block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "CLK"} {
          dict set domains $inst $clock
        } elseif {![[$inst getMaster] isSequential] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $domains $inst]} {
      error "scan flop [$inst getName] is clocked by neither clock port"
    }
  }
  return $domains
}

# Registers and ports that feed a D pin within a few cells
proc d_sources {inst} {
  set sources {}
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend sources [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] isSequential]} {
          lappend sources $driver
        } else {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return $sources
}

# Chain units: a synchronizer's stages in order, or a single register. A unit is marked when its last
# register takes data from the other domain or an asynchronous port, since no chain may end there.
proc scan_units {domains} {
  global asynchronous_ports
  set crossing [dict create]
  dict for {inst domain} $domains {
    foreach source [d_sources $inst] {
      if {$source in $asynchronous_ports
          || ([dict exists $domains $source] && [dict get $domains $source] ne $domain)} {
        dict set crossing $inst 1
      }
    }
  }
  set taken [dict create]
  set units {}
  dict for {inst domain} $domains {
    if {[dict exists $taken $inst]} {
      continue
    }
    if {![dict exists $crossing $inst]} {
      continue
    }
    set stages [list $inst]
    dict set taken $inst 1
    while 1 {
      set net [[[lindex $stages end] findITerm Q] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        break
      }
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1} {
        break
      }
      set next [[lindex $sinks 0] getInst]
      if {![dict exists $domains $next] || [dict get $domains $next] ne $domain
          || [[[lindex $sinks 0] getMTerm] getName] ne "D" || [dict exists $taken $next]} {
        break
      }
      lappend stages $next
      dict set taken $next 1
    }
    lappend units [list $domain [expr {[llength $stages] == 1}] $stages]
  }
  dict for {inst domain} $domains {
    if {![dict exists $taken $inst]} {
      lappend units [list $domain 0 [list $inst]]
    }
  }
  return $units
}

# Pins and ports that a net reaches through buffers, delay cells and inverters
proc net_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc compare_units {first second} {
  return [string compare [[lindex $first 2 0] getName] [[lindex $second 2 0] getName]]
}

# A unit may end a chain if its last register is no first stage and drives no port
proc can_end_chain {unit} {
  lassign $unit domain marked stages
  if {$marked} {
    return 0
  }
  set net [[[lindex $stages end] findITerm Q] getNet]
  return [expr {$net eq "NULL" || ![llength [$net getBTerms]]}]
}

# Cut the ordered units of one domain into chains of nearly equal length, each at the unit boundary
# nearest its share where the chain may end
proc cut_chains {units count} {
  set ends {}
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
    lappend ends [list $total [can_end_chain $unit]]
  }
  set cuts {}
  set start 0
  for {set chain 1} {$chain < $count} {incr chain} {
    set target [expr {double($total) * $chain / $count}]
    set best -1
    for {set index $start} {$index < [llength $ends]} {incr index} {
      lassign [lindex $ends $index] length allowed
      if {!$allowed} {
        continue
      }
      if {$best < 0 || abs($length - $target) < abs([lindex $ends $best 0] - $target)} {
        set best $index
      } elseif {$length > $target} {
        break
      }
    }
    if {$best < 0} {
      error "no register may end scan chain $chain"
    }
    lappend cuts $best
    set start [expr {$best + 1}]
  }
  set chains {}
  set first 0
  foreach cut $cuts {
    lappend chains [lrange $units $first $cut]
    set first [expr {$cut + 1}]
  }
  set last [lrange $units $first end]

  # End the last chain on an ordinary register
  for {set index [expr {[llength $last] - 1}]} {$index >= 0} {incr index -1} {
    if {[can_end_chain [lindex $last $index]]} {
      set unit [lindex $last $index]
      set last [lreplace $last $index $index]
      lappend last $unit
      break
    }
  }
  lappend chains $last
  return $chains
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Buffer that repair placed at a port, if the port net holds nothing else
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# Wire one chain from scan_in to scan_out, through the port buffers where repair has placed them
proc stitch_chain {index units} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  set input_buffer [port_buffer $input]
  if {$input_buffer ne ""} {
    set previous [[$input_buffer findITerm X] getNet]
  } else {
    set previous [$input getNet]
  }
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $input connect $previous
  }
  set length 0
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [q_net $inst]
      incr length
    }
  }

  set output_buffer [port_buffer $output]
  if {$output_buffer ne ""} {
    set buffer_input [$output_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    return $length
  }

  # Free scan_out from its tie cell
  set old [$output getNet]
  if {$old ne "NULL"} {
    $output disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && ![llength [$old getBTerms]]} {
      foreach driver $drivers {
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $output connect $previous
  return $length
}

# Remove buffers and delay cells that restitching left without loads
proc remove_dangling_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  puts "$removed buffers without loads removed"
}

# Stitch every chain in the given order of units
proc stitch_chains {units} {
  global core_chains apb_chain core_clock apb_clock
  set core_units {}
  set apb_units {}
  foreach unit $units {
    if {[lindex $unit 0] eq $core_clock} {
      lappend core_units $unit
    } else {
      lappend apb_units $unit
    }
  }
  set index 0
  set lengths {}
  foreach chain [cut_chains $core_units $core_chains] {
    lappend lengths [stitch_chain $index $chain]
    incr index
  }
  lappend lengths [stitch_chain $apb_chain [lindex [cut_chains $apb_units 1] 0]]
  puts "scan chain lengths: $lengths"
  return $lengths
}

# Restitch every chain along a serpentine over the placed registers, in bands of scan_band_height
proc stitch_by_location {} {
  global scan_band_height
  set keyed {}
  foreach unit [scan_units [scan_domains]] {
    lassign [[lindex $unit 2 0] getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $scan_band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return [stitch_chains $ordered]
}
