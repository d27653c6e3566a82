SHELL := /bin/bash
PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF_JOBS ?= 8
CONFIG := signoff/fogbank.toml

NUM_HYP ?= 2
export NUM_HYP
FLOW_BUILD ?= build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results
FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_NETLIST = $(ORFS_WORK)/results/ihp-sg13g2/fogbank/$(FLOW_VARIANT)/1_2_yosys.v
FLOW_STAGE = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) flow/run_stage.sh

DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PLACED := $(FLOW_RESULTS)/5_place.odb

.PHONY: test cases cases-check model-check bench function early \
        synth scan floorplan pdn place check-floorplan cts route final gds \
        handoff signoff own-checks scan-shift reset-xcheck reset-branch host-reset-branch rx-boundary clock-latency \
        port-skew keepout analog-supply em utilization density antenna-strict bond-map picture routed-picture r90-drc \
        board-transition receiver-density top-layer FORCE

# what CI runs
test: cases-check model-check board-transition reset-branch host-reset-branch function place check-floorplan early

# model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-check:
	$(PYTHON) model/check_model.py

# sign-off of the sources
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/function

early: $(PLACED)
	signoff run $(CONFIG) --early $(PLACED) -j $(SIGNOFF_JOBS) --out build/signoff/early

# A stage reruns when the content of its inputs changes, not their dates, so
# a fresh checkout over a kept build folder reuses the databases.
$(FLOW_RESULTS)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "NUM_HYP=$(NUM_HYP)"; sha256sum $(INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis takes its clock from ABC_CLOCK_PERIOD_IN_PS, not from the
# constraints, so a change of the constraints does not resynthesize.
INPUTS_synth = flow/config.mk design.json $(DESIGN_FILES)
INPUTS_scan = flow/2_scan_replace.tcl flow/load.tcl flow/run_stage.sh
INPUTS_floorplan = flow/3_floorplan.tcl flow/pads.tcl flow/pad_order.tcl views/slink_rx.lef
INPUTS_pdn = flow/4_pdn.tcl
INPUTS_place = flow/5_place.tcl flow/layer_rc.tcl flow/fences.tcl flow/route_obstructions.tcl flow/scan_stitch.tcl flow/host_port.tcl constraints/func.sdc
INPUTS_cts = flow/6_cts.tcl flow/6_cts_timing.tcl flow/6_cts_test.tcl flow/host_port.tcl flow/fanout.tcl \
  constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
INPUTS_route = flow/7_route.tcl flow/route_obstructions.tcl flow/guides.tcl
INPUTS_final = flow/8_eco.tcl flow/extract_spef.tcl flow/fanout.tcl flow/guides.tcl flow/host_tune.tcl
INPUTS_fix = flow/8_fix.tcl flow/8_eco.tcl flow/guides.tcl scripts/spef_opens.py constraints/shift.sdc
INPUTS_gds = flow/9_gds.sh flow/stream_fill.py

# The netlist is replaced only when its content changes, and a stamp marks
# synthesis as done, so that an unchanged netlist keeps its date and the
# later stages stay as they are.
synth: $(FLOW_RESULTS)/1_synth.v
$(FLOW_RESULTS)/1_synth.v: $(FLOW_RESULTS)/synth.done
	@test -f $@
$(FLOW_RESULTS)/synth.done: $(FLOW_RESULTS)/synth.inputs
	mkdir -p $(ORFS_WORK) $(FLOW_RESULTS)
	rm -rf $(ORFS_WORK)/results $(ORFS_WORK)/logs $(ORFS_WORK)/reports $(ORFS_WORK)/objects
	$(MAKE) -C $(ORFS_WORK) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) $(ORFS_NETLIST)
	cmp -s $(ORFS_NETLIST) $(FLOW_RESULTS)/1_synth.v || cp $(ORFS_NETLIST) $(FLOW_RESULTS)/1_synth.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/fogbank/$(FLOW_VARIANT)/synth_stat.txt $(FLOW_RESULTS)/1_synth_stat.txt
	touch $@

scan: $(FLOW_RESULTS)/2_scan.odb
$(FLOW_RESULTS)/2_scan.odb: $(FLOW_RESULTS)/1_synth.v $(FLOW_RESULTS)/scan.inputs
	$(FLOW_STAGE) 2_scan_replace

floorplan: $(FLOW_RESULTS)/3_floorplan.odb
$(FLOW_RESULTS)/3_floorplan.odb: $(FLOW_RESULTS)/2_scan.odb $(FLOW_RESULTS)/floorplan.inputs
	$(FLOW_STAGE) 3_floorplan

pdn: $(FLOW_RESULTS)/4_pdn.odb
$(FLOW_RESULTS)/4_pdn.odb: $(FLOW_RESULTS)/3_floorplan.odb $(FLOW_RESULTS)/pdn.inputs
	$(FLOW_STAGE) 4_pdn

place: $(PLACED)
$(PLACED): $(FLOW_RESULTS)/4_pdn.odb $(FLOW_RESULTS)/place.inputs
	$(FLOW_STAGE) 5_place

