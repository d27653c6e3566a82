# The constraints are read with the tree built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
set input 6_cts_tree.odb
source flow/load.tcl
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
  return $inst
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
