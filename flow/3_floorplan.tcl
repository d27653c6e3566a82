set input 2_scan.odb
source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# measured cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match "CORE*" [$master getType]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# macros
set sram_master [$db findMaster RM_IHPSG13_2P_1024x32_c2_bm_bist]
set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set rx [$block findInst u_rx]
set rx_width [microns [[$rx getMaster] getWidth]]
set rx_height [microns [[$rx getMaster] getHeight]]

# At R90 and R270 the SRAM stands 385 um wide and 685 um tall, with its pins on
# the vertical edge that faces the channel of its pair.
set sram_width [microns [$sram_master getHeight]]
set sram_height [microns [$sram_master getWidth]]
set keepout 30.0
set pin_halo 5.0
# The pin halo reaches 2 um past the SRAM's lower and upper edges: a cell in
# the row under an SRAM's corner, inside the halo's columns, came 1.76 um
# from the SRAM's NWell, a different net, where NW.b1 asks for 1.8 um (two
# markers at x 1680 um in signoff-9, route-n).
set corner_clearance 2.0
set stack_gap 10.0
set route_gap 50.0

# channel of each hypothesis
# Hypothesis 0's channel opens only onto the gap above the receiver keep-out,
# so it holds the whole hypothesis and only the interface with association
# leaves it. Hypothesis 1's channel opens onto the band and holds its state
# store alone. The widths are derived in the specification.
set channels {173.0 107.7}
# The SRAM's NWell fills its outline, and the chip's deck takes the NWells of
# two columns standing back to back as different nets, which need 1.8 um
# (NW.b1, 264 markers at 0.62 um on route-m). Hypothesis 1's channel gives up
# the 1.3 um, so that the east strip keeps its width.
set column_gap 1.9
set pairs [expr {[llength $srams] / 2}]
set pair_columns $::env(NUM_HYP)
set pair_rows [expr {$pairs / $pair_columns}]
if {[llength $channels] != $pair_columns} {
  puts "Error: [llength $channels] channel widths for $pair_columns hypotheses"
  exit 1
}
set array_width [expr {($pair_columns - 1) * $column_gap}]
foreach channel $channels {
  set array_width [expr {$array_width + 2 * $sram_width + 2 * $pin_halo + $channel}]
}
set array_height [expr {$pair_rows * $sram_height + ($pair_rows - 1) * $stack_gap}]

# core size
# Utilization counts against the core left free by the SRAM array, whose only
# rows are its channels, and by the receiver with its keep-out.
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set ring 320.0
set margin $::env(CORE_MARGIN)
set site_width 0.48
set row_height 3.78
set free_area [expr {$cell_area / $utilization}]
set channel_area 0.0
foreach channel $channels {
  set channel_area [expr {$channel_area + $pair_rows * $channel * $sram_height}]
}
set array_blocked [expr {$array_width * ($array_height + $route_gap) - $channel_area}]
set rx_blocked [expr {($rx_width + 2 * $keepout) * ($rx_height + 2 * $keepout)}]
set core_area [expr {$free_area + $array_blocked + $rx_blocked}]
set least_height [expr {$rx_height + 2 * $keepout + $route_gap + $array_height}]

# The outline was fixed at RTL freeze from this sum: the core height from the
# stack at the west edge, the width from the cell area at 52%. It is frozen
# now, so the sum is only printed beside the frozen figures.
set sized_height [expr {ceil(max(sqrt($core_area), $least_height) / $row_height) * $row_height}]
set sized_width [expr {ceil($core_area / $sized_height / $site_width) * $site_width}]
set core_width 1875.36
set core_height 2233.98
puts [format "core sized from the cell area %.2f x %.2f um, frozen %.2f x %.2f um" \
  $sized_width $sized_height $core_width $core_height]
if {$core_height < $least_height} {
  puts "Error: the frozen core is lower than the receiver, gap and array"
  exit 1
}
set east_strip 30.0
if {$core_width < $array_width + $east_strip} {
  puts "Error: the frozen core leaves no east strip for the host port cells"
  exit 1
}
set core_x0 [expr {ceil(($ring + $margin) / $site_width) * $site_width}]
set core_y0 [expr {ceil(($ring + $margin) / $row_height) * $row_height}]
set die_width 2551
set die_height 2909
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# tracks
# Metal1 to Metal5 use the cells' own grid of 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# receiver
set rx_x [expr {$core_x0 + $keepout}]
set rx_y [expr {$core_y0 + $keepout}]
$rx setOrient R0
$rx setLocation [expr {round($rx_x * $dbu)}] [expr {round($rx_y * $dbu)}]
$rx setPlacementStatus FIRM
set rx_box [$rx getBBox]
foreach iterm [$rx getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set name [[$iterm getMTerm] getName]
  if {[string match "rx_lvds*" $name]} {
    continue
  }
  if {[$iterm getBBox] ne "" && [[$iterm getBBox] xMin] < [$rx_box xMax] - 5 * $dbu} {
    puts "Error: receiver pin $name is not on its east edge"
    exit 1
  }
}

