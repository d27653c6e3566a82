set input 5_place.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

proc connect_supply {inst} {
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
}

# places a cell of the given master with its centre at x, y (dbu)
proc place_cell {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  connect_supply $inst
  return $inst
}

proc place_buffer {name master_name x y input output} {
  set inst [place_cell $name $master_name $x $y]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

# free placement area
# Clock cells may stand only where rows are free: not on a macro, not in a
# placement blockage and inside the core.
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend blocked [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blocked [$blockage getBBox]
  }
}

proc is_free {x y} {
  set margin [dbu 8.0]
  if {$x < [$::core xMin] + $margin || $x > [$::core xMax] - $margin ||
      $y < [$::core yMin] + $margin || $y > [$::core yMax] - $margin} {
    return 0
  }
  foreach box $::blocked {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clk_core sinks
# The pad drives the receiver's clock pin, the test inputs of the clock
# multiplexers, the clock gates and the ungated registers and SRAM clock
# pins. The registers behind each gate count as leaves of the tree too.
set pad [$block findInst u_pad_clk_core]
set pad_net [[$pad findITerm p2c] getNet]
set rx_clk [[$block findInst u_rx] findITerm rx_clk]
if {[$rx_clk getNet] ne $pad_net} {
  puts "Error: rx_clk is not on the clk_core pad net"
  exit 1
}
set gates {}
set ungated {}
set others {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm eq $rx_clk} {
    continue
  }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } elseif {$pin in {CLK A_CLK B_CLK}} {
    lappend ungated $iterm
  } else {
    lappend others $iterm
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set leaves {}
foreach iterm $ungated {
  lappend leaves [concat [iterm_location $iterm] [list $iterm ""]]
}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      puts "Error: [[$iterm getInst] getName] behind [$gate getName] is not a register clock pin"
      exit 1
    }
    lappend leaves [concat [iterm_location $iterm] [list $iterm $gate]]
  }
}
puts "clk_core: [llength $ungated] ungated sinks, [llength $gates] clock gates, [llength $leaves] leaves"

# taps
# The leaves lie in the band east of the receiver, in the two SRAM channels
# and in the east strip, up to 2.5 mm from the pad. They are split into
# local groups by k-means on their locations, seeded by farthest points,
# and each group gets a tap of its own. A tap stands at the leaf nearest the
# group's centre, so that it lands on free rows.
set tap_count [expr {[info exists ::env(CLOCK_TAPS)] ? $::env(CLOCK_TAPS) : 16}]
set points [lmap leaf $leaves {lrange $leaf 0 1}]
set centres [list [lindex $points 0]]
set nearest [lmap point $points {distance $point [lindex $centres 0]}]
while {[llength $centres] < $tap_count} {
  set far 0
  set far_index 0
  set index 0
  foreach value $nearest {
    if {$value > $far} {
      set far $value
      set far_index $index
    }
    incr index
  }
  set centre [lindex $points $far_index]
  lappend centres $centre
  set nearest [lmap point $points value $nearest {expr {min($value, [distance $point $centre])}}]
}
for {set round 0} {$round < 30} {incr round} {
  set members [lrepeat $tap_count {}]
  set index 0
  foreach point $points {
    set best 0
    set best_distance inf
    set tap 0
    foreach centre $centres {
      set value [distance $point $centre]
      if {$value < $best_distance} {
        set best_distance $value
        set best $tap
      }
      incr tap
    }
    lset members $best [concat [lindex $members $best] $index]
    incr index
  }
  set moved 0
  set new_centres {}
  foreach centre $centres group $members {
    if {[llength $group] == 0} {
      lappend new_centres $centre
      continue
    }
    set xs [lsort -integer [lmap index $group {lindex $points $index 0}]]
    set ys [lsort -integer [lmap index $group {lindex $points $index 1}]]
    set middle [expr {[llength $group] / 2}]
    set new_centre [list [lindex $xs $middle] [lindex $ys $middle]]
    if {$new_centre ne $centre} {
      set moved 1
    }
    lappend new_centres $new_centre
  }
  set centres $new_centres
  if {!$moved} {
    break
  }
}
# A group with less than one percent of the leaves, an outlier's seed,
# joins the nearest other group.
set least [expr {[llength $points] / 100}]
set kept {}
foreach centre $centres group $members {
  if {[llength $group] >= $least} {
    lappend kept $centre
  }
}
set centres $kept
set members [lrepeat [llength $centres] {}]
set index 0
foreach point $points {
  set best 0
  set best_distance inf
  set tap 0
  foreach centre $centres {
    set value [distance $point $centre]
    if {$value < $best_distance} {
      set best_distance $value
      set best $tap
    }
    incr tap
  }
  lset members $best [concat [lindex $members $best] $index]
  incr index
}

