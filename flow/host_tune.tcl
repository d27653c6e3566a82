# host clock tree tuning
# The DDR cells of the host port must see host_clk within 50 ps of each
# other on the rising edge at every leaf (both flops and the select of the
# edge multiplexer) and on the falling edge at the selects (own clock
# latency check). The tree is built with equal planned wire to every leaf,
# but the routes of some branches come out longer, and the falling edge
# takes 0.84 to 0.90 ns longer than the rising one through a leaf, by the
# leaf's size and load (route-p: rising 0.055 ns, falling 0.047 ns apart).
# On the extracted wires, each buffer of the host tree below its root
# branch buffers (cluster and leaf buffers, and the branch buffers that
# drive the clusters) may take the next larger or smaller size. The move
# that most narrows the larger of the two spreads is taken, one at a time;
# where no single move narrows it, the best pair of moves is taken.
# Spreads are those of the late arrivals at slow, whose derate is the same
# on every leaf, so that they are 1.05 times the check's mid values.

set ::host_tune_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# the clock pins of the DDR cells, and the selects for the falling edge
proc host_tune_pins {} {
  set rise [concat [get_pins -quiet {u_core.u_host_port.*ddr.*_q*/CLK}] \
    [get_pins -quiet u_core.u_host_port.*u_edge_mux/S]]
  set fall [get_pins -quiet u_core.u_host_port.*u_edge_mux/S]
  return [list $rise $fall]
}

proc host_tune_spreads {pins} {
  lassign $pins rise fall
  set rises [lmap pin $rise {get_property $pin arrival_max_rise}]
  set falls [lmap pin $fall {get_property $pin arrival_max_fall}]
  return [list [expr {[tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises]}] \
    [expr {[tcl::mathfunc::max {*}$falls] - [tcl::mathfunc::min {*}$falls]}]]
}

# the larger spread, and a tenth of the smaller, so that of two moves
# with the same larger spread the one that narrows the other edge wins
proc host_tune_score {pins} {
  lassign [host_tune_spreads $pins] rise fall
  return [expr {max($rise, $fall) + 0.1 * min($rise, $fall)}]
}

# The tree's buffers are dont_touch, which is lifted for the swap only.
proc host_tune_swap {name master} {
  set inst [$::block findInst $name]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  $inst setDoNotTouch $held
}

# moves {name master} one size up or down of each tunable buffer
proc host_tune_moves {} {
  set moves {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match host_clock_leaf_buffer_* $name] && ![string match host_clock_cluster_buffer_* $name]
        && ![string match host_clock_branch_buffer_* $name]} {
      continue
    }
    set index [lsearch -exact $::host_tune_sizes [[$inst getMaster] getName]]
    if {$index < 0} {
      continue
    }
    foreach step {-1 1} {
      set next [expr {$index + $step}]
      if {$next >= 0 && $next < [llength $::host_tune_sizes]} {
        lappend moves [list $name [lindex $::host_tune_sizes $next]]
      }
    }
  }
  return $moves
}

# applies a list of moves, scores them, and undoes them
proc host_tune_trial {pins moves} {
  set undo {}
  foreach move $moves {
    lassign $move name master
    lappend undo [list $name [[[$::block findInst $name] getMaster] getName]]
    host_tune_swap $name $master
  }
  set score [host_tune_score $pins]
  foreach move [lreverse $undo] {
    host_tune_swap {*}$move
  }
  return $score
}

proc tune_host_tree {{steps 40}} {
  set pins [host_tune_pins]
  if {[llength [lindex $pins 0]] != 55 || [llength [lindex $pins 1]] != 19} {
    puts "host clock tuning: [llength [lindex $pins 0]] rising and [llength [lindex $pins 1]] falling leaves, not 55 and 19; left as built"
    return
  }
  set score [host_tune_score $pins]
  lassign [host_tune_spreads $pins] rise fall
  puts [format "host clock leaves: spread %.3f ns rising, %.3f ns falling at slow before tuning" $rise $fall]
  for {set step 0} {$step < $steps} {incr step} {
    set moves [host_tune_moves]
    set best ""
    set best_score $score
    set singles {}
    foreach move $moves {
      set trial [host_tune_trial $pins [list $move]]
      lappend singles [list $move $trial]
      if {$trial < $best_score - 0.0005} {
        set best [list $move]
        set best_score $trial
      }
    }
    if {$best eq ""} {
      # pairs among the twelve best single moves on different buffers
      set ranked [lrange [lsort -real -index 1 $singles] 0 11]
      foreach a $ranked {
        foreach b $ranked {
          set move_a [lindex $a 0]
          set move_b [lindex $b 0]
          if {[lindex $move_a 0] >= [lindex $move_b 0]} {
            continue
          }
          set trial [host_tune_trial $pins [list $move_a $move_b]]
          if {$trial < $best_score - 0.0005} {
            set best [list $move_a $move_b]
            set best_score $trial
          }
        }
      }
    }
    if {$best eq ""} {
      break
    }
    foreach move $best {
      lassign $move name master
      set old [[[$::block findInst $name] getMaster] getName]
      host_tune_swap $name $master
      puts "host clock buffer $name: $old to $master"
    }
    set score [host_tune_score $pins]
    lassign [host_tune_spreads $pins] rise fall
    puts [format "  spread %.3f ns rising, %.3f ns falling" $rise $fall]
  }
  lassign [host_tune_spreads $pins] rise fall
  puts [format "host clock leaves: spread %.3f ns rising, %.3f ns falling at slow after tuning" $rise $fall]
}
