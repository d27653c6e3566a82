`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 16;

  logic        clk_core = 1'b0;
  logic        rst_n;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  pattern [MAX_CYCLES];
  wire  [15:0] host_data;
  wire  [8:0]  rx_lvds_p;
  wire  [8:0]  rx_lvds_n;
  wire         host_frame;
  wire         host_valid;
  wire         host_fclk;
  wire         irq;
  wire         spi_miso;
  int          cycles;
  int          trace;
  string       pattern_file;
  string       trace_file;

  // host_data[3:0] are inputs in test mode
  assign host_data[3:0] = scan_in;

  always #20 clk_core = ~clk_core;

  fogbank dut (
    .clk_core  (clk_core),
    .host_clk  (1'b0),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .spi_sclk  (1'b0),
    .spi_csn   (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .trigger   (1'b0),
    .irq       (irq),
    .host_data (host_data),
    .host_frame(host_frame),
    .host_valid(host_valid),
    .host_fclk (host_fclk),
    .rx_lvds_p (rx_lvds_p),
    .rx_lvds_n (rx_lvds_n)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("trace=%s", trace_file) || cycles > MAX_CYCLES) begin
      $display("SCAN BENCH ERROR: needs +cycles (at most %0d), +pattern and +trace", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    // reset
    // Test mode takes every reset straight from the pin, so a short pulse clears
    // all flops that have one. rst_n powers up unknown and falls 1 ns later to
    // give the asynchronous resets an edge.
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #10 rst_n = 1'b1;

    // shift
    // Each cycle samples the chain outputs 5 ns after the rising edge, then
    // applies the next input bit 10 ns after it.
    for (int n = 0; n < cycles; n++) begin
      @(posedge clk_core);
      #5 $fdisplay(trace, "%b", host_data[7:4]);
      #5 scan_in = pattern[n];
    end

    $fclose(trace);
    $display("SCAN BENCH DONE %0d cycles", cycles);
    $finish;
  end

endmodule