# sram pairs
# Each hypothesis has a column of its own, bank 0 above bank 1, so that a
# channel carries the traffic of one hypothesis only. The left SRAM of a pair
# is turned R90 and the right one R270, so that both pin edges face the
# channel between them. The channel continues through the gap between the
# banks. Neighbouring hypotheses stand back to back, with no pins on the
# abutting edges.
set pair_index 0
set column_x $core_x0
set channel_boxes [dict create]
foreach {left right} $srams {
  set column [expr {$pair_index / $pair_rows}]
  set row [expr {$pair_index % $pair_rows}]
  set channel [lindex $channels $column]
  if {$row == 0 && $column > 0} {
    set column_x [expr {[microns $array_x1] + $column_gap}]
  }
  set pair_x $column_x
  set pair_y [expr {$core_y1 - ($row + 1) * $sram_height - $row * $stack_gap}]
  set pair_y [expr {floor(($pair_y - $core_y0) / $row_height) * $row_height + $core_y0}]
  set right_x [expr {$pair_x + $sram_width + 2 * $pin_halo + $channel}]
  set right_x [expr {ceil(($right_x - $core_x0) / $site_width) * $site_width + $core_x0}]
  foreach inst [list $left $right] orient {R90 R270} x [list $pair_x $right_x] {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($pair_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo_y0 [expr {[microns [$box yMin]] - $corner_clearance}]
    set halo_y1 [expr {[microns [$box yMax]] + $corner_clearance}]
    if {$orient eq "R90"} {
      create_blockage -region [list [microns [$box xMax]] $halo_y0 \
        [expr {[microns [$box xMax]] + $pin_halo}] $halo_y1]
    } else {
      create_blockage -region [list [expr {[microns [$box xMin]] - $pin_halo}] $halo_y0 \
        [microns [$box xMin]] $halo_y1]
    }
  }
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  if {$column > 0 && $column_gap > 0} {
    create_blockage -region [list [expr {$pair_x - $column_gap}] [microns [$left_box yMin]] \
      $pair_x [microns [$left_box yMax]]]
  }
  if {$row > 0} {
    set gap_top [microns $upper_bottom]
    foreach box [list $left_box $right_box] {
      create_blockage -region [list [microns [$box xMin]] [microns [$box yMax]] [microns [$box xMax]] $gap_top]
    }
  }
  set upper_bottom [$left_box yMin]
  set array_x1 [$right_box xMax]
  set array_y0 [$left_box yMin]
  dict set channel_boxes $column [list [expr {[microns [$left_box xMax]] + $pin_halo}] \
    [expr {[microns [$right_box xMin]] - $pin_halo}]]
  incr pair_index
}
foreach {column span} $channel_boxes {
  puts [format "channel of hypothesis %d: x %.2f to %.2f um, %.2f um wide" $column {*}$span \
    [expr {[lindex $span 1] - [lindex $span 0]}]]
}
puts [format "east strip: %.2f um" [expr {$core_x1 - [microns $array_x1]}]]

# The gap under the array, above the receiver's keep-out, carries hypothesis
# 0's interface east to the band and holds no cells. East of the keep-out it
# is part of the band.
create_blockage -region [list $core_x0 [expr {$rx_y + $rx_height + $keepout}] \
  [expr {$rx_x + $rx_width + $keepout}] [microns $array_y0]]

cut_rows

# receiver keep-out
# The keep-out blocks placement and every routing layer. Only a corridor in
# front of each receiver pin stays open, on the pin's own layer, for the
# straight connection to it. The receiver's LEF also gives its whole body as
# VSS pin shapes, which are not pins in this sense.
set keepout_box [list [expr {$rx_x - $keepout}] [expr {$rx_y - $keepout}] \
  [expr {$rx_x + $rx_width + $keepout}] [expr {$rx_y + $rx_height + $keepout}]]
create_blockage -region $keepout_box

# Rows inside the keep-out are cut back to its east edge, because the global
# placer otherwise leaves a cell there now and then, too far from any free row
# to be legalized.
set keepout_x1 [expr {round([lindex $keepout_box 2] * $dbu)}]
set keepout_y1 [expr {round([lindex $keepout_box 3] * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box xMin] >= $keepout_x1} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set first_site [expr {int(ceil(double($keepout_x1 - [$box xMin]) / $site_width))}]
  set sites [expr {[$row getSiteCount] - $first_site}]
  set name [$row getName]
  set origin_x [expr {[$box xMin] + $first_site * $site_width}]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
  }
}