set taps {}
foreach centre $centres group $members {
  if {[llength $group] == 0} {
    continue
  }
  set best ""
  set best_distance inf
  foreach index $group {
    set point [lindex $points $index]
    set value [distance $point $centre]
    if {$value < $best_distance && [is_free {*}$point]} {
      set best_distance $value
      set best $point
    }
  }
  lappend taps [dict create location $best leaves [lmap index $group {lindex $leaves $index}]]
  set gate_count [llength [lsort -unique [lmap index $group {lindex $leaves $index 3}]]]
  puts [format "tap %d at (%.1f, %.1f) um: %d leaves, %d gates" [expr {[llength $taps] - 1}] \
    [microns [lindex $best 0]] [microns [lindex $best 1]] [llength $group] $gate_count]
}

# hub
# The trunk from the pad ends at a hub, from which one buffered branch runs
# to each tap. The hub is the free point that keeps the longest way from the
# pad through the hub to a tap shortest.
lassign [iterm_location [$pad findITerm p2c]] pad_x pad_y
set trunk_start [list $pad_x [expr {[$core yMin] + [dbu 20.0]}]]
set step [dbu 25.0]
set hub ""
set hub_cost inf
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
    if {![is_free $x $y]} {
      continue
    }
    set longest 0
    set total 0
    foreach tap $taps {
      set value [distance [list $x $y] [dict get $tap location]]
      set longest [expr {max($longest, $value)}]
      incr total $value
    }
    set cost [expr {[distance $trunk_start [list $x $y]] + $longest + $total / [llength $taps] / 100}]
    if {$cost < $hub_cost} {
      set hub_cost $cost
      set hub [list $x $y]
    }
  }
}
puts [format "clk_core hub at (%.1f, %.1f) um, longest way from the pad %.0f um" \
  [microns [lindex $hub 0]] [microns [lindex $hub 1]] [microns $hub_cost]]

# repeater points
# Along a path of straight segments a repeater stands every 550 um, the
# spacing that suits sg13g2_buf_16 on the trunk's wide wires (see the
# specification's clock section). A point that falls on a macro or blockage
# moves back along the path to the last free place, because the wire may
# cross a macro on Metal5 while the cell may not.
proc repeater_points {corners} {
  set spacing [dbu 550.0]
  set nudge [dbu 5.0]
  set path {}
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set offset 0} {$offset < $length} {incr offset $nudge} {
      set fraction [expr {double($offset) / $length}]
      lappend path [list [expr {round($x0 + ($x1 - $x0) * $fraction)}] [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    }
  }
  lappend path [lindex $corners end]
  set chosen {}
  set last_index 0
  set last_free 0
  set index 0
  foreach point $path {
    if {[is_free {*}$point]} {
      set last_free $index
    }
    if {($index - $last_index) * $nudge >= $spacing && $last_free > $last_index} {
      lappend chosen [lindex $path $last_free]
      set last_index $last_free
    }
    incr index
  }
  return $chosen
}

# one buffer at each point in turn, from the input net; returns the last net
proc buffer_chain {prefix points input master} {
  set net $input
  set index 0
  foreach point $points {
    set output [clock_net "${prefix}_$index"]
    place_buffer "${prefix}_buffer_$index" $master {*}$point $net $output
    set net $output
    incr index
  }
  return $net
}

# clk_core trunk
# The pad sits on the south edge beside the receiver. The trunk runs north
# from the pad and then across to the hub.
set trunk_points [list $trunk_start]
foreach point [repeater_points [list $trunk_start [list $pad_x [lindex $hub 1]] $hub]] {
  if {[distance $point [lindex $trunk_points end]] > [dbu 50.0] && [distance $point $hub] > [dbu 50.0]} {
    lappend trunk_points $point
  }
}
lappend trunk_points $hub
set trunk_net [buffer_chain clk_core_trunk $trunk_points $pad_net sg13g2_buf_16]
set trunk_0 [$block findNet clk_core_trunk_0]
puts "clk_core trunk: [llength $trunk_points] buffers"

# The hub drives at most six branches per splitter, since the kit's
# fanout limit of 8 binds clock nets too.
set splitters {}
set split_count [expr {int(ceil([llength $taps] / 6.0))}]
for {set index 0} {$index < $split_count} {incr index} {
  set output [clock_net "clk_core_split_$index"]
  lassign $hub x y
  place_buffer "clk_core_split_buffer_$index" sg13g2_buf_16 [expr {$x + [dbu 14.0] * ($index + 1)}] $y $trunk_net $output
  lappend splitters $output
}

# branches and taps
# A branch leaves the hub across at the hub's height and then runs along
# the tap's column, which keeps its vertical part in a channel between the
# SRAMs. At the tap, a buffer drives the clock gates of the tap's registers
# and one more buffer drives its ungated sinks, so that both kinds of leaf
# see two stages from the tap.
set tap_index 0
set tap_nets {}
set branch_nets {}
set gate_index 0
foreach tap $taps {
  lassign [dict get $tap location] tap_x tap_y
  set splitter [lindex $splitters [expr {$tap_index / 6}]]
  set corners [list $hub [list $tap_x [lindex $hub 1]] [list $tap_x $tap_y]]
  set points {}
  foreach point [repeater_points $corners] {
    if {[distance $point [list $tap_x $tap_y]] > [dbu 100.0]} {
      lappend points $point
    }
  }
  set points [linsert $points 0 [list [expr {[lindex $hub 0] + [dbu 14.0] * ($split_count + 1)}] [expr {[lindex $hub 1] + [dbu 4.0] * $tap_index}]]]
  set branch_net [buffer_chain "clk_core_branch_${tap_index}" $points $splitter sg13g2_buf_16]
  set tap_net [clock_net "clk_core_tap_$tap_index"]
  place_buffer "clk_core_tap_buffer_$tap_index" sg13g2_buf_16 $tap_x $tap_y $branch_net $tap_net
  lappend tap_nets $tap_net
  lappend branch_nets $branch_net

  # ungated leaves
  set ungated_net ""
  foreach leaf [dict get $tap leaves] {
    lassign $leaf x y iterm gate
    if {$gate ne ""} {
      continue
    }
    if {$ungated_net eq ""} {
      set ungated_net [clock_net "clk_core_tap_${tap_index}_ungated"]
      place_buffer "clk_core_tap_${tap_index}_ungated_buffer" sg13g2_buf_16 $tap_x [expr {$tap_y + [dbu 8.0]}] $tap_net $ungated_net
    }
    $iterm disconnect
    $iterm connect $ungated_net
  }

  # clock gates
  # A gate whose registers fall under several taps is cloned at each of
  # them. The original serves the tap that holds most of its registers.
  # Gates stand in a grid 15 um apart, because the tree builder's
  # clustering drops gates stacked on one point.
  set by_gate [dict create]
  foreach leaf [dict get $tap leaves] {
    lassign $leaf x y iterm gate
    if {$gate ne ""} {
      dict lappend by_gate $gate $iterm
    }
  }
  set local_index 0
  dict for {gate iterms} $by_gate {
    set column [expr {$local_index % 4 - 2}]
    set row [expr {$local_index / 4 + 1}]
    set gate_x [expr {$tap_x + $column * [dbu 15.0]}]
    set gate_y [expr {$tap_y + $row * [dbu 7.56]}]
    dict set gate_members $gate $tap_index $iterms
    dict set gate_places $gate $tap_index [list $gate_x $gate_y $tap_net]
    incr local_index
  }
  incr tap_index
}

