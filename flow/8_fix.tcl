set ::clock_tree_built 1
set input 8_eco.odb
source flow/load.tcl
set block [ord::get_db_block]

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

# procedures of the ECO stage
# They are read from its script without running its steps, so that both
# stages route, legalise and extract alike.
set text ""
set channel [open flow/8_eco.tcl]
while {[gets $channel line] >= 0} {
  append text $line "\n"
  if {![info complete $text]} {
    continue
  }
  if {[regexp {^\s*proc\s} $text]} {
    eval $text
  }
  set text ""
}
close $channel
source flow/guides.tcl
set iterations 8
set rerouted [dict create]

# Last repairs on the ECO stage's database, in the shift mode's constraints,
# which time the test-mode hold paths that the ECO stage's functional
# session does not (route-r: six host port registers at -0.084 ns, fast).
# Electrical limits are the same in every mode.
extract_corners $results/8_eco.odb $results/8_fix_input
set start [clock seconds]

# open nets
# The ECO stage's router can leave a net whose wires no longer join all of
# its pins (route-r: clk_core_trunk_2, after diodes were added to it). The
# extraction's resistor network shows it, and the net is routed again.
set opens [lrange [split [string trim [exec python3 scripts/spef_opens.py $results/8_fix_input_slow.spef]] "\n"] 0 end-1]
foreach name $opens {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "open net $name not in the database"
  }
  odb::dbWire_destroy [$net getWire]
}
puts "open nets: [llength $opens] [join $opens]"

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]
global_route -start_incremental

# antennas
# The ECO stage's repair puts one diode on a net at a time, and left three
# nets over the ratio on route-r (322 to 587 against 200). Each gate on a
# violating net gets a diode beside its input.
set antenna_nets [check_antennas -report_file $reports/8_fix_antennas_before.rpt]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set channel [open $reports/8_fix_antennas_before.rpt]
while {[gets $channel line] >= 0} {
  if {![regexp {^Net: (\S+)} $line match name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map [list "\\" ""] $name]]
  }
  if {$net eq "NULL"} {
    error "antenna net $name not in the database"
  }
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {![$load isInputSignal] || [$master isBlock] || [string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    set box [$load getBBox]
    set diode [odb::dbInst_create $block $diode_master "antenna_fix_diode_$diodes"]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
close $channel
puts "antenna nets: $antenna_nets, diodes added: $diodes"

# slew and capacitance
# Each net with a pin over its slew or capacitance limit gets a buffer
# beside its driver that drives all of its loads (route-r: a register output
# at 697.9 fF against 600, already at its largest size, and an SRAM output at
# 99.8 fF against 64). The ECO stage's upsizing missed both, since it looks
# pins up by pattern, which the bus brackets inside instance names defeat.
# The pads' board pins are held to their tables by sign-off, not here.
report_check_types -max_slew -max_capacitance -violators > $reports/8_fix_electrical.rpt
set buffered [dict create]
set buffers 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $reports/8_fix_electrical.rpt]
while {[gets $channel line] >= 0} {
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  set pin [sta::find_pin [lindex $line 0]]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no pin [lindex $line 0]"
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$net eq "" || [llength $driver] != 1 || [dict exists $buffered [get_full_name $net]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $driver]
  set master [[$iterm getInst] getMaster]
  if {[string match sg13g2_IOPad* [$master getName]]} {
    continue
  }
  dict set buffered [get_full_name $net] 1
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$master isBlock]} {
    set macro [[$iterm getInst] getBBox]
    set clearance [expr {round(7.0 * $dbu)}]
    set edges [list [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $clearance}] $y] \
      [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $clearance}] $y] \
      [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $clearance}]] \
      [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $clearance}]]]
    lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] x y
  }
  set name electrical_fix_buffer_$buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
    -load_pins [get_pins -of_objects $net -filter "direction == input"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  puts "buffered [get_full_name $net] by $name"
  incr buffers
}
close $channel

# hold in test mode
repair_timing -hold -hold_margin 0.05
report_checks -path_delay min -group_path_count 1 -format slack_only

# routing, fill and the final database
proc finish {masters pins_before} {
  global results reports rerouted block
  legalize $masters [dict create]
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $reports/8_fix_congestion.rpt
  puts "nets with changed pins: [unroute_changed $pins_before], nets without wires: [llength [unrouted_nets]]"
  route
  set antenna_nets [check_antennas -report_file $reports/8_fix_antennas.rpt]
  if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
    check_placement
    route
    set antenna_nets [check_antennas -report_file $reports/8_fix_antennas.rpt]
  }
  puts "antenna nets after the last repairs: $antenna_nets"
  puts "nets routed again: [dict size $rerouted]"

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  set unrouted [llength [unrouted_nets]]
  if {$unrouted > 0} {
    error "$unrouted nets left without routes"
  }

  # supply pins of the new cells
  global_connect
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
  rename_nets

  write_db $results/final.odb
  write_def $results/final.def
  write_verilog $results/final.v
  extract_corners $results/final.odb $results/final 1
  set opens [exec python3 scripts/spef_opens.py $results/final_slow.spef]
  puts $opens
  if {![string match "*open nets: 0 of*" $opens]} {
    error "open nets in the final database"
  }
}
finish $masters $pins_before

# hold on the final extraction
# The repair above sees the input's parasitics, and nets routed after it
# change them (route-s: the clock branch clk_core_branch_2_1 was open at the
# repair, and once routed again it made six host port registers miss hold by
# up to 0.042 ns at fast). The repair runs again until hold is met.
set round 0
while {[set worst [worst_slack -min]] < 0.0} {
  incr round
  puts [format "hold before round %d: %.3f ns" $round $worst]
  if {$round > 3} {
    error "hold missed by [format %.3f $worst] ns after [expr {$round - 1}] rounds"
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  set pins_before [net_pins]
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.05
  finish $masters $pins_before
}
puts [format "hold in test mode on the final extraction: %.3f ns after %d more rounds" $worst $round]
puts [format "last repairs: %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
