# clocks
create_clock -name clk_core -period 9.765625 [get_ports clk_core]
set_clock_uncertainty -setup 0.293 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.6 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# The armed flop is clocked by the fall of spi_csn, which the master places 10 to 90 ns after a
# spi_sclk rise, so it is modelled as a clock of the same period with that phase.
create_clock -name spi_csn -period 100.0 -waveform {10.0 90.0} [get_ports spi_csn]
set_clock_uncertainty -setup 3.0 [get_clocks spi_csn]
set_clock_uncertainty -hold 0.05 [get_clocks spi_csn]

# The forwarded clock leaves through the same edge mux and pad as the data, so the host port
# is timed against this pin rather than against host_clk.
create_generated_clock -name host_fclk -source [get_ports host_clk] -divide_by 1 [get_ports host_fclk]
set_clock_uncertainty -setup 0.6 [get_clocks host_fclk]
set_clock_uncertainty -hold 0.05 [get_clocks host_fclk]

# functional mode
# test_mode and scan_en are tied low on the board, which keeps the clock muxes on their own
# clocks, the reset synchronizers in the path and the clock gates under their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer's clock network check ignores case analysis and would see clk_core on every muxed
# register, so the test inputs of the clock muxes are cut as well.
set_disable_timing -from A1 -to X [get_cells {u_core.u_clock_reset.u_host_clock_mux.u_mux u_core.u_clock_reset.u_spi_clock_mux.u_mux u_core.u_spi.u_armed_clock_mux.u_mux}]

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

# spi, mode 0
# The budgets count from the clock edge at the pins, as the master sees it.
set spi_outside [list -clock spi_sclk]
set_input_delay {*}$spi_outside -min 10.0 [get_ports {spi_mosi spi_csn}]
set_input_delay {*}$spi_outside -max 90.0 [get_ports {spi_mosi spi_csn}]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]
set_output_delay {*}$spi_outside -max 25.0 [get_ports spi_miso]

# The fall of spi_csn, and armed with it, releases the falling-edge MISO register and the MISO
# gate after the last rising edge before the transfer. MISO carries no data until the command
# byte is in, so the release is given one more spi period. The assertion
# miso_quiet_until_response in fb_spi_slave holds that register at zero until the response
# is loaded, and every bench run checks it.
set csn_release [concat [get_ports spi_csn] [get_pins {u_core.u_spi.armed$*/CLK}]]
set miso_release [concat [get_pins u_core.u_spi.shift_out*/RESET_B] [get_ports spi_miso]]
set_multicycle_path 2 -setup -from $csn_release -to $miso_release
set_multicycle_path 1 -hold -from $csn_release -to $miso_release

# host port, ddr against the forwarded clock
set host_ports [get_ports {host_data[*] host_frame host_valid}]
set_output_delay -clock host_fclk -max -1.5 $host_ports
set_output_delay -clock host_fclk -min 1.5 $host_ports -add_delay
set_output_delay -clock host_fclk -clock_fall -max -1.5 $host_ports -add_delay
set_output_delay -clock host_fclk -clock_fall -min 1.5 $host_ports -add_delay

# Each pad change is checked against the forwarded edge that leaves with it, so setup and hold
# look at the same edge. The opposite edge keeps its default half-cycle check, which always passes.
# host_fclk captures nothing but these ports. This is the edge-aligned DDR protocol of the
# interface document (each word changes with the forwarded edge and is sampled half a period
# later), which the bench's host receiver samples in the middle of each half-cycle.
set_multicycle_path 0 -setup -rise_from [get_clocks host_clk] -rise_to [get_clocks host_fclk]
set_multicycle_path 0 -setup -fall_from [get_clocks host_clk] -fall_to [get_clocks host_fclk]
set_multicycle_path -1 -hold -rise_from [get_clocks host_clk] -rise_to [get_clocks host_fclk]
set_multicycle_path -1 -hold -fall_from [get_clocks host_clk] -fall_to [get_clocks host_fclk]

# asynchronous inputs
# rst_n is asserted at any time and released through the reset synchronizers, so only its delay
# to the first flops is bounded, to one core period. Its path to the MISO gate clears the pin
# asynchronously and is bounded to one spi period.
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay 100.0 -from [get_ports rst_n] -to [get_ports spi_miso]
set_false_path -hold -from [get_ports rst_n]

# The host data pads are driven by the chip in this mode, and their input buffers reach only the
# scan inputs, which scan_en holds off. They are bounded to one core period.
set host_data_inputs [get_ports {host_data[*]}]
set_max_delay 9.765625 -ignore_clock_latency -from $host_data_inputs
set_false_path -hold -from $host_data_inputs

# trigger enters through a two-flop synchronizer, bounded to one core period.
set trigger_first [get_pins u_core.u_trigger_sync.first_stage*/D]
set_max_delay 9.765625 -ignore_clock_latency -from [get_ports trigger] -to $trigger_first
set_false_path -hold -from [get_ports trigger] -to $trigger_first

# irq is a level that the host samples at any time, so it is bounded to one core period from its register.
set irq_register [get_pins {u_core.u_regs.irq$*/CLK}]
set_max_delay 9.765625 -ignore_clock_latency -from $irq_register -to [get_ports irq]
set_false_path -hold -from $irq_register -to [get_ports irq]

