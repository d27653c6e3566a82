set ::clock_tree_built 1
set input 6_cts.odb
source flow/load.tcl
set block [ord::get_db_block]

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

set start [clock seconds]
proc step_done {name} {
  puts [format "step %s: %.1f min" $name [expr {([clock seconds] - $::start) / 60.0}]]
  set ::start [clock seconds]
}

proc buffer_counts {} {
  set buffers 0
  set delays 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      incr buffers
    } elseif {[string match sg13g2_dlygate* $master]} {
      incr delays
    }
  }
  return "$buffers buffers, $delays delay cells"
}

proc report_slack {label} {
  puts "slack $label"
  report_checks -scenes slow -path_delay max -group_path_count 1 -format slack_only
  report_checks -scenes fast -path_delay max -group_path_count 1 -format slack_only
  report_checks -scenes slow -path_delay min -group_path_count 1 -format slack_only
  report_checks -scenes fast -path_delay min -group_path_count 1 -format slack_only
  report_tns
}

source flow/route_obstructions.tcl

# macro input diodes
# The SRAM and receiver views give antenna areas only at their pins, so a
# long net into a macro can break the rule inside it while check_antennas
# passes. Each signal input of a macro gets a diode beside it. Tie and clock
# nets are short or already buffered, and the receiver's link inputs come
# from pads, so those get none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set skip [expr {[llength [$net getBTerms]] > 0}]
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isPad] || ([$other isOutputSignal] && [string match sg13g2_tie* [$master getName]])} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "macro input diodes: $diodes"
detailed_placement -max_displacement {1000 500}
check_placement
global_connect
step_done "macro diodes"

# test_mode at the host port
# The host port's DDR test multiplexers are dont_touch, and repair_design
# stops (RSZ-3006) rather than buffer a net ahead of them, which the larger
# fitted capacitance made it try. Their select pins get buffers of their
# own, at most 7 loads each, on dont_touch nets, as in the ECO stage.
set select_groups 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net isDoNotTouch] || $driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
    continue
  }
  set selects {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch] && [[$iterm getMTerm] getName] eq "S"} {
      lappend selects [list [lindex [[$iterm getInst] getLocation] 1] $iterm]
    }
  }
  if {[llength $selects] == 0} {
    continue
  }
  set selects [lsort -integer -index 0 $selects]
  set groups [expr {([llength $selects] + 6) / 7}]
  set size [expr {([llength $selects] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $selects [expr {$group * $size}] [expr {$group * $size + $size - 1}]]
    set middle [lindex $members [expr {[llength $members] / 2}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] test_mode_select_buffer_$select_groups]
    $buffer setLocation [expr {[lindex [[[lindex $middle 1] getInst] getLocation] 0] - 20000}] [lindex $middle 0]
    $buffer setPlacementStatus PLACED
    set select_net [odb::dbNet_create $block test_mode_select_$select_groups]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $select_net
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach member $members {
      set iterm [lindex $member 1]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $select_net
      [$iterm getInst] setDoNotTouch 1
    }
    $select_net setDoNotTouch 1
    incr select_groups
  }
}
puts "test_mode select buffers: $select_groups"
detailed_placement -max_displacement {1000 500}
check_placement
global_connect

# global routing
# Metal2 and Metal3 keep some room for pin access in the rows. The channels
# between the SRAMs have no other vertical tracks, so the margins stay small.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
# The global router writes its report only when routes overflow, so an
# old one is removed first and an empty one stands for none.
file delete -force $reports/7_route_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports/7_route_congestion.rpt
if {![file exists $reports/7_route_congestion.rpt]} {
  close [open $reports/7_route_congestion.rpt w]
}
write_db $results/7_groute.odb
step_done "global routing"

# repair with global-route parasitics
# Nets that global routing made long are only seen once the parasitics come
# from the routes, so slew, capacitance and timing are repaired here again.
# The resizer routes and legalises its own changes as it goes. Inside a user
# incremental window repair_design ran for over ten minutes without finishing
# its first pass, so only the final legalisation is wrapped in one.
estimate_parasitics -global_routing
report_slack "after global routing"
puts "before repair: [buffer_counts]"

# A wire buffer that lands over an SRAM stack, more than 240 um from any row,
# can stop the resizer's own legalisation (DPL-0036). It is then placed with
# a wider search and the repair starts again.
proc repair {args} {
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    if {![catch {{*}$args} message]} {
      return
    }
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    detailed_placement -max_displacement {2000 1000}
  }
  error "$args stopped by DPL-0036 ten times"
}

# The forwarded clock's output checks read -5.5 ns in this two-corner
# session, where host_fclk's latency mixes the corners (sign-off, one corner
# at a time, read -0.17 ns on route-g), and setup and hold repair stopped on
# them and left the clk_core paths alone (route-h). They are left out of this
# session's repair and judged by sign-off and the port skew report.
set_false_path -to [get_clocks host_fclk]

