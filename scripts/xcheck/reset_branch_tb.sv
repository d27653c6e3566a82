`timescale 1ns/1ps

module reset_branch_tb;

  import slink_rx_pkg::*;

  parameter int NUM_HYP = 2;

  // The core period is kept on the picosecond grid (9.766 ns), so that a
  // sweep point lands exactly the requested time before its core edge.
  localparam longint CORE_HALF_PS = 4883;
  localparam longint CORE_PERIOD_PS = 2 * CORE_HALF_PS;
  localparam realtime CORE_HALF = CORE_HALF_PS / 1000.0;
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
  localparam logic [7:0] CTRL_CORE_RESET = 8'h02;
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
  // belongs to whichever of the two lands first. soft_reset is the CTRL bit
  // that starts the reset (host or core).
  string   soft_reset;
  int      target_edge;
  int      lead_ps;
  int      skew_ps;
  bit      core_sweep;

  initial begin
    if (!$value$plusargs("soft_reset=%s", soft_reset) || !$value$plusargs("edge=%d", target_edge)
        || !$value$plusargs("lead_ps=%d", lead_ps) || !$value$plusargs("skew_ps=%d", skew_ps)) begin
      $display("BRANCH SETUP no +soft_reset, +edge, +lead_ps or +skew_ps");
      $finish;
    end
    if (soft_reset != "host" && soft_reset != "core") begin
      $display("BRANCH SETUP +soft_reset=%s is neither host nor core", soft_reset);
      $finish;
    end
    core_sweep = soft_reset == "core";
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

  // write side around the soft reset
  // The level is taken at each core edge ahead of the write side's reset,
  // before the flops of that edge, so its highest value is the most that
  // FIFO_PEAK may hold afterwards.
  wire        soft_reset_bit = core_sweep ? dut.u_core.core_soft_reset : dut.u_core.host_soft_reset;
  bit         measuring = 1'b0;
  bit         set_seen = 1'b0;
  bit         fall_seen = 1'b0;
  bit         pointer_cleared = 1'b0;
  bit         read_pair_cleared = 1'b0;
  bit         edge_seen = 1'b0;
  int         edges_after_fall = 0;
  realtime    set_time;
  realtime    fall_time;
  realtime    pointer_clear_time;
  realtime    read_pair_clear_time;
  realtime    edge_time;
  int         level_before = 0;
  logic [6:0] last_level;
  logic       last_wr_en;
  logic [6:0] set_level;
  logic       set_wr_en;
  logic [6:0] clear_write_pointer;
  logic [5:0] clear_read_pair;
  logic [6:0] clear_level;

  always @(posedge clk_core) begin
    if (measuring && !fall_seen) begin
      last_level = dut.u_core.fifo_level;
      last_wr_en = dut.u_core.fifo_wr_en;
      if (!$isunknown(last_level) && last_level > level_before)
        level_before = last_level;
    end
    if (fall_seen && !edge_seen) begin
      edges_after_fall++;
      if (edges_after_fall == target_edge) begin
        edge_seen = 1'b1;
        edge_time = $realtime;
      end
    end
  end

  // the clk_core block above has already taken the state ahead of this edge
  always @(posedge soft_reset_bit) begin
    if (measuring && !set_seen) begin
      set_seen = 1'b1;
      set_time = $realtime;
      set_level = last_level;
      set_wr_en = last_wr_en;
    end
  end

  // branch delays
  // The fall of fifo_wr_rst_n takes the delays in force when it happens, so
  // they are planned again at every clock edge up to that fall, as if the
  // reset fell in that time step. The planning runs ahead of the flops of the
  // edge, and the time of the last plan is compared with the fall below.
  realtime plan_time = -1.0;
  realtime planned_edge;
  realtime planned_first_delay;
  realtime pointer_delay;
  realtime read_pair_delay;

  always @(posedge clk_core or posedge host_clk) begin
    if (measuring && !fall_seen && dut.u_core.fifo_wr_rst_n === 1'b1) begin
      longint now_ps;
      longint edge_ps;
      now_ps = $rtoi($realtime * 1000.0 + 0.5);
      edge_ps = CORE_HALF_PS + ((now_ps - CORE_HALF_PS) / CORE_PERIOD_PS + target_edge) * CORE_PERIOD_PS;
      plan_time = $realtime;
      planned_edge = edge_ps / 1000.0;
      planned_first_delay = (edge_ps - lead_ps - now_ps) / 1000.0;
      pointer_delay = skew_ps >= 0 ? planned_first_delay : planned_first_delay - skew_ps / 1000.0;
      read_pair_delay = pointer_delay + skew_ps / 1000.0;
      if (pointer_delay < 0.0 || read_pair_delay < 0.0) begin
        pointer_delay = 0.0;
        read_pair_delay = 0.0;
      end
      dut.u_core.u_fifo.pointer_reset_delay = pointer_delay;
      dut.u_core.u_fifo.read_pair_reset_delay = read_pair_delay;
      dut.u_core.u_clock_reset.ready_reset_delay = pointer_delay > read_pair_delay ? pointer_delay : read_pair_delay;
    end
  end

  always @(negedge dut.u_core.fifo_wr_rst_n) begin
    if (set_seen && !fall_seen) begin
      fall_seen = 1'b1;
      fall_time = $realtime;
    end
  end

  // state that the first clear meets, ahead of its flops
  task automatic take_clear_state();
    clear_write_pointer = dut.u_core.u_fifo.write_pointer;
    clear_read_pair = dut.u_core.u_fifo.read_pair;
    clear_level = dut.u_core.fifo_level;
  endtask

  always @(negedge dut.u_core.u_fifo.pointer_reset_n) begin
    if (fall_seen && !pointer_cleared) begin
      if (!read_pair_cleared)
        take_clear_state();
      pointer_cleared = 1'b1;
      pointer_clear_time = $realtime;
    end
  end

  always @(negedge dut.u_core.u_fifo.read_pair_reset_n) begin
    if (fall_seen && !read_pair_cleared) begin
      if (!pointer_cleared)
        take_clear_state();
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

  function automatic bit apart(realtime first, realtime second);
    return first - second > 0.0005 || second - first > 0.0005;
  endfunction

  task automatic setup_fail(string message);
    setup_failures++;
    $display("BRANCH SETUP %s", message);
  endtask

  logic [7:0] chip_id;
  logic [7:0] rx_status;
  logic [7:0] peak;
  logic [7:0] status;
  logic [7:0] reset_bit;
  logic [15:0] reset_write;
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
    // the reset bit is held before its last clock meanwhile, so that the
    // reset lands early in the profile with a few words in the FIFO.
    host_running = 1'b0;
    reset_bit = core_sweep ? CTRL_CORE_RESET : CTRL_HOST_RESET;
    reset_write = {1'b1, ADDR_CTRL, CTRL_ENABLE | reset_bit};
    spi_csn = 1'b0;
    for (int i = 15; i >= 1; i--)
      spi_clock(reset_write[i], miso);
    measuring = 1'b1;
    for (int i = 0; i < COLUMNS; i++)
      receiver_queue.push_back({1'b1, 1'b1, i == 0, 1'b0, 48'h0, 3'd7, PROBE_POSITION});
    repeat (FILL_CYCLES) @(posedge clk_core);
    host_running = 1'b1;
    repeat (READ_CYCLES) @(posedge clk_core);
    spi_clock(reset_write[0], miso);
    spi_end();

    #(HOST_RESET_TIME);
    if (!set_seen)
      setup_fail($sformatf("CTRL.%s_reset was not set", soft_reset));
    else if (!fall_seen || !pointer_cleared || !read_pair_cleared)
      setup_fail($sformatf("CTRL.%s_reset did not clear the write side", soft_reset));
    if (!edge_seen)
      setup_fail($sformatf("no core edge %0d after the write side's reset", target_edge));
    spi_write(ADDR_CTRL, CTRL_ENABLE);
    #(HOST_RESET_TIME);
    if (dut.u_core.fifo_wr_rst_n !== 1'b1)
      setup_fail("write side not released");
    spi_read(ADDR_FIFO_PEAK, peak);
    spi_read(ADDR_STATUS, status);
    if (irq !== 1'b0)
      irq_rose = 1'b1;

    // sweep point as requested, and a FIFO state in which a late clear shows
    // A lone write pointer clear shows when the read pair is 1 to 31 (a level
    // of 66 or more), and a write pointer left alone when it is above every
    // level before the reset. The read pair may be 0 at a late clear, as the
    // host side's clear reaches it through its synchronizer two edges on.
    pointer_lead = edge_time - pointer_clear_time;
    read_pair_lead = edge_time - read_pair_clear_time;
    first_lead = skew_ps >= 0 ? pointer_lead : read_pair_lead;
    if (fall_seen && pointer_cleared && read_pair_cleared && edge_seen) begin
      if (apart(plan_time, fall_time))
        setup_fail($sformatf("write side's reset at %.3f ns, delays planned at %.3f ns", fall_time, plan_time));
      if (planned_first_delay < 0.0)
        setup_fail($sformatf("core edge %0d only %.3f ns after the write side's reset", target_edge,
                             planned_edge - fall_time));
      if (apart(edge_time, planned_edge))
        setup_fail($sformatf("core edge %0d at %.3f ns, planned at %.3f ns", target_edge, edge_time, planned_edge));
      if (apart(first_lead, lead_ps / 1000.0))
        setup_fail($sformatf("first clear %.3f ns before the core edge", first_lead));
      if (apart(read_pair_clear_time - pointer_clear_time, skew_ps / 1000.0))
        setup_fail($sformatf("read pair cleared %.3f ns after the write pointer",
                             read_pair_clear_time - pointer_clear_time));
      if (set_wr_en !== 1'b1 || set_level == 0 || level_before >= 64)
        setup_fail($sformatf("level %0d and write %b at the setting edge, level up to %0d", set_level, set_wr_en,
                             level_before));
      if (clear_read_pair > 31 || clear_write_pointer <= level_before)
        setup_fail($sformatf("write pointer %0d and read pair %0d at the first clear, level up to %0d",
                             clear_write_pointer, clear_read_pair, level_before));
    end

    $display("BRANCH POINT %s edge %0d skew %.3f lead %.3f %.3f fall %.3f gap %.3f", soft_reset, target_edge,
             skew_ps / 1000.0, pointer_lead, read_pair_lead, fall_time - set_time,
             planned_edge - (target_edge - 1) * CORE_PERIOD - fall_time);
    $display("BRANCH STATE write_pointer %0d read_pair %0d level %0d level_before %0d", clear_write_pointer,
             clear_read_pair, clear_level, level_before);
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
