set results $::env(FLOW_BUILD)/results
set reports $::env(FLOW_BUILD)/reports

if {![info exists corners]} {
  set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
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
