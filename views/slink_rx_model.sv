module slink_rx (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        rx_enable,
  input  logic        rx_train,
  input  logic [11:0] rx_cfg,
  output logic [63:0] rx_data,
  output logic        rx_valid,
  output logic        rx_sop,
  output logic        rx_locked,
  output logic        rx_error,
  input  logic [8:0]  rx_lvds_p,
  input  logic [8:0]  rx_lvds_n
);

  import slink_rx_pkg::*;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_data <= '0;
      rx_valid <= 1'b0;
      rx_sop <= 1'b0;
      rx_locked <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_data <= next_data;
      rx_valid <= next_valid;
      rx_sop <= next_sop;
      rx_locked <= next_locked;
      rx_error <= next_error;
    end
  end

  always_ff @(posedge rx_clk) begin
    seen_rst_n <= rx_rst_n;
    seen_enable <= rx_enable;
    seen_train <= rx_train;
    seen_cfg <= rx_cfg;
    cycle_count <= cycle_count + 1;
  end

endmodule