# gate clones
set clone_count 0
foreach gate $gates {
  if {![dict exists $gate_members $gate]} {
    puts "Error: clock gate [$gate getName] clocks no register"
    exit 1
  }
  set by_tap [dict get $gate_members $gate]
  set home ""
  set most 0
  dict for {tap iterms} $by_tap {
    if {[llength $iterms] > $most} {
      set most [llength $iterms]
      set home $tap
    }
  }
  dict for {tap iterms} $by_tap {
    lassign [dict get $gate_places $gate $tap] gate_x gate_y tap_net
    if {$tap eq $home} {
      set cell $gate
      set master [$gate getMaster]
      $cell setLocation [expr {$gate_x - [$master getWidth] / 2}] [expr {$gate_y - [$master getHeight] / 2}]
      $cell setPlacementStatus PLACED
      [$cell findITerm CLK] disconnect
    } else {
      set cell [place_cell "[$gate getName]_clone_$tap" sg13g2_slgcp_1 $gate_x $gate_y]
      [$cell findITerm GATE] connect [[$gate findITerm GATE] getNet]
      [$cell findITerm SCE] connect [[$gate findITerm SCE] getNet]
      incr clone_count
    }
    [$cell findITerm CLK] connect $tap_net

    # The gate cell is weak, so it drives a strong buffer beside it.
    set gated [$cell findITerm GCLK]
    if {[$gated getNet] ne "NULL"} {
      $gated disconnect
    }
    set local_net [clock_net "[$cell getName]_local"]
    $gated connect $local_net
    set leaf_net [clock_net "[$cell getName]_leaves"]
    set master [expr {[llength $iterms] > 16 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    place_buffer "[$cell getName]_buffer" $master [expr {$gate_x + [dbu 9.0]}] $gate_y $local_net $leaf_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
}
puts "clock gates: [llength $gates], clones added: $clone_count, taps: [llength $taps]"

# The old gated nets have lost every load.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match "*clk*" [$net getName]]} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# test inputs of the clock multiplexers
# In test mode the host and spi domains run on clk_core through these
# multiplexers, so they take the clock from the tap nearest to them. The spi
# domain's own tree and the inverter of its falling-edge flops come on top,
# so its multiplexer takes the clock from the trunk buffer nearest to it:
# from a branch, shift_out[7] was still 1.83 ns behind the mean of the port
# registers in shift mode (signoff-5, against 1.2 ns). The tree builder
# moved the multiplexer 1,300 um away from its registers, so it is held
# where the placer put it.
set trunk_taps {}
foreach inst [$block getInsts] {
  if {[string match clk_core_trunk_buffer_* [$inst getName]]} {
    lappend trunk_taps [list [[[$inst findITerm X] getNet] getName] [iterm_location [$inst findITerm X]]]
  }
}
foreach iterm $others {
  set location [iterm_location $iterm]
  set best ""
  set best_branch ""
  set best_distance inf
  foreach tap $taps net $tap_nets branch $branch_nets {
    set value [distance $location [dict get $tap location]]
    if {$value < $best_distance} {
      set best_distance $value
      set best $net
      set best_branch $branch
    }
  }
  $iterm disconnect
  if {[string match *u_spi_clock_mux* [[$iterm getInst] getName]]} {
    set nearest ""
    set nearest_distance inf
    foreach trunk_tap $trunk_taps {
      lassign $trunk_tap name point
      set value [distance $location $point]
      if {$value < $nearest_distance} {
        set nearest_distance $value
        set nearest $name
      }
    }
    $iterm connect [$block findNet $nearest]
    [$iterm getInst] setPlacementStatus FIRM
    puts [format "spi clock multiplexer on %s, %.0f um from its buffer" $nearest [microns $nearest_distance]]
  } else {
    $iterm connect $best
  }
}

# receiver clock branch
# The receiver's clock pin gets a branch of its own from the first trunk
# buffer, because its registers count 1.8 ns after the pin and must land
# inside the window of the core's registers. The branch is tuned after the
# tree is built, with its cells at this buffer.
$rx_clk disconnect
set rx_net [clock_net clk_core_rx]
lassign [iterm_location $rx_clk] rx_x rx_y
set rx_buffer_x [expr {$rx_x + [dbu 45.0]}]
place_buffer clk_core_rx_buffer sg13g2_buf_8 $rx_buffer_x $rx_y $trunk_0 $rx_net
$rx_clk connect $rx_net

# The pad net now drives only the first trunk buffer.
if {[llength [$pad_net getITerms]] != 2} {
  puts "Error: the clk_core pad net still has [expr {[llength [$pad_net getITerms]] - 2}] other loads"
  exit 1
}

# legal places
# The designed cells are legalized before the tree builder starts, so that
# its trees start from where they will stay, and are then held FIRM. A cell
# that the legalizer moves far has landed on a blocked or full spot, which
# would change the tree, so the stage stops.
set designed {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_(trunk|split|branch|tap)} [$inst getName]] ||
      [[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [string match "*u_cell*_buffer" [$inst getName]]} {
    lappend designed [list $inst {*}[$inst getLocation]]
  }
}
detailed_placement -max_displacement {1000 500}
set far {}
foreach entry $designed {
  lassign $entry inst x y
  lassign [$inst getLocation] new_x new_y
  set moved [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$moved > [dbu 150.0] && [regexp {^clk_core_} [$inst getName]]} {
    lappend far [format "%s moved %.0f um" [$inst getName] [microns $moved]]
  }
  $inst setPlacementStatus FIRM
}
if {[llength $far] > 0} {
  puts "Error: [llength $far] designed clock cells moved far by legalization: [lrange $far 0 5]"
  exit 1
}

# host port clock
source flow/host_port.tcl
set host_nets [host_clock_tree]

# balanced trees
# Every net with clock pins gets a tree of its own: the taps (to the gates
# and the ungated buffers), the leaf nets and the other clock domains. The
# trunk and branches are left as placed, because without -clk_nets the
# tree builder buffers them again. The kit's fanout limit of 8 binds the
# clock nets too, so leaves cluster by eight at most. The local trees span
# at most a tap, and with sg13g2_buf_16 in the list the builder used it for
# nearly all of its 1,300 buffers (60,000 um2), so it gets the smaller two.
# With 250 um between its buffers the builder hung 32 sinks on the root of
# one leaf net (signoff-5, against the fanout limit of 8), so they stand at
# most 100 um apart.
set tree_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match "clk_core_trunk*" $name] || [string match "clk_core_branch*" $name] ||
      [string match "clk_core_split*" $name] || $name eq "clk_core_rx"} {
    continue
  }
  set has_sink 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      set has_sink 1
      break
    }
  }
  if {$has_sink && [lsearch -exact $host_nets $name] < 0 && ![string match "host_clock_*" $name]} {
    lappend tree_nets $name
  }
}
set tree_nets [concat $tree_nets $host_nets]
puts "tree builder: [llength $tree_nets] clock nets"
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -balance_levels -obstruction_aware -apply_ndr none \
  -repair_clock_nets

# every clock pin must still have a net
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

# leaf roots over the fanout limit
# The tree builder hung 16 clusters on the root of one gated leaf net
# (signoff-7). Such roots share their loads among buffers of their own, and
# the balance that follows pads the other groups to match.
source flow/fanout.tcl
set split_roots 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    if {[split_fanout $net sg13g2_buf_8 "clkbuf_split_$split_roots"] > 0} {
      incr split_roots
    }
  }
}
puts "clock roots split at the fanout limit: $split_roots"

# tree buffers at their loads
# The tree builder put 594 of its buffers over the SRAMs and blockages, and
# the legalizer then moved them up to 420 um from their loads (route-f).
# A leaf buffer, whose loads are clock pins, goes to its loads' centre, and
# any other buffer that stands on a blocked spot does too. Where the centre
# is blocked, the buffer goes to the load nearest it.
set moved_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads [iterm_location $iterm]
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      set leaf 0
    }
  }
  lassign [iterm_location [$inst findITerm X]] x y
  if {[llength $loads] == 0 || (!$leaf && [is_free $x $y])} {
    continue
  }
  set centre [list [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}] \
    [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]]
  if {![is_free {*}$centre]} {
    set best ""
    set best_distance inf
    foreach load $loads {
      set value [distance $load $centre]
      if {$value < $best_distance && [is_free {*}$load]} {
        set best_distance $value
        set best $load
      }
    }
    if {$best eq ""} {
      continue
    }
    set centre $best
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  incr moved_buffers
}
puts "tree buffers moved to their loads: $moved_buffers"

# legal places for the tree builder's buffers
detailed_placement -max_displacement {1000 500}
check_placement
global_connect

# trunk rule
# The trunk, the splitters and the branches carry the clock up to 3 mm on
# Metal4 and Metal5. At twice the width their resistance halves, so that the
# repeaters may stand 550 um apart, and twice the spacing keeps the coupling
# of their long parallel runs down. On Metal2 the rule left six spacing
# markers at a branch buffer's pins in hypothesis 0's channel (route-l), so
# the lower layers keep the default rule.
create_ndr -name clock_trunk -spacing {Metal4:Metal5 *2} -width {Metal4:Metal5 *2}
set ruled 0
foreach net [$block getNets] {
  if {[regexp {^clk_core_(trunk|split|branch)_} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
puts "clock trunk rule on $ruled nets"

write_db $results/6_cts_tree.odb
