# clocks
# In test mode the host and spi domains run on clk_core through the clock muxes.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# scan shift
# test_mode selects clk_core for every domain, bypasses the reset synchronizers and turns
# host_data[3:0] into scan inputs. scan_en opens every clock gate and selects the scan path.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The test mux holds the forwarded clock pad low in test mode.
set_case_analysis 0 [get_ports host_fclk]

# board drivers and loads
# The sub-LVDS inputs get no CMOS pad driver: their board transmitter is
# differential and their analog pads carry no timing. The host data pads get
# the board transition below in place of a driving cell.
set host_data_pads [get_ports {host_data[*]}]
set digital_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match rx_lvds_* $name] && ![string match host_data* $name]} {
    lappend digital_inputs $port
  }
}
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad $digital_inputs
set_load 8 [all_outputs]

# The host data pads are bidirectional, so they carry the 8 pF board load, and a driving cell
# there would be held to its own 2.1 pF limit. The board driver is modelled instead by the
# transition that sg13g2_IOPadOut16mA gives into 8 pF and the pad pin, from that cell's tables
# (scripts/board_transition.py prints and checks the figures, rise then fall, in ns). A session
# with several corners, or none named, takes the slow figures for max and the fast ones for min.
set board_transition {slow {3.166 3.005} typ {2.067 1.922} fast {1.466 1.371}}
set board_corners [sta::scenes]
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set board_corners [list $::env(SIGNOFF_CORNER)]
}
set board_max [dict get $board_transition slow]
set board_min [dict get $board_transition fast]
if {[llength $board_corners] == 1 && [regexp {^(slow|typ|fast)} [lindex $board_corners 0] -> board_corner]} {
  set board_max [dict get $board_transition $board_corner]
  set board_min $board_max
}
set_input_transition -rise -max [lindex $board_max 0] $host_data_pads
set_input_transition -fall -max [lindex $board_max 1] $host_data_pads
set_input_transition -rise -min [lindex $board_min 0] $host_data_pads
set_input_transition -fall -min [lindex $board_min 1] $host_data_pads

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_max_fanout 8 [current_design]

# The receiver and the kit's analog pad have the same tables at every corner, so they are
# derated as views that exist at the typical corner only.
set typical_only [get_lib_cells {*/slink_rx */sg13g2_IOPadAnalog}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# tester ports
# The budgets count from the clock edge at the pins, as the tester sees it.
set tester [list -clock clk_core]
set tester_inputs [get_ports {host_clk spi_sclk spi_csn spi_mosi}]
set scan_outputs [get_ports {host_data[*]}]
set_input_delay {*}$tester -min 0.0 $tester_inputs
set_input_delay {*}$tester -max 16.0 $tester_inputs

# The scan inputs on the host data pads have no driving cell, so their max budget adds the board
# driver's slowest delay into 8 pF (3.95 ns, slow corner, same tables) to the tester's 16 ns.
set_input_delay {*}$tester -min 0.0 $host_data_pads
set_input_delay {*}$tester -max 19.95 $host_data_pads
set_output_delay {*}$tester -min 0.0 $scan_outputs
set_output_delay {*}$tester -max 16.0 $scan_outputs

# Outputs are strobed 10 ns before the clock edge that follows their launch by a period, so
# 30 ns after it. spi_miso leaves a falling-edge flop in every mode, so its strobe counts from
# the falling edge. Counted from the rising edge it would have 8.8 ns after its launch, less
# than its two pads take at slow (3.7 ns in on clk_core, 4.6 ns out into 8 pF).
set tester_outputs [get_ports {host_frame host_valid irq}]
set_output_delay {*}$tester -min 0.0 $tester_outputs
set_output_delay {*}$tester -max 10.0 $tester_outputs
set_output_delay {*}$tester -clock_fall -min 0.0 [get_ports spi_miso]
set_output_delay {*}$tester -clock_fall -max 10.0 [get_ports spi_miso]

# asynchronous inputs
# Every reset follows rst_n directly in test mode, and the tester moves it only while the clock
# is stopped, so it is bounded to one test period without a removal check.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trigger still enters through its synchronizer, bounded to one test period.
set trigger_first [get_pins u_core.u_trigger_sync.first_stage*/D]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports trigger] -to $trigger_first
set_false_path -hold -from [get_ports trigger] -to $trigger_first
