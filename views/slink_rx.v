(* blackbox *)
module slink_rx (
  input         rx_clk,
  input         rx_rst_n,
  input         rx_enable,
  input         rx_train,
  input  [11:0] rx_cfg,
  output [63:0] rx_data,
  output        rx_valid,
  output        rx_sop,
  output        rx_locked,
  output        rx_error,
  input  [8:0]  rx_lvds_p,
  input  [8:0]  rx_lvds_n
);
endmodule
