# Reset domain check
source flow/settings.tcl

# Load the netlist with its clocks
set netlist $::env(CHECK_NETLIST)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $cell_lib(slow)
foreach master $macro_masters {
  read_liberty $sram_dir/lib/${master}_$macro_suffix(slow).lib
}
read_verilog $netlist
link_design ftrg_top
read_sdc flow/ftrg_func.sdc
puts "reset domains: $netlist"

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Find the reset synchronizer that clears each register
# A register's domain is its clock's; its reset domain is the synchronizer in the fanin of its reset
# pin. Registers without a reset pin or with a tied one belong to no reset domain.
set sync_of {u_core_reset clk u_apb_reset pclk}
proc reset_domain {inst} {
  global sync_of
  set pin [get_pins -quiet [get_full_name $inst]/RESET_B]
  if {[llength $pin] == 0} {
    return ""
  }
  set found {}
  set own [get_full_name $inst]
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    set name [get_full_name $start]
    # A tied pin is its own start point
    if {[string match "$own/*" $name]} continue
    dict for {sync clock} $sync_of {
      if {[string match "$sync.*" $name] && $clock ni $found} {
        lappend found $clock
      }
    }
  }
  return $found
}

# Check that no register is cleared by the other domain's reset
set members {}
foreach clock {clk pclk} {
  set registers [all_registers -clock $clock -cells]
  dict set members $clock $registers
  set cleared 0
  foreach inst $registers {
    set domains [reset_domain $inst]
    if {[llength $domains] > 0} {
      incr cleared
    }
    foreach domain $domains {
      if {$domain ne $clock} {
        fail "[get_full_name $inst] runs on $clock and is cleared by the $domain reset"
      }
    }
  }
  puts "checking $clock: [llength $registers] registers, $cleared cleared by a reset"
}

# List the registers that a reset-cleared register of the other domain feeds
# Every such path must end on a synchronizer's first stage.
set pclk_registers [dict get $members pclk]
set clk_names [dict create]
foreach inst [dict get $members clk] {
  dict set clk_names [get_full_name $inst] 1
}
set crossings 0
foreach inst $pclk_registers {
  set name [get_full_name $inst]
  foreach dpin [get_pins -quiet $name/D] {
    foreach start [get_fanin -to $dpin -startpoints_only -flat] {
      foreach source [get_cells -quiet -of_objects $start] {
        if {[lsearch -exact [reset_domain $source] clk] < 0} continue
        incr crossings
        puts "crossing   [get_full_name $source] (clk) -> $name (pclk)"
        if {![string match "*first_stage*" $name]} {
          fail "$name (pclk) takes [get_full_name $source] (clk) without a synchronizer"
        }
      }
    }
  }
  foreach qpin [get_pins -quiet $name/Q] {
    if {[llength [reset_domain $inst]] == 0} continue
    foreach end [get_fanout -from $qpin -endpoints_only -flat] {
      foreach target [get_cells -quiet -of_objects $end] {
        set target_name [get_full_name $target]
        if {![dict exists $clk_names $target_name]} continue
        incr crossings
        puts "crossing   $name (pclk) -> $target_name (clk)"
        if {![string match "*first_stage*" $target_name]} {
          fail "$target_name (clk) takes $name (pclk) without a synchronizer"
        }
      }
    }
  }
}

if {$crossings == 0} {
  fail "no crossing between the domains was found, so the netlist cannot be the bridge's"
}
if {$failures > 0} {
  puts "reset domains: $failures failed"
  exit 1
}
puts "reset domains: PASS, $crossings crossings from reset-cleared registers, each into a synchronizer"
