# Synthesis
yosys -import
source flow/settings.tcl

set top $::env(FTRG_TOP)
set out_dir $::env(FTRG_OUT)
file mkdir $out_dir

# Read the period from the functional constraints
set sdc_text [read [open flow/ftrg_func.sdc]]
if {![regexp {set core_period ([0-9.]+)} $sdc_text -> core_period]} {
  error "no core period in flow/ftrg_func.sdc"
}

# Load cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach master $macro_masters {
  read_liberty -lib $sram_dir/lib/${master}_$macro_suffix(slow).lib
}

# Elaborate with the module hierarchy
set slang_args [list --top $top --keep-hierarchy]
foreach dir $::env(FTRG_INC) {
  lappend slang_args -I $dir
}
if {$::env(FTRG_LANES) ne ""} {
  lappend slang_args -G LANES=$::env(FTRG_LANES)
}
read_slang {*}$slang_args {*}$::env(FTRG_RTL)
hierarchy -check -top $top

# Drop assertions and prints, which the testbench and proofs use
chformal -remove
delete {t:$print}

# Keep registers that the RTL marks (* keep *) apart. Split them into single bits first, because
# opt_dff folds equal bits of one register and opt_merge folds equal registers.
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} {t:$*dff*} %i
techmap {t:$*dff*} a:keep %i
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} {t:$_*DFF*} %i

# Generic synthesis
# The generic pass skips its own quick ABC mapping, which collapses the Brent-Kung carry trees into
# ripple chains; the delay-driven ABC run below maps the adders with their trees intact.
synth -top $top -run :fine
synth -top $top -run fine:check -noabc
select -assert-none {t:$_DLATCH*} {t:$_SR_*} {t:$dlatch*} {t:$sr}
setundef -zero

# Name every register after its output net, so that equivalence can match them
splitnets
yosys rename -wire {t:$_*DFF*}

# Map registers and logic of each module
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver_cell"
puts $constraints "set_load $abc_load_pf"
close $constraints
# Map for delay without buffering, so that the netlist carries no ABC buffers and repair after
# placement buffers the long nets.
abc -script flow/abc.script -liberty $cell_lib(slow) {*}$dont_use_args \
  -constr $out_dir/abc.constr -D [expr {round($core_period * 1000)}]

# Flatten and give every mapped cell its unit's name
# Modules are mapped before flattening so that each cell still carries the instance path of its unit,
# which the placement regions select on.
flatten -scopename
set scopes [dict create]
foreach name [split [tee -q -s result.string select -list t:* a:scopename %i] "\n"] {
  if {[regexp {^[^/]+/\$flatten\\(.*)$} $name -> path]} {
    regsub {\.\$.*$} $path {} scope
    dict set scopes $scope 1
  }
}
foreach scope [dict keys $scopes] {
  set pattern [string map {[ ? ] ?} $scope]
  yosys rename -enumerate -pattern "$scope._%_" t:* a:scopename=$pattern %i
}
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
opt_clean -purge

# Check and write
tee -o $out_dir/1_synth_check.txt check -assert -mapped
tee -o $out_dir/1_synth_stat.txt stat -liberty $cell_lib(slow)
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v

# Count cells
proc count {args} {
  set names [string trim [tee -q -s result.string select -list {*}$args]]
  if {$names eq ""} {
    return 0
  }
  return [llength [split $names "\n"]]
}
set cells [count t:sg13g2_*]
set buffers [count t:sg13g2_buf_*]
set ties [count t:sg13g2_tie*]
set registers [count t:sg13g2_dfrbp* t:sg13g2_sdf*]
set gates [count t:sg13g2_slgcp_1]
set macros [count t:RM_IHPSG13_*]
set logic [expr {$cells - $buffers - $ties}]
set report [open $out_dir/1_synth_count.txt w]
foreach {name value} [list lanes $::env(FTRG_LANES) logic_cells $logic registers $registers \
    clock_gates $gates buffers $buffers ties $ties macros $macros] {
  puts $report [format "%-12s %s" $name $value]
}
close $report
log "logic cells $logic (registers $registers), buffers $buffers, ties $ties, macros $macros"
