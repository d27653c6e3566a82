read_db $::env(SCAN_DB)
set block [ord::get_db_block]

if {[info exists ::env(SCAN_NETLIST)]} {
  write_verilog $::env(SCAN_NETLIST)
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc input_net {iterm pin} {
  return [[[$iterm getInst] findITerm $pin] getNet]
}

# walk back through buffers, delay cells and inverters
# Returns the first other driver and the number of inverters passed.
proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set output [driver $net]
    if {$output eq ""} {
      return [list "" $inversions]
    }
    set master [master_of $output]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [input_net $output A]
    } elseif {[regexp {^sg13g2_inv} $master]} {
      incr inversions
      set net [input_net $output A]
    } else {
      return [list $output $inversions]
    }
  }
  return [list "" $inversions]
}

proc reaches_pad {net pad} {
  if {$net eq "NULL"} {
    return 0
  }
  lassign [source_of $net] output inversions
  return [expr {$output ne "" && [[$output getInst] getName] eq $pad && $inversions % 2 == 0}]
}

# clock edge at a flop in test mode
# Clock muxes select A1 when test_mode is high; clock gates pass CLK.
# Result: rise, fall, or a note naming the cell where the walk stopped.
array set clock_edge {}
proc clock_edge_of {net} {
  if {$net eq "NULL"} {
    return "unconnected"
  }
  set key [$net getName]
  if {[info exists ::clock_edge($key)]} {
    return $::clock_edge($key)
  }
  lassign [source_of $net] output inversions
  if {$output eq ""} {
    set edge "undriven:$key"
  } else {
    set master [master_of $output]
    set inst_name [[$output getInst] getName]
    if {$inst_name eq "u_pad_clk_core"} {
      set edge [expr {$inversions % 2 ? "fall" : "rise"}]
    } elseif {[string match "sg13g2_*lgcp*" $master]} {
      set edge [clock_edge_of [input_net $output CLK]]
    } elseif {[string match "sg13g2_mux2*" $master] && [reaches_pad [input_net $output S] u_pad_test_mode]} {
      set edge [clock_edge_of [input_net $output A1]]
    } else {
      set edge "stopped:$master:$inst_name"
    }
    if {$inversions % 2 && ($edge eq "rise" || $edge eq "fall")} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
  }
  set ::clock_edge($key) $edge
  return $edge
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}

set report [open $::env(SCAN_CHAINS) w]
puts $report "# chain position flop edge inversion scan_enable"
set errors 0
set chained 0
array set seen {}

set chain_count 4
for {set i 0} {$i < $chain_count} {incr i} {
  set pad u_pad_host_data_$i
  set buffer ""
  foreach inst [$block getInsts] {
    if {[string match "*u_scan_out_$i" [$inst getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    puts $report "error $i no scan-out buffer u_scan_out_$i"
    incr errors
    continue
  }

  # from the scan-out buffer back to the pad
  set flops {}
  set net [[$buffer findITerm A] getNet]
  set closed 0
  while {[llength $flops] <= [llength $scan_flops]} {
    lassign [source_of $net] output inversions
    if {$output eq ""} {
      puts $report "error $i chain broken at net [$net getName] after [llength $flops] flops from the output"
      incr errors
      break
    }
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getName] eq $pad && [[$output getMTerm] getName] eq "p2c"} {
      set first_inversions $inversions
      set closed 1
      break
    }
    set pin [[$output getMTerm] getName]
    if {![string match "sg13g2_sdf*" $master] || ($pin ne "Q" && $pin ne "Q_N")} {
      puts $report "error $i unexpected driver [$inst getName] ($master/$pin) on net [$net getName]"
      incr errors
      break
    }
    if {$pin eq "Q_N"} {
      incr inversions
    }
    lappend flops [list $inst $inversions]
    set net [[$inst findITerm SCD] getNet]
  }
  if {!$closed} {
    if {[llength $flops] > [llength $scan_flops]} {
      puts $report "error $i loop in the chain"
      incr errors
    }
    continue
  }

  # in order from the scan input, each with the inversions ahead of it
  set ordered [lreverse $flops]
  set ahead $first_inversions
  set position 0
  foreach entry $ordered {
    lassign $entry inst inversions
    set name [$inst getName]
    set edge [clock_edge_of [[$inst findITerm CLK] getNet]]
    set enabled [reaches_pad [[$inst findITerm SCE] getNet] u_pad_scan_en]
    if {[info exists seen($name)]} {
      puts $report "error $i flop $name is also in chain $seen($name)"
      incr errors
    }
    set seen($name) $i
    puts $report "$i $position $name $edge [expr {$ahead % 2}] $enabled"
    set ahead $inversions
    incr position
    incr chained
  }
  puts $report "tail $i [expr {$ahead % 2}]"
}

foreach name $scan_flops {
  if {![info exists seen($name)]} {
    puts $report "unchained $name"
  }
}
puts $report "total [llength $scan_flops] chained $chained errors $errors"
close $report
