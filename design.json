{
  "top": "fogbank",
  "files": [
    "rtl/fb_sync.sv",
    "rtl/fb_reset_sync.sv",
    "rtl/fb_clock_gate.sv",
    "rtl/fb_clock_mux.sv",
    "rtl/fb_ddr_out.sv",
    "rtl/fb_sram_2p.sv",
    "rtl/fb_clock_reset.sv",
    "rtl/fb_spi_slave.sv",
    "rtl/fb_regs.sv",
    "rtl/fb_ingest.sv",
    "rtl/fb_state_store.sv",
    "rtl/fb_predict.sv",
    "rtl/fb_assoc.sv",
    "rtl/fb_kalman.sv",
    "rtl/fb_format.sv",
    "rtl/fb_out_fifo.sv",
    "rtl/fb_host_port.sv",
    "rtl/fb_core.sv",
    "views/slink_rx.v",
    "rtl/fogbank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 9.765625, "target_ns": 9.765625},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_sclk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fogbank_tb",
    "files": ["tb/slink_rx_pkg.sv", "tb/fogbank_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=resets", "+test=framing", "+test=spi", "+test=host", "+test=review", "+test=tracking", "+test=testmode"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fogbank_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "slink_rx"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_columns_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
