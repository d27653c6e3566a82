set title "Fogbank-LTP host port skew"
set introduction {The host port sends two words per ``host_clk`` cycle on ``host_data[15:0]``
with the qualifiers ``host_frame`` and ``host_valid``, and forwards the clock
on ``host_fclk``. All 19 pads use the same DDR output cell and the same pad
type, and each word changes with a forwarded clock edge. This report gives,
for each of the 18 data and qualifier pads and for the rising and the falling
launch edge, the early and late arrival of the data at the port relative to
the ``host_fclk`` port arrival of the same edge, into the board load of the
constraints, at the slow and the fast corner.

The specification keeps every pad within 1.5 ns of the forwarded clock edge.
The constraints take 0.6 ns of that as setup uncertainty, so the window left
for the pads is 0.9 ns. A pad fails when its late arrival is more than 0.9 ns
after the clock edge or its early arrival more than 0.9 ns before it.

The late skew is the late data arrival less the early clock arrival, and the
early skew is the early data arrival less the late clock arrival. Both carry
the derates of the constraints. The ``host_clk`` path that data and clock
share, from the board driver to the last buffer that both pass, cannot be
early for one and late for the other, so the spread between its early and
late arrival is taken off both skews, as common path pessimism removal does.
The timer gives that credit to the paths from the DDR flops but not to the
clock that passes through the edge multiplexer, which is why this report
exists. The load of each pad is listed as the constraints set it, and a pad
with less than 8 pF fails, because a lighter load would hide pad delay.
}
source [file join [file dirname [info script]] timing_setup.tcl]

set limits [read_limits {window 0.9 specification 1.5 board_load 8}]
puts $section "Limits: window [dict get $limits window] ns, specification [dict get $limits specification] ns, board load at least [dict get $limits board_load] pF."
puts $section ""
if {$clocking ne "propagated"} {
  lappend failures "host port skew needs propagated clocks"
  finish "ideal clocks"
}

# forwarded clock at its port
set fclk_arrivals [clock_arrivals [lindex [get_property [get_clocks host_fclk] sources] 0] host_fclk]
foreach edge {rise fall} {
  set fclk($edge) [edge_window $fclk_arrivals $edge {rise fall}]
  if {[lindex $fclk($edge) 0] eq ""} {
    lappend failures "host_fclk port has no $edge edge"
    finish "no forwarded clock"
  }
}

# clock path of a sink, from the sink up through buffers
proc clock_path {pin} {
  set path {}
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend path [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    if {![string match {sg13g2_buf_*} [get_property $cell ref_name]] &&
        ![string match {sg13g2_dlygate*} [get_property $cell ref_name]]} {
      break
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $path
}

# spread between early and late arrival at the last buffer that two clock
# paths share, for each source edge
proc shared_spread {data_path clock_path} {
  set shared ""
  foreach pin $data_path {
    if {[lsearch -exact $clock_path $pin] >= 0} {
      set shared $pin
      break
    }
  }
  set spread [dict create rise 0.0 fall 0.0 pin none]
  if {$shared eq ""} {
    return $spread
  }
  set arrivals [clock_arrivals [get_pins $shared] host_clk]
  foreach edge {rise fall} {
    lassign [edge_window $arrivals $edge $edge] early late
    if {$early ne "" && $late ne ""} {
      dict set spread $edge [expr {$late - $early}]
    }
  }
  dict set spread pin $shared
  return $spread
}

set fclk_select [get_pins u_core.u_host_port.u_fclk_ddr.u_edge_mux/S]
if {[llength $fclk_select] != 1} {
  lappend failures "forwarding DDR cell not found"
  finish "no forwarding cell"
}
set fclk_path [clock_path $fclk_select]

# data and qualifier pads
set pads {}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend pads "host_data\[$bit\]"
}
lappend pads host_frame host_valid
set window [dict get $limits window]
set specification [dict get $limits specification]
set rows {{Pad Load Edge "Data early" "Data late" "Clock early" "Clock late" "Shared" "Early skew" "Late skew" "Within specification" Result}}
set cells [dict create host_frame u_frame_ddr host_valid u_valid_ddr]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set cells "host_data\[$bit\]" "g_data\[$bit\].u_ddr"
}
set worst 0.0
set worst_pad ""
foreach pad $pads {
  set arrivals [clock_arrivals [sta::get_port_pin [get_ports $pad]] host_clk]
  set load [expr {[sta::port_ext_pin_cap [get_ports $pad] max] * 1e12}]
  if {$load < [dict get $limits board_load] - 0.001} {
    lappend failures "$pad: board load [format %.1f $load] pF"
  }
  set data_select [get_pins [string map {"[" "\\[" "]" "\\]"} u_core.u_host_port.[dict get $cells $pad].u_edge_mux/S]]
  if {[llength $data_select] != 1} {
    lappend failures "$pad: DDR cell not found"
    continue
  }
  set spread [shared_spread [clock_path $data_select] $fclk_path]
  if {[dict get $spread pin] eq "none"} {
    lappend failures "$pad: no clock path shared with host_fclk"
  }
  foreach edge {rise fall} {
    lassign [edge_window $arrivals $edge {rise fall}] early late
    lassign $fclk($edge) clock_early clock_late
    set credit [dict get $spread $edge]
    if {$early eq "" || $late eq ""} {
      lappend failures "$pad: no data launched on the $edge edge"
      lappend rows [list $pad [format %.1f $load] $edge n/a n/a [figure $clock_early] [figure $clock_late] [figure $credit] n/a n/a n/a FAIL]
      continue
    }
    set early_skew [expr {$early - $clock_late + $credit}]
    set late_skew [expr {$late - $clock_early - $credit}]
    set skew [expr {max($late_skew, -$early_skew)}]
    if {$skew > $worst || $worst_pad eq ""} {
      set worst $skew
      set worst_pad "$pad $edge"
    }
    set result pass
    if {$skew > $window} {
      set result FAIL
      lappend failures "$pad, $edge edge: skew [figure $skew] ns beyond the [figure $window] ns window"
    }
    lappend rows [list $pad [format %.1f $load] $edge [figure $early] [figure $late] [figure $clock_early] [figure $clock_late] \
      [figure $credit] [figure $early_skew] [figure $late_skew] [expr {$skew <= $specification ? "yes" : "no"}] $result]
  }
}

write_heading $section "Pads" ~
puts $section "Loads are in pF. Arrivals are in ns after the ``host_clk`` edge at its source, skews in ns relative to the ``host_fclk`` port. Shared is the spread of the shared clock path that both skews are relieved of."
puts $section ""
write_table $section $rows

finish "worst skew [figure $worst] ns at $worst_pad (window [figure $window], specification [figure $specification])"