check-floorplan: $(PLACED)
	$(FLOW_STAGE) check_floorplan

cts: $(FLOW_RESULTS)/6_cts.odb
$(FLOW_RESULTS)/6_cts.odb: $(PLACED) $(FLOW_RESULTS)/cts.inputs
	$(FLOW_STAGE) 6_cts
	$(FLOW_STAGE) 6_cts_timing
	TEST_MODE=shift $(FLOW_STAGE) 6_cts_test SDC_FILE=$(CURDIR)/constraints/shift.sdc
	TEST_MODE=capture $(FLOW_STAGE) 6_cts_test SDC_FILE=$(CURDIR)/constraints/capture.sdc

route: $(FLOW_RESULTS)/7_route.odb
$(FLOW_RESULTS)/7_route.odb: $(FLOW_RESULTS)/6_cts.odb $(FLOW_RESULTS)/route.inputs
	$(FLOW_STAGE) 7_route
	$(call keep_stray_report,7_route)

# During the ECO stage's antenna rounds OpenROAD writes a congestion report
# into the working folder under a one-byte name (0x01), seen on route-p,
# eco-6 and route-q. It is moved beside the stage's reports.
keep_stray_report = stray=$$(printf '\001'); if [ -f "$$stray" ]; then \
  mv -f "$$stray" $(FLOW_BUILD)/reports/$(1)_stray_congestion.rpt; fi
# The ECO repair mends the slew, capacitance, fanout, hold and antenna misses
# that the extracted routed database shows and routes its changes
# incrementally (on route-n's database: no router marker, antenna nets 1 to
# 0); ECO_REPAIR=0 writes the routed database out as it is.
ECO_REPAIR ?= 1
export ECO_REPAIR
final: $(FLOW_RESULTS)/fix.done
$(FLOW_RESULTS)/final.odb: $(FLOW_RESULTS)/7_route.odb $(FLOW_RESULTS)/final.inputs
	$(FLOW_STAGE) 8_eco
	$(call keep_stray_report,8_eco)

# last repairs on the ECO stage's database, in the shift mode's constraints
# (open nets, antenna nets, slew and capacitance, test-mode hold)
$(FLOW_RESULTS)/fix.done: $(FLOW_RESULTS)/final.odb $(FLOW_RESULTS)/fix.inputs
	$(FLOW_STAGE) 8_fix SDC_FILE=$(CURDIR)/constraints/shift.sdc
	$(call keep_stray_report,8_fix)
	touch $@

gds: $(FLOW_RESULTS)/final.gds
$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/fix.done $(FLOW_RESULTS)/gds.inputs
	FLOW_BUILD=$(FLOW_BUILD) flow/9_gds.sh

# hand-off views
# Each Liberty view is written in a session with one corner loaded, so that
# the fast view does not take the slow corner's delays. The kit's extraction
# rules hold one model; the slow and fast SPEF scale its capacitance by
# sign-off's factors (1.12 and 0.88), and the typical SPEF is nominal.
HANDOFF = build/handoff
MODES = func shift capture
handoff: $(FLOW_RESULTS)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/final.gds $(HANDOFF)/fogbank.gds
	cp $(FLOW_RESULTS)/final.v $(HANDOFF)/fogbank.v
	cp $(FLOW_RESULTS)/final_slow.spef $(HANDOFF)/fogbank_slow.spef
	cp $(FLOW_RESULTS)/final.spef $(HANDOFF)/fogbank_typ.spef
	cp $(FLOW_RESULTS)/final_fast.spef $(HANDOFF)/fogbank_fast.spef
	VIEW=lef VIEW_DIR=$(abspath $(HANDOFF)) $(FLOW_STAGE) flow/write_views.tcl
	for corner in slow typ fast; do \
	  VIEW=$$corner VIEW_DIR=$(abspath $(HANDOFF)) $(FLOW_STAGE) flow/write_views.tcl || exit 1; done
	for mode in $(MODES); do \
	  VIEW=sdc MODE=$$mode VIEW_DIR=$(abspath $(HANDOFF)) $(FLOW_STAGE) flow/write_views.tcl \
	    SDC_FILE=$(CURDIR)/constraints/$$mode.sdc || exit 1; done
	ls -l $(HANDOFF)
	scripts/handoff_readback.sh $(HANDOFF) $(HANDOFF)/readback

# full sign-off from a clean checkout, then the project's own checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT = build/signoff/full
SIGNOFF_FLAGS ?=
signoff: $(FLOW_RESULTS)/final.gds
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT); status=$$?; \
	  $(MAKE) -k own-checks; exit $$(( status || $$? ))

KIT_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PICTURE_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/bondpad_70x70.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  $(CURDIR)/views/slink_rx.lef

# the project's own checks on the final database
CHECKS = build/checks
FINAL_SPEF = --spef-slow $(FLOW_RESULTS)/final_slow.spef --spef-fast $(FLOW_RESULTS)/final_fast.spef
own-checks: scan-shift reset-xcheck reset-branch host-reset-branch rx-boundary clock-latency port-skew keepout analog-supply em utilization density \
  antenna-strict top-layer