# output fifo, clk_core to host_clk
# The Gray write pointer may move every core cycle, so its bits are held within one core period
# of each other. Synthesis merges the top Gray bit with the binary pointer bit.
set write_gray [get_pins {u_core.u_fifo.write_gray*/CLK u_core.u_fifo.write_pointer*/CLK}]
set write_gray_first [get_pins u_core.u_fifo.u_write_pointer_sync.first_stage*/D]
set_max_delay 9.765625 -ignore_clock_latency -from $write_gray -to $write_gray_first
set_false_path -hold -from $write_gray -to $write_gray_first

# Entries are read only after their write pointer has passed the synchronizer, at least two
# host cycles after the write, so one host period bounds them.
set fifo_entries [get_pins u_core.u_fifo.g_entry*stored*/CLK]
set host_ddr [get_pins u_core.u_host_port.*_q*/D]
set_max_delay 20.0 -ignore_clock_latency -from $fifo_entries -to $host_ddr
set_false_path -hold -from $fifo_entries -to $host_ddr

# output fifo, host_clk to clk_core
# The Gray pair pointer moves at most once per host cycle, bounded to one core period.
set read_gray [get_pins u_core.u_fifo.read_pair_gray*/CLK]
set read_gray_first [get_pins u_core.u_fifo.u_read_pair_sync.first_stage*/D]
set_max_delay 9.765625 -ignore_clock_latency -from $read_gray -to $read_gray_first
set_false_path -hold -from $read_gray -to $read_gray_first

# spi command, spi_sclk to clk_core
# The request toggle is synchronized into clk_core, bounded to one core period.
set request_toggle [get_pins {u_core.u_spi.request$*/CLK}]
set request_first [get_pins u_core.u_spi.u_request_sync.first_stage*/D]
set_max_delay 9.765625 -ignore_clock_latency -from $request_toggle -to $request_first
set_false_path -hold -from $request_toggle -to $request_first

# The holding register is stable from the request toggle until the acknowledge returns and is
# taken when the synchronized toggle arrives, bounded to one core period.
set command_hold [get_pins u_core.u_spi.hold_*/CLK]
set command_capture [get_pins u_core.u_spi.cmd_*/D]
set_max_delay 9.765625 -ignore_clock_latency -from $command_hold -to $command_capture
set_false_path -hold -from $command_hold -to $command_capture

# spi response, clk_core to spi_sclk
# The acknowledge toggle is synchronized into spi_sclk, bounded to one spi period.
set acknowledge_toggle [get_pins {u_core.u_spi.acknowledge$*/CLK}]
set acknowledge_first [get_pins u_core.u_spi.u_acknowledge_sync.first_stage*/D]
set_max_delay 100.0 -ignore_clock_latency -from $acknowledge_toggle -to $acknowledge_first
set_false_path -hold -from $acknowledge_toggle -to $acknowledge_first

# Read data is held from the cycle after the command until the next one, and the shift register
# and the copy of the last response load it only once the synchronized acknowledge shows the
# handshake idle, bounded to one spi period.
set response [get_pins u_core.u_regs.rsp_data*/CLK]
set response_load [get_pins {u_core.u_spi.shift_out*/D u_core.u_spi.last_response*/D}]
set_max_delay 100.0 -ignore_clock_latency -from $response -to $response_load
set_false_path -hold -from $response -to $response_load

# resets between clocks
# The soft resets reach the host reset synchronizer as a request from one clk_core register, which
# its first flop samples like any synchronizer, bounded to one core period.
set host_reset_request [get_pins {u_core.u_clock_reset.host_reset_request$*/CLK}]
set host_reset_first [get_pins u_core.u_clock_reset.u_host_reset.first_stage*/D]
set_max_delay 9.765625 -ignore_clock_latency -from $host_reset_request -to $host_reset_first
set_false_path -hold -from $host_reset_request -to $host_reset_first

# A host side reset clears the fifo write side through its own synchronizer, bounded to one core period.
set host_reset [get_pins u_core.u_clock_reset.u_host_reset.second_stage*/CLK]
set fifo_reset_sync [get_pins u_core.u_clock_reset.u_fifo_reset.*_stage*/RESET_B]
set_max_delay 9.765625 -ignore_clock_latency -from $host_reset -to $fifo_reset_sync
set_false_path -hold -from $host_reset -to $fifo_reset_sync

# scan chain boundaries
# The last chain runs from the clk_core flops into the host_clk flops and on into the spi flops.
# scan_en holds every scan multiplexer on its functional input in this mode, so these paths carry
# no data, and they are bounded to one core period like the other crossings.
set host_scan_data {}
foreach pin [get_pins -of_objects [all_registers -clock host_clk]] {
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    lappend host_scan_data $pin
  }
}
set spi_scan_data {}
foreach pin [get_pins -of_objects [all_registers -clock {spi_sclk spi_csn}]] {
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    lappend spi_scan_data $pin
  }
}
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks clk_core] -to $host_scan_data
set_false_path -hold -from [get_clocks clk_core] -to $host_scan_data
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks host_clk] -to $spi_scan_data
set_false_path -hold -from [get_clocks host_clk] -to $spi_scan_data
