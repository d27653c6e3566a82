set input 5_place.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# places a buffer of the given master with its centre at x, y (dbu)
proc place_buffer {name master_name x y input output} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  return $inst
}

# clk_core sinks
# The pad drives the receiver's clock pin, the registers, the SRAM clock pins,
# the clock gates and the test inputs of the clock muxes. Their centre of
# gravity is where the trunk hands over to the balanced tree.
set pad [$block findInst u_pad_clk_core]
set pad_net [[$pad findITerm p2c] getNet]
set rx_clk [[$block findInst u_rx] findITerm rx_clk]
if {[$rx_clk getNet] ne $pad_net} {
  puts "Error: rx_clk is not on the clk_core pad net"
  exit 1
}
set sinks {}
set sum_x 0
set sum_y 0
foreach iterm [$pad_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm eq $rx_clk} {
    continue
  }
  lappend sinks $iterm
  lassign [iterm_location $iterm] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $sinks]}]
set centre_y [expr {$sum_y / [llength $sinks]}]
puts [format "clk_core: %d sinks on the pad net, centre (%.1f, %.1f) um" [llength $sinks] \
  [microns $centre_x] [microns $centre_y]]

# clock gates
# Every clock gate goes to the end of the trunk, where the ungated tree
# starts too, so that a gated branch is about one gate later than the
# ungated registers beside it. The placer had put each gate next to the logic
# of its enable, and a gated branch that then started at a leaf of the tree
# came out up to 3.7 ns late. The enables have most of a cycle to get there.
# They stand in a square grid 15 um apart: stacked on one point, the tree
# builder's clustering left 89 of the 93 gates without a clock.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set side [expr {int(ceil(sqrt([llength $gates])))}]
set pitch [expr {round(15.0 * $dbu)}]
set index 0
foreach inst $gates {
  set column [expr {$index % $side - $side / 2}]
  set row [expr {$index / $side - $side / 2}]
  $inst setLocation [expr {$centre_x + $column * $pitch}] [expr {$centre_y + $row * $pitch}]
  incr index
}
puts "clock gates at the end of the trunk: [llength $gates]"

# clk_core trunk
# The pad sits on the south edge beside the receiver, some 800 um from the
# centre of the sinks. The trunk runs north from the pad and then east, with a
# strong buffer every 500 um, so that the balanced tree starts from the centre
# of the logic rather than from the die corner.
lassign [iterm_location [$pad findITerm p2c]] pad_x pad_y
set step [expr {round(500.0 * $dbu)}]
set row_top [expr {[[$block getCoreArea] yMin] + round(20.0 * $dbu)}]
set points [list [list $pad_x [expr {max($pad_y, $row_top)}]]]
set y [lindex $points 0 1]
while {$centre_y - $y > $step} {
  incr y $step
  lappend points [list $pad_x $y]
}
set x $pad_x
set direction [expr {$centre_x > $pad_x ? 1 : -1}]
while {abs($centre_x - $x) > $step} {
  incr x [expr {$direction * $step}]
  lappend points [list $x $centre_y]
}
lappend points [list $centre_x $centre_y]

set input_net $pad_net
set index 0
foreach point $points {
  set output_net [odb::dbNet_create $block "clk_core_trunk_$index"]
  $output_net setSigType CLOCK
  place_buffer "clk_core_trunk_buffer_$index" sg13g2_buf_16 {*}$point $input_net $output_net
  set input_net $output_net
  incr index
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input_net
}
puts "clk_core trunk: $index buffers"

# The clock gates hang on a net of their own, which leaves the trunk ahead
# of its last buffer. On the trunk's own net the tree builder balanced them
# with the SRAM clock pins across the array, or took their driver for a leaf,
# and the gated registers, some 3,700 of 4,200, came out 3 ns later than the
# ungated ones.
set gate_net [odb::dbNet_create $block clk_core_gates]
$gate_net setSigType CLOCK
set last_trunk [[$block findInst "clk_core_trunk_buffer_[expr {$index - 1}]"] findITerm A]
place_buffer clk_core_gate_driver sg13g2_buf_16 $centre_x [expr {$centre_y - round(40.0 * $dbu)}] \
  [$last_trunk getNet] $gate_net
foreach inst $gates {
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $gate_net
}

# The gate cell is weak, and the root of its own tree lies up to a
# millimetre away, so each gate drives a strong buffer beside it.
foreach inst $gates {
  set gated [$inst findITerm GCLK]
  set gated_net [$gated getNet]
  set local_net [odb::dbNet_create $block "[$inst getName]_local"]
  $local_net setSigType CLOCK
  $gated disconnect
  $gated connect $local_net
  lassign [$inst getLocation] x y
  place_buffer "[$inst getName]_buffer" sg13g2_buf_16 [expr {$x + round(8.0 * $dbu)}] $y $local_net $gated_net
}

# receiver clock branch
# The receiver's clock pin gets a branch of its own from the first trunk
# buffer, because its registers count 1.8 ns after the pin and must land
# inside the window of the core's registers. The branch is tuned after the
# tree is built.
$rx_clk disconnect
set rx_net [odb::dbNet_create $block clk_core_rx]
$rx_net setSigType CLOCK
lassign [iterm_location $rx_clk] rx_x rx_y
place_buffer clk_core_rx_buffer sg13g2_buf_8 [expr {$rx_x + round(40.0 * $dbu)}] $rx_y \
  [$block findNet clk_core_trunk_0] $rx_net
$rx_clk connect $rx_net

# balanced trees
# The kit's fanout limit of 8 binds the clock nets too, so leaves cluster by
# eight at most.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -balance_levels -obstruction_aware -apply_ndr none \
  -repair_clock_nets

# every clock pin that had a clock before the tree must still have one
set open_clocks {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK rx_clk}} {
      if {[$iterm getNet] eq "NULL"} {
        lappend open_clocks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $open_clocks] > 0} {
  puts "Error: [llength $open_clocks] clock pins without a net after the tree, such as [lrange $open_clocks 0 4]"
  exit 1
}

# legal places for the trunk, the tree and the moved gates
detailed_placement -max_displacement {1000 500}
check_placement

write_db $results/6_cts_tree.odb
