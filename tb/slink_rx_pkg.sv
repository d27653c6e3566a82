package slink_rx_pkg;

  // set by the testbench ahead of each rising rx_clk edge
  logic [63:0] next_data;
  logic        next_valid;
  logic        next_sop;
  logic        next_locked;
  logic        next_error;

  // inputs sampled by the model at each rising rx_clk edge
  logic        seen_rst_n;
  logic        seen_enable;
  logic        seen_train;
  logic [11:0] seen_cfg;

  longint unsigned cycle_count = 0;

endpackage
