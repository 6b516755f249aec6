# Power grid
source flow/common.tcl

open_kit
read_stage 2_floorplan

# Supply nets
connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and top straps
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Straps across the SRAM supply pins
# The SRAMs block Metal1 to Metal4, so Metal5 carries their supply from the Metal4 pins up to TopMetal1.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $macro_masters
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check the grid
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage 3_pdn
