`timescale 1ns/1ps

module host_reset_branch_tb;

  import slink_rx_pkg::*;

  parameter int NUM_HYP = 2;

  localparam longint CORE_HALF_PS = 4883;
  localparam longint HOST_PERIOD_PS = 20000;
  localparam realtime CORE_HALF = CORE_HALF_PS / 1000.0;
  localparam realtime HOST_HALF = HOST_PERIOD_PS / 2000.0;
  localparam realtime HOST_START = 1.3;
  localparam realtime SPI_HALF = 50.0;
  localparam realtime RESET_LOW = 200.0;
  localparam realtime RUN_LIMIT = 60000.0;
  localparam int CUT_COLUMNS = 640;
  localparam int NEXT_COLUMNS = 64;
  localparam int RESET_WRITE_COLUMN = 150;
  localparam int SOFT_RESET_CYCLES = 200;
  localparam int QUIET_CYCLES = 40;
  localparam int WAIT_LIMIT = 4000;
  localparam int MIN_AVAILABLE = 4;
  localparam int MAX_FAULTS = 8;
  localparam int FIRST_POSITION = 2000;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h02;
  localparam logic [7:0] CTRL_ENABLE = 8'h01;
  localparam logic [7:0] CTRL_CORE_RESET = 8'h02;
  localparam logic [7:0] CTRL_HOST_RESET = 8'h04;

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

  initial begin
    #(HOST_START);
    forever begin
      host_clk = ~host_clk;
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

  int setup_failures = 0;
  int faults = 0;

  task automatic setup_fail(string message);
    setup_failures++;
    $display("HOST SETUP %s", message);
  endtask

  function automatic void fault(string message);
    faults++;
    if (faults <= MAX_FAULTS)
      $display("HOST FAULT %s", message);
  endfunction

  // $realtime is copied before the product, in which Icarus takes it in whole nanoseconds
  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // sweep point
  // Each lead is the time in ps by which that clear of host_rst_n lands ahead of the rising
  // host_clk edge after its fall, negative after the edge. host_rst_n falls in the time step of
  // a rising edge, so a fixed fall delay of one host period less the lead places it.
  string soft_reset;
  int    read_pointer_lead_ps;
  int    write_sync_lead_ps;
  bit    core_sweep;

  initial begin
    if (!$value$plusargs("soft_reset=%s", soft_reset)
        || !$value$plusargs("read_pointer_lead_ps=%d", read_pointer_lead_ps)
        || !$value$plusargs("write_sync_lead_ps=%d", write_sync_lead_ps)) begin
      $display("HOST SETUP no +soft_reset, +read_pointer_lead_ps or +write_sync_lead_ps");
      $finish;
    end
    if (soft_reset != "host" && soft_reset != "core") begin
      $display("HOST SETUP +soft_reset=%s is neither host nor core", soft_reset);
      $finish;
    end
    if (read_pointer_lead_ps > HOST_PERIOD_PS || write_sync_lead_ps > HOST_PERIOD_PS) begin
      $display("HOST SETUP a lead above one host period ahead of the edge cannot follow the fall");
      $finish;
    end
    core_sweep = soft_reset == "core";
    dut.u_core.u_fifo.read_pointer_reset_delay = (HOST_PERIOD_PS - read_pointer_lead_ps) / 1000.0;
    dut.u_core.u_fifo.write_sync_reset_delay = (HOST_PERIOD_PS - write_sync_lead_ps) / 1000.0;
  end

  // receiver
  // A line set at the falling edge is at the receiver pins from the next rising edge on.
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

  // Each column carries one candidate at a position of its own, so that no two point words of a
  // profile are alike and a word out of order shows.
  task automatic queue_profile(int columns);
    for (int i = 0; i < columns; i++)
      receiver_queue.push_back({1'b1, 1'b1, i == 0, 1'b0, 48'h0, 3'd7, 13'(FIRST_POSITION + i)});
  endtask

  // words written into the fifo
  // They are taken at each core edge ahead of its flops, and split at the write side's reset.
  bit          measuring = 1'b0;
  bit          write_reset_seen = 1'b0;
  bit          write_release_seen = 1'b0;
  longint      write_release_ps;
  logic [16:0] written_before [$];
  logic [16:0] written_after [$];

  always @(posedge clk_core) begin
    if (measuring && dut.u_core.fifo_wr_rst_n === 1'b1 && dut.u_core.u_fifo.write_accept === 1'b1) begin
      if (write_reset_seen)
        written_after.push_back(dut.u_core.fifo_wr_data);
      else
        written_before.push_back(dut.u_core.fifo_wr_data);
    end
  end

  always @(negedge dut.u_core.fifo_wr_rst_n)
    if (measuring)
      write_reset_seen = 1'b1;

  always @(posedge dut.u_core.fifo_wr_rst_n)
    if (write_reset_seen && !write_release_seen) begin
      write_release_seen = 1'b1;
      write_release_ps = time_ps();
    end

  // host side around the soft reset
  // h1 is the first rising host_clk edge that samples host_reset_request. The available count
  // is taken at each rising edge ahead of its flops, so at the fall of host_rst_n it is the
  // count that the last words were launched with.
  bit      request_seen = 1'b0;
  bit      h1_seen = 1'b0;
  bit      fall_seen = 1'b0;
  bit      read_pointer_cleared = 1'b0;
  bit      write_sync_cleared = 1'b0;
  longint  request_ps;
  longint  last_rise_ps = -1;
  longint  h1_ps;
  longint  fall_ps;
  longint  empty_edge_ps = -1;
  longint  read_pointer_clear_ps;
  longint  write_sync_clear_ps;
  int      last_available;
  int      fall_available;
  longint  release_ps;
  bit      release_seen = 1'b0;

  always @(posedge dut.u_core.u_clock_reset.host_reset_request)
    if (measuring && !request_seen) begin
      request_seen = 1'b1;
      request_ps = time_ps();
    end

  always @(posedge dut.u_core.host_clk_g) begin
    last_rise_ps = time_ps();
    last_available = dut.u_core.u_fifo.available;
    if (request_seen && !h1_seen && dut.u_core.u_clock_reset.host_reset_request === 1'b1) begin
      h1_seen = 1'b1;
      h1_ps = last_rise_ps;
    end
    if (fall_seen && empty_edge_ps < 0 && last_rise_ps > fall_ps)
      empty_edge_ps = last_rise_ps;
  end

  always @(negedge dut.u_core.host_rst_n)
    if (measuring && !fall_seen) begin
      fall_seen = 1'b1;
      fall_ps = time_ps();
      fall_available = last_available;
    end

  always @(posedge dut.u_core.host_rst_n)
    if (fall_seen && !release_seen) begin
      release_seen = 1'b1;
      release_ps = time_ps();
    end

  always @(negedge dut.u_core.u_fifo.read_pointer_reset_n)
    if (fall_seen && !read_pointer_cleared) begin
      read_pointer_cleared = 1'b1;
      read_pointer_clear_ps = time_ps();
    end

  always @(negedge dut.u_core.u_fifo.write_sync_reset_n)
    if (fall_seen && !write_sync_cleared) begin
      write_sync_cleared = 1'b1;
      write_sync_clear_ps = time_ps();
    end

  // host
  // Each slot is sampled in the middle of its half period of host_fclk and belongs to the
  // rising edge that launched it.
  longint      slot_rise_ps [$];
  bit          slot_second [$];
  logic        slot_valid [$];
  logic [16:0] slot_word [$];
  longint      fclk_rise_ps;

  task automatic take_slot(longint rise_ps, bit second);
    #(HOST_HALF / 2.0);
    if (!measuring)
      return;
    slot_rise_ps.push_back(rise_ps);
    slot_second.push_back(second);
    slot_valid.push_back(host_valid);
    slot_word.push_back({host_frame, host_data});
  endtask

  always @(posedge host_fclk) begin
    fclk_rise_ps = time_ps();
    take_slot(fclk_rise_ps, 1'b0);
  end

  always @(negedge host_fclk)
    take_slot(fclk_rise_ps, 1'b1);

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

  task automatic wait_sweep_done(string label);
    for (int i = 0; i < WAIT_LIMIT && dut.u_core.sweep_busy !== 1'b0; i++)
      @(posedge clk_core);
    if (dut.u_core.sweep_busy !== 1'b0)
      setup_fail($sformatf("sweep still busy %s", label));
  endtask

  task automatic wait_lines_sent();
    for (int i = 0; i < 2 * CUT_COLUMNS && receiver_queue.size() > 0; i++)
      @(posedge clk_core);
    if (receiver_queue.size() > 0)
      setup_fail("receiver lines still queued");
  endtask

  // end of the stream
  task automatic wait_host_quiet();
    int quiet;
    quiet = 0;
    for (int i = 0; i < WAIT_LIMIT && quiet < QUIET_CYCLES; i++) begin
      @(posedge clk_core);
      if (dut.u_core.fifo_level === 7'd0 && host_valid === 1'b0)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < QUIET_CYCLES)
      setup_fail("host port still busy at the end");
  endtask

  // judgement of the host slots
  function automatic string slot_name(int index);
    longint periods;
    string from_h1;
    periods = (slot_rise_ps[index] - h1_ps) / HOST_PERIOD_PS;
    if (periods < 0)
      from_h1 = $sformatf("h1 - %0dT", -periods);
    else
      from_h1 = $sformatf("h1 + %0dT", periods);
    return $sformatf("slot %s of the host_clk edge at %.3f ns (%s)", slot_second[index] ? "B" : "A",
                     slot_rise_ps[index] / 1000.0, from_h1);
  endfunction

  int words_before = 0;
  int words_after = 0;
  int last_words = 0;

  // where a word was written in the cut profile
  function automatic string cut_word_name(logic [16:0] word);
    foreach (written_before[i])
      if (written_before[i] === word)
        return $sformatf("word %0d of the cut profile, %0d seen before", i, words_before);
    return "not in the cut profile";
  endfunction

  task automatic judge_slots();
    longint empty_from_ps;
    logic [16:0] word;
    empty_from_ps = h1_ps + 2 * HOST_PERIOD_PS;
    foreach (slot_valid[i]) begin
      if (slot_valid[i] === 1'b0) begin
        if (slot_word[i] !== 17'd0)
          fault($sformatf("%s empty with host_frame and host_data %05h", slot_name(i), slot_word[i]));
        continue;
      end
      if (slot_valid[i] !== 1'b1) begin
        fault($sformatf("%s with host_valid %b", slot_name(i), slot_valid[i]));
        continue;
      end

      // words launched up to the edge at which the host side enters reset
      if (slot_rise_ps[i] < empty_from_ps) begin
        if (slot_rise_ps[i] == h1_ps + HOST_PERIOD_PS)
          last_words++;
        if (words_before >= written_before.size())
          fault($sformatf("%s carries %05h beyond the %0d words written before the reset", slot_name(i),
                          slot_word[i], written_before.size()));
        else if (slot_word[i] !== written_before[words_before])
          fault($sformatf("%s carries %05h in place of word %0d of the cut profile, %05h", slot_name(i),
                          slot_word[i], words_before, written_before[words_before]));
        words_before++;
        continue;
      end

      // empty while either fifo side is in reset, then the next profile
      if (!write_release_seen || slot_rise_ps[i] <= write_release_ps) begin
        fault($sformatf("%s carries %05h while the fifo is in reset (%s)", slot_name(i), slot_word[i],
                        cut_word_name(slot_word[i])));
        continue;
      end
      if (words_after >= written_after.size())
        fault($sformatf("%s carries %05h beyond the %0d words written after the reset", slot_name(i),
                        slot_word[i], written_after.size()));
      else if (slot_word[i] !== written_after[words_after])
        fault($sformatf("%s carries %05h in place of word %0d of the next profile, %05h", slot_name(i),
                        slot_word[i], words_after, written_after[words_after]));
      words_after++;
    end

    if (last_words != 2)
      fault($sformatf("%0d words launched at h1 + T with %0d available, expected 2", last_words, fall_available));
    if (words_after < written_after.size())
      fault($sformatf("%0d of the %0d words of the next profile reached the host", words_after, written_after.size()));

    // next profile whole, with the restart flag in its trailer
    if (written_after.size() != NEXT_COLUMNS + 2) begin
      fault($sformatf("%0d words written after the reset, a profile of %0d columns has %0d", written_after.size(),
                      NEXT_COLUMNS, NEXT_COLUMNS + 2));
    end else begin
      for (int i = 0; i < NEXT_COLUMNS; i++) begin
        word = written_after[i];
        if (word[16] !== (i == 0) || word[15:13] === 3'b111 || word[12:0] !== 13'(FIRST_POSITION + i))
          fault($sformatf("point %0d of the next profile written as %05h", i, word));
      end
      word = written_after[NEXT_COLUMNS];
      if (word[16:12] !== 5'b01110 || word[4] !== 1'b1)
        fault($sformatf("T0 of the next profile written as %05h, without the restart flag", word));
      word = written_after[NEXT_COLUMNS + 1];
      if (word !== {1'b0, 3'b111, 1'b1, 12'(NEXT_COLUMNS)})
        fault($sformatf("T1 of the next profile written as %05h", word));
    end
  endtask

  logic [7:0] chip_id;
  logic [7:0] reset_bit;
  longint     read_pointer_lead;
  longint     write_sync_lead;

  initial begin
    #1.0 rst_n = 1'b0;
    #(RESET_LOW + 2.3);
    rst_n = 1'b1;
    #500.0;

    // configuration
    spi_read(ADDR_ID, chip_id);
    if (chip_id !== 8'hFB)
      setup_fail($sformatf("chip id %h", chip_id));
    spi_write(ADDR_CTRL, CTRL_ENABLE);
    wait_sweep_done("after the enable");

    // A profile streams, and the soft reset is set while the fifo holds its backlog.
    measuring = 1'b1;
    reset_bit = core_sweep ? CTRL_CORE_RESET : CTRL_HOST_RESET;
    @(negedge clk_core);
    queue_profile(CUT_COLUMNS);
    repeat (RESET_WRITE_COLUMN)
      @(posedge clk_core);
    spi_write(ADDR_CTRL, CTRL_ENABLE | reset_bit);
    repeat (SOFT_RESET_CYCLES)
      @(posedge clk_core);
    if (!fall_seen)
      setup_fail($sformatf("CTRL.%s_reset did not reset the host side", soft_reset));
    spi_write(ADDR_CTRL, CTRL_ENABLE);

    // next profile once the cut one has been sent and the receiver takes lines again
    wait_lines_sent();
    if (core_sweep)
      wait_sweep_done("after CTRL.core_reset");
    repeat (QUIET_CYCLES)
      @(posedge clk_core);
    @(negedge clk_core);
    queue_profile(NEXT_COLUMNS);
    wait_lines_sent();
    wait_host_quiet();
    measuring = 1'b0;

    // sweep point as requested
    read_pointer_lead = empty_edge_ps - read_pointer_clear_ps;
    write_sync_lead = empty_edge_ps - write_sync_clear_ps;
    if (!request_seen || !h1_seen || !fall_seen || !release_seen || !write_release_seen) begin
      setup_fail("no request, h1, fall or release of the host side, or no release of the write side");
    end else begin
      if (request_ps == h1_ps || request_ps == h1_ps - HOST_PERIOD_PS)
        setup_fail("host_reset_request rose at a host_clk edge");
      if (empty_edge_ps < 0 || !read_pointer_cleared || !write_sync_cleared)
        setup_fail("no rising host_clk edge or no clear of the read side after the fall of host_rst_n");
      else if (read_pointer_lead != read_pointer_lead_ps || write_sync_lead != write_sync_lead_ps)
        setup_fail($sformatf("clears %.3f and %.3f ns ahead of the edge after the fall of host_rst_n",
                             read_pointer_lead / 1000.0, write_sync_lead / 1000.0));
      if (fall_available < MIN_AVAILABLE)
        setup_fail($sformatf("only %0d words available at the fall of host_rst_n", fall_available));
      if (fall_ps != h1_ps + HOST_PERIOD_PS)
        fault($sformatf("host_rst_n fell %.3f ns after h1, not in the time step of h1 + T",
                        (fall_ps - h1_ps) / 1000.0));
      if (empty_edge_ps != h1_ps + 2 * HOST_PERIOD_PS)
        setup_fail($sformatf("first rising host_clk edge after the fall at h1 + %.3f ns",
                             (empty_edge_ps - h1_ps) / 1000.0));
      judge_slots();
    end

    $display("HOST POINT %s leads %.3f %.3f h1 %.3f available %0d before %0d of %0d after %0d of %0d faults %0d",
             soft_reset, read_pointer_lead / 1000.0, write_sync_lead / 1000.0, h1_ps / 1000.0, fall_available,
             words_before, written_before.size(), words_after, written_after.size(), faults);
    if (setup_failures == 0)
      $display("HOST DONE");
    $finish;
  end

  initial begin
    #(RUN_LIMIT);
    $display("HOST TIMEOUT at %.1f ns", $realtime);
    $finish;
  end

endmodule
