namespace eval host_port {
  variable row_ys {}
  variable rows {}
  variable taken {}
}

# free sites
# Rows, fixed cells, hard blockages and the grid's shapes on the signal
# layers are read once, and every cell placed here is added to them.
proc host_port::load_sites {} {
  variable row_ys
  variable rows
  variable taken
  set block [ord::get_db_block]
  set rows [dict create]
  set taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows]]

  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [string match CORE* [[$inst getMaster] getType]]} {
      set box [$inst getBBox]
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  # The via stacks from the rails up to the grid block Metal2 to the top
  # signal layer where they stand, so no cell of ours goes under them.
  set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set low [[$via getBottomLayer] getRoutingLevel]
          set high [[$via getTopLayer] getRoutingLevel]
        } else {
          set low [[$shape getTechLayer] getRoutingLevel]
          set high $low
        }
        if {$high >= 2 && $low <= $top} {
          take [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
}

# marks a box as used in every row that it overlaps
proc host_port::take {x_min y_min x_max y_max} {
  variable row_ys
  variable rows
  variable taken
  set index [lsearch -bisect -integer $row_ys [expr {$y_max - 1}]]
  for {} {$index >= 0} {incr index -1} {
    set y [lindex $row_ys $index]
    set row_top [lindex [dict get $rows $y] 0 2]
    if {$row_top <= $y_min} {
      break
    }
    dict lappend taken $y [list $x_min $x_max]
  }
}

proc host_port::is_free {y x_min x_max} {
  variable taken
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$x_min < [lindex $span 1] && [lindex $span 0] < $x_max} {
      return 0
    }
  }
  return 1
}

# nearest free and legal spot for a cell of this width, centred on x, y
proc host_port::find_spot {width x y} {
  variable row_ys
  variable rows
  set best ""
  set best_cost ""
  set start [lsearch -bisect -integer $row_ys $y]
  set below [expr {max($start, 0)}]
  set above [expr {$below + 1}]
  while {$below >= 0 || $above < [llength $row_ys]} {
    set candidates {}
    if {$below >= 0} {
      lappend candidates $below
    }
    if {$above < [llength $row_ys]} {
      lappend candidates $above
    }
    set nearest ""
    foreach index $candidates {
      set row_y [lindex $row_ys $index]
      set height [expr {[lindex [dict get $rows $row_y] 0 2] - $row_y}]
      set distance [expr {abs($row_y + $height / 2 - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    if {$nearest == $below} {
      incr below -1
    } else {
      incr above
    }
    if {$best_cost ne "" && $nearest_distance >= $best_cost} {
      break
    }

    set row_y [lindex $row_ys $nearest]
    foreach row [dict get $rows $row_y] {
      lassign $row row_min row_max row_top spacing orient
      if {$row_max - $row_min < $width} {
        continue
      }
      set first [expr {$row_min + round(double($x - $width / 2 - $row_min) / $spacing) * $spacing}]
      set first [expr {min(max($first, $row_min), $row_max - $width - ($row_max - $row_min - $width) % $spacing)}]
      foreach step [list -$spacing $spacing] {
        for {set left $first} {$left >= $row_min && $left + $width <= $row_max} {incr left $step} {
          set cost [expr {abs($left + $width / 2 - $x) + $nearest_distance}]
          if {$best_cost ne "" && $cost >= $best_cost} {
            break
          }
          if {[is_free $row_y $left [expr {$left + $width}]]} {
            set best [list $left $row_y $orient]
            set best_cost $cost
            break
          }
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site for a cell of [expr {$width / 1000.0}] um near ($x, $y)"
  }
  return $best
}

# places an instance at the nearest free spot to x, y and fixes it there
# A spot far from its point means that the rows there are blocked or full,
# which would unbalance the tree, so it stops the stage.
proc host_port::place {inst x y} {
  set master [$inst getMaster]
  lassign [find_spot [$master getWidth] $x $y] left row_y orient
  set distance [expr {abs($left + [$master getWidth] / 2 - $x) + abs($row_y + [$master getHeight] / 2 - $y)}]
  if {$distance > round(50.0 * [[ord::get_db_block] getDbUnitsPerMicron])} {
    error "[$inst getName] finds no free site within 50 um of ([microns $x], [microns $y])"
  }
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  take $left $row_y [expr {$left + [$master getWidth]}] [expr {$row_y + [$master getHeight]}]
}

proc host_port::centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point pulled into the core, a margin inside its edge
proc host_port::inside {x y margin} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list $x $y]
}

# The DDR cells are found by the edge multiplexer that fb_ddr_out
# instantiates, and each is the set of cells under that instance's path,
# tie cells included. Its pad is the one that its output net reaches.
proc host_port::groups {} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *.u_edge_mux $name]} {
      dict set groups [string range $name 0 end-11] {}
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set parent [string range $name 0 [expr {[string last . $name] - 1}]]
    if {[dict exists $groups $parent]} {
      dict lappend groups $parent $inst
    }
  }

  set result {}
  dict for {prefix cells} $groups {
    set pad ""
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
          set next "NULL"
          foreach load [$net getITerms] {
            if {[string match PAD* [[[$load getInst] getMaster] getType]]} {
              set pad $load
            } elseif {[string match host_fclk_delay_* [[$load getInst] getName]] && [$load isInputSignal]} {
              set next [[[$load getInst] findITerm X] getNet]
            }
          }
          set net $next
        }
      }
    }
    if {$pad eq ""} {
      error "$prefix drives no pad"
    }
    set edge [$block findInst $prefix.u_edge_mux]
    set test [$block findInst $prefix.u_test_mux]
    set clock [[$edge findITerm S] getNet]
    set flops {}
    set others {}
    foreach inst $cells {
      if {$inst eq $edge || $inst eq $test} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock && [$iterm isInputSignal]} {
          set clocked 1
        }
      }
      if {$clocked} {
        lappend flops $inst
      } else {
        lappend others $inst
      }
    }
    set port ""
    foreach iterm [[$pad getInst] getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getBTerms] ne ""} {
        set port [[lindex [[$iterm getNet] getBTerms] 0] getName]
      }
    }
    lappend result [dict create prefix $prefix port $port pad $pad edge $edge test $test \
      flops $flops others $others clock $clock]
  }
  return $result
}

