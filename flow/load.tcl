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

# The platform's layer capacitance read 0.114 pF on a net that sign-off
# extracted at 0.286 pF (route-m), mostly on Metal5, so the estimates take
# layer values fitted to sign-off's extraction.
source flow/layer_rc.tcl
