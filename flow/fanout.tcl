# fanout split
# The kit's fanout limit of 8 binds every net, clock nets too. Loads beyond
# it are shared among buffers, each at the centre of the loads next to each
# other from west to east.
proc split_fanout {net master prefix {limit 8}} {
  set block [$net getBlock]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {$driver eq "" || [llength $loads] <= $limit} {
    return 0
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set cell_master [[ord::get_db] findMaster $master]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
    set name "${prefix}_$group"
    set cell [odb::dbInst_create $block $cell_master $name]
    $cell setLocation [expr {$x - [$cell_master getWidth] / 2}] [expr {$y - [$cell_master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType [$net getSigType]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $output
    [$cell findITerm VDD] connect [$block findNet VDD]
    [$cell findITerm VSS] connect [$block findNet VSS]
    foreach load $members {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
  return $groups
}
