# Floorplan
source flow/common.tcl

# Load netlist and constraints
open_kit
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design ftrg_top
set_dont_use $dont_use_cells
read_constraints flow/ftrg_func.sdc
check_constraints

set block [ord::get_db_block]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Find macros by master and bank index
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain_name $inst]
  if {$master eq $delay_line_master} {
    set macro(delay_line) $inst
  } elseif {$master eq $queue_master} {
    set macro(queue) $inst
  } elseif {$master eq $bank_master} {
    if {![regexp {u_bank\[([0-9]+)\]} $name -> bank]} {
      error "bank macro $name has no bank index"
    }
    set macro(bank$bank) $inst
  }
}
foreach key {delay_line queue bank0 bank1 bank2 bank3} {
  if {![info exists macro($key)]} {
    error "no $key macro in the netlist"
  }
  if {[plain_name $macro($key)] ne $macro_instance($key)} {
    puts "note: $key macro is [plain_name $macro($key)], expected $macro_instance($key)"
  }
}

# Size the core
# The core holds the planned cell area and the macros at the target utilization, at 1.6:1.
set macro_area 0.0
foreach key [array names macro] {
  set master [$macro($key) getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($planned_cell_area + $macro_area) / $target_utilization}]
set die_width [expr {[snap [expr {sqrt($core_area / $aspect_ratio)}] $track_pitch_x] + 2 * $core_margin_x}]
# Keep the north edge on the manufacturing grid, where the north pins are drawn
set grid [microns [[ord::get_db_tech] getManufacturingGrid]]
set die_height [snap [expr {$aspect_ratio * $die_width}] $grid]
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set row_height [microns [$found getHeight]]
  }
}
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$core_bottom + [snap [expr {$die_height - 2 * $core_margin_y}] $row_height]}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, macros %.0f um2" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $macro_area]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Remove synthesis buffers and give every tie load its own cell
remove_buffers
foreach tie [list $tie_low_cell $tie_high_cell] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Leave the new ties to the global placer
# repair_tie_fanout stacks them at the core origin before placement, where the grid check would count
# them as unconnected.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $tie_low_cell 0] [lindex $tie_high_cell 0]]} {
    $inst setPlacementStatus NONE
  }
}

# Split the macro column height
# The channels share what the macros and halos leave, in proportion to the cell rows each needs. Half a
# micron stays free at each end, so that rounding to the manufacturing grid never eats into a halo.
set rounding_margin 0.5
set fixed_height 0.0
set channel_total 0.0
foreach item $macro_stack {
  if {[lindex $item 0] eq "macro"} {
    set master [$macro([lindex $item 1]) getMaster]
    set fixed_height [expr {$fixed_height + [microns [$master getHeight]] + 2 * $macro_halo}]
  } else {
    set channel_total [expr {$channel_total + [dict get $channel_need [lindex $item 1]]}]
  }
}
set spare [expr {$core_top - $core_bottom - $fixed_height - 2 * $rounding_margin}]
if {$spare < $channel_total} {
  error [format "channels need %.0f um, the core leaves %.0f um" $channel_total $spare]
}
set channel_scale [expr {$spare / $channel_total}]

# Pin edge of each macro master, from its LEF
proc pin_edge {master} {
  set low 0
  set high 0
  set middle [expr {[$master getHeight] / 2}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMax] <= $middle} {
          incr low
        } else {
          incr high
        }
      }
    }
  }
  return [expr {$low > $high ? "south" : "north"}]
}

