module fb_clock_reset (
  input  logic clk_core,
  input  logic host_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic core_soft_reset,
  input  logic host_soft_reset,

  output logic host_clk_g,
  output logic spi_clk_g,
  output logic core_rst_n,
  output logic cfg_rst_n,
  output logic host_rst_n,
  output logic host_port_rst_n,
  output logic spi_rst_n,
  output logic fifo_wr_rst_n,
  output logic fifo_wr_ready
);

  // clock muxes
  fb_clock_mux u_host_clock_mux (
    .clk_func (host_clk),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (host_clk_g)
  );

  fb_clock_mux u_spi_clock_mux (
    .clk_func (spi_sclk),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (spi_clk_g)
  );

  // reset sources
  // soft resets are masked in test mode to leave every reset on the pin
  logic core_source_n;
  logic fifo_source_n;

  assign core_source_n = rst_n & (test_mode | ~core_soft_reset);
  assign fifo_source_n = rst_n & (test_mode | host_rst_n);

  // reset synchronizers
  fb_reset_sync u_cfg_reset (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .request   (1'b0),
    .test_mode (test_mode),
    .sync_rst_n(cfg_rst_n)
  );

  fb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (core_source_n),
    .request   (1'b0),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_n)
  );

  // Either soft reset reaches the host domain as a request from one clk_core register, which
  // the host reset synchronizer takes through its two flops. The host side therefore enters
  // reset just after a host_clk edge, and only rst_n asserts it asynchronously. The request
  // stays until the write side, which follows the host side, is seen in reset, so that a soft
  // reset given while host_clk is stopped takes effect when the clock runs again.
  logic host_reset_request;

  always_ff @(posedge clk_core or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      host_reset_request <= 1'b0;
    end else begin
      host_reset_request <= host_soft_reset | core_soft_reset | (host_reset_request & fifo_wr_rst_n);
    end
  end

  fb_reset_sync u_host_reset (
    .clk       (host_clk_g),
    .rst_n     (rst_n),
    .request   (host_reset_request),
    .test_mode (test_mode),
    .sync_rst_n(host_rst_n)
  );

  // The host port's output registers are cleared by rst_n alone. A soft reset empties their
  // slots through the fifo's read side, from the host_clk edge after the host side's reset.
  fb_reset_sync u_host_port_reset (
    .clk       (host_clk_g),
    .rst_n     (rst_n),
    .request   (1'b0),
    .test_mode (test_mode),
    .sync_rst_n(host_port_rst_n)
  );

  // released after the host side, which has the read side ready before the first write
  fb_reset_sync u_fifo_reset (
    .clk       (clk_core),
    .rst_n     (fifo_source_n),
    .request   (1'b0),
    .test_mode (test_mode),
    .sync_rst_n(fifo_wr_rst_n)
  );

  // The write side's reset is asserted asynchronously, so in the clk_core cycles in which it
  // spreads over the pointers and the restart flag their outputs are not defined. The soft
  // resets start it while the datapath may be running, so the write side is marked as not ready
  // from the edge that sets CTRL.host_reset, and for as long as a request is pending, until it
  // is released. A reset from rst_n or the datapath reset also clears the registers that use
  // this signal.
  assign fifo_wr_ready = fifo_wr_rst_n & (test_mode | ~(host_soft_reset | host_reset_request));

  // the spi side takes the pin and is released by spi_csn, because spi_sclk stops between transfers
  assign spi_rst_n = rst_n;

endmodule
