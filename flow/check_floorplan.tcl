# Floorplan and scan targets
source flow/common.tcl
source flow/chains.tcl

set database $::env(FTRG_CHECK_DB)
puts "checking $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-22s %s" $item $detail]
  } else {
    puts [format "FAIL %-22s %s" $item $detail]
    incr failures
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

proc center_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set halo [ord::microns_to_dbu $macro_halo]

# Sort instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
  }
}

# Outline
set die_width [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]
set ratio [expr {$die_height / $die_width}]
result [expr {abs($ratio - $aspect_ratio) < 0.01}] outline [format "%.1f x %.1f um, %.3f:1" \
  $die_width $die_height $ratio]

# Utilization
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
}
set utilization [expr {($cell_area + $macro_area) / [box_area $core]}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
lassign $utilization_limits lowest highest
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  result [expr {$utilization >= $lowest && $utilization <= $highest}] utilization $detail
} else {
  result [expr {$utilization <= $highest}] utilization "$detail, at most [expr {100 * $highest}]% before routing"
}

# Macros: count, legality, order and orientation
result [expr {[llength $macros] == 6}] macro_count "[llength $macros] macros"
if {[catch {check_macros} message]} {
  result 0 macro_legality $message
} else {
  result 1 macro_legality "inside the core, on the grid, halos clear"
}
foreach inst $macros {
  set name [plain_name $inst]
  set key ""
  foreach candidate [array names macro_instance] {
    if {$macro_instance($candidate) eq $name} {
      set key $candidate
    }
  }
  if {$key eq ""} {
    result 0 macro_name "$name is none of the planned instances"
    continue
  }
  set place($key) $inst
  foreach item $macro_stack {
    if {[lindex $item 1] eq $key} {
      set facing [lindex $item 2]
    }
  }
  set master [$inst getMaster]
  set south_pins 0
  set north_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    set box [$iterm getBBox]
    if {[$box yMax] <= [center_y [$inst getBBox]]} {
      incr south_pins
    } else {
      incr north_pins
    }
  }
  set seen [expr {$south_pins > $north_pins ? "south" : "north"}]
  result [expr {$seen eq $facing}] orientation "$name [$inst getOrient], pins face $seen, planned $facing"
}
set previous ""
set misordered {}
foreach item $macro_stack {
  lassign $item kind key
  if {$kind ne "macro" || ![info exists place($key)]} {
    continue
  }
  if {$previous ne "" && [[$place($key) getBBox] yMax] > [[$place($previous) getBBox] yMin]} {
    lappend misordered "$key above $previous"
  }
  set previous $key
}
result [expr {![llength $misordered]}] macro_order "north to south as planned $misordered"

