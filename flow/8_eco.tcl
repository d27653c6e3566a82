set ::clock_tree_built 1
set input 7_route.odb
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

# scan_en is released for the hold figures, so that shift paths count too
proc report_slack {label} {
  puts "slack $label"
  report_checks -scenes slow -path_delay max -group_path_count 1 -format slack_only
  report_checks -scenes fast -path_delay max -group_path_count 1 -format slack_only
  report_checks -scenes slow -path_delay min -group_path_count 1 -format slack_only
  unset_case_analysis [get_ports scan_en]
  report_checks -scenes fast -path_delay min -group_path_count 1 -format slack_only
  set_case_analysis 0 [get_ports scan_en]
  report_tns
}

# The functional constraints hold test_mode and scan_en at 0, which hides
# their own nets from repair_design and from the electrical counts.
proc release_test_inputs {} {
  unset_case_analysis [get_ports {test_mode scan_en}]
}
proc hold_test_inputs {} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

proc report_electrical {label} {
  release_test_inputs
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::reports/8_eco_electrical.rpt
  hold_test_inputs
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set channel [open $::reports/8_eco_electrical.rpt]
  while {[gets $channel line] >= 0} {
    regexp {^max (slew|capacitance|fanout)} $line match check
    if {[string match "*(VIOLATED)*" $line]} {
      dict incr counts $check
    }
  }
  close $channel
  puts "electrical $label: $counts"
}

# a buffer beside a macro input pin, just outside the edge that holds it,
# driving that pin alone
set macro_buffered [dict create]
set macro_buffers 0
proc buffer_macro_pin {iterm pin net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set macro [[$iterm getInst] getBBox]
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set clearance [expr {round(7.0 * $dbu)}]
  set edges [list [expr {$px - [$macro xMin]}] [list [expr {[$macro xMin] - $clearance}] $py] \
    [expr {[$macro xMax] - $px}] [list [expr {[$macro xMax] + $clearance}] $py] \
    [expr {$py - [$macro yMin]}] [list $px [expr {[$macro yMin] - $clearance}]] \
    [expr {[$macro yMax] - $py}] [list $px [expr {[$macro yMax] + $clearance}]]]
  lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] x y
  set name macro_pin_buffer_$::macro_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  puts "buffered [get_full_name $pin] by $name"
  incr ::macro_buffers
}

# the next drive strength of each driver that a slew or capacitance
# violation in the report names (at a load pin, its net's driver); pads,
# macros, tie cells and dont_touch cells keep theirs
proc upsize_violators {file} {
  set first_buffer $::macro_buffers
  set drivers [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # register names keep their bus brackets, which a pattern reads as
      # a character class unless they are escaped
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq ""} {
      puts "no pin for $name"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    # An SRAM input that a long wire reaches takes a buffer of its own
    # beside its edge; the tie cells have moved beside their pins already.
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
          && ![dict exists $::macro_buffered [get_full_name $pin]]} {
        dict set ::macro_buffered [get_full_name $pin] 1
        buffer_macro_pin $iterm $pin $net
      }
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  close $channel
  set upsized 0
  dict for {name inst_cell} $drivers {
    set inst [sta::sta_to_db_inst $inst_cell]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
        || [[$inst getMaster] isPad]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master] || ![regexp {^(.*_)(\d+)$} $master match base size]} {
      continue
    }
    foreach bigger {2 4 8 16} {
      if {$bigger <= $size} {
        continue
      }
      set lib_cell [get_lib_cells -quiet */$base$bigger]
      set usable [expr {$lib_cell ne "" && [[ord::get_db] findMaster $base$bigger] ne "NULL"}]
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $base$bigger]} {
          set usable 0
        }
      }
      if {$usable} {
        replace_cell $inst_cell [lindex $lib_cell 0]
        puts "upsized $name: $master to $base$bigger"
        incr upsized
        break
      }
    }
  }
  puts "drivers upsized on extracted violations: $upsized"
  return [expr {$upsized + $::macro_buffers - $first_buffer}]
}

# host clock tuning (flow/host_tune.tcl)
source flow/host_tune.tcl

