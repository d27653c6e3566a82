`timescale 1ns/1ps

module reset_xcheck_tb;

  import slink_rx_pkg::*;

  parameter int NUM_HYP = 2;

  localparam realtime CORE_HALF = 9.765625 / 2;
  localparam realtime HOST_HALF = 10.0;
  localparam realtime SPI_HALF = 50.0;
  localparam realtime RESET_MIN = 100.0;
  localparam realtime RESET_LOW = 200.0;
  localparam realtime RUN_TIME = 20000.0;
  localparam int PORT_CONTROLS = 5;
  localparam int RX_CONTROLS = 15;
  localparam int SRAM_PINS = 6;
  localparam int SRAMS = NUM_HYP * 4;
  localparam int CONTROLS = PORT_CONTROLS + RX_CONTROLS + SRAMS * SRAM_PINS;

  logic clk_core = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n;
  logic spi_sclk = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  wire  spi_miso;
  wire  irq;
  wire  [15:0] host_data;
  wire  host_frame;
  wire  host_valid;
  wire  host_fclk;
  wire  [8:0] rx_lvds_p;
  wire  [8:0] rx_lvds_n;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(HOST_HALF) host_clk = ~host_clk;

  fogbank #(
    .NUM_HYP(NUM_HYP)
  ) dut (
    .clk_core  (clk_core),
    .host_clk  (host_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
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

  // receiver idle, not locked
  initial begin
    next_data = '0;
    next_valid = 1'b0;
    next_sop = 1'b0;
    next_locked = 1'b0;
    next_error = 1'b0;
  end

  // watched signals
  wire [CONTROLS-1:0] controls;

  assign controls[PORT_CONTROLS-1:0] = {spi_miso, irq, host_fclk, host_frame, host_valid};
  assign controls[PORT_CONTROLS+RX_CONTROLS-1:PORT_CONTROLS] =
    {dut.rx_cfg, dut.rx_train, dut.rx_enable, dut.rx_rst_n};

  for (genvar h = 0; h < NUM_HYP; h++) begin : g_hyp
    for (genvar b = 0; b < 2; b++) begin : g_bank
      localparam int LOW = PORT_CONTROLS + RX_CONTROLS + ((h * 2 + b) * 2) * SRAM_PINS;
      localparam int HIGH = LOW + SRAM_PINS;

      assign controls[LOW+SRAM_PINS-1:LOW] = {
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_low.u_sram.B_REN,
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_low.u_sram.B_WEN,
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_low.u_sram.B_MEN,
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_low.u_sram.A_REN,
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_low.u_sram.A_WEN,
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_low.u_sram.A_MEN};
      assign controls[HIGH+SRAM_PINS-1:HIGH] = {
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_high.u_sram.B_REN,
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_high.u_sram.B_WEN,
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_high.u_sram.B_MEN,
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_high.u_sram.A_REN,
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_high.u_sram.A_WEN,
        dut.u_core.u_state_store.g_hyp[h].g_bank[b].u_sram_high.u_sram.A_MEN};
    end
  end

  function automatic string control_name(int index);
    string port_names [PORT_CONTROLS] = '{"host_valid", "host_frame", "host_fclk", "irq", "spi_miso"};
    string pin_names [SRAM_PINS] = '{"A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN"};
    int sram;
    string half;
    if (index < PORT_CONTROLS)
      return port_names[index];
    index -= PORT_CONTROLS;
    if (index == 0)
      return "rx_rst_n";
    if (index == 1)
      return "rx_enable";
    if (index == 2)
      return "rx_train";
    if (index < RX_CONTROLS)
      return $sformatf("rx_cfg[%0d]", index - 3);
    index -= RX_CONTROLS;
    sram = index / SRAM_PINS;
    if (sram % 2)
      half = "high";
    else
      half = "low";
    return $sformatf("g_hyp[%0d].g_bank[%0d].u_sram_%s.%s", sram / 4, (sram / 2) % 2, half,
                     pin_names[index % SRAM_PINS]);
  endfunction

  // sampling
  // Every 1 ns, which is finer than the shortest steady interval of any
  // output (half a clk_core period).
  int       unknown_count [CONTROLS];
  realtime  first_unknown [CONTROLS];
  int       data_unknown;
  int       miso_not_low;
  int       samples;
  bit       watching;

  initial begin
    for (int i = 0; i < CONTROLS; i++)
      unknown_count[i] = 0;
    data_unknown = 0;
    miso_not_low = 0;
    samples = 0;
    watching = 1'b0;
  end

  always #1.0 begin
    if (watching) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_count[i] == 0)
            first_unknown[i] = $realtime;
          unknown_count[i]++;
        end
      end
      if ($isunknown(host_data))
        data_unknown++;
      if (spi_csn && spi_miso !== 1'b0)
        miso_not_low++;
    end
  end

  // spi master, mode 0
  task automatic spi_read(input logic [6:0] address, output logic [7:0] data);
    logic [23:0] command;
    logic [23:0] received;
    command = {1'b0, address, 16'h0000};
    received = '0;
    spi_csn = 1'b0;
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = command[i];
      #(SPI_HALF);
      received = {received[22:0], spi_miso};
      spi_sclk = 1'b1;
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #(SPI_HALF);
    spi_csn = 1'b1;
    #(2 * SPI_HALF);
    data = received[7:0];
  endtask

  logic [7:0] chip_id;
  logic [7:0] rx_status;
  int         failures;
  realtime    watch_start;

  initial begin
    // reset with both clocks running
    // rst_n powers up unknown and falls 1 ns later, so that every
    // asynchronous reset sees an edge even where no clock runs (spi_sclk).
    // Watching starts once rst_n has been low for its minimum time, and the
    // release is placed off both clock grids.
    #1.0 rst_n = 1'b0;
    #(RESET_MIN);
    watching = 1'b1;
    watch_start = $realtime;
    #(RESET_LOW - RESET_MIN + 3.3);
    rst_n = 1'b1;

    // sweep, then the chip id and the receiver status (sweep done, not locked)
    #12000.0;
    spi_read(7'h00, chip_id);
    spi_read(7'h10, rx_status);
    #(RUN_TIME - $realtime);

    watching = 1'b0;
    failures = 0;
    $display("XCHECK SAMPLES %0d from %.1f ns to %.1f ns", samples, watch_start, RUN_TIME);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] != 0) begin
        failures++;
        $display("XCHECK UNKNOWN %s %0d samples, first at %.1f ns", control_name(i), unknown_count[i],
                 first_unknown[i]);
      end
    end
    $display("XCHECK CONTROLS %0d watched, %0d unknown", CONTROLS, failures);
    $display("XCHECK HOST_DATA unknown in %0d samples", data_unknown);
    $display("XCHECK MISO not 0 while spi_csn high in %0d samples", miso_not_low);
    $display("XCHECK SPI ID %h RX_STATUS %h", chip_id, rx_status);
    if (miso_not_low != 0)
      failures++;
    if (chip_id !== 8'hFB || rx_status !== 8'h00)
      failures++;
    $display("XCHECK %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