set corridor_margin 1.0
set corridors [dict create]
foreach mterm [[$rx getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {$rx_x + [microns [$box xMin]]}]
      set y0 [expr {$rx_y + [microns [$box yMin]]}]
      set x1 [expr {$rx_x + [microns [$box xMax]]}]
      set y1 [expr {$rx_y + [microns [$box yMax]]}]
      if {min($x1 - $x0, $y1 - $y0) > 10.0} {
        continue
      }
      if {$x1 >= $rx_x + $rx_width - 0.01} {
        set side east
        set span [list [expr {$y0 - $corridor_margin}] [expr {$y1 + $corridor_margin}]]
      } elseif {$x0 <= $rx_x + 0.01} {
        set side west
        set span [list [expr {$y0 - $corridor_margin}] [expr {$y1 + $corridor_margin}]]
      } elseif {$y0 <= $rx_y + 0.01} {
        set side south
        set span [list [expr {$x0 - $corridor_margin}] [expr {$x1 + $corridor_margin}]]
      } else {
        set side north
        set span [list [expr {$x0 - $corridor_margin}] [expr {$x1 + $corridor_margin}]]
      }
      dict lappend corridors "$side $layer" $span
    }
  }
}

# blocks one side strip of the keep-out on one layer, leaving its corridors
proc block_strip {layer side x0 y0 x1 y1 spans} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set dbu $::dbu
  if {$side eq "east" || $side eq "west"} {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  set pieces {}
  set start $low
  foreach span [lsort -real -index 0 $spans] {
    lassign $span from to
    if {$from > $start} {
      lappend pieces [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend pieces [list $start $high]
  }
  foreach piece $pieces {
    lassign $piece from to
    if {$side eq "east" || $side eq "west"} {
      set box [list $x0 $from $x1 $to]
    } else {
      set box [list $from $y0 $to $y1]
    }
    lassign $box bx0 by0 bx1 by1
    odb::dbObstruction_create $::block $tech_layer [expr {round($bx0 * $dbu)}] \
      [expr {round($by0 * $dbu)}] [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}]
  }
}

lassign $keepout_box kx0 ky0 kx1 ky1
set rx_x1 [expr {$rx_x + $rx_width}]
set rx_y1 [expr {$rx_y + $rx_height}]
set strips [list \
  south [list $kx0 $ky0 $kx1 $rx_y] \
  north [list $kx0 $rx_y1 $kx1 $ky1] \
  west [list $kx0 $rx_y $rx_x $rx_y1] \
  east [list $rx_x1 $rx_y $kx1 $rx_y1]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  foreach {side strip} $strips {
    set spans {}
    if {[dict exists $corridors "$side $layer"]} {
      set spans [dict get $corridors "$side $layer"]
    }
    block_strip $layer $side {*}$strip $spans
  }
}

# pad ring
source flow/pads.tcl

# floorplan figures
set core_area [expr {$core_width * $core_height}]
set free_core [expr {$core_area - $array_blocked - $rx_blocked}]
puts [format "cell area after scan     %10.0f um2" $cell_area]
puts [format "sram array (%2d), no channels %6.0f um2" [llength $srams] $array_blocked]
puts [format "receiver with keep-out   %10.0f um2" $rx_blocked]
puts [format "core                     %10.2f x %.2f um (%.0f um2)" $core_width $core_height $core_area]
puts [format "free core                %10.0f um2" $free_core]
puts [format "utilization of free core %10.1f %%" [expr {100.0 * $cell_area / $free_core}]]
puts [format "die                      %10.0f x %.0f um" $die_width $die_height]
puts [format "sram array               %10.2f x %.2f um" $array_width $array_height]

write_db $results/3_floorplan.odb
