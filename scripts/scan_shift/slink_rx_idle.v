// idle receiver, whose outputs reach only D pins that shift ignores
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

  assign rx_data = 64'd0;
  assign rx_valid = 1'b0;
  assign rx_sop = 1'b0;
  assign rx_locked = 1'b0;
  assign rx_error = 1'b0;

endmodule
