# VIEW is lef, sdc, or the corner of a Liberty view
# One corner a session, so that a view takes that corner's delays alone.
set ::clock_tree_built 1
set view $::env(VIEW)
set folder $::env(VIEW_DIR)
set input final.odb

# typical libraries, named after the slow ones
set ::env(TYP_LIB_FILES) [string map {
  _slow_1p08V_3p0V_125C _typ_1p2V_3p3V_25C
  _slow_1p08V_125C _typ_1p20V_25C
} $::env(SLOW_LIB_FILES)]
foreach lib $::env(TYP_LIB_FILES) {
  if {![file exists $lib]} {
    puts "Error: no typical library $lib"
    exit 1
  }
}

if {$view in {slow typ fast}} {
  set corners [list $view]
} elseif {$view eq "sdc"} {
  set corners {slow}
}
source flow/load.tcl

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $folder/fogbank.lef
  exit
}

# constraints of one mode, as read on the final database
if {$view eq "sdc"} {
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $folder/fogbank_$::env(MODE).sdc
  exit
}

set_propagated_clock [all_clocks]
# each corner's extraction with sign-off's capacitance factor, nominal at typical
read_spef -corner $view $results/[expr {$view eq "typ" ? "final.spef" : "final_$view.spef"}]
write_timing_model -scene $view -library_name fogbank_$view $folder/fogbank_$view.lib