scan-shift: $(FLOW_RESULTS)/final.odb
	scripts/scan_shift/scan_shift.py $(CHECKS)/scan_shift --db $(FLOW_RESULTS)/final.odb --netlist $(FLOW_RESULTS)/final.v

reset-xcheck:
	scripts/xcheck/reset_xcheck.py $(CHECKS)/xcheck

# soft resets with the write side's reset late in its assertion
reset-branch:
	scripts/xcheck/reset_branch.py $(CHECKS)/reset_branch

# soft resets with the read side's clears late in their assertion
host-reset-branch:
	scripts/xcheck/host_reset_branch.py $(CHECKS)/host_reset_branch

rx-boundary: $(FLOW_RESULTS)/final.odb
	FLOW_BUILD=$(FLOW_BUILD) scripts/timing_report.sh rx_boundary --db $(FLOW_RESULTS)/final.odb $(FINAL_SPEF) --out $(CHECKS)/rx_boundary

clock-latency: $(FLOW_RESULTS)/final.odb
	FLOW_BUILD=$(FLOW_BUILD) scripts/timing_report.sh clock_latency --db $(FLOW_RESULTS)/final.odb $(FINAL_SPEF) --out $(CHECKS)/clock_latency

port-skew: $(FLOW_RESULTS)/final.odb
	FLOW_BUILD=$(FLOW_BUILD) scripts/timing_report.sh host_port_skew --db $(FLOW_RESULTS)/final.odb $(FINAL_SPEF) --out $(CHECKS)/host_port_skew

keepout: $(FLOW_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/check_keepout.py --odb $(FLOW_RESULTS)/final.odb --gds $(FLOW_RESULTS)/final.gds --out $(CHECKS)/keepout

analog-supply: $(FLOW_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/check_analog_supply.py --odb $(FLOW_RESULTS)/final.odb --gds $(FLOW_RESULTS)/final.gds --out $(CHECKS)/analog_supply

# reads the current files of sign-off's IR analysis
em: $(FLOW_RESULTS)/final.odb
	$(PYTHON_EXE) scripts/check_em.py --odb $(FLOW_RESULTS)/final.odb --ir $(SIGNOFF_OUT)/ir \
	  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --out $(CHECKS)/em

# density outside the receiver and its keep-out, whose windows only the
# receiver's own layout can fill
density: $(FLOW_RESULTS)/final.gds
	$(PYTHON_EXE) scripts/check_density.py --odb $(FLOW_RESULTS)/final.odb --gds $(FLOW_RESULTS)/final.gds --out $(CHECKS)/density

# signal wiring on Metal1 to Metal5, which sign-off's top_layer check
# cannot tell from the pad nets' ports on the bond pads
top-layer: $(FLOW_RESULTS)/final.odb
	openroad -python -exit -no_splash scripts/check_top_layer.py --db $(FLOW_RESULTS)/final.odb --out $(CHECKS)/top_layer

# the kit's antenna deck with only real diodes counted (about 20 minutes)
antenna-strict: $(FLOW_RESULTS)/final.gds
	scripts/antenna_strict.sh $(FLOW_RESULTS)/final.gds $(CHECKS)/antenna_strict

# bond map for the package house, a generated file that is committed
RUN_NAME ?= $(shell git rev-parse --short HEAD)
bond-map: $(FLOW_RESULTS)/final.odb
	openroad -python -exit -no_splash scripts/bond_map.py --db $(FLOW_RESULTS)/final.odb --run $(RUN_NAME)

# the host data pads' board transition in every mode's constraints, against the kit's tables
board-transition:
	python3 scripts/board_transition.py --check constraints/func.sdc constraints/shift.sdc constraints/capture.sdc

# the receiver's least density in each density window that sign-off fails,
# a generated table of the integration manual
receiver-density:
	python3 scripts/receiver_density.py $(SIGNOFF_OUT)/drc/density.lyrdb $(FLOW_RESULTS)/final.def \
	  views/slink_rx.lef $(RUN_NAME) doc/receiver_density.rst

utilization: $(FLOW_RESULTS)/final.odb
	$(PYTHON_EXE) scripts/check_utilization.py --odb $(FLOW_RESULTS)/final.odb --out $(CHECKS)/utilization

picture: $(PLACED)
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_RESULTS)/5_place.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=runs/placed.png -rd size=600
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_RESULTS)/5_place.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=runs/congestion.png -rd size=700 \
	  -rd congestion=$(FLOW_BUILD)/reports/5_place_congestion.rpt

routed-picture: $(FLOW_RESULTS)/final.gds
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_RESULTS)/final.def -rd gds=$(FLOW_RESULTS)/final.gds \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=runs/routed.png -rd size=600

# kit DRC on one SRAM at R0 and R90
r90-drc:
	$(PYTHON_EXE) flow/r90_check.py --extra --out build/r90

FORCE:

# a stage that fails leaves no database behind for make to trust
.DELETE_ON_ERROR:
