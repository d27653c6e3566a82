set title "Fogbank-LTP clock latency and skew"
set introduction {The chip has three functional clocks, each entering through its own pad:
``clk_core`` (102.4 MHz) on the south side beside the receiver, and
``host_clk`` (50 MHz) and ``spi_sclk`` (10 MHz) on the north side.
``host_fclk`` is ``host_clk`` forwarded through a DDR output cell and its pad
on the east side. This report gives the latency of each clock from its pad to
every sink at the slow and the fast corner: flops, clock gates, the clock pins
``A_CLK`` and ``B_CLK`` of the SRAMs and the receiver's ``rx_clk`` pin. The
sign-off command's own clock figures count the registers of one level only and
leave out macro pins, so the SRAMs and the receiver are covered here.

Latency is counted from the outer pin of the clock's pad cell, so the board
driver of the constraints is not included. Early and late values carry the
derates of the constraints. The mid value, halfway between them, is held to
the targets and used for skew, and the late value is held to the limits.

The specification sets these targets for ``clk_core``:

- the ``rx_clk`` pin at about 1.2 ns, with a late value of at most 1.7 ns;
- every flop and SRAM clock pin at 3.0 ns +/- 0.4 ns, with a late value of at
  most 3.5 ns;
- a skew of at most 0.8 ns over the flops, the SRAMs and the receiver's own
  registers, which count at the ``rx_clk`` pin plus 1.8 ns (its fixed
  internal tree).

These targets hold at the slow corner, where the specification sets them, and
the fast corner lists the same figures for reference. Clock gates are listed
but not held to the flop window, because they sit ahead
of the flops that they drive. For ``host_clk`` the clock leaves of the DDR
output cells of the host port (both flops and the select of the edge
multiplexer), including the cell that forwards ``host_fclk``, must match within
50 ps on the rising and on the falling edge. ``spi_sclk`` and the other
``host_clk`` sinks have no target and are listed for reference. Every sink is
listed in a text file beside this report, one file per corner and clock.
}
source [file join [file dirname [info script]] timing_setup.tcl]

set limits [read_limits {
  rx_clk_target 1.2 rx_clk_max 1.7 sink_target 3.0 sink_window 0.4 sink_max 3.5
  skew_max 0.8 receiver_tree 1.8 host_match 0.05
}]
puts $section "Limits: [join [lmap {name value} $limits {string cat "$name $value"}] {, }] (ns)."
puts $section ""
if {$clocking ne "propagated"} {
  lappend failures "clock latency needs propagated clocks"
  finish "ideal clocks"
}

proc sink_kind {pin} {
  switch -glob [get_property [$pin instance] ref_name] {
    RM_IHPSG13_* {
      return sram
    }
    slink_rx {
      return receiver
    }
    sg13g2_slgcp_* {
      return gate
    }
    default {
      return flop
    }
  }
}

# One record per sink and active transition at the pin:
# {pin kind source_edge early late mid}
proc sink_records {clock pins {transitions rise}} {
  global failures
  set records {}
  foreach pin $pins {
    set latencies [pad_latencies $pin $clock]
    foreach transition $transitions {
      set found 0
      foreach source_edge {rise fall} {
        lassign [edge_window $latencies $source_edge $transition] early late
        if {$early eq "" || $late eq ""} {
          continue
        }
        set kind [sink_kind $pin]
        if {[string match *u_edge_mux* [get_full_name $pin]]} {
          set kind "select $transition"
        }
        lappend records [list [get_full_name $pin] $kind $source_edge $early $late [expr {($early + $late) / 2}]]
        set found 1
        break
      }
      if {!$found} {
        lappend failures "$clock does not reach [get_full_name $pin] ($transition)"
      }
    }
  }
  return $records
}

proc field {records index} {
  return [lmap record $records {lindex $record $index}]
}

proc mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc summary_row {label records} {
  if {![llength $records]} {
    return [list $label 0 n/a n/a n/a n/a n/a]
  }
  set mids [field $records 5]
  return [list $label [llength $records] \
    [figure [tcl::mathfunc::min {*}[field $records 3]]] \
    [figure [tcl::mathfunc::min {*}$mids]] [figure [mean $mids]] [figure [tcl::mathfunc::max {*}$mids]] \
    [figure [tcl::mathfunc::max {*}[field $records 4]]]]
}

proc write_sink_list {clock records} {
  global out corner
  set list [open $out/${corner}_$clock.txt w]
  puts $list [format "%-8s %-5s %8s %8s  %s" kind edge early late sink]
  foreach record [lsort -real -decreasing -index 4 $records] {
    lassign $record pin kind source_edge early late
    puts $list [format "%-8s %-5s %8.3f %8.3f  %s" [string map {" " _} $kind] $source_edge $early $late $pin]
  }
  close $list
}

