set input 1_synth.v
source flow/load.tcl
set block [ord::get_db_block]

# the netlist must hold four SRAMs per hypothesis
set srams [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] RM_IHPSG13_2P_1024x32_c2_bm_bist]]
if {$srams != 4 * $::env(NUM_HYP)} {
  puts "Error: $srams SRAMs in the netlist, but NUM_HYP is $::env(NUM_HYP)"
  exit 1
}

# synthesis buffers
# Buffers that the RTL instantiates by name (scan-out placeholders, matched host
# port paths) are held, because remove_buffers would take them too.
set kept {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
  if {![regexp {^_[0-9]+_$} [get_full_name $cell]]} {
    lappend kept $cell
  }
}
set_dont_touch $kept
remove_buffers
unset_dont_touch $kept

# scan flops
# The first stage of every synchronizer stays a plain flop, so that no chain
# can start, pass or end there.
set first_stages {}
foreach inst [$block getInsts] {
  if {[string match "*first_stage*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend first_stages $inst
    $inst setDoNotTouch 1
  }
}
scan_replace
foreach inst $first_stages {
  $inst setDoNotTouch 0
}

# tie cells
# Synthesis leaves one tie cell for each value, with some 5,000 loads (resets
# of flops without one, SRAM enables and masks), which would pull the placer
# towards one point. Each load gets a tie of its own before the floorplan
# measures the cell area.
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# flop count
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_sdf*" $master]} {
    incr scan
  } elseif {[regexp {^sg13g2_df|^sg13g2_dl} $master]} {
    incr plain
  }
}
puts "scan flops $scan, plain flops $plain, synchronizer first stages [llength $first_stages]"
if {$plain != [llength $first_stages]} {
  puts "Error: $plain plain flops but [llength $first_stages] synchronizer first stages"
  exit 1
}

write_db $results/2_scan.odb