# the clock multiplexer and the pad of the clock that it selects in this mode
proc host_port::clock_source {groups} {
  set block [ord::get_db_block]
  set clock_net [dict get [lindex $groups 0] clock]
  foreach group $groups {
    if {[dict get $group clock] ne $clock_net} {
      error "the host DDR cells are on more than one clock net"
    }
  }
  set mux ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  if {$mux eq ""} {
    error "[$clock_net getName] has no driver"
  }
  set output ""
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} {
      set output "[$mux getName]/[[$iterm getMTerm] getName]"
    }
  }

  # The clocks that reach the output under the mode's case analysis lead
  # back to the functional clock's port, and from there to its pad.
  set pins {}
  foreach clock [get_property [get_pins $output] clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne [$bterm getNet]} {
            lappend pins $pin
          }
        }
      }
    }
  }
  if {[llength $pins] != 1} {
    error "expected one clock pad ahead of [$mux getName], found [llength $pins]"
  }
  return [list $mux [lindex $pins 0] $clock_net]
}

proc host_port::connect_supplies {inst reference} {
  foreach iterm [$reference getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set supply($type) [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[info exists supply($type)]} {
      $iterm connect $supply($type)
    }
  }
}

proc host_port::buffer {name master_name x y reference} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  place $inst $x $y
  connect_supplies $inst $reference
  return $inst
}

