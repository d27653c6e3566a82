`timescale 1ns/1ps

module reset_branch_tb;

  import slink_rx_pkg::*;

  parameter int NUM_HYP = 2;

  // The core period is kept on the picosecond grid (9.766 ns), so that a
  // sweep point lands exactly the requested time before its core edge.
  localparam realtime CORE_HALF = 4.883;
  localparam realtime CORE_PERIOD = 2.0 * CORE_HALF;
  localparam realtime HOST_HALF = 10.0;
  localparam realtime HOST_START = 1.3;
  localparam realtime SPI_HALF = 50.0;
  localparam realtime RESET_LOW = 200.0;
  localparam realtime HOST_RESET_TIME = 300.0;
  localparam realtime RUN_LIMIT = 100000.0;
  localparam int COLUMNS = 2048;
  localparam int FILL_CYCLES = 30;
  localparam int READ_CYCLES = 20;
  localparam logic [12:0] PROBE_POSITION = 13'd3000;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_RX_STATUS = 7'h10;
  localparam logic [6:0] ADDR_FIFO_PEAK = 7'h16;
  localparam logic [7:0] CTRL_ENABLE = 8'h01;
  localparam logic [7:0] CTRL_HOST_RESET = 8'h04;
  localparam logic [7:0] IRQ_OVERFLOW = 8'h01;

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

  bit host_running = 1'b1;

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(HOST_START);
    forever begin
      host_clk = host_running ? ~host_clk : 1'b0;
      #(HOST_HALF);
    end
  end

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

  // sweep point
  // skew_ps is the read pair's clear less the write pointer's, and lead_ps
  // belongs to whichever of the two lands first.
  int      target_edge;
  int      lead_ps;
  int      skew_ps;
  realtime first_delay;
  realtime pointer_delay;
  realtime read_pair_delay;

  initial begin
    if (!$value$plusargs("edge=%d", target_edge) || !$value$plusargs("lead_ps=%d", lead_ps)
        || !$value$plusargs("skew_ps=%d", skew_ps)) begin
      $display("BRANCH SETUP no +edge, +lead_ps or +skew_ps");
      $finish;
    end
    first_delay = target_edge * CORE_PERIOD - lead_ps / 1000.0;
    pointer_delay = skew_ps >= 0 ? first_delay : first_delay - skew_ps / 1000.0;
    read_pair_delay = pointer_delay + skew_ps / 1000.0;
    dut.u_core.u_fifo.pointer_reset_delay = pointer_delay;
    dut.u_core.u_fifo.read_pair_reset_delay = read_pair_delay;
  end

  // receiver
  // A line set at the falling edge is at the receiver pins from the next
  // rising edge on. Between lines the receiver stays locked.
  logic [67:0] receiver_queue [$];

  initial begin
    next_data = '0;
    next_valid = 1'b0;
    next_sop = 1'b0;
    next_locked = 1'b1;
    next_error = 1'b0;
  end

  always @(negedge clk_core) begin
    logic [67:0] line;
    line = {1'b1, 67'h0};
    if (receiver_queue.size() > 0)
      line = receiver_queue.pop_front();
    next_locked = line[67];
    next_valid = line[66];
    next_sop = line[65];
    next_error = line[64];
    next_data = line[63:0];
  end

  // write side around the host reset
  // The level is taken at each core edge up to the one that sets
  // CTRL.host_reset, ahead of the flops of that edge, so its highest value is
  // the most that FIFO_PEAK may hold afterwards.
  bit         measuring = 1'b0;
  bit         set_seen = 1'b0;
  bit         pointer_cleared = 1'b0;
  bit         read_pair_cleared = 1'b0;
  bit         edge_seen = 1'b0;
  int         edges_after_set = 0;
  realtime    set_time;
  realtime    pointer_clear_time;
  realtime    read_pair_clear_time;
  realtime    edge_time;
  int         level_before = 0;
  logic [6:0] last_write_pointer;
  logic [5:0] last_read_pair;
  logic [6:0] last_level;
  logic       last_wr_en;
  logic [6:0] set_write_pointer;
  logic [5:0] set_read_pair;
  logic [6:0] set_level;
  logic       set_wr_en;

  always @(posedge clk_core) begin
    if (measuring && !set_seen) begin
      last_write_pointer = dut.u_core.u_fifo.write_pointer;
      last_read_pair = dut.u_core.u_fifo.read_pair;
      last_level = dut.u_core.fifo_level;
      last_wr_en = dut.u_core.fifo_wr_en;
      if (!$isunknown(last_level) && last_level > level_before)
        level_before = last_level;
    end
    if (set_seen && !edge_seen) begin
      edges_after_set++;
      if (edges_after_set == target_edge) begin
        edge_seen = 1'b1;
        edge_time = $realtime;
      end
    end
  end

  // the clk_core block above has already taken the state ahead of this edge
  always @(posedge dut.u_core.host_soft_reset) begin
    if (measuring && !set_seen) begin
      set_seen = 1'b1;
      set_time = $realtime;
      set_write_pointer = last_write_pointer;
      set_read_pair = last_read_pair;
      set_level = last_level;
      set_wr_en = last_wr_en;
    end
  end

  always @(negedge dut.u_core.u_fifo.pointer_reset_n) begin
    if (set_seen && !pointer_cleared) begin
      pointer_cleared = 1'b1;
      pointer_clear_time = $realtime;
    end
  end

  always @(negedge dut.u_core.u_fifo.read_pair_reset_n) begin
    if (set_seen && !read_pair_cleared) begin
      read_pair_cleared = 1'b1;
      read_pair_clear_time = $realtime;
    end
  end

  bit irq_armed = 1'b0;
  bit irq_rose = 1'b0;

  always @(posedge irq)
    if (irq_armed)
      irq_rose = 1'b1;

  // spi master, mode 0
  task automatic spi_clock(input logic mosi, output logic miso);
    spi_mosi = mosi;
    #(SPI_HALF);
    miso = spi_miso;
    spi_sclk = 1'b1;
    #(SPI_HALF);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_end();
    spi_mosi = 1'b0;
    #(SPI_HALF);
    spi_csn = 1'b1;
    #(2 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [7:0] data);
    logic [15:0] command;
    logic miso;
    command = {1'b1, address, data};
    spi_csn = 1'b0;
    for (int i = 15; i >= 0; i--)
      spi_clock(command[i], miso);
    spi_end();
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [7:0] data);
    logic [23:0] command;
    logic miso;
    command = {1'b0, address, 16'h0000};
    data = '0;
    spi_csn = 1'b0;
    for (int i = 23; i >= 0; i--) begin
      spi_clock(command[i], miso);
      data = {data[6:0], miso};
    end
    spi_end();
  endtask

  int setup_failures = 0;

  task automatic setup_fail(string message);
    setup_failures++;
    $display("BRANCH SETUP %s", message);
  endtask

  logic [7:0] chip_id;
  logic [7:0] rx_status;
  logic [7:0] peak;
  logic [7:0] status;
  logic [15:0] host_reset_write;
  logic miso;
  realtime pointer_lead;
  realtime read_pair_lead;
  realtime first_lead;

  initial begin
    #1.0 rst_n = 1'b0;
    #(RESET_LOW + 2.3);
    rst_n = 1'b1;
    #500.0;

    // configuration and sweep
    spi_read(ADDR_ID, chip_id);
    if (chip_id !== 8'hFB)
      setup_fail($sformatf("chip id %h", chip_id));
    spi_write(ADDR_IRQ_ENABLE, IRQ_OVERFLOW);
    spi_write(ADDR_CTRL, CTRL_ENABLE);
    rx_status = 8'h02;
    for (int i = 0; i < 10 && rx_status[1] !== 1'b0; i++)
      spi_read(ADDR_RX_STATUS, rx_status);
    if (rx_status[1] !== 1'b0)
      setup_fail("sweep still busy");
    irq_armed = 1'b1;

    // Fill with host_clk stopped, then read for a while. The frame that sets
    // CTRL.host_reset is held before its last clock meanwhile, so that the
    // reset lands early in the profile with a few words in the FIFO.
    host_running = 1'b0;
    host_reset_write = {1'b1, ADDR_CTRL, CTRL_ENABLE | CTRL_HOST_RESET};
    spi_csn = 1'b0;
    for (int i = 15; i >= 1; i--)
      spi_clock(host_reset_write[i], miso);
    measuring = 1'b1;
    for (int i = 0; i < COLUMNS; i++)
      receiver_queue.push_back({1'b1, 1'b1, i == 0, 1'b0, 48'h0, 3'd7, PROBE_POSITION});
    repeat (FILL_CYCLES) @(posedge clk_core);
    host_running = 1'b1;
    repeat (READ_CYCLES) @(posedge clk_core);
    spi_clock(host_reset_write[0], miso);
    spi_end();

    #(HOST_RESET_TIME);
    if (!set_seen || !pointer_cleared || !read_pair_cleared)
      setup_fail("CTRL.host_reset did not clear the write side");
    if (!edge_seen)
      setup_fail($sformatf("no core edge %0d after the one that set CTRL.host_reset", target_edge));
    spi_write(ADDR_CTRL, CTRL_ENABLE);
    #(HOST_RESET_TIME);
    if (dut.u_core.fifo_wr_rst_n !== 1'b1)
      setup_fail("write side not released");
    spi_read(ADDR_FIFO_PEAK, peak);
    spi_read(ADDR_STATUS, status);
    if (irq !== 1'b0)
      irq_rose = 1'b1;

    // sweep point as requested, and a FIFO state in which a late clear shows
    pointer_lead = edge_time - pointer_clear_time;
    read_pair_lead = edge_time - read_pair_clear_time;
    first_lead = skew_ps >= 0 ? pointer_lead : read_pair_lead;
    if (set_seen && pointer_cleared && read_pair_cleared && edge_seen) begin
      if (first_lead < lead_ps / 1000.0 - 0.0005 || first_lead > lead_ps / 1000.0 + 0.0005)
        setup_fail($sformatf("first clear %.3f ns before the core edge", first_lead));
      if (edge_time - set_time < target_edge * CORE_PERIOD - 0.0005
          || edge_time - set_time > target_edge * CORE_PERIOD + 0.0005)
        setup_fail($sformatf("core edge %.3f ns after the setting edge", edge_time - set_time));
      if (read_pair_clear_time - pointer_clear_time < skew_ps / 1000.0 - 0.0005
          || read_pair_clear_time - pointer_clear_time > skew_ps / 1000.0 + 0.0005)
        setup_fail($sformatf("read pair cleared %.3f ns after the write pointer",
                             read_pair_clear_time - pointer_clear_time));
      if (set_read_pair == 0 || set_read_pair > 31 || set_level == 0 || level_before >= 64 || set_wr_en !== 1'b1)
        setup_fail($sformatf("read pair %0d, level %0d and write %b at the setting edge, level up to %0d",
                             set_read_pair, set_level, set_wr_en, level_before));
    end

    $display("BRANCH POINT edge %0d skew %.3f lead %.3f %.3f delay %.3f %.3f", target_edge, skew_ps / 1000.0,
             pointer_lead, read_pair_lead, pointer_clear_time - set_time, read_pair_clear_time - set_time);
    $display("BRANCH STATE write_pointer %0d read_pair %0d level %0d level_before %0d", set_write_pointer,
             set_read_pair, set_level, level_before);
    $display("BRANCH RESULT peak %0d status %02h irq %0d", peak, status, irq_rose);
    if (setup_failures == 0)
      $display("BRANCH DONE");
    $finish;
  end

  initial begin
    #(RUN_LIMIT);
    $display("BRANCH TIMEOUT at %.1f ns", $realtime);
    $finish;
  end

endmodule