# Place macros from north to south
set macro_left [snap [expr {$core_left + $west_column_width + $macro_halo}] $track_pitch_x]
set macro_right $macro_left
set y [expr {$core_top - $rounding_margin}]
foreach item $macro_stack {
  lassign $item kind key facing
  if {$kind eq "channel"} {
    set channel_height [expr {[dict get $channel_need $key] * $channel_scale}]
    set channel_top($key) $y
    set y [expr {$y - $channel_height}]
    set channel_bottom($key) $y
    continue
  }
  set inst $macro($key)
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  set orient [expr {[pin_edge $master] eq $facing ? "R0" : "MX"}]
  set y [expr {$y - $macro_halo - $height}]
  set bottom [expr {round($y / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $macro_left $bottom] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set macro_right [expr {max($macro_right, [microns [$box xMax]])}]
  set macro_bottom($key) [microns [$box yMin]]
  set macro_top($key) [microns [$box yMax]]
  puts [format "%-34s %-2s at (%.2f, %.2f), pins %s" [$inst getName] $orient $macro_left $bottom $facing]
  set y [expr {$y - $macro_halo}]
}
foreach key [lsort [array names channel_top]] {
  puts [format "channel %s %.1f um of rows" $key [expr {$channel_top($key) - $channel_bottom($key)}]]
}

# Keep rows out of the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
check_macros

# Spread pins over a span on tracks
suppress_message PPL 70
proc place_row {names edge layers first last pitch_grid size} {
  set count [llength $names]
  set pitch [expr {floor(($last - $first) / $count / $pitch_grid) * $pitch_grid}]
  if {$pitch < $pitch_grid} {
    error "$count pins do not fit on the $edge edge between $first and $last um"
  }
  set start [expr {round(($first + $last - ($count - 1) * $pitch) / 2 / $pitch_grid) * $pitch_grid}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west {set location [list 0 $along]}
      east {set location [list $::die_width $along]}
      north {set location [list $along $::die_height]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts [format "%d pins on the %s edge, %.2f um apart, from %.2f um" $count $edge $pitch $start]
}

# Expand bus names into bits, lowest first
proc port_bits {bases} {
  set bits {}
  foreach base $bases {
    set indexed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits $name
      } elseif {[regexp {^(\w+)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
        lappend indexed [list $bit $name]
      }
    }
    foreach pair [lsort -integer -index 0 $indexed] {
      lappend bits [lindex $pair 1]
    }
  }
  return $bits
}

# Sample stream over the middle two thirds of the west edge, strobe in the middle of the bus
set samples [port_bits [lindex $west_pins 0]]
set half [expr {[llength $samples] / 2}]
set west_order [concat [lrange $samples 0 [expr {$half - 1}]] [port_bits [lrange $west_pins 1 end]] \
  [lrange $samples $half end]]
set core_height [expr {$core_top - $core_bottom}]
place_row $west_order west [list $side_pin_layer] [expr {$core_bottom + $core_height / 6}] \
  [expr {$core_top - $core_height / 6}] $track_pitch_y {1.0 0.2}

# Event builder on the east edge, six tracks a pin
# The pins are centred between banks 1 and 2, where the output and reduction units sit beside the lanes.
set records [port_bits [lindex $east_pins 0]]
set half [expr {[llength $records] / 2}]
set east_order [concat [lrange $records 0 [expr {$half - 1}]] [port_bits [lrange $east_pins 1 end]] \
  [lrange $records $half end]]
set east_center [expr {($macro_bottom(bank1) + $macro_top(bank2)) / 2}]
set east_half_span [expr {[llength $east_order] * 6 * $track_pitch_y / 2}]
place_row $east_order east [list $side_pin_layer] [expr {$east_center - $east_half_span}] \
  [expr {$east_center + $east_half_span}] $track_pitch_y {1.0 0.2}

# Clocks, resets, APB and scan on the north edge, over the side columns only
set east_column_left [expr {$macro_right + $macro_halo}]
place_row [port_bits $north_west_pins] north $north_pin_layers $core_left \
  [expr {$core_left + $west_column_width}] $track_pitch_x {0.2 1.0}
place_row [port_bits $north_east_pins] north $north_pin_layers $east_column_left $core_right \
  $track_pitch_x {0.2 1.0}

# Place units in regions
# Every cell keeps its unit's name through synthesis, so a region holds whole units. The global placer
# keeps each region's group inside it and every other cell outside, as a fence. Cells that repair and
# the clock tree add later join the region where they stand (join_regions).
proc create_region {name box} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  return [odb::dbGroup_create $region $name]
}

proc add_region {name box prefixes} {
  set block [ord::get_db_block]
  set group [create_region $name $box]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set inst_name [plain_name $inst]
    foreach prefix $prefixes {
      if {[string first $prefix. $inst_name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "region $name holds no instance of $prefixes"
  }
  puts [format "region %-12s %5d cells in (%.0f %.0f) (%.0f %.0f)" $name $members {*}$box]
}

# Hold each SRAM's read capture registers in a strip beside its pin edge
# Placed freely, the queue's s2_record registers drifted toward their loads in the east column and
# the read data crossed four repeaters. The strip starts at the halo and spans the macro's width.
foreach item $macro_stack {
  lassign $item kind key facing
  if {$kind ne "macro"} {
    continue
  }
  if {$facing eq "south"} {
    set top [expr {$macro_bottom($key) - $macro_halo}]
    set bottom [expr {$top - $capture_depth}]
  } else {
    set bottom [expr {$macro_top($key) + $macro_halo}]
    set top [expr {$bottom + $capture_depth}]
  }
  set capture_box($key) [list $macro_left $bottom $macro_right $top]
  set registers [capture_registers $macro($key)]
  if {![llength $registers]} {
    error "no capture register found for the $key macro"
  }
  set group [create_region capture_$key $capture_box($key)]
  foreach inst $registers {
    if {[$inst getGroup] ne "NULL"} {
      error "capture register [$inst getName] is already in [[$inst getGroup] getName]"
    }
    $group addInst $inst
  }
  puts [format "region %-12s %5d cells in (%.0f %.0f) (%.0f %.0f)" capture_$key [llength $registers] \
    {*}$capture_box($key)]
}

add_region west [list $core_left $core_bottom [expr {$core_left + $west_column_width}] $core_top] \
  $region_units(west)
add_region east_north [list $east_column_left $channel_top(c2) $core_right $core_top] \
  $region_units(east_north)
add_region east_south [list $east_column_left $core_bottom $core_right $channel_top(c2)] \
  $region_units(east_south)

# Put each lane and the tie cells of its banks beside the pin edges of its banks
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_lane\[([0-9]+)\]\.} [plain_name $inst] -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
set banks_per_lane [expr {4 / [llength $lanes]}]
for {set index 0} {$index < [llength $macro_stack]} {incr index} {
  lassign [lindex $macro_stack $index] kind key facing
  if {![regexp {^bank([0-9])$} $key -> bank]} {
    continue
  }
  set step [expr {$facing eq "south" ? 1 : -1}]
  set channel [lindex $macro_stack [expr {$index + $step}] 1]
  set middle [expr {($channel_top($channel) + $channel_bottom($channel)) / 2}]
  if {$facing eq "south"} {
    set lane_span($bank) [list $middle [lindex $capture_box($key) 1]]
  } else {
    set lane_span($bank) [list [lindex $capture_box($key) 3] $middle]
  }
}
foreach lane [lsort -integer $lanes] {
  set low {}
  set high {}
  set units [list "u_lane\[$lane\]"]
  for {set bank [expr {$lane * $banks_per_lane}]} {$bank < ($lane + 1) * $banks_per_lane} {incr bank} {
    lappend low [lindex $lane_span($bank) 0]
    lappend high [lindex $lane_span($bank) 1]
    lappend units "u_bank\[$bank\]"
  }
  add_region lane$lane [list $macro_left [tcl::mathfunc::min {*}$low] $macro_right \
    [tcl::mathfunc::max {*}$high]] $units
}

write_stage 2_floorplan