proc host_port::clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc host_port::microns {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Every fb_ddr_out goes beside the core-side pin of its pad, test
# multiplexer first, in fixed rows, so that the placers keep it there
# (status FIRM). The host clock multiplexer goes to its own pad in the same way.
proc host_port_place {} {
  set block [ord::get_db_block]
  host_port::load_sites
  set groups [host_port::groups]

  set farthest 0
  set farthest_port ""
  foreach group $groups {
    lassign [host_port::centre [dict get $group pad]] pad_x pad_y
    lassign [host_port::inside $pad_x $pad_y 0] x y
    foreach inst [concat [list [dict get $group test] [dict get $group edge]] [dict get $group flops] [dict get $group others]] {
      host_port::place $inst $x $y
    }
    lassign [host_port::centre [dict get $group test]] test_x test_y
    set distance [expr {abs($test_x - $pad_x) + abs($test_y - $pad_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_port [dict get $group port]
    }
  }
  puts "host port: [llength $groups] DDR cells placed at their pads, farthest test multiplexer [host_port::microns $farthest] um from the pad pin ($farthest_port)"

  # forwarded clock offset
  # The data leaves its DDR flop one clock-to-output after the edge, while
  # the forwarded clock leaves its edge multiplexer at the edge itself, so
  # the data window sat 0.19 ns after the forwarded edge at slow. Two small
  # buffers ahead of the forwarded clock's pad moved that edge by about half
  # as much: route-g's window missed setup by 0.169 ns and held 0.252 ns of
  # hold at slow. Four of them (route-i) moved the edge about 0.11 ns a
  # buffer and put the early data 1.041 ns before it, outside the port skew
  # report's 0.9 ns window. Three put it 0.896 ns before the edge on route-j
  # and 0.937 ns on route-m, with the late data 0.65 ns after it, so two
  # stand nearer the centre of the window.
  foreach group $groups {
    if {[dict get $group port] ne "host_fclk"} {
      continue
    }
    set pad [dict get $group pad]
    set net [$pad getNet]
    lassign [host_port::centre [dict get $group test]] x y
    set reference [dict get $group test]
    foreach index {0 1} {
      set delay [host_port::buffer "host_fclk_delay_$index" sg13g2_buf_2 $x $y $reference]
      set output [odb::dbNet_create $block "host_fclk_delay_$index"]
      [$delay findITerm A] connect $net
      [$delay findITerm X] connect $output
      $delay setDoNotTouch 1
      set net $output
    }
    $pad disconnect
    $pad connect $net
  }

  lassign [host_port::clock_source $groups] mux pad_pin
  lassign [host_port::centre $pad_pin] pad_x pad_y
  host_port::place $mux {*}[host_port::inside $pad_x $pad_y 0]
  lassign [host_port::centre $mux] x y
  puts "host port: [$mux getName] at ([host_port::microns $x], [host_port::microns $y]) um, beside [[$pad_pin getInst] getName]"
}

# groups of consecutive leaves, as even as possible, a power of two in number
proc host_port::clusters {leaves largest} {
  set count 1
  while {$count * $largest < [llength $leaves]} {
    set count [expr {$count * 2}]
  }
  set clusters {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * [llength $leaves] / $count}]
    lappend clusters [lrange $leaves $start [expr {$end - 1}]]
    set start $end
  }
  return $clusters
}

# hangs the children's inputs on a new net driven by the buffer
proc host_port::drive {inst name children} {
  set net [host_port::clock_net $name]
  [$inst findITerm X] connect $net
  foreach child $children {
    set input [lindex $child 3]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
  return $net
}

# Builds the host_clk tree over the DDR cells and returns the clock nets that
# the tree builder must still build.
proc host_clock_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  host_port::load_sites
  set groups [host_port::groups]
  lassign [host_port::clock_source $groups] mux pad_pin clock_net
  set reference [dict get [lindex $groups 0] edge]
  set created {}

  # leaf buffers
  # One buffer beside every DDR cell drives its flops and the select of its
  # edge multiplexer.
  set leaves {}
  foreach group $groups {
    set pins [list [[dict get $group edge] findITerm S]]
    foreach flop [dict get $group flops] {
      foreach iterm [$flop getITerms] {
        if {[$iterm getNet] eq $clock_net} {
          lappend pins $iterm
        }
      }
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [host_port::centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name [string map {\[ _ \] ""} [dict get $group port]]
    set inst [host_port::buffer host_clock_leaf_buffer_$name sg13g2_buf_4 \
      [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] $reference]
    set net [host_port::clock_net host_clock_leaf_$name]
    [$inst findITerm X] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    lappend created $inst
    lappend leaves [concat [host_port::centre $inst] 0 [$inst findITerm A]]
  }
  set leaves [lsort -integer -index 1 $leaves]

  # scan loads
  # The chains are stitched by location and run through the DDR flops, so a
  # flop's output can carry a scan wire of several hundred microns, which
  # delays its word at the pad. Every load but the edge multiplexer goes
  # behind a buffer beside the flop, so that every flop drives the same.
  set isolated 0
  foreach group $groups {
    set edge [dict get $group edge]
    foreach flop [dict get $group flops] {
      set output [$flop findITerm Q]
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output && [$iterm getInst] ne $edge} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 0} {
        continue
      }
      set inst [host_port::buffer [$flop getName]_scan_buffer sg13g2_buf_4 {*}[host_port::centre $output] $reference]
      [$inst findITerm A] connect [$output getNet]
      set net [odb::dbNet_create $block [$flop getName]_scan]
      [$inst findITerm X] connect $net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      $inst setDoNotTouch 1
      incr isolated
    }
  }

  # The branches stand in a column just inside the leaf buffers.
  set sum_x 0
  foreach leaf $leaves {
    incr sum_x [lindex $leaf 0]
  }
  set column [expr {$sum_x / [llength $leaves] - round(20.0 * $dbu)}]

  # clusters
  # A cluster buffer drives two or three neighbouring leaves from the middle
  # of the outer two. The middle one of three comes a few picoseconds early,
  # far less than an unequal arm would cost further up.
  set nodes {}
  set index 0
  foreach cluster [host_port::clusters $leaves 3] {
    set y [expr {([lindex $cluster 0 1] + [lindex $cluster end 1]) / 2}]
    set inst [host_port::buffer host_clock_cluster_buffer_$index sg13g2_buf_8 $column $y $reference]
    host_port::drive $inst host_clock_cluster_$index $cluster
    lassign [host_port::centre $inst] node_x node_y
    set length 0
    foreach leaf $cluster {
      lassign $leaf leaf_x leaf_y
      set length [expr {max($length, abs($leaf_x - $node_x) + abs($leaf_y - $node_y))}]
    }
    lappend created $inst
    lappend nodes [list $node_x $node_y $length [$inst findITerm A]]
    incr index
  }

  # balanced branches
  # Each branch buffer drives exactly two subtrees and stands where the wire
  # from it to the leaves has the same length on both sides.
  set level 0
  while {[llength $nodes] > 1} {
    set merged {}
    set index 0
    foreach {near far} $nodes {
      lassign $near near_x near_y near_length
      lassign $far far_x far_y far_length
      set near_arm [expr {abs($near_x - $column) + $near_length}]
      set far_arm [expr {abs($far_x - $column) + $far_length}]
      set y [expr {($near_y + $far_y + $far_arm - $near_arm) / 2}]
      set y [expr {min(max($y, $near_y), $far_y)}]
      set inst [host_port::buffer host_clock_branch_buffer_${level}_$index sg13g2_buf_16 $column $y $reference]
      host_port::drive $inst host_clock_branch_${level}_$index [list $near $far]
      lassign [host_port::centre $inst] node_x node_y
      set length [expr {max(abs($near_x - $node_x) + abs($near_y - $node_y) + $near_length,
                            abs($far_x - $node_x) + abs($far_y - $node_y) + $far_length)}]
      lappend created $inst
      lappend merged [list $node_x $node_y $length [$inst findITerm A]]
      incr index
    }
    set nodes $merged
    incr level
  }
  set root [lindex $nodes 0]
  lassign $root root_x root_y root_length

  # rest of the host clock
  # The multiplexer drives only the spine and one buffer for its other
  # loads, the FIFO read side, whose tree the tree builder makes.
  lassign [host_port::centre $mux] mux_x mux_y
  set fifo_buffer [host_port::buffer host_clock_fifo_buffer sg13g2_buf_8 $mux_x $mux_y $reference]
  set fifo_net [host_port::clock_net host_clock_fifo]
  [$fifo_buffer findITerm X] connect $fifo_net
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $fifo_net
    }
  }
  [$fifo_buffer findITerm A] connect $clock_net

  # spine
  # Strong buffers evenly spaced from the multiplexer to the root of the
  # branches, the first of them beside the multiplexer.
  set segments [expr {max(1, int(ceil(double(abs($mux_y - $root_y) + abs($mux_x - $column)) / round(400.0 * $dbu))))}]
  set child $root
  for {set index [expr {$segments - 1}]} {$index >= 0} {incr index -1} {
    set y [expr {$mux_y + ($root_y - $mux_y) * $index / $segments}]
    set inst [host_port::buffer host_clock_spine_buffer_$index sg13g2_buf_16 $column $y $reference]
    host_port::drive $inst host_clock_spine_$index [list $child]
    lappend created $inst
    set child [concat [host_port::centre $inst] 0 [$inst findITerm A]]
  }
  [lindex $child 3] connect $clock_net

  # The tree and the DDR multiplexers are matched by design, so repair must
  # neither resize nor buffer them. The select pins make the tree part of
  # the pad paths, and setup repair otherwise splits the leaf nets.
  foreach inst $created {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  foreach group $groups {
    foreach inst [list [dict get $group edge] [dict get $group test]] {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    foreach flop [dict get $group flops] {
      [[$flop findITerm Q] getNet] setDoNotTouch 1
    }
  }
  puts "host_clk tree: [llength $created] buffers, $segments on the spine, [llength $leaves] leaves,\
    [host_port::microns $root_length] um of wire from the root ([host_port::microns $root_x], [host_port::microns $root_y]) to every leaf,\
    $isolated DDR flops with their scan load behind a buffer"
  return [list [$fifo_net getName]]
}
