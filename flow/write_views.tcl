# VIEW is lef, or the corner of a Liberty view
# One corner a session, so that a view takes that corner's delays alone.
set ::clock_tree_built 1
set view $::env(VIEW)
set folder $::env(VIEW_DIR)
set input final.odb
if {$view ne "lef"} {
  set corners [list $view]
}
source flow/load.tcl

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $folder/fogbank.lef
  exit
}

set_propagated_clock [all_clocks]
read_spef -corner $view $results/final.spef
write_timing_model -scene $view -library_name fogbank_$view $folder/fogbank_$view.lib
