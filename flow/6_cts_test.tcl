set ::clock_tree_built 1
set mode $::env(TEST_MODE)
set input [dict get {shift 6_cts_func.odb capture 6_cts_shift.odb} $mode]
source flow/load.tcl
set block [ord::get_db_block]

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# spi test clock
# In test mode the spi registers take clk_core through their multiplexer and
# their own tree. From the nearest trunk buffer they came 1.6 ns before the
# mean of the registers (signoff-7), and from a tap 1.83 ns after it
# (signoff-5), against a port register window of 1.2 ns. Delay cells ahead of
# the multiplexer's test input bring their mean to the other registers' mean
# at slow. Shift and capture share this clock, so it is done once.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc spi_registers {mux} {
  set found {}
  set nets [list [[$mux findITerm X] getNet]]
  for {set depth 0} {$depth < 20 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *slgcp* $master]} {
          lappend found [$inst getName]
          continue
        }
        if {![regexp {_(buf|inv|mux2|slgcp|dlygate)} $master]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

proc spi_offset {spi} {
  set own {}
  set other {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    set name [get_full_name $pin]
    if {![dict exists $corners slow] || ![string match */CLK $name]} {
      continue
    }
    set value [expr {[dict get $corners slow] * 1e9}]
    if {[string range $name 0 end-4] in $spi} {
      lappend own $value
    } else {
      lappend other $value
    }
  }
  if {[llength $own] == 0} {
    puts "Error: no spi register on clk_core in this mode"
    exit 1
  }
  return [list [expr {[mean $other] - [mean $own]}] [llength $own]]
}

if {$mode eq "shift"} {
  source /opt/signoff/sdc.tcl
  set mux ""
  foreach inst [$block getInsts] {
    if {[string match *u_spi_clock_mux* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_1"} {
      set mux $inst
    }
  }
  set test_input ""
  foreach iterm [$mux getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match clk_core_* [[$iterm getNet] getName]]} {
      set test_input $iterm
    }
  }
  if {$test_input eq ""} {
    puts "Error: the spi clock multiplexer has no input on the clk_core tree"
    exit 1
  }
  set spi [lmap name [spi_registers $mux] {string map {"\\" ""} $name}]
  lassign [$mux getLocation] mux_x mux_y
  for {set index 0} {$index < 12} {incr index} {
    lassign [spi_offset $spi] deficit count
    puts [format "spi test clock: %d registers %.3f ns before the others' mean" $count $deficit]
    if {$deficit > 0.9} {
      set master sg13g2_dlygate4sd3_1
    } elseif {$deficit > 0.45} {
      set master sg13g2_dlygate4sd1_1
    } elseif {$deficit > 0.15} {
      set master sg13g2_buf_2
    } else {
      break
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_core_balance_spi_$index]
    $cell setLocation $mux_x $mux_y
    $cell setPlacementStatus PLACED
    set net [$test_input getNet]
    set output [odb::dbNet_create $block clk_core_balance_spi_${index}_net]
    $output setSigType CLOCK
    $test_input disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    $test_input connect $output
    [$cell findITerm VDD] connect [$block findNet VDD]
    [$cell findITerm VSS] connect [$block findNet VSS]
    detailed_placement -max_displacement {1000 500}
    estimate_parasitics -placement
  }
}

# hold in test mode
# Test mode puts the host and spi domains on clk_core, so paths that cross
# between domains in the functional mode are timed here, and the scan
# inputs start the chains. Hold is repaired in this mode's own constraints.
# The designed clock cells stay as they are.
set_dont_touch [get_cells {clk_core_trunk_* clk_core_split_* clk_core_branch_* clk_core_tap_* clk_core_balance_* clk_core_rx_*}]
report_worst_slack -min -digits 3
# Routing moved the test-mode hold by up to 0.12 ns (route-m: spi_mosi -0.069
# ns, the FIFO to a DDR flop -0.046 ns at fast), and the routing stage
# repairs hold in the functional mode only, so the margin here is 0.12 ns.
repair_timing -hold -hold_margin 0.12
detailed_placement -max_displacement {1000 500}
utl::teeStringBegin
set placement_error [catch {check_placement -verbose} message]
utl::teeStringEnd
global_connect

set output [dict get {shift 6_cts_shift.odb capture 6_cts.odb} $mode]
write_db $results/$output

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_checks -scenes fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/6_cts_${mode}_hold.rpt
report_design_area
if {$placement_error} {
  puts "FAIL check_placement: $message"
  exit 1
}