# Halos keep rows out, and cells once they are legalized
set halo_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend halo_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_halo {box} {
  global halo_boxes
  foreach area $halo_boxes {
    lassign $area left bottom right top
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      return 1
    }
  }
  return 0
}
set row_bottoms [dict create]
set rows_in_halo 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_bottoms [$box yMin] 1
  incr rows_in_halo [in_halo $box]
}
result [expr {!$rows_in_halo}] halo_rows "$rows_in_halo rows inside macro halos"
set legal 1
foreach inst $cells {
  if {![dict exists $row_bottoms [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
if {$legal} {
  set intruders 0
  foreach inst $cells {
    incr intruders [in_halo [$inst getBBox]]
  }
  result [expr {!$intruders}] halo_cells "$intruders cells inside macro halos"
} else {
  puts "note halo_cells            placement not legalized yet, cells judged after detailed placement"
}

# Pins: edge, layer and span
set macro_left [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set macro_right [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set delay_box [$place(delay_line) getBBox]
set west_column_right [expr {[$core xMin] + [ord::microns_to_dbu $west_column_width]}]
set east_column_left [expr {$macro_right + $halo}]
proc pin_edge {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  }
  return south
}
proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}
proc port_base {name} {
  regexp {^(\w+)} $name -> base
  return $base
}
set bad_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
    if {$layers ne "TopMetal1"} {
      lappend bad_pins "$name on $layers"
    }
    continue
  }
  if {![llength [$bterm getBPins]]} {
    lappend bad_pins "$name unplaced"
    continue
  }
  set base [port_base $name]
  set edge [pin_edge $bterm]
  set layer [pin_layer $bterm]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {$base in $west_pins} {
    set ok [expr {$edge eq "west" && $layer eq $side_pin_layer}]
  } elseif {$base in $east_pins} {
    set ok [expr {$edge eq "east" && $layer eq $side_pin_layer}]
  } elseif {$base in $north_west_pins} {
    set ok [expr {$edge eq "north" && $layer in $north_pin_layers && $x <= $west_column_right}]
  } elseif {$base in $north_east_pins} {
    set ok [expr {$edge eq "north" && $layer in $north_pin_layers && $x >= $east_column_left}]
  } else {
    set ok 0
  }
  if {$edge eq "north" && $x > [$delay_box xMin] - $halo && $x < [$delay_box xMax] + $halo} {
    set ok 0
  }
  if {!$ok} {
    lappend bad_pins "$name $edge $layer"
  }
}
result [expr {![llength $bad_pins]}] pin_sides "[llength [$block getBTerms]] ports, misplaced: [lrange $bad_pins 0 9]"

# Sample bits rise from south to north in stream order
set last -1
set ordered 1
for {set bit 0} {$bit < 512} {incr bit} {
  set bterm [$block findBTerm "smp_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    set ordered 0
    break
  }
  set y [center_y [[lindex [$bterm getBPins] 0] getBBox]]
  if {$y <= $last} {
    set ordered 0
  }
  set last $y
}
result $ordered sample_order "smp_data in stream order, south to north"

# Routing layers
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$highest eq [lindex $signal_layers end]}] routing_layers "signals on $lowest to $highest"
set top_metal2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }

  # Walk the routed wire, which has no list of shapes in Tcl
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$block getMaxRoutingLayer]} {
      incr top_metal2
    }
  }
}
result [expr {!$top_metal2}] upper_layers "$top_metal2 shapes above the signal and grid layers"

# Density of each area of the floorplan
proc density {name left bottom right top} {
  global cells
  set area 0.0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      set area [expr {$area + [box_area [$inst getBBox]]}]
    }
  }
  set free [expr {[microns [expr {$right - $left}]] * [microns [expr {$top - $bottom}]]}]
  puts [format "     %-22s %6.1f%% of %8.0f um2" $name [expr {100 * $area / $free}] $free]
}
puts "density by area"
density west_column [$core xMin] [$core yMin] $west_column_right [$core yMax]
density east_column $east_column_left [$core yMin] [$core xMax] [$core yMax]
foreach {channel upper lower} {c1 delay_line queue c2 bank0 bank1 c3 bank2 bank3} {
  density channel_$channel $macro_left [expr {[[$place($lower) getBBox] yMax] + $halo}] $macro_right \
    [expr {[[$place($upper) getBBox] yMin] - $halo}]
}

# Region members
foreach region [$block getRegions] {
  set inside 0
  set total 0
  set boundary [lindex [$region getBoundaries] 0]
  foreach inst [concat {*}[lmap group [$region getGroups] {$group getInsts}]] {
    incr total
    lassign [$inst getLocation] x y
    if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
      incr inside
    }
  }
  set share [expr {$total ? double($inside) / $total : 0}]
  result [expr {$share >= $region_share}] region_[$region getName] \
    [format "%d of %d members inside" $inside $total]
}

