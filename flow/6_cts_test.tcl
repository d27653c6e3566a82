set ::clock_tree_built 1
set mode $::env(TEST_MODE)
set input [dict get {shift 6_cts_func.odb capture 6_cts_shift.odb} $mode]
source flow/load.tcl
set block [ord::get_db_block]

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# hold in test mode
# Test mode puts the host and spi domains on clk_core, so paths that cross
# between domains in the functional mode are timed here, and the scan
# inputs start the chains. Hold is repaired in this mode's own constraints.
# The designed clock cells stay as they are.
set_dont_touch [get_cells {clk_core_trunk_* clk_core_split_* clk_core_branch_* clk_core_tap_* clk_core_balance_* clk_core_rx_*}]
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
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
