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
  logic host_source_n;
  logic fifo_source_n;

  assign core_source_n = rst_n & (test_mode | ~core_soft_reset);
  assign host_source_n = rst_n & (test_mode | (~host_soft_reset & core_rst_n));
  assign fifo_source_n = rst_n & (test_mode | host_rst_n);

  // reset synchronizers
  fb_reset_sync u_cfg_reset (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(cfg_rst_n)
  );

  fb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (core_source_n),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_n)
  );

  // the host side also follows the datapath reset to clear both fifo sides together
  fb_reset_sync u_host_reset (
    .clk       (host_clk_g),
    .rst_n     (host_source_n),
    .test_mode (test_mode),
    .sync_rst_n(host_rst_n)
  );

  // released after the host side, which has the read side ready before the first write
  fb_reset_sync u_fifo_reset (
    .clk       (clk_core),
    .rst_n     (fifo_source_n),
    .test_mode (test_mode),
    .sync_rst_n(fifo_wr_rst_n)
  );

  // The write side's reset is asserted asynchronously, so in the clk_core cycles in which it
  // spreads over the pointers and the restart flag their outputs are not defined. CTRL.host_reset
  // starts it from a clk_core register while the datapath keeps running, and the register's own
  // output marks the write side as not ready from the edge that sets it, ahead of the clear,
  // until the write side is released. A reset from rst_n or the datapath reset also clears the
  // registers that use this signal.
  assign fifo_wr_ready = fifo_wr_rst_n & (test_mode | ~host_soft_reset);

  // the spi side takes the pin and is released by spi_csn, because spi_sclk stops between transfers
  assign spi_rst_n = rst_n;

endmodule
