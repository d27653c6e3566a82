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
the derates of the constraints and take no credit for the part of the
``host_clk`` tree that data and clock share. The timer gives that credit to
the paths from the DDR flops but not to the clock that passes through the edge
multiplexer, so these figures are the more pessimistic ones. The load of each
pad is listed as the constraints set it, and a pad with less than 8 pF fails,
because a lighter load would hide pad delay.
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

# data and qualifier pads
set pads {}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend pads "host_data\[$bit\]"
}
lappend pads host_frame host_valid
set window [dict get $limits window]
set specification [dict get $limits specification]
set rows {{Pad Load Edge "Data early" "Data late" "Clock early" "Clock late" "Early skew" "Late skew" "Within specification" Result}}
set worst 0.0
set worst_pad ""
foreach pad $pads {
  set arrivals [clock_arrivals [sta::get_port_pin [get_ports $pad]] host_clk]
  set load [expr {[sta::port_ext_pin_cap [get_ports $pad] max] * 1e12}]
  if {$load < [dict get $limits board_load] - 0.001} {
    lappend failures "$pad: board load [format %.1f $load] pF"
  }
  foreach edge {rise fall} {
    lassign [edge_window $arrivals $edge {rise fall}] early late
    lassign $fclk($edge) clock_early clock_late
    if {$early eq "" || $late eq ""} {
      lappend failures "$pad: no data launched on the $edge edge"
      lappend rows [list $pad [format %.1f $load] $edge n/a n/a [figure $clock_early] [figure $clock_late] n/a n/a n/a FAIL]
      continue
    }
    set early_skew [expr {$early - $clock_late}]
    set late_skew [expr {$late - $clock_early}]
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
      [figure $early_skew] [figure $late_skew] [expr {$skew <= $specification ? "yes" : "no"}] $result]
  }
}

write_heading $section "Pads" ~
puts $section "Loads are in pF. Arrivals are in ns after the ``host_clk`` edge at its source, skews in ns relative to the ``host_fclk`` port."
puts $section ""
write_table $section $rows

finish "worst skew [figure $worst] ns at $worst_pad (window [figure $window], specification [figure $specification])"
