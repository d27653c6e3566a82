export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = fogbank
export DESIGN_NICKNAME = fogbank

# sources
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

NUM_HYP ?= 2
export VERILOG_TOP_PARAMS = NUM_HYP $(NUM_HYP)

# macros and pads
# The pads come from the kit, not the platform: the platform's Liberty has no
# sg13g2_IOPadAnalog, and its LEF gives the I/O fillers a full obstruction.
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_IO = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
SRAM = RM_IHPSG13_2P_1024x32_c2_bm_bist
RX_VIEWS ?= $(PROJECT_ROOT)/views
export RX_LEF ?= $(RX_VIEWS)/slink_rx.lef
RX_SLOW_LIB ?= $(RX_VIEWS)/slink_rx_slow_1p08V_125C.lib
RX_FAST_LIB ?= $(RX_VIEWS)/slink_rx_fast_1p32V_m40C.lib

export ADDITIONAL_LEFS = $(KIT_IO)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(KIT_SRAM)/lef/$(SRAM).lef \
                         $(RX_LEF)
export ADDITIONAL_LIBS = $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib \
                         $(RX_SLOW_LIB)
export ADDITIONAL_GDS = $(KIT_IO)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(KIT_SRAM)/gds/$(SRAM).gds
export SYNTH_BLACKBOXES = slink_rx $(SRAM)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_IO)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(RX_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_IO)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(RX_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9765
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1
export SKIP_REPORT_METRICS = 1

# later stages, read by the project's own scripts
export MAX_ROUTING_LAYER = Metal5
export MIN_ROUTING_LAYER = Metal2
export CORE_UTILIZATION_TARGET = 52
export CORE_MARGIN = 17.5