# Read capture registers beside each SRAM's pin edge, across from their pins
proc read_pin_x {register} {
  set iterm [$register findITerm D]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "no driver on the read net of [$register getName]"
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      set pin [$driver getBBox]
      return [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# Legalization may push a register one row beyond its strip.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set capture_reach [expr {$macro_halo + $capture_depth + $row_height}]
foreach macro $macros {
  set box [$macro getBBox]
  set pin_y 0.0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin_y [expr {$pin_y + [center_y [$iterm getBBox]]}]
      incr pins
    }
  }
  set south [expr {$pins && $pin_y / $pins < [center_y $box]}]
  set registers [capture_registers $macro]
  set outside 0
  set farthest 0.0
  set widest 0.0
  foreach inst $registers {
    set cell [$inst getBBox]
    set gap [microns [expr {$south ? [$box yMin] - [$cell yMax] : [$cell yMin] - [$box yMax]}]]
    set offset [microns [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - [read_pin_x $inst])}]]
    set farthest [expr {max($farthest, $gap)}]
    set widest [expr {max($widest, $offset)}]
    if {$gap < 0 || $gap > $capture_reach || $offset > $capture_reach} {
      incr outside
    }
  }
  result [expr {[llength $registers] && !$outside}] capture_[plain_name $macro] [format \
    "%d of %d read capture registers beyond %.2f um of the %s pin edge or of their pin, at most %.2f um out and %.2f um along" \
    $outside [llength $registers] $capture_reach [expr {$south ? "south" : "north"}] $farthest $widest]
}

# Scan chains
set domains [scan_domains]
set units [scan_units $domains]
set first_stages {}
foreach unit $units {
  lassign $unit domain marked stages
  if {$marked} {
    lappend first_stages [lindex $stages 0]
  } elseif {[llength $stages] > 1} {
    lappend first_stages [lindex $stages 0]
  }
}
set on_chain [dict create]
set lengths {}
set chain_problems {}
for {set index 0} {$index <= $core_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set chain_domain ""
  set last ""
  set reaches_out 0
  while {$net ne "NULL"} {
    set next ""
    foreach sink [net_sinks $net] {
      lassign $sink inst pin
      if {$pin eq "SCD"} {
        set next $inst
      } elseif {$inst eq "port" && $pin eq "scan_out\[$index\]"} {
        set reaches_out 1
      }
    }
    if {$next eq ""} {
      break
    }
    set reaches_out 0
    if {[dict exists $on_chain $next]} {
      lappend chain_problems "chain $index loops at [$next getName]"
      break
    }
    dict set on_chain $next $index
    set domain [dict get $domains $next]
    if {$chain_domain eq ""} {
      set chain_domain $domain
    } elseif {$domain ne $chain_domain} {
      lappend chain_problems "chain $index mixes clocks at [$next getName]"
    }
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$last eq "" || !$reaches_out} {
    lappend chain_problems "chain $index does not reach scan_out\[$index\]"
  } elseif {$last in $first_stages} {
    lappend chain_problems "chain $index ends on the first stage [$last getName]"
  }
  set expected [expr {$index == $apb_chain ? $apb_clock : $core_clock}]
  if {$chain_domain ne $expected} {
    lappend chain_problems "chain $index is clocked by $chain_domain, planned $expected"
  }
  lappend lengths $length
}
result [expr {[dict size $on_chain] == [dict size $domains]}] scan_coverage \
  "[dict size $on_chain] of [dict size $domains] scan flops on chains"
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result [expr {$spread <= $chain_spread}] scan_balance "lengths $lengths"
foreach unit $units {
  set stages [lindex $unit 2]
  for {set index 1} {$index < [llength $stages]} {incr index} {
    set previous [lindex $stages [expr {$index - 1}]]
    if {[list [lindex $stages $index] SCD] ni [net_sinks [[$previous findITerm Q] getNet]]} {
      lappend chain_problems "synchronizer [$previous getName] is not followed by its next stage"
    }
  }
}
result [expr {![llength $chain_problems]}] scan_chains "[llength $lengths] chains [lrange $chain_problems 0 4]"
set plain 0
foreach inst $cells {
  if {[[$inst getMaster] isSequential] && ![is_scan_flop $inst]
      && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    incr plain
  }
}
result [expr {!$plain}] full_scan "$plain registers without scan"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