proc record_rows {records} {
  return [lmap record $records {
    lassign $record pin kind source_edge early late mid
    list "``$pin``" $kind [figure $early] [figure $mid] [figure $late]
  }]
}

proc check_row {check limit measured pass} {
  global failures
  if {!$pass} {
    lappend failures "$check: $measured against $limit"
  }
  return [list $check $limit $measured [expr {$pass ? "pass" : "FAIL"}]]
}

# The specification sets the clk_core latency and skew targets at the slow
# corner, so at the fast corner those rows are listed without a verdict.
proc target_row {check limit measured pass} {
  if {$::corner ne "slow"} {
    return [list $check $limit $measured "for reference"]
  }
  return [check_row $check $limit $measured $pass]
}

proc clock_gates {clock} {
  global gate_pins
  set pins {}
  foreach pin $gate_pins {
    if {[dict size [clock_arrivals $pin $clock]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set summary_header {Sinks Count Earliest "Mid min" "Mid mean" "Mid max" Latest}
set gate_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
set gate_pins [lmap cell $gate_cells {get_pins [get_full_name $cell]/CLK}]

# clk_core
set records [sink_records clk_core [concat [all_registers -clock_pins -clock clk_core] [clock_gates clk_core]]]
write_sink_list clk_core $records
set flops [lsearch -all -inline -index 1 $records flop]
set srams [lsearch -all -inline -index 1 $records sram]
set gates [lsearch -all -inline -index 1 $records gate]
set receivers [lsearch -all -inline -index 1 $records receiver]
set core_summary ""
if {[llength $receivers] != 1 || ![llength $flops] || [llength $srams] != 2 * [llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]} {
  lappend failures "clk_core sinks incomplete: [llength $receivers] receiver pins, [llength $flops] flops, [llength $srams] SRAM clock pins"
} else {
  set rx_late [lindex $receivers 0 4]
  set rx_mid [lindex $receivers 0 5]
  set registers [concat $flops $srams]
  set window_low [expr {[dict get $limits sink_target] - [dict get $limits sink_window]}]
  set window_high [expr {[dict get $limits sink_target] + [dict get $limits sink_window]}]
  set outside [lmap record $registers {
    set mid [lindex $record 5]
    if {$mid >= $window_low && $mid <= $window_high} continue
    set record
  }]
  set over [lmap record $registers {
    if {[lindex $record 4] <= [dict get $limits sink_max]} continue
    set record
  }]
  set skew_values [concat [field $registers 5] [expr {$rx_mid + [dict get $limits receiver_tree]}]]
  set skew [spread $skew_values]
  set register_mids [field $registers 5]
  set latest_late [tcl::mathfunc::max {*}[field $registers 4]]

  write_heading $section "clk_core" ~
  puts $section "Latency in ns. The receiver's registers enter the skew at [figure [expr {$rx_mid + [dict get $limits receiver_tree]}]] ns."
  puts $section ""
  write_table $section [list $summary_header \
    [summary_row flops $flops] [summary_row "SRAM pins" $srams] [summary_row "rx_clk pin" $receivers] \
    [summary_row "clock gates" $gates]]
  write_table $section [list {Check Limit Measured Result} \
    [target_row "rx_clk late latency" "[dict get $limits rx_clk_max]" [figure $rx_late] [expr {$rx_late <= [dict get $limits rx_clk_max]}]] \
    [list "rx_clk mid latency" "about [dict get $limits rx_clk_target]" [figure $rx_mid] "for reference"] \
    [target_row "flop and SRAM mid latency" "[figure $window_low] to [figure $window_high]" \
      "[figure [tcl::mathfunc::min {*}$register_mids]] to [figure [tcl::mathfunc::max {*}$register_mids]], [llength $outside] outside" \
      [expr {[llength $outside] == 0}]] \
    [target_row "flop and SRAM late latency" "[dict get $limits sink_max]" "[figure $latest_late], [llength $over] over" [expr {[llength $over] == 0}]] \
    [target_row "skew" "[dict get $limits skew_max]" [figure $skew] [expr {$skew <= [dict get $limits skew_max]}]]]
  puts $section "Latest flop and SRAM clock pins:"
  puts $section ""
  write_table $section [concat {{Sink Kind Early Mid Late}} [record_rows [lrange [lsort -real -decreasing -index 4 $registers] 0 4]]]
  puts $section "Earliest flop and SRAM clock pins:"
  puts $section ""
  write_table $section [concat {{Sink Kind Early Mid Late}} [record_rows [lrange [lsort -real -increasing -index 3 $registers] 0 4]]]
  set core_summary "clk_core rx_clk [figure $rx_late], sinks [figure [tcl::mathfunc::min {*}$register_mids]] to [figure [tcl::mathfunc::max {*}$register_mids]] (late [figure $latest_late]), skew [figure $skew] ns"
}

# host_clk
# The host port has 18 DDR cells with two flops each and the forwarding cell.
set ddr_selects [get_pins u_core.u_host_port.*u_edge_mux/S]
set records [sink_records host_clk [concat [all_registers -clock_pins -clock host_clk] [clock_gates host_clk]]]
set select_records [sink_records host_clk $ddr_selects {rise fall}]
write_sink_list host_clk [concat $records $select_records]
set ddr_flops [lsearch -all -inline -regexp -index 0 $records {^u_core\.u_host_port\.}]
set other_host [lsearch -all -inline -not -regexp -index 0 $records {^u_core\.u_host_port\.}]
set rising_leaves [concat $ddr_flops [lsearch -all -inline -index 1 $select_records "select rise"]]
set falling_leaves [lsearch -all -inline -index 1 $select_records "select fall"]
set host_summary ""
if {[llength $ddr_selects] != 19 || [llength $ddr_flops] != 36} {
  lappend failures "host port DDR cells incomplete: [llength $ddr_selects] selects, [llength $ddr_flops] flops"
} else {
  set rising_match [spread [field $rising_leaves 5]]
  set falling_match [spread [field $falling_leaves 5]]
  write_heading $section "host_clk" ~
  puts $section "Latency in ns."
  puts $section ""
  write_table $section [list $summary_header \
    [summary_row "DDR flops" $ddr_flops] [summary_row "DDR selects, rise" [lsearch -all -inline -index 1 $select_records "select rise"]] \
    [summary_row "DDR selects, fall" $falling_leaves] [summary_row "other sinks" $other_host]]
  write_table $section [list {Check Limit Measured Result} \
    [check_row "DDR leaves, rising edge" [dict get $limits host_match] [figure $rising_match] [expr {$rising_match <= [dict get $limits host_match]}]] \
    [check_row "DDR selects, falling edge" [dict get $limits host_match] [figure $falling_match] [expr {$falling_match <= [dict get $limits host_match]}]]]

  # mid latency of each DDR cell's leaves
  set cells {}
  foreach record [concat $ddr_flops $select_records] {
    lassign $record pin kind
    set mid [lindex $record 5]
    regexp {^(u_core\.u_host_port\.\S*?u_\w*ddr)\.(high_q|low_q|u_edge_mux)} $pin -> cell leaf
    set column [dict get {high_q high low_q low u_edge_mux select} $leaf]
    if {$kind eq "select fall"} {
      set column "select fall"
    }
    dict set cells $cell $column $mid
  }
  set rows {{"DDR cell" "High flop" "Low flop" "Select rise" "Select fall"}}
  foreach cell [lsort -dictionary [dict keys $cells]] {
    set row [list "``$cell``"]
    foreach column {high low select "select fall"} {
      if {[dict exists $cells $cell $column]} {
        lappend row [figure [dict get $cells $cell $column]]
      } else {
        lappend row none
      }
    }
    lappend rows $row
  }
  puts $section "Mid latency of the leaves of each DDR cell of the host port:"
  puts $section ""
  write_table $section $rows
  set host_summary "host DDR leaves rise [figure $rising_match], fall [figure $falling_match] ns"
}

# host_fclk, at its port
set fclk_port [lindex [get_property [get_clocks host_fclk] sources] 0]
set fclk_latencies [pad_latencies $fclk_port host_fclk host_clk]
set rows {{Edge Early Mid Late}}
foreach edge {rise fall} {
  lassign [edge_window $fclk_latencies $edge {rise fall}] early late
  if {$early eq ""} {
    lappend failures "host_fclk port: no $edge edge"
    lappend rows [list $edge n/a n/a n/a]
    continue
  }
  lappend rows [list $edge [figure $early] [figure [expr {($early + $late) / 2}]] [figure $late]]
}
write_heading $section "host_fclk" ~
puts $section "Latency in ns from the ``host_clk`` pad to the ``host_fclk`` port, through the forwarding DDR cell and its pad into the board load."
puts $section ""
write_table $section $rows

# spi_sclk
set records [sink_records spi_sclk [concat [all_registers -clock_pins -clock spi_sclk] [clock_gates spi_sclk]]]
write_sink_list spi_sclk $records
if {![llength $records]} {
  lappend failures "spi_sclk reaches no register"
}
write_heading $section "spi_sclk" ~
puts $section "Latency in ns. The flops that drive ``spi_miso`` count from the falling edge."
puts $section ""
write_table $section [list $summary_header [summary_row flops [lsearch -all -inline -index 1 $records flop]] \
  [summary_row "clock gates" [lsearch -all -inline -index 1 $records gate]]]
puts $section "Skew [figure [spread [field $records 5]]] ns, no target."
puts $section ""

finish [join [lsearch -all -inline -not [list $core_summary $host_summary] {}] "; "]
