set corner $::env(TIMING_CORNER)
set out $::env(TIMING_OUT)
set failures {}
file mkdir $out
file delete -force $out/$corner.rst $out/$corner.status

set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corner_name [dict get $corner_names $corner]

proc finish {summary} {
  global corner out failures section
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set shown [lrange $failures 0 9]
  if {[llength $failures] > 10} {
    lappend shown "and [expr {[llength $failures] - 10}] more"
  }
  puts $section "Result at this corner: $verdict ($summary)."
  puts $section ""
  foreach failure $shown {
    puts $section "- $failure"
  }
  if {[llength $shown]} {
    puts $section ""
  }
  close $section
  set status [open $out/$corner.status w]
  puts $status "$verdict $corner: $summary"
  foreach failure $shown {
    puts $status "  $failure"
  }
  close $status
  puts "$verdict $corner: $summary"
  exit [expr {$verdict eq "FAIL"}]
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc figure {value} {
  if {$value eq ""} {
    return "n/a"
  }
  return [format %.3f $value]
}

# limits
# A limit can be overridden from the command line (--limit NAME=VALUE), so
# that a report can be seen to fail against a tightened figure.
proc read_limits {defaults} {
  global failures
  set limits $defaults
  foreach {name value} $::env(TIMING_LIMITS) {
    if {![dict exists $defaults $name]} {
      lappend failures "unknown limit $name (known: [dict keys $defaults])"
      finish "bad command line"
    }
    dict set limits $name $value
  }
  return $limits
}

# reStructuredText simple table, first row is the header
proc write_table {channel rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {$column >= [llength $widths]} {
        lappend widths $width
      } elseif {$width > [lindex $widths $column]} {
        lset widths $column $width
      }
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts $channel $rule
  set first 1
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    puts $channel [string trimright [join $cells "  "]]
    if {$first} {
      puts $channel $rule
      set first 0
    }
  }
  puts $channel $rule
  puts $channel ""
}

proc write_heading {channel text character} {
  puts $channel $text
  puts $channel [string repeat $character [string length $text]]
  puts $channel ""
}

# Early and late arrival of one clock at a pin, in ns after the clock edge
# left its source, as {source_edge transition side} -> ns. A port pin has a
# driver and a load vertex when it is bidirectional, so both are read.
proc clock_arrivals {pin clock} {
  set edge_time [dict create ^ [[sta::find_clock $clock] time rise] v [[sta::find_clock $clock] time fall]]
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> name mark] || $name ne $clock} {
            continue
          }

          # The search of a generated clock's source latency leaves tags
          # without the edge time, which are skipped.
          if {[string match "*(genclk)*" $tag]} {
            continue
          }
          set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [ns [expr {[$path arrival] - [dict get $edge_time $mark]}]]
          set key [list $source_edge $transition $side]
          if {[dict exists $found $key]} {
            set time [expr {$side eq "max" ? max($time, [dict get $found $key]) : min($time, [dict get $found $key])}]
          }
          dict set found $key $time
        }
        $paths finish
      }
    }
  }
  return $found
}

# Clock latency at a pin, counted from the outer pin of the pad cell of
# pad_clock (default: the clock itself). The constraints drive each input
# port from a pad cell of the board into 8 pF, and that delay is left out.
proc pad_latencies {pin clock {pad_clock ""}} {
  global pad_arrivals
  if {$pad_clock eq ""} {
    set pad_clock $clock
  }
  if {![info exists pad_arrivals($pad_clock)]} {
    set port [get_full_name [lindex [get_property [get_clocks $pad_clock] sources] 0]]
    set pad_arrivals($pad_clock) [clock_arrivals [get_pins u_pad_$port/pad] $pad_clock]
  }
  set found {}
  dict for {key time} [clock_arrivals $pin $clock] {
    lassign $key source_edge transition side
    set pad_key [list $source_edge $source_edge $side]
    if {[dict exists $pad_arrivals($pad_clock) $pad_key]} {
      dict set found $key [expr {$time - [dict get $pad_arrivals($pad_clock) $pad_key]}]
    }
  }
  return $found
}

# early and late arrival of a clock edge, over the pin transitions listed
proc edge_window {arrivals source_edge transitions} {
  set early ""
  set late ""
  foreach transition $transitions {
    set key [list $source_edge $transition min]
    if {[dict exists $arrivals $key]} {
      set time [dict get $arrivals $key]
      set early [expr {$early eq "" ? $time : min($early, $time)}]
    }
    set key [list $source_edge $transition max]
    if {[dict exists $arrivals $key]} {
      set time [dict get $arrivals $key]
      set late [expr {$late eq "" ? $time : max($late, $time)}]
    }
  }
  return [list $early $late]
}

# report head and this corner's section
set head [open $out/head.rst w]
puts $head [string repeat = [string length $title]]
puts $head $title
puts $head [string repeat = [string length $title]]
puts $head ""
puts $head $introduction
close $head
set section [open $out/$corner.rst w]
write_heading $section "[string totitle $corner] corner ($corner_name)" -

# inputs
set database $::env(TIMING_DB)
set constraints $::env(SDC_FILE)
set parasitics $::env(TIMING_PARASITICS)
set clocking $::env(TIMING_CLOCKS)
foreach path [list $database $constraints] {
  if {![file exists $path]} {
    lappend failures "missing input $path"
  }
}
if {$parasitics ne "placement" && ![file exists $parasitics]} {
  lappend failures "missing parasitics $parasitics"
}
if {[llength $failures]} {
  finish "inputs missing"
}

# design at one corner
# Each corner is loaded in a session of its own, because with two corners
# loaded the generated clock and the clock latencies mix them.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $database

# The constraints must be read before the parasitics: a load set on a port
# after the delays have been computed crashes the timer. With a clock tree the
# port budgets of the constraints count from the registers' mean clock arrival.
if {$clocking eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# The estimate leaves out the wires of clock nets while the clocks are ideal.
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
  set parasitics_source "estimated from placement"
} else {
  read_spef $parasitics
  utl::teeStringBegin
  report_parasitic_annotation
  set annotation [utl::teeStringEnd]
  set unannotated unknown
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  set parasitics_source "``$parasitics`` ($unannotated drivers not annotated)"
}

# full timing update, which the path reads below rely on
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_table $section [list {Input Source} \
  [list Database "``$database``"] \
  [list Constraints "``$constraints``"] \
  [list Parasitics $parasitics_source] \
  [list Clocks $clocking]]
