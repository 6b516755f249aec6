# Placement dump for the layout picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DUMP) w]

# Write the die, then each instance with its unit
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  }
  regsub -all {\\} [$inst getName] {} name
  set unit [lindex [split $name .] 0]
  puts $out "$kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
