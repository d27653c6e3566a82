Floorplan check on a bad database
=================================

flow/check_floorplan.tcl holds the placed database and the flow's settings to
the floorplan and scan targets. It was run once on a good placed database of
NUM_HYP = 3 and once on a copy of it with three faults put in by hand:

* the SRAM ``g_hyp[1].g_bank[0].u_sram_low`` turned from R270 to R0,
* the buffer ``u_core.u_scan_out_0`` moved to (800, 700) um, inside the
  receiver keep-out,
* MAX_ROUTING_LAYER given as TopMetal1 on the command line.

Commands::

  FLOW_BUILD=build/flow CHECK_DB=<copy>.odb flow/run_stage.sh check_floorplan \
    NUM_HYP=3 MAX_ROUTING_LAYER=TopMetal1

Result on the bad copy (exit status 1)::

  FAIL max_routing_layer        MAX_ROUTING_LAYER TopMetal1
  PASS utilization_target       CORE_UTILIZATION_TARGET 52
  FAIL utilization              43.8 % of 1.431 mm2 free core (52 +- 3)
  FAIL keepout_cells            1 cells inside the receiver keep-out
  PASS keepout_placement        hard placement blockage over the keep-out
  PASS keepout_routing          routing obstructions in the keep-out, missing on:
  PASS pads_south               18 pads, expected 18 in order
  PASS pads_west                17 pads, expected 17 in order
  PASS pads_north               16 pads, expected 16 in order
  PASS pads_east                21 pads, expected 21 in order
  FAIL sram_orientation         12 SRAMs, wrong: {u_core.u_state_store.g_hyp\[1\].g_bank\[0\].u_sram_low.u_sram R0}
  FAIL sram_channels            pin edges facing a partner across a channel, not: {...g_bank\[0\].u_sram_high.u_sram} {...g_bank\[0\].u_sram_low.u_sram}
  PASS sram_inside_core         outside:
  PASS receiver_corner          receiver R0 at the south-west corner of the core
  PASS scan_flops               5120 scan flops, 0 plain flops beyond synchronizer first stages
  PASS scan_stitched            0 scan flops without scan data or enable
  5 checks failed

The same check on the unaltered database passed all 16 items (utilization
53.7 % of 1.167 mm2), with exit status 0.

Each fault was caught. The turned SRAM also fails the utilization item,
because at R0 it covers a different part of the core and the free core grows
to 1.431 mm2. The pad, routing-obstruction and scan items were not shown
failing on this input.
