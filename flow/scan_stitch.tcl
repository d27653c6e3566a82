set chain_count 4
set band_height 50.0

# scan ports
# Chain i enters from the host_data[i] pad and leaves through the placeholder
# buffer u_scan_out_<i>, which then drives host_data[i + 4] in test mode.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set scan_ins {}
set scan_outs {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend scan_ins [[[$block findInst u_pad_host_data_$i] findITerm p2c] getNet]
  set buffer [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] "*u_scan_out_$i"]
  if {$buffer eq ""} {
    puts "Error: no scan-out buffer u_scan_out_$i"
    exit 1
  }
  lappend scan_outs [$block findInst $buffer]
}

# order by clock and clock gate, then in bands across the die
# Flops of one clock stay together, and so do the flops behind one clock
# gate, because each gate's branch of the tree reaches its flops at its own
# latency and every shift path between two branches needs hold delay. Within
# a branch the chain snakes east and west through horizontal bands, so that
# its wires stay short.
set keyed {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lsort [lmap clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {get_name $clock}]]
  lappend clocks [[[$inst findITerm CLK] getNet] getName]
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * $dbu))}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  lappend keyed [list $clocks $band $along $inst]
}
set ordered [lmap entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $entry 3}]

# stitch
set total [llength $ordered]
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set stop [expr {($i + 1) * $total / $chain_count}]
  set previous [lindex $scan_ins $i]
  foreach inst [lrange $ordered $start [expr {$stop - 1}]] {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }
  set buffer_input [[lindex $scan_outs $i] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "scan chain $i: [expr {$stop - $start}] flops"
  set start $stop
}
