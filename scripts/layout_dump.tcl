read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_DUMP) w]

proc line {args} {
  puts $::out [join $args "\t"]
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

line units [$block getDbUnitsPerMicron]
line die {*}[corners [$block getDieArea]]
line core {*}[corners [$block getCoreArea]]

# pad order of the ring
source flow/pad_order.tcl
line padorder south $receiver_south {*}$south_pads
line padorder west $receiver_west {*}$west_pads
line padorder north 0 {*}$north_pads
line padorder east 0 {*}$east_pads

# instances and their masters
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
    line net [$net getName] [$net getSigType]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists seen($master)]} {
    set seen($master) 1
    line master [$master getName] [$master getType] [$master getWidth] [$master getHeight]
  }
  line inst [$inst getName] [$master getName] [$inst getPlacementStatus] [$inst getOrient] \
    {*}[$inst getOrigin] {*}[corners [$inst getBBox]]
  if {[string match "CORE*" [$master getType]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      line iterm [$inst getName] [$mterm getName] [$mterm getSigType] [$net getName] \
        [$layer getName] {*}[corners $rect]
    }
  }
}

# receiver pins, connected or not
foreach iterm [[$block findInst u_rx] getITerms] {
  set net [$iterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  set mterm [$iterm getMTerm]
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    line rxpin [$mterm getName] [$mterm getSigType] $net_name [$layer getName] {*}[corners $rect]
  }
}

foreach bterm [$block getBTerms] {
  line bterm [$bterm getName] [[$bterm getNet] getName]
}

foreach blockage [$block getBlockages] {
  line blockage {*}[corners [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]
}

# supply wiring
# Vias are written as a definition, once, and a position for each use,
# because the grid holds a few hundred thousand of them.
foreach net $supply_nets {
  set name [$net getName]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        line wire $name [[$shape getTechLayer] getName] {*}[corners $shape]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      set via_name [$via getName]
      if {![info exists defined($via_name)]} {
        set defined($via_name) 1
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          line viabox $via_name [$layer getName] [$layer getType] {*}[corners $box]
        }
      }
      line via $name $via_name {*}[$shape getViaXY]
    }
  }
}

line end
close $out
