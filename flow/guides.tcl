# guides that the global router flagged as congested
# The detailed router refuses any such guide (DRT-0352, "Input route guides
# are congested"). The incremental reroute of an antenna round on routed
# wires left them on route-o (91 nets rerouted) and, with jumpers, on
# route-n. Each flagged net's guides are written again unflagged, so that
# the router routes them and reports what it cannot mend as markers, which
# the stages count.
proc clear_guide_congestion {block} {
  set nets 0
  foreach net [$block getNets] {
    set guides [$net getGuides]
    set congested 0
    foreach guide $guides {
      if {[$guide isCongested]} {
        set congested 1
        break
      }
    }
    if {!$congested} {
      continue
    }
    foreach guide $guides {
      set box [$guide getBox]
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] $box 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    }
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    incr nets
  }
  puts "nets with congested guides written again unflagged: $nets"
  return $nets
}