# netlist names
# Verilog keeps nets and instances in one name space, so a net that shares
# its name with an instance makes the written netlist illegal. Such a net
# takes the suffix _net.
proc rename_nets {} {
  set instance_names [dict create]
  foreach inst [$::block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed {}
  foreach net [$::block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
      lappend renamed [$net getName]
      $net rename "[$net getName]_net"
    }
  }
  puts "nets renamed: [llength $renamed] $renamed"
}
rename_nets

# pins of each net, with the master and place of their cells
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc unrouted_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# routing text of each net in a DEF, from its ROUTED keyword on
proc def_wiring {file} {
  set channel [open $file]
  set wiring [dict create]
  set inside 0
  set name ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[string match "    - *" $line]} {
      if {$name ne ""} {
        dict set wiring $name $text
      }
      set name [lindex [split [string trim $line]] 1]
      set text ""
      set routed 0
    } elseif {$routed || [string match "*+ ROUTED*" $line]} {
      set routed 1
      append text $line
    }
  }
  if {$name ne ""} {
    dict set wiring $name $text
  }
  close $channel
  return $wiring
}

# each corner's extraction of a database, by a second OpenROAD, with
# sign-off's capacitance factors (flow/extract_spef.tcl), read back
# With typical set, the nominal extraction is written to prefix.spef too.
proc extract_corners {odb prefix {typical 0}} {
  set ::env(EXTRACT_DB) $odb
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set ::env(EXTRACT_SPEF) ${prefix}_$corner.spef
    set ::env(EXTRACT_FACTOR) $factor
    exec openroad -threads [thread_count] -exit -no_init -no_splash \
      flow/extract_spef.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner ${prefix}_$corner.spef
  }
  unset ::env(EXTRACT_FACTOR)
  if {$typical} {
    set ::env(EXTRACT_SPEF) $prefix.spef
    exec openroad -threads [thread_count] -exit -no_init -no_splash \
      flow/extract_spef.tcl >@ stdout 2>@ stderr
  }
}

# parasitics of the routed nets
# Extraction in this session would drop the router's patches from the
# database that is written out, so the routed database is extracted by a
# second OpenROAD and its SPEF is read back.
proc extract_routed {name} {
  write_db $::results/$name.odb
  extract_corners $::results/$name.odb $::results/$name
  file delete $::results/$name.odb
}

# legalisation of new, resized and moved cells
proc legalize {masters moved} {
  # legalisation
  # Only new and resized cells may move. The others are locked for
  # detailed_placement and placed again afterwards.
  # Resized cells that the host port fixed (FIRM), such as the tuned clock
  # leaves, may move too (a wider leaf buffer of host_fclk stood outside its
  # row on route-o), and are fixed again after.
  set locked {}
  set firm {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $masters $name]
        && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]
        && ![dict exists $moved $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {1000 500}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  check_placement
}

# A net whose pins changed or moved and still has a wire loses it here.
proc unroute_changed {pins_before} {
  set changed 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    incr changed
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return $changed
}