# repair rounds
# The incremental route that follows a repair detours some nets around the
# receiver. On route-m one inverter's net went 3.5 mm round it after the
# repair (0.515 pF against 0.3 pF), and nothing repaired it. A second round
# repairs on the new routes.
for {set round 1} {$round <= 2} {incr round} {
  # The test controls are released here too, or their held constants hide the
  # slew of their trees from the repair. The margins cover the growth of the
  # wires from global to detailed routing.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  step_done "repair_design"

  repair repair_timing -setup -setup_margin 0.0
  step_done "setup repair"

  # rebuffer chains
  # repair_timing can string long chains of rebuffer cells on a side path and
  # then fail on it. Chains of five or more are taken out. remove_buffers with
  # an empty list would strip every buffer, the clock tree too.
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set head 1
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
          set head 0
        }
      }
    }
    if {!$head} {
      continue
    }
    set chain [list [$inst getName]]
    set current $inst
    while 1 {
      set loads {}
      foreach output [$current getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads [$iterm getInst]
            }
          }
        }
      }
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} {
        break
      }
      set current [lindex $loads 0]
      lappend chain [$current getName]
    }
    if {[llength $chain] >= 5} {
      lappend chained {*}$chain
    }
  }
  puts "rebuffer cells in chains: [llength $chained]"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
  }

  # scan_en is released for hold repair, so that shift paths are mended too
  unset_case_analysis [get_ports scan_en]
  repair repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports scan_en]
  step_done "hold repair"

  global_route -start_incremental
  detailed_placement -max_displacement {1000 500}
  check_placement
  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $reports/7_route_congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
  report_slack "after repair round $round"
  puts "after repair: [buffer_counts]"
  write_db $results/7_groute.odb
  step_done "incremental routing, round $round"
}

# antenna repair
# An earlier repair here spent over ten minutes on one thread rerouting its
# diodes through the SRAM channels. With the congestion allowance and three
# iterations it takes about a minute. The ratio margin covers the growth of
# the nets between global and detailed routing.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10 -allow_congestion
check_placement
global_connect
write_db $results/7_groute.odb
step_done "antenna repair"

# fill cells
# Decap cells are left out because they break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# detailed routing
# On this floorplan the router's markers fell by half per iteration at
# first and by under 5% per iteration after the sixth (route-c), so it
# stops after 20.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 20}]
detailed_route -output_drc $reports/7_route_drc.rpt \
  -droute_end_iter $iterations -verbose 1
write_db $results/7_route.odb
step_done "detailed routing"

# antennas on the routed wires
# The diodes of the global-route repair leave nets over the ratio once the
# wires are drawn (58 on route-m). Up to three rounds of diodes on the routed
# wires, each with another router pass, follow (route-m: 58 to 2 nets in one
# round, 6 minutes, no marker). The rounds insert diodes only, in one
# iteration each: on route-n a second iteration put jumpers on two nets,
# whose guides came out congested, and the router stopped with DRT-0352
# ("Input route guides are congested"); diodes alone took the same
# database from 67 nets to 1 with no marker in 7 minutes. On route-o a round
# of diodes alone, rerouting 91 nets, left congested guides too, so flagged
# guides are written again unflagged before the router pass
# (flow/guides.tcl), and its markers decide the round. The first routed
# database is kept, and taken back when a round fails or leaves more
# router markers than it had. The fill cells leave the diodes no room
# (DPL-0036), so they come out first.
source flow/guides.tcl
proc router_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

set antenna_nets [check_antennas -report_file $reports/7_route_antennas.rpt]
set markers [router_markers $reports/7_route_drc.rpt]
puts "antenna nets after detailed routing: $antenna_nets, router markers: $markers"
for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
  file copy -force $results/7_route.odb $results/7_route_first.odb
  file copy -force $reports/7_route_drc.rpt $reports/7_route_drc_first.rpt
  set failed [catch {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
    check_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement
    global_connect
    clear_guide_congestion $block
    detailed_route -output_drc $reports/7_route_drc.rpt \
      -droute_end_iter $iterations -verbose 1
  } message]
  set repaired_markers [router_markers $reports/7_route_drc.rpt]
  set repaired_nets [expr {$failed ? -1 : [check_antennas -report_file $reports/7_route_antennas_repaired.rpt]}]
  puts "antenna round $round: failed $failed, antenna nets $repaired_nets, router markers $repaired_markers"
  if {$failed || $repaired_markers > $markers} {
    puts "antenna round $round not kept: $message"
    file copy -force $results/7_route_first.odb $results/7_route.odb
    file copy -force $reports/7_route_drc_first.rpt $reports/7_route_drc.rpt
    step_done "antenna round $round"
    break
  }
  write_db $results/7_route.odb
  file copy -force $reports/7_route_antennas_repaired.rpt $reports/7_route_antennas.rpt
  set antenna_nets $repaired_nets
  set markers $repaired_markers
  step_done "antenna round $round"
}
