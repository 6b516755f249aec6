# Scan flops
source flow/common.tcl
source flow/chains.tcl

open_kit
read_stage 3_pdn
set block [ord::get_db_block]

# Find the scan cell and the enable net
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $scan_master]
  if {$found ne "NULL"} {
    set scan_cell $found
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every register for the scan flop, keeping its name, nets and region
# The scan flop has two pins more than the plain flop, which swapMaster does not allow, so the instance
# is rebuilt.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst getMaster] eq $scan_cell} {
    continue
  }
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || $master eq "sg13g2_slgcp_1"} {
    continue
  }
  if {![string match sg13g2_dfrbpq_* $master]} {
    error "register [$inst getName] is a $master, which has no scan twin here"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_cell $name.scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "$swapped registers swapped for $scan_master"
connect_supplies
check_supplies

# Stitch chains in name order, which global placement redoes by location
set units [scan_units [scan_domains]]
stitch_chains [lsort -command compare_units $units]

# Check the constraints on the scan flops
read_constraints flow/ftrg_func.sdc
check_constraints
write_stage 4_scan
