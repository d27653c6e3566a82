set ::clock_tree_built 1
set input 6_cts.odb
source flow/load.tcl
set block [ord::get_db_block]

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

# pad ring
# No signal wire may cross the I/O cells, whose supply rails are pins that
# the router would short. The ring is blocked on the signal layers up to 2 um
# short of the pads' inner edge, where their core-side pins end.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set depth [expr {round(318.0 * $dbu)}]
set width [$die xMax]
set height [$die yMax]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach box [list [list 0 0 $width $depth] [list 0 [expr {$height - $depth}] $width $height] \
      [list 0 0 $depth $height] [list [expr {$width - $depth}] 0 $width $height]] {
    odb::dbObstruction_create $block $tech_layer {*}$box
  }
}

# global routing
# Metal2 and Metal3 keep some room for pin access in the rows. The channels
# between the SRAMs have no other vertical tracks, so the margins stay small.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $reports/7_route_congestion.rpt
write_db $results/7_groute.odb

# fill cells
# Decap cells are left out because they break rule M1.b. Antenna repair
# before detailed routing is left out of this pass: after inserting its
# diodes it spent over ten minutes on one thread rerouting them through the
# congested channels, so antennas are judged on the routed wires instead.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# detailed routing
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter $iterations -verbose 1
write_db $results/7_route.odb

check_antennas -report_file $reports/7_route_antennas.rpt
