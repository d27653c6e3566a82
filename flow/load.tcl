set results $::env(FLOW_BUILD)/results
set reports $::env(FLOW_BUILD)/reports

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

if {[file extension $input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $results/$input
  link_design fogbank
} else {
  read_db $results/$input
}

utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
source $::env(PLATFORM_DIR)/setRC.tcl
