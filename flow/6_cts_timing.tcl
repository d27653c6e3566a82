set ::clock_tree_built 1
set input 6_cts_tree.odb
source flow/load.tcl

# sign-off's clock arrival helpers, for the latency balance
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival at a pin, slow corner, rising edge, mean of early and late
proc arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $times clk_core slow] * 1e9}]
}

# puts a cell of the given master in front of one input pin
proc insert_before {iterm master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $::block $master $name]
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block "${name}_net"]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $iterm connect $output
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  return $inst
}

# latency balance
# A gated branch starts at its gate, next to the trunk end, and its own
# tree then runs to registers that may lie a millimetre away, so the branches
# come out apart by up to 2.5 ns. Each branch whose registers' mean latency
# lies early is lengthened by delay cells ahead of the buffer after its gate,
# round by round, up to the latency that nine tenths of all registers reach. The ungated
# registers are lengthened ahead of the last trunk buffer.
set last_trunk [lindex [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match "clk_core_trunk_buffer_*" [$inst getName]] ? [$inst getName] : [continue]}
}]] end]

proc group_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 40 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match "*_buffer" $name] && [string match "*u_cell_buffer" $name]} {
      return [$inst findITerm A]
    }
    if {$name eq $::last_trunk} {
      return [$inst findITerm A]
    }
    if {[string match "clk_core_trunk_buffer_*" $name]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# one round: a delay cell ahead of every branch still more than 0.15 ns early
proc balance_round {target_value} {
  set origin [arrival u_pad_clk_core/pad]
  set groups [dict create]
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    if {![dict exists $corners slow]} {
      continue
    }
    set value [expr {[dict get $corners slow] * 1e9 - $origin}]
    lappend all $value
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$::block findInst [string map {"[" "\\[" "]" "\\]"} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$inst getName] eq "u_rx"} {
      continue
    }
    set root [group_of $iterm]
    if {$root ne ""} {
      dict lappend groups $root $value
    }
  }
  set all [lsort -real $all]
  set target $target_value
  if {$target eq ""} {
    set target [lindex $all [expr {int(0.9 * [llength $all])}]]
  }
  set added 0
  dict for {root values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean < $target - 0.15} {
      set master [expr {$mean < $target - 0.8 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
      insert_before $root $master "clk_core_balance_$::balance_index"
      incr ::balance_index
      incr added
    }
  }
  puts [format "latency balance: %d groups, registers %.2f to %.2f ns from the pad, target %.2f, %d delay cells added" \
    [dict size $groups] [lindex $all 0] [lindex $all end] $target $added]
  return [list $target $added]
}

set balance_index 0
set target ""
for {set round 0} {$round < 14} {incr round} {
  lassign [balance_round $target] target added
  estimate_parasitics -placement
  if {$added == 0} {
    break
  }
}

# receiver branch
# The receiver's registers count 1.8 ns after its clock pin and belong in
# the middle of the core registers' window, so the branch is lengthened by
# small buffers until the pin sees the clock 1.8 ns before the registers'
# mean arrival, within the pin's 1.7 ns limit from the pad.
set mean [expr {[mean_clock_arrival clk_core slow] * 1e9}]
set pad_arrival [arrival u_pad_clk_core/pad]
set rx_target [expr {min($mean - 1.8, $pad_arrival + 1.6)}]
set rx_pin [[$block findInst u_rx] findITerm rx_clk]
set added 0
while {[arrival u_rx/rx_clk] < $rx_target - 0.05 && $added < 20} {
  insert_before $rx_pin sg13g2_buf_2 "clk_core_rx_delay_$added"
  incr added
  estimate_parasitics -placement
}
puts [format "receiver branch: %d buffers, rx_clk %.2f ns, registers' mean %.2f ns, pad %.2f ns (at slow, from the clock source)" \
  $added [arrival u_rx/rx_clk] $mean $pad_arrival]
detailed_placement -max_displacement {1000 500}
estimate_parasitics -placement

# The trunk, the balance cells and the receiver branch are part of the tree
# as designed, so timing repair must leave them alone.
set_dont_touch [get_cells {clk_core_trunk_buffer_* clk_core_balance_* clk_core_rx_* clk_core_gate_driver}]

# timing repair
# scan_en is released for hold repair, so that the shift paths between
# neighbouring flops get their delay cells too.
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {1000 500}
optimize_mirroring
utl::teeStringBegin
set placement_error [catch {check_placement -verbose} message]
utl::teeStringEnd
global_connect

write_db $results/6_cts.odb

# reports
estimate_parasitics -placement
puts [format "clk_core at slow: registers' mean %.2f ns, rx_clk %.2f ns, pad %.2f ns" \
  [expr {[mean_clock_arrival clk_core slow] * 1e9}] [arrival u_rx/rx_clk] [arrival u_pad_clk_core/pad]]
report_checks -scenes slow -path_delay max -group_path_count 1 -format slack_only
report_checks -scenes fast -path_delay min -group_path_count 1 -format slack_only
report_tns
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/6_cts_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/6_cts_hold.rpt
report_design_area
if {$placement_error} {
  puts "FAIL check_placement: $message"
  exit 1
}
