include = "signoff/fogbank.limits.toml"
design = "design.json"

# a flat chip of some 36,000 cells and eight SRAMs on a 2.5 x 2.9 mm die
patience = 3

# spi_csn is driven by the spi master from the same clock as spi_sclk, 10 to 90 ns after a rising
# edge, and the armed flop is clocked by its fall.
related_clocks = [["spi_sclk", "spi_csn"]]

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# the pad ring's cells have their own Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "slink_rx"
lef = "views/slink_rx.lef"
lib = { slow = "views/slink_rx_slow_1p08V_125C.lib", typical = "views/slink_rx_typ_1p20V_25C.lib", fast = "views/slink_rx_fast_1p32V_m40C.lib" }
model = ["views/slink_rx_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# crossings, in test mode first
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode takes every asynchronous reset straight from rst_n, and the tester moves rst_n only while clk_core is stopped"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func"]
reason = "the spi side takes rst_n without a synchronizer because spi_sclk stops between transfers. Until the fall of spi_csn sets armed, the shift logic stays in reset with bit_count at 0, which keeps read_request, write_request and load_response low, and the register file's reset holds the acknowledge into its synchronizer at 0, so every other spi flop that rst_n releases has its reset value at its input whatever spi_sclk does. armed is clocked only by that fall, so a transfer that starts as rst_n rises is either taken or ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset, asserted asynchronously and released through fb_reset_sync in clk_core and host_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.host_reset_request"]
modes = ["func"]
reason = "request of either soft reset from one clk_core register into the first flop of the host reset synchronizer, which asserts and releases the host side's reset just after a host_clk edge. The request is held until the write side's reset, which follows the host side, answers it"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_host_reset.second_stage"]
modes = ["func"]
reason = "host side reset, asserted into the fifo write side reset synchronizer and released by it, so both fifo sides clear together. While the clear spreads over the write side, fifo_wr_ready is already low from the host reset request, and from the host_soft_reset edge before it, or rst_n holds the clk_core registers that read the level and flags"

[[crossing]]
scheme = "synchroniser"
from = ["trigger"]
reason = "asynchronous camera trigger pin, two flops into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.write_gray", "u_core.u_fifo.write_pointer"]
reason = "Gray write pointer into host_clk; synthesis merges its top bit with the binary pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_fifo.read_pair_gray"]
reason = "Gray read pair pointer into clk_core, moves at most once per host cycle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_fifo.g_entry*"]
reason = "fifo words, read by host_clk only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request"]
reason = "request toggle of the spi command handshake into clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_write", "u_core.u_spi.hold_addr", "u_core.u_spi.hold_data"]
reason = "spi holding register, stable until acknowledged and taken by clk_core on the synchronized request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.acknowledge"]
reason = "acknowledge toggle of the spi command handshake into spi_sclk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.rsp_data"]
reason = "read data held from the cycle after the command, loaded by spi_sclk once the synchronized acknowledge shows the handshake idle"

# timing cases
# spi_csn clocks the armed flop on its fall and shares the spi clock's period and margin.
[[timing.clock]]
name = ["spi_csn"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Tester budgets for the pins that the specification gives none in test mode.
[[timing.port]]
name = ["host_clk", "spi_sclk", "spi_csn", "spi_mosi"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["host_frame", "host_valid", "spi_miso", "irq"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_host_data_*/pad", "u_pad_host_frame/pad", "u_pad_host_valid/pad", "u_pad_host_fclk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the 8 pF board load lies above the output pads' Liberty max_capacitance and inside their delay tables"

[[timing.analog_port]]
name = ["rx_lvds_p*", "rx_lvds_n*"]
reason = "sub-LVDS inputs, joined through analog pads to the receiver alone and timed inside it"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after synthesis between host_data[3:0] and the scan_out buffers on host_data[7:4], which keep their functional values while test_mode and scan_en are low"

# outline, fixed at the RTL freeze
[[goal]]
figure = "die_width_um"
min = 2551.0
max = 2551.0

[[goal]]
figure = "die_height_um"
min = 2909.0
max = 2909.0

[[goal]]
figure = "core_width_um"
min = 1875.36
max = 1875.36

[[goal]]
figure = "core_height_um"
min = 2233.98
max = 2233.98
