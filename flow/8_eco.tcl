set ::clock_tree_built 1
set input 7_route.odb
source flow/load.tcl
set block [ord::get_db_block]

set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rules
  write_spef $::results/8_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/8_eco.spef
  }
}

# repair
# Hold misses and the last setup misses are mended on the routed database.
# Only the nets whose pins moved or changed are routed again.
# ECO_REPAIR=0 writes the routed database out as it is.
# The repair works on parasitics estimated from placement. Extraction in this
# session would drop the router's patches, which the final database must keep.
# As it stands the repair stops on a new buffer's net without a global route
# (RSZ-0074), so the flow runs this stage with ECO_REPAIR=0.
if {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)} {
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 0.03
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement -max_displacement {1000 500}
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
  detailed_route -output_drc $reports/8_eco_drc.rpt \
    -droute_end_iter $iterations -verbose 1
  check_antennas -report_file $reports/8_eco_antennas.rpt
}

# supply pins of every cell, repair buffers included
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  puts "Error: $open_pins supply pins unconnected"
  exit 1
}

# netlist names
# Verilog keeps nets and instances in one name space, so a net that shares
# its name with an instance makes the written netlist illegal. Such a net
# takes the suffix _net.
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
set renamed {}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    lappend renamed [$net getName]
    $net rename "[$net getName]_net"
  }
}
puts "nets renamed: [llength $renamed] $renamed"

# final database and views
# They are written before extraction, which drops the router's patches.
write_db $results/8_eco.odb
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc -no_timestamp $results/final.sdc
extract
file copy -force $results/8_eco.spef $results/final.spef
report_checks -scenes slow -path_delay max -group_path_count 1 -format slack_only
report_checks -scenes fast -path_delay min -group_path_count 1 -format slack_only
report_tns
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/8_eco_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/8_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_eco_electrical.rpt