# detailed routing of the nets without wires
# The router keeps the other wires and routes the nets without them. It can
# stop on a pin of an untouched net that has lost its access point
# (DRT-1231). That net's wire is then removed too and the router runs again.
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 8}]
set rerouted [dict create]
source flow/guides.tcl
proc route {} {
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set names [unrouted_nets]
    foreach name $names {
      dict set ::rerouted $name 1
    }
    puts "nets to route: [llength $names]"
    clear_guide_congestion $::block
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::reports/8_eco_drc.rpt \
        -droute_end_iter $::iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {match pin} $pins {
      set iterm [$::block findITerm $pin]
      if {$iterm eq "NULL"} {
        error $message
      }
      set net [$iterm getNet]
      puts "DRT-1231 on $pin, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed routing stopped by DRT-1231 five times"
}

# repair
# Hold, slew, capacitance and fanout misses and antenna nets are mended on
# the routed database. Only the nets whose pins changed or moved lose their
# wires and are routed again. ECO_REPAIR=0 writes the routed database out as
# it is.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {$repair} {
  write_def $results/8_eco_input.def
  set wiring_before [def_wiring $results/8_eco_input.def]
  file delete $results/8_eco_input.def

  # parasitics of the routed nets
  # Extraction in this session would drop the router's patches from the
  # database that is written out, so the routed database is extracted by a
  # second OpenROAD and its SPEF is read back. The resizer then works from
  # the extracted nets, and from no wire at all on the nets it adds.
  write_db $results/8_eco_input.odb
  extract_corners $results/8_eco_input.odb $results/7_route
  file delete $results/8_eco_input.odb
  report_slack "before repair"
  report_electrical "before repair"
  file copy -force $reports/8_eco_electrical.rpt $reports/8_eco_electrical_extracted.rpt
  puts "antenna nets before repair: [check_antennas]"
  step_done "extraction"

  remove_fillers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]

  # On a routed database the global router takes the wires as blockages.
  global_route -start_incremental

  # test_mode at the host port
  # The host port's DDR test multiplexers are dont_touch, and repair_design
  # stops (RSZ-3006) rather than buffer a net ahead of them. Their select
  # pins get buffers of their own, at most 7 loads each along their column,
  # on dont_touch nets, and the resizer buffers the rest of test_mode.
  set test_net [$block findNet test_mode_in]
  set selects {}
  foreach iterm [$test_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      lappend selects [list [lindex [[$iterm getInst] getLocation] 1] $iterm]
    }
  }
  set selects [lsort -integer -index 0 $selects]
  # Where the placement's repair has buffered test_mode already, no select
  # hangs on the pad's net any more.
  set groups [expr {([llength $selects] + 6) / 7}]
  set size [expr {$groups > 0 ? ([llength $selects] + $groups - 1) / $groups : 0}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $selects [expr {$group * $size}] [expr {$group * $size + $size - 1}]]
    set middle [lindex $members [expr {[llength $members] / 2}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] test_mode_select_buffer_$group]
    $buffer setLocation [expr {[lindex [[[lindex $middle 1] getInst] getLocation] 0] - 20000}] [lindex $middle 0]
    $buffer setPlacementStatus PLACED
    set select_net [odb::dbNet_create $block test_mode_select_$group]
    [$buffer findITerm A] connect $test_net
    [$buffer findITerm X] connect $select_net
    foreach member $members {
      set iterm [lindex $member 1]
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $select_net
      [$iterm getInst] setDoNotTouch 1
    }
    $select_net setDoNotTouch 1
  }
  puts "test_mode select pins: [llength $selects] behind $groups buffers"

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved [dict create]

  # clock pads' input nets
  # spi_sclk and spi_csn reach their clock multiplexers and the armed flop
  # through long wires from the pads' p2c pins, which the timer takes as
  # clock nets and repair_design leaves (533 and 550 fF against the pads'
  # 512 fF at slow on route-n). Each gets a buffer beside its pad.
  foreach {pad name} {u_pad_spi_sclk spi_sclk u_pad_spi_csn spi_csn} {
    set iterm [[$block findInst $pad] findITerm p2c]
    set box [$iterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 5 * $dbu), [$core xMax] - 5 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 5 * $dbu), [$core yMax] - 5 * $dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$iterm getNet] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_pad_buffer -net_name ${name}_pad_buffered
  }

  # tie cells beside their macro pins
  # A tie cell that the placer left away from the SRAM pin that it holds
  # drives a long wire (B_BM[14] of one SRAM: 0.90 ns against 0.476 ns at
  # typical on route-n, from a tiehi 0.5 mm away). Ties more than 50 um
  # from their pin move beside it: at 200 um, 980 moved on route-n's routed
  # database, and a tie nearer than that still gave 0.52 ns against 0.38
  # at fast.
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set target ""
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set target [$iterm getBBox]
        set load $iterm
      }
    }
    if {$target eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    set macro [[$load getInst] getBBox]
    set px [expr {([$target xMin] + [$target xMax]) / 2}]
    set py [expr {([$target yMin] + [$target yMax]) / 2}]
    # just outside the macro edge that holds the pin, past its halo
    set clearance [expr {round(7.0 * $dbu)}]
    set edges [list [expr {$px - [$macro xMin]}] [list [expr {[$macro xMin] - $clearance}] $py] \
      [expr {[$macro xMax] - $px}] [list [expr {[$macro xMax] + $clearance}] $py] \
      [expr {$py - [$macro yMin]}] [list $px [expr {[$macro yMin] - $clearance}]] \
      [expr {[$macro yMax] - $py}] [list $px [expr {[$macro yMax] + $clearance}]]]
    lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] tx ty
    if {abs($tx - $x) + abs($ty - $y) > 50 * $dbu} {
      $inst setLocation $tx $ty
      dict set moved [$inst getName] 1
    }
  }
  puts "tie cells moved beside their macro pins: [dict size $moved]"

  # pad outputs behind a clock
  # spi_miso is the AND of the MISO register and shift_rst_n, which spi_csn's
  # clock reaches, so the timer takes the pad's net for a clock net, and
  # repair_design left it (4.22 ns at the pad's c2p at slow on route-n, from
  # an and2_1 2.3 mm away). For the repair only, the clocks stop at the
  # inputs of that gate. Sign-off times the path as the SDC gives it. The
  # host port's pads are left alone: their clock-as-data multiplexers carry
  # the forwarded clock and are dont_touch.
  foreach inst [list [$block findInst u_pad_spi_miso]] {
    set c2p [$inst findITerm c2p]
    set driver [get_pins -of_objects [get_nets [[$c2p getNet] getName]] -filter "direction == output"]
    foreach driver_pin $driver {
      set inputs [get_pins -of_objects [get_cells -of_objects $driver_pin] -filter "direction == input"]
      set_sense -type clock -stop_propagation $inputs
      foreach input $inputs {
        puts "clock stopped for the repair at [get_full_name $input]"
      }
    }
  }

  tune_host_tree

  # drivers over their limits on the extracted wires
  # The resizer's estimate below is shorter than the router's wires on
  # detoured nets (a write data register of a Kalman pipe: 526 fF extracted
  # against its 300 fF limit, which the placement estimate does not show),
  # so each driver that the extracted parasitics put over a slew or
  # capacitance limit first takes the next drive strength of its cell.
  upsize_violators $reports/8_eco_electrical_extracted.rpt

  # The resizer reads no SPEF (EST-0027), so it works from the global
  # routes of the incremental router where it has them, else from the
  # placement, with the layer values fitted to sign-off's extraction.
  if {[catch {estimate_parasitics -global_routing} message]} {
    puts "estimate from global routes failed ($message), from the placement"
    estimate_parasitics -placement
  }
  release_test_inputs
  repair_design -slew_margin 10 -cap_margin 10
  hold_test_inputs
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports scan_en]

  # signal nets still over the fanout limit after the repair (a fanout
  # buffer of the resizer with 13 loads in a trial on route-n) share their
  # loads among buffers, as at the tree stage
  source flow/fanout.tcl
  set split_index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getFirstOutput] eq "NULL"
        || [llength [$net getITerms]] <= 9} {
      continue
    }
    set loads 0
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
        set clocked 1
      }
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {!$clocked && $loads > 8 && [split_fanout $net sg13g2_buf_4 "eco_fanout_split_$split_index"] > 0} {
      puts "fanout split: [$net getName]"
      incr split_index
    }
  }
  # diodes at the gates that the receiver drives
  # The receiver is a black box in the GDS, so no driver diffusion of its
  # own discharges the wires into the gates that its outputs drive, and
  # check_antennas, which takes the receiver's view, does not count them.
  # The kit's antenna deck with drivers not counted found three such gates
  # on eco-6 (hold buffers on rx_valid, rx_locked and rx_data[15]: ratios
  # 242, 537 and 325 against 200). Each gate on a receiver output net gets
  # a diode beside its input.
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set receiver_diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "slink_rx"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$master isBlock] || [string match sg13g2_antenna* [$master getName]]} {
          continue
        }
        set box [$load getBBox]
        set diode [odb::dbInst_create $block $diode_master "receiver_load_diode_$receiver_diodes"]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr receiver_diodes
      }
    }
  }
  puts "diodes at the receiver's loads: $receiver_diodes"

  report_slack "after repair, before routing"
  report_electrical "after repair, before routing"
  step_done "repair"

  legalize $masters $moved
  check_placement

  global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $reports/8_eco_congestion.rpt

  set changed [unroute_changed $pins_before]
  puts "nets with changed pins: $changed, nets without wires: [llength [unrouted_nets]]"
  step_done "incremental global routing"

  route
  step_done "detailed routing"

  # antenna repair
  # On routed wires the repair inserts diodes beside the gates, keeps every
  # other cell in place and reroutes only the repaired nets. Jumpers are
  # left out: on route-n their guides came out congested and the router
  # stopped (DRT-0352).
  set antenna_nets [check_antennas]
  for {set round 1} {$round <= 3 && $antenna_nets > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
    check_placement
    puts "antenna round $round, nets without wires: [llength [unrouted_nets]]"
    route
    set antenna_nets [check_antennas -report_file $reports/8_eco_antennas.rpt]
    step_done "antenna repair $round"
  }
  puts "antenna nets after repair: $antenna_nets"

  # second pass
  # The first pass's routes leave a few pins just over a limit (route-o:
  # slew of 2.508 to 2.517 ns on 8 pins against 2.507, and three register
  # outputs at 307 to 319 fF against 300, at slow). The routed result is
  # extracted again, each driver that it puts over a slew or capacitance
  # limit takes the next drive strength (an SRAM input its own buffer), and
  # only the nets of the changed cells are routed again.
  extract_routed 8_eco_second
  report_electrical "after the first pass"
  file copy -force $reports/8_eco_electrical.rpt $reports/8_eco_electrical_second.rpt
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]
  global_route -start_incremental
  if {[upsize_violators $reports/8_eco_electrical_second.rpt] > 0} {
    legalize $masters [dict create]
    global_route -end_incremental -allow_congestion -verbose \
      -congestion_report_file $reports/8_eco_congestion_second.rpt
    puts "second pass, nets with changed pins: [unroute_changed $pins_before]"
    route
    set antenna_nets [check_antennas -report_file $reports/8_eco_antennas.rpt]
    if {$antenna_nets > 0} {
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only -allow_congestion
      check_placement
      route
      set antenna_nets [check_antennas -report_file $reports/8_eco_antennas.rpt]
    }
    puts "antenna nets after the second pass: $antenna_nets"
  } else {
    global_route -end_incremental -allow_congestion
  }
  step_done "second pass"

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement
  set unrouted [llength [unrouted_nets]]
  if {$unrouted > 0} {
    error "$unrouted nets left without routes"
  }
}

# supply pins of every cell, repair buffers included
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  puts "Error: $open_pins supply pins unconnected"
  exit 1
}
rename_nets

# final database and views
# They are written before extraction, which drops the router's patches.
write_db $results/8_eco.odb
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc -no_timestamp $results/final.sdc

# wiring changed against the routed database
if {$repair} {
  set changed_wires 0
  set untouched {}
  dict for {name text} [def_wiring $results/final.def] {
    if {[dict exists $wiring_before $name] && [dict get $wiring_before $name] eq $text} {
      continue
    }
    incr changed_wires
    if {![dict exists $rerouted $name]} {
      lappend untouched $name
    }
  }
  puts "nets routed again: [dict size $rerouted], nets with changed wiring: $changed_wires,\
    of them not routed again: [llength $untouched]"
  if {[llength $untouched] > 0} {
    puts "changed but not routed again: [lrange $untouched 0 49]"
  }
}

# Each corner's SPEF of the final database with sign-off's capacitance
# factors (final_slow.spef, final_fast.spef), which the project's timing
# checks and the hand-off views read, and the nominal one (final.spef) for
# the typical corner.
extract_corners $results/final.odb $results/final 1
report_slack "final"
report_electrical "final"
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/8_eco_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/8_eco_hold.rpt
