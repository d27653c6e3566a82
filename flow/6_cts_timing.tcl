set ::clock_tree_built 1
set input 6_cts_tree.odb
source flow/load.tcl

# sign-off's clock arrival helpers, for the latency balance
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival at a pin in ns, slow corner, rising edge, mean of early and late
proc arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $times clk_core slow] * 1e9}]
}

# puts a cell of the given master in front of one input pin, placed at the
# given instance, or at the pin itself on a macro
proc insert_before {iterm master_name name place} {
  set master [[ord::get_db] findMaster $master_name]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $::block $master $name]
  lassign [$place getLocation] x y
  if {[[$place getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block "${name}_net"]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $iterm connect $output
  [$inst findITerm VDD] connect [$::block findNet VDD]
  [$inst findITerm VSS] connect [$::block findNet VSS]
  return $inst
}

# driver of the net on an input pin
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate getIoType] eq "OUTPUT"} {
      return [$candidate getInst]
    }
  }
  return ""
}

# The leaves of clk_core fall into groups, each driven by one leaf buffer:
# the buffer after a clock gate, or a tap's buffer for its ungated sinks.
# Each group belongs to one tap.
proc roots_of {iterm} {
  set group ""
  for {set step 0} {$step < 40} {incr step} {
    set inst [driver_of $iterm]
    if {$inst eq ""} {
      return ""
    }
    set name [$inst getName]
    if {[regexp {^clk_core_tap_buffer_\d+$} $name]} {
      return [list $group [$inst findITerm A]]
    }
    if {[regexp {^clk_core_(trunk|split|branch)} $name]} {
      return ""
    }
    if {$group eq "" && ([string match "clk_core_tap_*_ungated_buffer" $name] ||
        [string match "*u_cell*_buffer" $name])} {
      set group [$inst findITerm A]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# latencies from the pad pin at slow, by group and by tap
proc measure {} {
  set origin [arrival u_pad_clk_core/pad]
  set groups [dict create]
  set taps [dict create]
  set all {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
    if {![dict exists $corners slow]} {
      continue
    }
    set value [expr {[dict get $corners slow] * 1e9 - $origin}]
    set name [get_full_name $pin]
    set slash [string last / $name]
    set inst [$::block findInst [string map {"[" "\\[" "]" "\\]"} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL" || [$inst getName] eq "u_rx"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK}} {
      continue
    }
    lassign [roots_of $iterm] group tap
    if {$group eq "" || $tap eq ""} {
      continue
    }

    # The tree builder gives the SRAM pins a tree of their own beside the
    # registers', which came out up to 0.5 ns early, so each SRAM pin is a
    # group of its own, padded right at the pin.
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      set group $iterm
    }
    lappend all $value
    dict lappend groups $group $value
    dict lappend taps $tap $value
  }
  return [list [lsort -real $all] $groups $taps]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# delay ahead of one root, the largest cell that fits into the deficit
proc pad_root {root deficit {place ""}} {
  if {$deficit > 0.9} {
    set master sg13g2_dlygate4sd3_1
  } elseif {$deficit > 0.45} {
    set master sg13g2_dlygate4sd1_1
  } elseif {$deficit > 0.12} {
    set master sg13g2_buf_2
  } else {
    return 0
  }
  if {$place eq ""} {
    set place [$root getInst]
  }
  insert_before $root $master "clk_core_balance_$::balance_index" $place
  incr ::balance_index
  return 1
}

# latency balance
# The branches from the hub differ in length by up to 2 mm, so the taps are
# first brought to the latest tap's mean by delay cells ahead of each tap
# buffer. Then every group within a tap, gated or not, is brought to the
# same target ahead of its leaf buffer. The target is at least 2.8 ns from
# the pad, inside the window of 3.0 +- 0.4 ns that the plan sets. Balanced
# at 3.0 ns, route-j's routed tree reached 3.601 ns at its latest sink with
# the 5% late derate, against the 3.5 ns limit, so 0.2 ns of the window is
# kept for the routed wires and the derate.
set balance_index 0
set floor 2.8
for {set round 0} {$round < 12} {incr round} {
  lassign [measure] all groups taps
  set target $floor
  dict for {tap values} $taps {
    set target [expr {max($target, [mean $values])}]
  }
  set added 0
  dict for {tap values} $taps {
    incr added [pad_root $tap [expr {$target - [mean $values]}]]
  }
  puts [format "tap balance %d: %d taps, registers %.2f to %.2f ns from the pad, target %.2f, %d cells" \
    $round [dict size $taps] [lindex $all 0] [lindex $all end] $target $added]
  estimate_parasitics -placement
  if {$added == 0} {
    break
  }
}
for {set round 0} {$round < 12} {incr round} {
  lassign [measure] all groups taps
  set added 0
  dict for {group values} $groups {
    incr added [pad_root $group [expr {$target - [mean $values]}]]
  }
  puts [format "group balance %d: %d groups, registers %.2f to %.2f ns from the pad, target %.2f, %d cells" \
    $round [dict size $groups] [lindex $all 0] [lindex $all end] $target $added]
  estimate_parasitics -placement
  if {$added == 0} {
    break
  }
}
lassign [measure] all groups taps
set core_mean [mean $all]

# receiver branch
# The receiver's registers count 1.8 ns after its clock pin and belong at
# the core registers' mean, so the branch is lengthened until the pin sees
# the clock 1.8 ns before that mean, within the pin's 1.7 ns limit. The
# cells stand at the branch buffer beside the receiver.
set origin [arrival u_pad_clk_core/pad]
set rx_target [expr {min($core_mean - 1.8, 1.6)}]
set rx_pin [[$block findInst u_rx] findITerm rx_clk]
set rx_buffer [$block findInst clk_core_rx_buffer]
set added 0
while {$added < 30} {
  set deficit [expr {$rx_target - ([arrival u_rx/rx_clk] - $origin)}]
  if {![pad_root $rx_pin $deficit $rx_buffer]} {
    break
  }
  incr added
  estimate_parasitics -placement
}
puts [format "clk_core at slow from the pad: registers %.2f to %.2f ns, mean %.2f; rx_clk %.2f ns after %d cells" \
  [lindex $all 0] [lindex $all end] $core_mean [expr {[arrival u_rx/rx_clk] - $origin}] $added]

detailed_placement -max_displacement {1000 500}
estimate_parasitics -placement

# The trunk, branches, taps, balance cells and the receiver branch are the
# tree as designed, so timing repair must leave them alone.
set_dont_touch [get_cells {clk_core_trunk_* clk_core_split_* clk_core_branch_* clk_core_tap_* clk_core_balance_* clk_core_rx_*}]

# timing repair
# scan_en is released for hold repair, so that the shift paths between
# neighbouring flops get their delay cells too. The forwarded clock's output
# checks are left out, as in the routing stage: this two-corner session mixes
# host_fclk's latency and reads them 5 ns short, and the repair stops on them.
set_false_path -to [get_clocks host_fclk]
# The clock gate clones of the tree stage join the scan enable net of their
# original gate, so that net now spans every tap. scan_en is held at 0 in the
# functional constraints, which hides its slew from repair_design (signoff-4
# read 15.9 ns at SCE pins), so it is released for this repair, and test_mode
# with it (signoff-5 read 3.43 ns at its pad's core pin).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# signal nets over the fanout limit
# repair_design leaves a net that a clock reaches, such as the spi command
# register's asynchronous reset, with 29 loads on spi_csn's path (signoff-7).
source flow/fanout.tcl
set split_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [llength [$net getITerms]] <= 9} {
    continue
  }
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
      set clocked 1
    }
  }
  if {!$clocked} {
    set count [split_fanout $net sg13g2_buf_4 "fanout_split_$split_index"]
    if {$count > 0} {
      puts "fanout split: [$net getName] into $count buffers"
      incr split_index
    }
  }
}
detailed_placement -max_displacement {1000 500}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.08
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement {1000 500}
optimize_mirroring
utl::teeStringBegin
set placement_error [catch {check_placement -verbose} message]
utl::teeStringEnd
global_connect

write_db $results/6_cts_func.odb

# reports
estimate_parasitics -placement
lassign [measure] all groups taps
puts [format "clk_core at slow from the pad: registers %.2f to %.2f ns, mean %.2f; rx_clk %.2f ns" \
  [lindex $all 0] [lindex $all end] [mean $all] [expr {[arrival u_rx/rx_clk] - [arrival u_pad_clk_core/pad]}]]
report_checks -scenes slow -path_delay max -group_path_count 1 -format slack_only
report_checks -scenes fast -path_delay min -group_path_count 1 -format slack_only
report_tns
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/6_cts_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/6_cts_hold.rpt
report_design_area
if {$placement_error} {
  puts "FAIL check_placement: $message"
  exit 1
}
