set pad_width 80
set pad_gap 1
set split_gap 10

# io rows
# The rows start 140 um inside the die (70 um seal ring offset and the 70 um bond
# pad), so the 180 um pads end 320 um inside.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset 140

source flow/pad_order.tcl

foreach pad [concat $south_pads $west_pads $north_pads $east_pads] {
  if {[$block findInst $pad] eq "NULL"} {
    puts "Error: pad $pad is not in the netlist"
    exit 1
  }
}
if {[llength $south_pads] != 18 || [llength $west_pads] != 17 ||
    [llength $north_pads] != 16 || [llength $east_pads] != 21} {
  puts "Error: pad counts differ from 18/17/16/21"
  exit 1
}

# spreads pads evenly over a span of a row, returns their lower edges
proc spread {pads first last} {
  set pitch [expr {int(($last - $first) / [llength $pads])}]
  set offset [expr {int(($pitch - $::pad_width) / 2)}]
  set positions {}
  for {set i 0} {$i < [llength $pads]} {incr i} {
    lappend positions [expr {$first + $i * $pitch + $offset}]
  }
  return $positions
}

set row_first 320
set row_last_x [expr {$die_width - 320}]
set row_last_y [expr {$die_height - 320}]
set group_pitch [expr {$pad_width + $pad_gap}]

# south: receiver group centred on the receiver, the rest after the ring split
set group_length [expr {$receiver_south * $group_pitch - $pad_gap}]
set group_start [expr {int(round($rx_x + $rx_width / 2.0 - $group_length / 2.0))}]
set group_start [expr {max($group_start, $row_first + $pad_gap)}]
set south_positions {}
for {set i 0} {$i < $receiver_south} {incr i} {
  lappend south_positions [expr {$group_start + $i * $group_pitch}]
}
set south_split [expr {$group_start + $group_length}]
set rest_first [expr {$south_split + $split_gap}]
lappend south_positions $rest_first
lappend south_positions {*}[spread [lrange $south_pads $receiver_south+1 end] \
  [expr {$rest_first + $group_pitch}] $row_last_x]

# west: receiver group centred on the receiver, the rest after the ring split
set group_length [expr {$receiver_west * $group_pitch - $pad_gap}]
set group_start [expr {int(round($rx_y + $rx_height / 2.0 - $group_length / 2.0))}]
set group_start [expr {max($group_start, $row_first + $pad_gap)}]
set west_positions {}
for {set i 0} {$i < $receiver_west} {incr i} {
  lappend west_positions [expr {$group_start + $i * $group_pitch}]
}
set west_split [expr {$group_start + $group_length}]
set rest_first [expr {$west_split + $split_gap}]
lappend west_positions $rest_first
lappend west_positions {*}[spread [lrange $west_pads $receiver_west+1 end] \
  [expr {$rest_first + $group_pitch}] $row_last_y]

# north and east: evenly over the row, east listed from north to south
set north_positions [spread $north_pads $row_first $row_last_x]
set east_positions [lreverse [spread $east_pads $row_first $row_last_y]]

foreach {row pads positions} [list \
    IO_SOUTH $south_pads $south_positions \
    IO_WEST $west_pads $west_positions \
    IO_NORTH $north_pads $north_positions \
    IO_EAST $east_pads $east_positions] {
  foreach pad $pads position $positions {
    place_pad -row $row -location $position $pad
  }
}

# corners and io fill
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

# ring split
# The receiver's pads and the south-west corner form a ring segment of their
# own, so that the AVDD and AVSS pads feed only the receiver. The kit has no
# ring cut cell: the fill is left out of one gap on each side.
set split_gaps [list \
  [list [expr {$south_split * $dbu}] [expr {($south_split + $split_gap) * $dbu}] x] \
  [list [expr {$west_split * $dbu}] [expr {($west_split + $split_gap) * $dbu}] y]]
foreach inst [$block getInsts] {
  if {![string match "sg13g2_Filler*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach gap $split_gaps {
    lassign $gap low high axis
    if {$axis eq "x" && [$box yMax] < $core_y0 * $dbu && [$box xMin] >= $low && [$box xMax] <= $high} {
      odb::dbInst_destroy $inst
      break
    }
    if {$axis eq "y" && [$box xMax] < $core_x0 * $dbu && [$box yMin] >= $low && [$box yMax] <= $high} {
      odb::dbInst_destroy $inst
      break
    }
  }
}

connect_by_abutment

# bond pads
place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows
