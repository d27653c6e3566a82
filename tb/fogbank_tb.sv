module fogbank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COLUMNS = 2048;
  localparam int STIM_DEPTH = 1 << 17;
  localparam int PAIR_DEPTH = 256;
  localparam real HOST_PERIOD = 20.0;
  localparam real SPI_HALF = 50.0;
  localparam real SPI_CSN_HIGH = 100.0;
  localparam real RESET_MIN = 100.0;
  localparam logic [12:0] PROBE_POSITION = 13'd3000;

  localparam logic [6:0] ADDR_CTRL = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_MEAS_NOISE = 7'h05;
  localparam logic [6:0] ADDR_GATE = 7'h08;
  localparam logic [6:0] ADDR_CONT_LIMIT = 7'h09;
  localparam logic [6:0] ADDR_RX_CFG_HI = 7'h0E;
  localparam logic [6:0] ADDR_RX_CTRL = 7'h0F;
  localparam logic [6:0] ADDR_RX_STATUS = 7'h10;
  localparam logic [6:0] ADDR_PROFILES_LO = 7'h11;
  localparam logic [6:0] ADDR_PROFILES_HI = 7'h12;
  localparam logic [6:0] ADDR_DROP_COLS_LO = 7'h13;
  localparam logic [6:0] ADDR_DROP_COLS_HI = 7'h14;
  localparam logic [6:0] ADDR_DROP_PROFILES = 7'h15;
  localparam logic [6:0] ADDR_FIFO_PEAK = 7'h16;

  localparam logic [7:0] CTRL_ENABLE = 8'h01;
  localparam logic [7:0] CTRL_CORE_RESET = 8'h02;
  localparam logic [7:0] CTRL_HOST_RESET = 8'h04;

  localparam int STATUS_OVERFLOW = 0;
  localparam int STATUS_ABORTED = 1;
  localparam int STATUS_DROPPED = 2;
  localparam int STATUS_SHORT = 3;
  localparam int STATUS_OVERLONG = 4;
  localparam int STATUS_RX_ERROR = 5;
  localparam int STATUS_TRIGGER = 6;
  localparam int STATUS_DONE = 7;

  typedef logic [67:0] line_queue_t [$];
  typedef logic [16:0] word_queue_t [$];

  typedef struct {
    logic [16:0] word;
    realtime read_time;
    bit second;
  } host_word_t;

  // pins
  logic clk_core = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic trigger = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_driven = 1'b0;
  logic [3:0] scan_drive = 4'h0;
  wire spi_miso;
  wire irq;
  wire [15:0] host_data;
  wire host_frame;
  wire host_valid;
  wire host_fclk;
  wire [8:0] rx_lvds_p = 9'h000;
  wire [8:0] rx_lvds_n = 9'h000;

  // host_data[3:0] are scan inputs in test mode and released otherwise
  assign host_data[3:0] = scan_driven ? scan_drive : 4'bzzzz;

  fogbank dut (
    .clk_core(clk_core),
    .host_clk(host_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_sclk(spi_sclk),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .trigger(trigger),
    .irq(irq),
    .host_data(host_data),
    .host_frame(host_frame),
    .host_valid(host_valid),
    .host_fclk(host_fclk),
    .rx_lvds_p(rx_lvds_p),
    .rx_lvds_n(rx_lvds_n)
  );

  string test_name = "";
  int errors = 0;
  int seed = 1;
  bit clocks_ready = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 80)
      $display("BENCH FAIL %t %s", $realtime, message);
  endfunction

  function automatic int gcd(int a, int b);
    int rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // clocks
  // every edge sits on a picosecond grid. The core period is kept a multiple of the grid
  // step so that core, host and bench-driven edges fall on different residues and never
  // meet in one time step.
  int core_period_ps = 9765;
  int core_low_ps = 4882;
  int grid_ps = 5;
  int host_residue = 1;
  int free_residue = 3;
  realtime core_period = 9.765;
  bit host_running = 1'b1;
  bit core_running = 1'b1;

  initial begin : clock_setup
    real period_ns;
    int rise_residue;
    int host_start_ps;

    period_ns = 9.765625;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = $rtoi(period_ns * 1000.0);
    while (gcd(core_period_ps, 10000) < 5)
      core_period_ps--;
    grid_ps = gcd(core_period_ps, 10000);
    core_low_ps = core_period_ps / 2;
    rise_residue = core_low_ps % grid_ps;
    host_residue = (rise_residue == 1) ? 2 : 1;
    free_residue = 1;
    while (free_residue == rise_residue || free_residue == host_residue)
      free_residue++;
    host_start_ps = 1300 + ((host_residue - 1300 % grid_ps) % grid_ps + grid_ps) % grid_ps;
    core_period = core_period_ps / 1000.0;
    clocks_ready = 1'b1;

    fork
      forever begin
        #(core_low_ps / 1000.0);
        clk_core = core_running;
        #((core_period_ps - core_low_ps) / 1000.0);
        clk_core = 1'b0;
      end
      begin
        #(host_start_ps / 1000.0);
        forever begin
          host_clk = host_running ? ~host_clk : 1'b0;
          #(HOST_PERIOD / 2.0);
        end
      end
    join_none
  end

  task automatic align_free();
    longint now_ps;
    int wait_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    wait_ps = int'(((free_residue - now_ps % grid_ps) % grid_ps + grid_ps) % grid_ps);
    if (wait_ps != 0)
      #(wait_ps / 1000.0);
  endtask

  longint core_edge = 0;
  realtime edge_time [256];

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    edge_time[core_edge[7:0]] = $realtime;
  end

  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // framing reference
  // this mirrors the framing rules so that the bench knows which columns and starts the
  // design takes, for the latency and throughput figures and the expected STATUS bits.
  localparam int FRAME_RESET = 0;
  localparam int FRAME_HOLD = 1;
  localparam int FRAME_RUN = 2;

  int frame_mode = FRAME_RESET;
  bit frame_strict = 1'b0;
  bit counts_exact = 1'b1;
  bit frame_open = 1'b0;
  bit frame_accepting = 1'b0;
  bit frame_has_last = 1'b0;
  bit frame_full_end = 1'b0;
  longint frame_last_accept = 0;
  int frame_index = 0;
  int frame_profiles = 0;
  int frame_dropped_columns = 0;
  int frame_dropped_profiles = 0;
  longint frame_accepted_columns = 0;
  longint frame_starts [$];
  logic [7:0] frame_status = 8'h00;

  function automatic void framer_reset();
    frame_open = 1'b0;
    frame_accepting = 1'b0;
    frame_has_last = 1'b0;
    frame_full_end = 1'b0;
    frame_index = 0;
    frame_profiles = 0;
    frame_dropped_columns = 0;
    frame_dropped_profiles = 0;
    frame_starts.delete();
    frame_status = 8'h00;
    counts_exact = 1'b1;
  endfunction

  function automatic void frame_end(bit short_end, bit aborted);
    frame_open = 1'b0;
    frame_accepting = 1'b0;
    frame_status[STATUS_DONE] = 1'b1;
    if (short_end)
      frame_status[STATUS_SHORT] = 1'b1;
    if (aborted)
      frame_status[STATUS_ABORTED] = 1'b1;
  endfunction

  function automatic void framer_step(longint cycle, logic [67:0] line);
    bit locked;
    bit valid;
    bit sop;
    bit error;
    bit taken;
    locked = line[67];
    valid = line[66];
    sop = line[65];
    error = line[64];
    taken = 1'b0;
    if (frame_mode == FRAME_RESET) begin
      frame_open = 1'b0;
      frame_accepting = 1'b0;
      return;
    end

    if (frame_open && !locked)
      frame_end(1'b0, 1'b1);

    // during the sweep or while disabled a start is ignored and its columns are dropped
    if (valid) begin
      if (sop && frame_mode != FRAME_RUN) begin
        frame_full_end = 1'b0;
        frame_accepting = 1'b0;
      end else if (sop) begin
        frame_full_end = 1'b0;
        if (locked && !frame_open && (!frame_has_last || cycle - frame_last_accept >= 32)) begin
          frame_open = 1'b1;
          frame_accepting = 1'b1;
          frame_index = 0;
          frame_profiles++;
          frame_starts.push_back(cycle);
        end else begin
          frame_accepting = 1'b0;
          if (frame_dropped_profiles < 255)
            frame_dropped_profiles++;
          frame_status[STATUS_DROPPED] = 1'b1;
        end
      end
      if (frame_mode == FRAME_RUN && frame_open && frame_accepting && locked) begin
        taken = 1'b1;
        frame_index++;
        frame_last_accept = cycle;
        frame_has_last = 1'b1;
        frame_accepted_columns++;
        if (error)
          frame_status[STATUS_RX_ERROR] = 1'b1;
        if (frame_index == COLUMNS) begin
          frame_end(1'b0, 1'b0);
          frame_full_end = 1'b1;
        end
      end else begin
        if (frame_dropped_columns < 65535)
          frame_dropped_columns++;
        if (frame_full_end && locked && !sop)
          frame_status[STATUS_OVERLONG] = 1'b1;
      end
    end

    if (frame_open && !taken && cycle - frame_last_accept >= 16)
      frame_end(1'b1, 1'b0);
  endfunction

  // receiver drive
  // a line set at the falling edge is registered by the receiver model at the next rising
  // edge, so it is at the receiver pins from core edge core_edge + 1 on.
  logic [67:0] receiver_queue [$];
  logic idle_locked = 1'b1;
  int ignored_starts = 0;

  always @(negedge clk_core) begin
    logic [67:0] line;
    if (receiver_queue.size() > 0) begin
      line = receiver_queue.pop_front();
      idle_locked = line[67];
    end else begin
      line = {idle_locked, 67'h0};
    end
    if (frame_mode != FRAME_RUN && line[66] && line[65])
      ignored_starts++;
    slink_rx_pkg::next_locked = line[67];
    slink_rx_pkg::next_valid = line[66];
    slink_rx_pkg::next_sop = line[65];
    slink_rx_pkg::next_error = line[64];
    slink_rx_pkg::next_data = line[63:0];
    framer_step(core_edge + 1, line);
  end

  task automatic queue_lines(const ref line_queue_t lines);
    foreach (lines[i])
      receiver_queue.push_back(lines[i]);
  endtask

  task automatic wait_lines_sent();
    while (receiver_queue.size() > 0)
      @(posedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic stream(const ref line_queue_t lines);
    queue_lines(lines);
    wait_lines_sent();
  endtask

  // host port capture
  // edge-aligned DDR, so each half cycle is sampled in its middle
  host_word_t host_words [$];
  realtime fclk_rise_time = 0.0;
  bit valid_forbidden = 1'b0;
  string forbidden_reason = "";
  int latency_max = -1;
  int latency_count = 0;
  longint points_received = 0;

  function automatic longint last_edge_before(realtime limit);
    for (longint number = core_edge; number > core_edge - 250 && number > 0; number--)
      if (edge_time[number[7:0]] < limit)
        return number;
    return -1;
  endfunction

  // the write edge of a first point is not visible, so the latest edge from which the word
  // could still reach the pads at its read edge is used. A word read behind a backlog would
  // overstate it, so only first points read at their first chance are counted.
  // A first point read soon after host_clk restarts may have been written long before, while
  // the clock was stopped, so it gives no bound on the latency.
  realtime host_restart_time = -1.0e9;
  always @(posedge host_running)
    host_restart_time = $realtime;

  function automatic void measure_latency(realtime read_time);
    realtime limit;
    longint write_edge;
    longint start;
    bit drained;
    int latency;
    limit = read_time - 2.0 * HOST_PERIOD;
    drained = host_words.size() == 0 || host_words[host_words.size() - 1].read_time < limit + 0.001;
    write_edge = last_edge_before(limit);
    while (frame_starts.size() > 1 && frame_starts[1] < write_edge && write_edge - frame_starts[0] > 30)
      void'(frame_starts.pop_front());
    if (frame_starts.size() == 0 || write_edge < 0 || frame_starts[0] >= write_edge) begin
      if (frame_strict)
        fail("first point of a profile arrived without an accepted profile start");
      return;
    end
    start = frame_starts.pop_front();
    if (!drained || limit < host_restart_time + 2.0 * HOST_PERIOD)
      return;
    latency = int'(write_edge - start);
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
  endfunction

  function automatic void take_word(logic [16:0] word, realtime read_time, bit second);
    host_word_t entry;
    if (valid_forbidden)
      fail($sformatf("host word %05h received while %s", word, forbidden_reason));
    if (word[16])
      measure_latency(read_time);
    if (word[15:13] != 3'b111)
      points_received++;
    entry.word = word;
    entry.read_time = read_time;
    entry.second = second;
    host_words.push_back(entry);
  endfunction

  int empty_slot_errors = 0;
  bit capture_enabled = 1'b0;

  function automatic void sample_slot(realtime rise, bit second);
    if (!capture_enabled)
      return;
    if (host_valid === 1'b1)
      take_word({host_frame, host_data}, rise, second);
    else if (host_valid !== 1'b0 || host_frame !== 1'b0 || host_data !== 16'h0000) begin
      empty_slot_errors++;
      if (empty_slot_errors <= 5)
        fail($sformatf("empty slot with host_valid %b, host_frame %b, host_data %04h", host_valid, host_frame, host_data));
    end
  endfunction

  int fclk_rises = 0;

  always @(posedge host_fclk) begin
    realtime rise;
    fclk_rises++;
    rise = $realtime;
    fclk_rise_time = rise;
    #(HOST_PERIOD / 4.0);
    sample_slot(rise, 1'b0);
  end

  always @(negedge host_fclk) begin
    realtime rise;
    rise = fclk_rise_time;
    #(HOST_PERIOD / 4.0);
    sample_slot(rise, 1'b1);
  end

  always @(posedge host_valid)
    if (valid_forbidden && capture_enabled)
      fail($sformatf("host_valid rose while %s", forbidden_reason));

  task automatic forbid_valid(string reason);
    forbidden_reason = reason;
    valid_forbidden = 1'b1;
    if (host_valid === 1'b1)
      fail($sformatf("host_valid high while %s", reason));
  endtask

  task automatic allow_valid();
    valid_forbidden = 1'b0;
  endtask

  // host pad changes
  // Outside test mode the data pads and qualifiers change only in a time step in which host_clk
  // toggles, apart from the asynchronous clear by rst_n and the switch out of test mode. Each
  // change is judged 1 ps later, when every process of its time step has run.
  longint host_toggle_ps = -1;
  bit host_toggle_rising = 1'b0;
  longint mode_change_ps = -1;
  longint pad_change_ps = -1;
  int pad_change_errors = 0;

  // $realtime is copied before the product, in which the simulator takes it in whole nanoseconds
  function automatic longint time_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge host_clk or negedge host_clk) begin
    host_toggle_ps = time_ps();
    host_toggle_rising = host_clk;
  end

  always @(posedge test_mode or negedge test_mode or posedge scan_driven or negedge scan_driven)
    mode_change_ps = time_ps();

  task automatic judge_pad_change(longint change_ps);
    string edge_name;
    #0.001;
    if (change_ps == host_toggle_ps || change_ps == mode_change_ps)
      return;
    edge_name = "falling";
    if (host_toggle_rising)
      edge_name = "rising";
    pad_change_errors++;
    if (pad_change_errors <= 10)
      fail($sformatf("host pads changed to valid %b frame %b data %04h %0.3f ns after the %s host_clk edge",
                     host_valid, host_frame, host_data, (change_ps - host_toggle_ps) / 1000.0, edge_name));
  endtask

  always @(host_data or host_frame or host_valid)
    if (test_mode === 1'b0 && rst_n === 1'b1 && time_ps() != pad_change_ps) begin
      pad_change_ps = time_ps();
      fork
        judge_pad_change(pad_change_ps);
      join_none
    end

  task automatic wait_words(int total, int timeout_cycles);
    for (int i = 0; i < timeout_cycles && host_words.size() < total; i++)
      @(posedge clk_core);
  endtask

  // wait until the port has been quiet for a while
  task automatic wait_quiet(int quiet_cycles, int timeout_cycles);
    int last_size;
    int quiet;
    last_size = host_words.size();
    quiet = 0;
    for (int i = 0; i < timeout_cycles && quiet < quiet_cycles; i++) begin
      @(posedge clk_core);
      if (host_words.size() != last_size) begin
        last_size = host_words.size();
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  function automatic int compare_words(string label, int mark, const ref word_queue_t expected);
    int received;
    int mismatches;
    received = host_words.size() - mark;
    mismatches = 0;
    for (int i = 0; i < expected.size() && i < received; i++)
      if (host_words[mark + i].word !== expected[i]) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("%s word %0d expected %05h got %05h", label, i, expected[i], host_words[mark + i].word));
      end
    if (mismatches > 10)
      fail($sformatf("%s %0d mismatching words in all", label, mismatches));
    if (received != expected.size()) begin
      fail($sformatf("%s received %0d words, expected %0d", label, received, expected.size()));
      mismatches++;
    end
    return mismatches;
  endfunction

  // received words from mark to stop must open the expected list
  function automatic int compare_prefix(string label, int mark, int stop, const ref word_queue_t expected);
    int mismatches;
    mismatches = 0;
    if (stop - mark > expected.size()) begin
      fail($sformatf("%s received %0d words, at most %0d expected", label, stop - mark, expected.size()));
      mismatches++;
    end
    for (int i = 0; i < stop - mark && i < expected.size(); i++)
      if (host_words[mark + i].word !== expected[i]) begin
        mismatches++;
        if (mismatches <= 10)
          fail($sformatf("%s word %0d expected %05h got %05h", label, i, expected[i], host_words[mark + i].word));
      end
    return mismatches;
  endfunction

  // spi master, mode 0
  bit spi_busy = 1'b0;

  task automatic spi_transfer(input logic [63:0] out_bits, input int count, output logic [63:0] in_bits,
                              input bit early_release = 1'b0);
    while (spi_busy)
      #(SPI_HALF);
    spi_busy = 1'b1;
    align_free();
    if (spi_miso !== 1'b0)
      fail("spi_miso not 0 while spi_csn is high");
    in_bits = '0;
    spi_csn = 1'b0;
    for (int i = 0; i < count; i++) begin
      spi_mosi = out_bits[count - 1 - i];
      #(SPI_HALF);
      in_bits = {in_bits[62:0], spi_miso};
      spi_sclk = 1'b1;
      if (early_release && i == count - 1) begin
        #10;
        spi_csn = 1'b1;
        #(SPI_HALF - 10.0);
        spi_sclk = 1'b0;
      end else begin
        #(SPI_HALF);
        spi_sclk = 1'b0;
      end
    end
    spi_mosi = 1'b0;
    if (!early_release) begin
      #(SPI_HALF);
      spi_csn = 1'b1;
    end
    #(SPI_CSN_HIGH);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [7:0] data, input bit early_release = 1'b0);
    logic [63:0] in_bits;
    spi_transfer({48'h0, 1'b1, address, data}, 16, in_bits, early_release);
    if (in_bits[15:0] !== 16'h0000)
      fail($sformatf("spi_miso not 0 during a write to %02h (%04h)", address, in_bits[15:0]));
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [7:0] data);
    logic [63:0] in_bits;
    spi_transfer({40'h0, 1'b0, address, 16'h0}, 24, in_bits);
    if (in_bits[23:8] !== 16'h0000)
      fail($sformatf("spi_miso not 0 during the command and dummy bytes of a read of %02h (%04h)", address, in_bits[23:8]));
    data = in_bits[7:0];
  endtask

  // register map
  function automatic logic [7:0] register_reset(logic [6:0] address);
    case (address)
      7'h00: return 8'hFB;
      7'h01: return 8'h01;
      7'h05: return 8'h10;
      7'h06: return 8'h04;
      7'h07: return 8'h01;
      7'h08: return 8'h90;
      7'h09: return 8'h20;
      7'h0A: return 8'h40;
      7'h0B: return 8'h40;
      7'h0C: return 8'h04;
      default: return 8'h00;
    endcase
  endfunction

  // writable bits of the RW registers, zero elsewhere
  function automatic logic [7:0] register_mask(logic [6:0] address);
    case (address)
      7'h02: return 8'h07;
      7'h04, 7'h05, 7'h06, 7'h07, 7'h08, 7'h09, 7'h0A, 7'h0B, 7'h0D: return 8'hFF;
      7'h0C: return 8'h07;
      7'h0E: return 8'h0F;
      7'h0F: return 8'h07;
      default: return 8'h00;
    endcase
  endfunction

  function automatic bit register_mapped(logic [6:0] address);
    return address <= ADDR_FIFO_PEAK;
  endfunction

  logic [7:0] shadow [128];

  function automatic void shadow_reset();
    for (int a = 0; a < 128; a++)
      shadow[a] = register_reset(7'(a));
  endfunction

  task automatic write_register(logic [6:0] address, logic [7:0] data, bit early_release = 1'b0);
    spi_write(address, data, early_release);
    if (register_mask(address) != 8'h00)
      shadow[address] = data & register_mask(address);
  endtask

  task automatic expect_register(logic [6:0] address, logic [7:0] expected, string label,
                                 logic [7:0] care = 8'hFF);
    logic [7:0] value;
    spi_read(address, value);
    if ((value & care) !== (expected & care))
      fail($sformatf("%s: register %02h read %02h, expected %02h (bits %02h)", label, address, value, expected, care));
  endtask

  // configuration and RW registers against the shadow
  task automatic expect_configuration(string label);
    for (int a = 2; a <= 15; a++)
      if (a != 3)
        expect_register(7'(a), shadow[a], label);
  endtask

  task automatic wait_sweep_done(string label);
    logic [7:0] value;
    for (int i = 0; i < 40; i++) begin
      spi_read(ADDR_RX_STATUS, value);
      if (!value[1])
        return;
    end
    fail($sformatf("%s: RX_STATUS.sweep busy never cleared", label));
  endtask

  // state the bench keeps about the design
  bit column_active [COLUMNS];
  int profile_sequence = 0;
  bit restart_pending = 1'b1;
  bit trigger_pending = 1'b0;

  // after rst_n or CTRL.core_reset
  function automatic void datapath_reset_state();
    foreach (column_active[i])
      column_active[i] = 1'b0;
    profile_sequence = 0;
    restart_pending = 1'b1;
    trigger_pending = 1'b0;
    framer_reset();
    frame_mode = FRAME_RESET;
  endfunction

  task automatic chip_reset(realtime width);
    align_free();
    rst_n = 1'b0;
    datapath_reset_state();
    shadow_reset();
    #(width);
    rst_n = 1'b1;
  endtask

  // enable after a reset and wait for the sweep
  task automatic start_datapath(string label);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    idle_cycles(900);
    wait_sweep_done(label);
    frame_mode = FRAME_RUN;
  endtask

  task automatic pulse_trigger();
    align_free();
    trigger = 1'b1;
    #50;
    trigger = 1'b0;
    trigger_pending = 1'b1;
  endtask

  // probe profiles
  // every column of a probe holds one candidate at PROBE_POSITION. With zero innovation the
  // outcome does not depend on the configuration, so a column spawns if its track is
  // inactive and updates at the same position otherwise.
  function automatic void probe_lines(int count, ref line_queue_t lines, input int error_column = -1);
    for (int i = 0; i < count; i++)
      lines.push_back({1'b1, 1'b1, i == 0, i == error_column, 48'h0, 3'd7, PROBE_POSITION});
  endfunction

  function automatic logic [16:0] trailer_flags(bit short_end, bit aborted, bit error);
    logic [11:0] flags;
    flags = {7'(profile_sequence), restart_pending, trigger_pending, error, aborted, short_end};
    return {1'b0, 3'b111, 1'b0, flags};
  endfunction

  // expected words of a probe, which also advance the bench's view of the design
  function automatic void probe_words(int count, ref word_queue_t words, input bit delivered = 1'b1,
                                      input int error_column = -1);
    for (int i = 0; i < count; i++) begin
      words.push_back({i == 0, column_active[i] ? 3'd1 : 3'd2, PROBE_POSITION});
      column_active[i] = 1'b1;
    end
    words.push_back(trailer_flags(count < COLUMNS, 1'b0, error_column >= 0 && error_column < count));
    words.push_back({1'b0, 3'b111, 1'b1, 12'(count)});
    profile_sequence++;
    trigger_pending = 1'b0;
    if (delivered)
      restart_pending = 1'b0;
  endfunction

  task automatic run_probe(int count, string label, int error_column = -1);
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    idle_cycles(40);
    mark = host_words.size();
    probe_lines(count, lines, error_column);
    probe_words(count, expected, 1'b1, error_column);
    stream(lines);
    wait_words(mark + expected.size(), 400);
    wait_quiet(40, 400);
    void'(compare_words(label, mark, expected));
  endtask

  // case files
  logic [71:0] stim_memory [STIM_DEPTH];
  logic [23:0] expected_memory [STIM_DEPTH];
  logic [8:0] pair_memory [PAIR_DEPTH];
  line_queue_t case_stim;
  word_queue_t case_expected;
  logic [15:0] case_cfg [$];
  logic [15:0] case_counts [$];

  task automatic load_pairs(string path, ref logic [15:0] pairs [$]);
    pairs.delete();
    foreach (pair_memory[i])
      pair_memory[i] = 9'h1FF;
    $readmemh(path, pair_memory);
    for (int i = 0; i + 1 < PAIR_DEPTH && !pair_memory[i][8]; i += 2)
      pairs.push_back({pair_memory[i][7:0], pair_memory[i + 1][7:0]});
  endtask

  task automatic load_case(string name, output bit found);
    string base;
    base = {"tests/cases/", name};
    case_stim.delete();
    case_expected.delete();
    foreach (stim_memory[i])
      stim_memory[i] = {1'b1, 71'h0};
    foreach (expected_memory[i])
      expected_memory[i] = 24'hFFFFFF;
    $readmemh({base, ".stim"}, stim_memory);
    $readmemh({base, ".exp"}, expected_memory);
    for (int i = 0; i < STIM_DEPTH && !stim_memory[i][71]; i++)
      case_stim.push_back(stim_memory[i][67:0]);
    for (int i = 0; i < STIM_DEPTH && !expected_memory[i][23]; i++)
      case_expected.push_back(expected_memory[i][16:0]);
    load_pairs({base, ".cfg"}, case_cfg);
    load_pairs({base, ".cnt"}, case_counts);
    found = case_stim.size() > 0 && case_expected.size() > 0 && case_cfg.size() > 0 && case_counts.size() > 0;
    if (!found)
      fail($sformatf("case %s: missing or empty files (stim %0d, exp %0d, cfg %0d, cnt %0d lines)",
                     name, case_stim.size(), case_expected.size(), case_cfg.size(), case_counts.size()));
    else
      $display("case %s: %0d cycles, %0d words, %0d writes", name, case_stim.size(), case_expected.size(), case_cfg.size());
  endtask

  task automatic write_case_configuration();
    foreach (case_cfg[i])
      write_register(case_cfg[i][14:8], case_cfg[i][7:0]);
    frame_mode = shadow[ADDR_CTRL][0] ? FRAME_RUN : FRAME_HOLD;
  endtask

  task automatic check_case_counters(string name);
    logic [15:0] model_profiles;
    logic [15:0] model_columns;
    logic [7:0] model_dropped;
    foreach (case_counts[i]) begin
      expect_register(case_counts[i][14:8], case_counts[i][7:0], {name, " counters"});
      case (case_counts[i][14:8])
        ADDR_PROFILES_LO: model_profiles[7:0] = case_counts[i][7:0];
        ADDR_PROFILES_HI: model_profiles[15:8] = case_counts[i][7:0];
        ADDR_DROP_COLS_LO: model_columns[7:0] = case_counts[i][7:0];
        ADDR_DROP_COLS_HI: model_columns[15:8] = case_counts[i][7:0];
        ADDR_DROP_PROFILES: model_dropped = case_counts[i][7:0];
        default: ;
      endcase
    end

    // the bench's own framing reference must agree with the model
    if (model_profiles != 16'(frame_profiles) || model_columns != 16'(frame_dropped_columns)
        || model_dropped != 8'(frame_dropped_profiles))
      fail($sformatf("%s: bench framing reference counts %0d/%0d/%0d, model %0d/%0d/%0d", name,
                     frame_profiles, frame_dropped_columns, frame_dropped_profiles,
                     model_profiles, model_columns, model_dropped));
  endtask

  // a case starts from a reset
  task automatic run_case(string name, output int mark, output bit found);
    load_case(name, found);
    mark = host_words.size();
    if (!found)
      return;
    idle_cycles(900);
    wait_sweep_done(name);
    write_case_configuration();
    frame_strict = 1'b1;
    frame_accepted_columns = 0;
    points_received = 0;
    mark = host_words.size();
    stream(case_stim);
    wait_words(mark + case_expected.size(), 2000);
    wait_quiet(100, 2000);
    frame_strict = 1'b0;
    void'(compare_words(name, mark, case_expected));
    check_case_counters(name);
  endtask

  // random state
  function automatic logic [67:0] random_line(bit sop);
    logic [63:0] data;
    for (int k = 0; k < 4; k++)
      data[16 * k +: 16] = {3'($urandom_range(0, 7)), 13'($urandom_range(0, 8191))};
    return {1'b1, 1'b1, sop, $urandom_range(0, 40) == 0, data};
  endfunction

  // every line valid, so that a column is at the pins in every cycle
  function automatic void random_traffic(int count, ref line_queue_t lines);
    int next_sop;
    next_sop = $urandom_range(0, 60);
    for (int i = 0; i < count; i++) begin
      lines.push_back(random_line(i == next_sop));
      if (i == next_sop)
        next_sop = i + $urandom_range(40, 400);
    end
  endfunction

  task automatic randomize_configuration();
    for (int a = 4; a <= 14; a++)
      write_register(7'(a), 8'($urandom_range(0, 255)));
  endtask

  // figures
  task automatic print_latency();
    if (latency_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    else
      fail("no first point was measured for the latency figure");
  endtask

  // workload
  task automatic test_workload();
    int mark;
    bit found;
    logic [7:0] peak;
    logic [7:0] status;
    real per_cycle;
    run_case("workload", mark, found);
    if (!found)
      return;

    per_cycle = frame_accepted_columns == 0 ? 0.0 : real'(points_received) / real'(frame_accepted_columns);
    if (frame_accepted_columns == 0 || points_received != frame_accepted_columns)
      fail($sformatf("workload: %0d points received for %0d accepted columns", points_received, frame_accepted_columns));
    spi_read(ADDR_FIFO_PEAK, peak);
    spi_read(ADDR_STATUS, status);
    $display("FIGURE cycles %0d", case_stim.size());
    $display("FIGURE columns_per_cycle %0.4f", per_cycle);
    $display("FIGURE fifo_peak %0d", peak);
    print_latency();

    // the specification derives a worst backlog of 61 entries
    $display("CASE R10 FIFO peak %0d of 64, STATUS %02h", peak, status);
    if (peak > 61 || peak == 0)
      fail($sformatf("R10: FIFO_PEAK %0d, expected 1 to 61", peak));
    if (status[STATUS_OVERFLOW])
      fail("R10: STATUS.fifo_overflow set by the workload");
    if (status !== frame_status)
      fail($sformatf("workload: STATUS %02h, expected %02h", status, frame_status));
  endtask

  // STATUS against the expected bits, then irq for each bit alone and the clear of each bit
  task automatic check_status_and_irq(string label, logic [7:0] expected, logic [7:0] care = 8'hFF);
    logic [7:0] status;
    logic [7:0] remaining;
    spi_read(ADDR_STATUS, status);
    if ((status & care) !== (expected & care))
      fail($sformatf("%s: STATUS %02h, expected %02h (bits %02h)", label, status, expected, care));

    write_register(ADDR_IRQ_ENABLE, 8'h00);
    idle_cycles(8);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high with IRQ_ENABLE 00", label));
    for (int b = 0; b < 8; b++) begin
      write_register(ADDR_IRQ_ENABLE, 8'(1 << b));
      idle_cycles(8);
      if (irq !== status[b])
        fail($sformatf("%s: irq %b with IRQ_ENABLE %02h and STATUS %02h", label, irq, 8'(1 << b), status));
    end

    remaining = status;
    for (int b = 0; b < 8; b++)
      if (status[b]) begin
        write_register(ADDR_IRQ_ENABLE, 8'(1 << b));
        write_register(ADDR_STATUS, 8'(1 << b));
        remaining[b] = 1'b0;
        idle_cycles(8);
        if (irq !== 1'b0)
          fail($sformatf("%s: irq still high after clearing STATUS bit %0d", label, b));
        expect_register(ADDR_STATUS, remaining, {label, ": STATUS after write-one-to-clear"});
      end
    write_register(ADDR_IRQ_ENABLE, 8'h00);
  endtask

  // framing
  task automatic test_framing();
    int mark;
    bit found;
    run_case("framing", mark, found);
    if (!found)
      return;
    print_latency();
    $display("CASE framing: STATUS %02h expected from the framing rules, irq per bit", frame_status);
    check_status_and_irq("framing", frame_status);

    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_CORE_RESET);
    datapath_reset_state();
    write_register(ADDR_CTRL, CTRL_ENABLE);
    idle_cycles(900);
    wait_sweep_done("framing");
    frame_mode = FRAME_RUN;
    locked_low_start();
    aborted_and_short_together();
    enable_cleared_mid_profile();

    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_CORE_RESET);
    datapath_reset_state();
    write_register(ADDR_CTRL, CTRL_ENABLE);
    idle_cycles(900);
    wait_sweep_done("framing");
    frame_mode = FRAME_RUN;
    continuity_across_gap();
    check_counters("framing, added cases");
  endtask

  function automatic logic [67:0] single_column(bit first, logic [12:0] position);
    return {1'b1, 1'b1, first, 1'b0, 48'h0, 3'd6, position};
  endfunction

  // The continuity check compares with the previous accepted column, so cycles without
  // rx_valid inside a profile must not clear it. The second profile runs with a tighter
  // limit, so the step of 30 at column 5 fails there and the track coasts.
  task automatic continuity_across_gap();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    $display("CASE framing: continuity check across cycles without rx_valid");
    for (int pass = 0; pass < 2; pass++) begin
      lines.delete();
      expected.delete();
      for (int i = 0; i < 10; i++) begin
        lines.push_back(single_column(i == 0, i < 5 ? 13'd3000 : 13'd3030));
        if (i == 4 && pass == 1)
          for (int gap = 0; gap < 3; gap++)
            lines.push_back({1'b1, 67'h0});
        if (pass == 0)
          expected.push_back({i == 0, 3'd2, i < 5 ? 13'd3000 : 13'd3030});
        else if (i == 5)
          expected.push_back({1'b0, 3'd4, 13'd3030});
        else
          expected.push_back({i == 0, 3'd1, i < 5 ? 13'd3000 : 13'd3030});
      end
      expected.push_back(trailer_flags(1'b1, 1'b0, 1'b0));
      expected.push_back({1'b0, 3'b111, 1'b1, 12'd10});
      profile_sequence++;
      restart_pending = 1'b0;
      if (pass == 1)
        write_register(ADDR_CONT_LIMIT, 8'd20);
      idle_cycles(40);
      mark = host_words.size();
      stream(lines);
      wait_quiet(60, 300);
      void'(compare_words($sformatf("continuity across a gap, profile %0d", pass), mark, expected));
    end
    write_register(ADDR_CONT_LIMIT, 8'h20);
  endtask

  task automatic locked_low_start();
    line_queue_t lines;
    int mark;
    $display("CASE framing: start with rx_locked low is a dropped profile");
    run_probe(8, "probe before the locked-low start");
    write_register(ADDR_STATUS, 8'hFF);
    frame_status = 8'h00;
    idle_cycles(40);
    mark = host_words.size();
    lines.push_back({1'b0, 1'b1, 1'b1, 1'b0, 48'h0, 3'd7, PROBE_POSITION});
    for (int i = 1; i < 12; i++)
      lines.push_back({1'b1, 1'b1, 1'b0, 1'b0, 48'h0, 3'd7, PROBE_POSITION});
    stream(lines);
    wait_quiet(60, 200);
    if (host_words.size() != mark)
      fail($sformatf("%0d host words from a profile started with rx_locked low", host_words.size() - mark));
    expect_register(ADDR_STATUS, frame_status, "STATUS after a start with rx_locked low");
    check_counters("start with rx_locked low");
    write_register(ADDR_STATUS, 8'hFF);
    frame_status = 8'h00;
  endtask

  // rx_locked falls in the 16th cycle after the last accepted column
  task automatic aborted_and_short_together();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    $display("CASE framing: aborted and short ends in the same cycle");
    idle_cycles(40);
    mark = host_words.size();
    probe_lines(20, lines);
    for (int i = 0; i < 15; i++)
      lines.push_back({1'b1, 67'h0});
    for (int i = 0; i < 4; i++)
      lines.push_back({1'b0, 67'h0});
    lines.push_back({1'b1, 67'h0});
    for (int i = 0; i < 20; i++) begin
      expected.push_back({i == 0, column_active[i] ? 3'd1 : 3'd2, PROBE_POSITION});
      column_active[i] = 1'b1;
    end
    expected.push_back(trailer_flags(1'b0, 1'b1, 1'b0));
    expected.push_back({1'b0, 3'b111, 1'b1, 12'd20});
    profile_sequence++;
    restart_pending = 1'b0;
    stream(lines);
    wait_quiet(60, 300);
    void'(compare_words("profile ended by lock loss in its timeout cycle", mark, expected));
    expect_register(ADDR_STATUS, frame_status, "STATUS after the aborted end");
    write_register(ADDR_STATUS, 8'hFF);
    frame_status = 8'h00;
  endtask

  // the open profile ends short with the columns accepted before the write took effect
  task automatic enable_cleared_mid_profile();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    int received;
    int count;
    $display("CASE framing: CTRL.enable cleared during a profile");
    idle_cycles(40);
    mark = host_words.size();
    probe_lines(600, lines);
    queue_lines(lines);
    idle_cycles(100);
    write_register(ADDR_CTRL, 8'h00);
    frame_mode = FRAME_HOLD;
    wait_lines_sent();
    wait_quiet(60, 400);
    received = host_words.size() - mark;
    count = received - 2;
    if (count < 100 || count >= 600) begin
      fail($sformatf("enable cleared mid-profile: %0d words received", received));
    end else begin
      probe_words(count, expected);
      void'(compare_words("profile cut by CTRL.enable", mark, expected));
    end
    counts_exact = 1'b0;
    write_register(ADDR_CTRL, CTRL_ENABLE);
    frame_mode = FRAME_RUN;
    run_probe(64, "profile after CTRL.enable is set again");
  endtask

  // spi
  task automatic test_spi();
    logic [7:0] value;
    logic [63:0] in_bits;
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    logic [7:0] status;

    $display("CASE spi: write in the first transfer after rst_n");
    write_register(ADDR_MEAS_NOISE, 8'h5A);
    expect_register(ADDR_MEAS_NOISE, 8'h5A, "write in the first transfer after rst_n");

    $display("CASE spi: reset values");
    for (int a = 0; a <= ADDR_FIFO_PEAK; a++)
      if (a != ADDR_MEAS_NOISE && a != ADDR_RX_STATUS)
        expect_register(7'(a), register_reset(7'(a)), "reset value");
    expect_register(ADDR_RX_STATUS, 8'h01, "RX_STATUS.rx_locked after reset", 8'h01);

    $display("CASE spi: RW registers");
    for (int a = ADDR_IRQ_ENABLE; a <= ADDR_RX_CTRL; a++) begin
      logic [7:0] patterns [4] = '{8'hFF, 8'h00, 8'hA5, 8'h5A};
      foreach (patterns[p]) begin
        write_register(7'(a), patterns[p]);
        expect_register(7'(a), patterns[p] & register_mask(7'(a)), "RW read back");
      end
    end
    foreach (shadow[a])
      if (a >= ADDR_IRQ_ENABLE && a <= ADDR_RX_CTRL)
        write_register(7'(a), 8'(a * 8'h1D + 8'h07));
    expect_configuration("distinct values in every RW register");
    check_receiver_inputs("distinct values in every RW register");
    for (int value = 0; value < 8; value++) begin
      write_register(ADDR_RX_CTRL, 8'(value));
      check_receiver_inputs($sformatf("RX_CTRL %02h", value));
    end
    write_register(ADDR_CTRL, 8'hF9);
    expect_register(ADDR_CTRL, 8'h01, "CTRL unused bits");
    write_register(ADDR_RX_CTRL, 8'h00);

    $display("CASE spi: RO registers ignore writes");
    foreach (shadow[a])
      if (a <= ADDR_FIFO_PEAK && register_mask(7'(a)) == 8'h00 && a != ADDR_STATUS)
        write_register(7'(a), 8'hFF);
    for (int a = 0; a <= ADDR_FIFO_PEAK; a++)
      if (register_mask(7'(a)) == 8'h00 && a != ADDR_STATUS && a != ADDR_RX_STATUS)
        expect_register(7'(a), register_reset(7'(a)), "RO after a write");

    $display("CASE spi: unmapped addresses");
    for (int a = ADDR_FIFO_PEAK + 1; a < 128; a++)
      write_register(7'(a), 8'(a) ^ 8'h5C);
    for (int a = ADDR_FIFO_PEAK + 1; a < 128; a++)
      expect_register(7'(a), 8'h00, "unmapped address");
    expect_configuration("after writes to unmapped addresses");

    $display("CASE spi: RX_STATUS.rx_locked follows the receiver");
    idle_locked = 1'b0;
    idle_cycles(8);
    expect_register(ADDR_RX_STATUS, 8'h00, "RX_STATUS with rx_locked low", 8'h01);
    idle_locked = 1'b1;
    idle_cycles(8);
    expect_register(ADDR_RX_STATUS, 8'h01, "RX_STATUS with rx_locked high", 8'h01);

    $display("CASE spi: write in the first transfer after CTRL.core_reset");
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_CORE_RESET);
    datapath_reset_state();
    if (slink_rx_pkg::seen_rst_n !== 1'b0)
      fail("rx_rst_n high during CTRL.core_reset");
    write_register(ADDR_CTRL, CTRL_ENABLE);
    write_register(ADDR_IRQ_ENABLE, 8'h42);
    expect_register(ADDR_RX_STATUS, 8'h02, "RX_STATUS.sweep busy after core reset", 8'h02);
    expect_register(ADDR_IRQ_ENABLE, 8'h42, "write in the first transfer after core reset");
    expect_configuration("configuration kept across core reset");
    write_register(ADDR_IRQ_ENABLE, 8'h00);
    wait_sweep_done("spi");
    frame_mode = FRAME_RUN;

    $display("CASE spi: counters");
    for (int i = 0; i < 300; i++)
      lines.push_back({1'b1, 1'b1, 1'b0, 1'b0, 48'h0, 3'd5, 13'd100});
    stream(lines);
    run_probe(8, "spi counters, first probe");
    lines.delete();
    probe_lines(8, lines);
    probe_lines(4, lines);
    for (int i = 0; i < 10; i++)
      lines.insert(8, {1'b1, 67'h0});
    idle_cycles(40);
    mark = host_words.size();
    probe_words(8, expected);
    stream(lines);
    wait_quiet(60, 400);
    void'(compare_words("spi counters, probe followed by a sop 10 cycles later", mark, expected));
    $display("CASE spi: read cut short after its command byte latches the high byte");
    expect_register(ADDR_DROP_COLS_HI, 8'h00, "DROP_COLS_HI shadow before any low-byte read");
    spi_transfer({56'h0, 1'b0, ADDR_DROP_COLS_LO}, 8, in_bits);
    expect_register(ADDR_DROP_COLS_HI, 8'(frame_dropped_columns >> 8), "DROP_COLS_HI after a low-byte read of 8 clocks");
    check_counters("spi counters");
    spi_read(ADDR_FIFO_PEAK, value);
    if (value == 8'h00 || value > 8'd64)
      fail($sformatf("FIFO_PEAK %0d after two probes", value));

    $display("CASE spi: STATUS write-one-to-clear");
    spi_read(ADDR_STATUS, status);
    if (status !== frame_status)
      fail($sformatf("STATUS %02h, expected %02h", status, frame_status));
    write_register(ADDR_STATUS, 8'h00);
    expect_register(ADDR_STATUS, status, "STATUS after writing zero");
    for (int b = 0; b < 8; b++)
      if (status[b]) begin
        write_register(ADDR_STATUS, 8'(1 << b));
        status[b] = 1'b0;
        expect_register(ADDR_STATUS, status, $sformatf("STATUS after clearing bit %0d", b));
      end
    frame_status = 8'h00;
    counter_widths();
    status_set_while_cleared();

    spi_cut_short();
    spi_reset_mid_transfer();

    $display("CASE spi: spi_csn released 10 ns after the last clock edge of a write");
    write_register(ADDR_MEAS_NOISE, 8'h6B, 1'b1);
    write_register(ADDR_CONT_LIMIT, 8'h11, 1'b1);
    expect_register(ADDR_MEAS_NOISE, 8'h6B, "write with spi_csn released at 10 ns hold");
    expect_register(ADDR_CONT_LIMIT, 8'h11, "second write with spi_csn released at 10 ns hold");
    spi_command_while_busy();
    spi_read_dropped_clock_held();
    spi_copy_kept_while_busy();
    spi_copy_cleared_by_reset();
    run_probe(16, "spi, probe at the end");
    print_latency();
  endtask

  // 300 one-column profiles move PROFILES past its low byte and the sequence number past
  // 127 twice, 260 starts with rx_locked low saturate DROP_PROFILES, and 65,600 columns
  // without a start saturate DROP_COLS
  task automatic counter_widths();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    $display("CASE spi: counter widths, shadows and the sequence number");
    idle_cycles(40);
    mark = host_words.size();
    for (int p = 0; p < 300; p++) begin
      probe_lines(1, lines);
      probe_words(1, expected);
      for (int i = 0; i < 40; i++)
        lines.push_back({1'b1, 67'h0});
    end
    stream(lines);
    wait_quiet(60, 400);
    void'(compare_words("300 one-column profiles", mark, expected));
    check_counters("after 300 profiles");

    lines.delete();
    for (int i = 0; i < 260; i++)
      lines.push_back({1'b0, 1'b1, 1'b1, 1'b0, 48'h0, 3'd7, PROBE_POSITION});
    lines.push_back({1'b1, 67'h0});
    stream(lines);
    expect_register(ADDR_DROP_PROFILES, 8'hFF, "DROP_PROFILES saturated");
    check_counters("after 260 dropped profiles");

    lines.delete();
    for (int i = 0; i < 65600; i++)
      lines.push_back({1'b1, 1'b1, 1'b0, 1'b0, 48'h0, 3'd7, PROBE_POSITION});
    stream(lines);
    expect_register(ADDR_DROP_COLS_LO, 8'hFF, "DROP_COLS_LO saturated");
    expect_register(ADDR_DROP_COLS_HI, 8'hFF, "DROP_COLS_HI saturated");
    check_counters("after 65,600 dropped columns");
    write_register(ADDR_STATUS, 8'hFF);
    frame_status = 8'h00;
  endtask

  // columns that meet the end of a reset may or may not be counted, so after traffic across
  // a reset only the profile counts are compared
  // receiver inputs as the receiver model last sampled them
  task automatic check_receiver_inputs(string label);
    idle_cycles(4);
    if (slink_rx_pkg::seen_cfg !== {shadow[ADDR_RX_CFG_HI][3:0], shadow[ADDR_RX_CFG_HI - 1]}
        || slink_rx_pkg::seen_enable !== shadow[ADDR_RX_CTRL][0]
        || slink_rx_pkg::seen_train !== shadow[ADDR_RX_CTRL][1]
        || slink_rx_pkg::seen_rst_n !== !shadow[ADDR_RX_CTRL][2])
      fail($sformatf("%s: receiver pins rx_cfg %03h rx_enable %b rx_train %b rx_rst_n %b", label,
                     slink_rx_pkg::seen_cfg, slink_rx_pkg::seen_enable, slink_rx_pkg::seen_train,
                     slink_rx_pkg::seen_rst_n));
  endtask

  task automatic check_counters(string label);
    expect_register(ADDR_PROFILES_LO, 8'(frame_profiles), {label, ": PROFILES_LO"});
    expect_register(ADDR_PROFILES_HI, 8'(frame_profiles >> 8), {label, ": PROFILES_HI"});
    if (counts_exact) begin
      expect_register(ADDR_DROP_COLS_LO, 8'(frame_dropped_columns), {label, ": DROP_COLS_LO"});
      expect_register(ADDR_DROP_COLS_HI, 8'(frame_dropped_columns >> 8), {label, ": DROP_COLS_HI"});
    end
    expect_register(ADDR_DROP_PROFILES, 8'(frame_dropped_profiles), {label, ": DROP_PROFILES"});
  endtask

  // error columns set STATUS.rx_error in every cycle of the profile, so a clear written
  // while it streams meets a hardware set and must leave the bit set
  task automatic status_set_while_cleared();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    $display("CASE spi: STATUS clear during a hardware set");
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_CORE_RESET);
    datapath_reset_state();
    write_register(ADDR_CTRL, CTRL_ENABLE);
    idle_cycles(900);
    wait_sweep_done("STATUS clear during a hardware set");
    frame_mode = FRAME_RUN;
    for (int i = 0; i < 900; i++)
      lines.push_back({1'b1, 1'b1, i == 0, 1'b1, 48'h0, 3'd7, PROBE_POSITION});
    idle_cycles(40);
    mark = host_words.size();
    queue_lines(lines);
    idle_cycles(100);
    write_register(ADDR_STATUS, 8'(1 << STATUS_RX_ERROR));
    expect_register(ADDR_STATUS, 8'(1 << STATUS_RX_ERROR), "STATUS.rx_error cleared while error columns stream",
                    8'(1 << STATUS_RX_ERROR));
    wait_lines_sent();
    wait_quiet(60, 400);
    for (int i = 0; i < 900; i++)
      expected.push_back({i == 0, 3'd0, 13'd0});
    expected.push_back(trailer_flags(1'b1, 1'b0, 1'b1));
    expected.push_back({1'b0, 3'b111, 1'b1, 12'd900});
    profile_sequence++;
    restart_pending = 1'b0;
    void'(compare_words("profile of error columns", mark, expected));
    write_register(ADDR_STATUS, 8'hFF);
    expect_register(ADDR_STATUS, 8'h00, "STATUS cleared after the profile");
    frame_status = 8'h00;
  endtask

  task automatic spi_cut_short();
    logic [63:0] in_bits;
    $display("CASE spi: transfers cut short by spi_csn");
    spi_transfer({48'h0, 8'h85, 8'h77} >> 1, 15, in_bits);
    spi_transfer({48'h0, 8'h85, 8'h77} >> 8, 8, in_bits);
    spi_transfer({48'h0, 8'h85, 8'h77} >> 15, 1, in_bits);
    spi_transfer({40'h0, 8'h05, 16'h0} >> 4, 20, in_bits);
    spi_transfer({48'h0, 8'h8C, 8'h07} >> 3, 13, in_bits);
    expect_configuration("after transfers cut short");
    write_register(ADDR_MEAS_NOISE, 8'h2E);
    expect_register(ADDR_MEAS_NOISE, 8'h2E, "full write after transfers cut short");

    $display("CASE spi: clocks beyond the end of a frame");
    spi_transfer({40'h0, 8'h85, 8'h44, 8'h89}, 24, in_bits);
    shadow[ADDR_MEAS_NOISE] = 8'h44;
    spi_transfer({32'h0, 8'h05, 24'hFFFFFF}, 32, in_bits);
    if (in_bits[15:8] !== 8'h44 || in_bits[7:0] !== 8'h00 || in_bits[31:16] !== 16'h0000)
      fail($sformatf("read of 32 clocks returned %08h, expected 00004400", in_bits[31:0]));
    expect_configuration("after frames with extra clocks");
  endtask

  // rst_n pulses inside a long transfer whose later bytes form valid write commands
  task automatic spi_reset_mid_transfer();
    logic [63:0] in_bits;
    int positions [4] = '{1, 4, 9, 14};
    $display("CASE spi: rst_n released in mid-transfer (SR3)");
    foreach (positions[p]) begin
      align_free();
      fork
        spi_transfer({16'h0, 8'h85, 8'h33, 8'h85, 8'h33, 8'h85, 8'h33}, 48, in_bits);
        begin
          #(SPI_HALF * (2 * positions[p] + 1) + 20.0);
          rst_n = 1'b0;
          datapath_reset_state();
          shadow_reset();
          #(RESET_MIN + 30.0);
          rst_n = 1'b1;
        end
      join
      expect_configuration($sformatf("no register written by the rest of a transfer (reset at bit %0d)", positions[p]));
    end
    write_register(ADDR_MEAS_NOISE, 8'h21);
    expect_register(ADDR_MEAS_NOISE, 8'h21, "write after a reset in mid-transfer");
    start_datapath("spi after reset in mid-transfer");
  endtask

  // clk_core is held low while a write, a second write and a read complete, so the later two
  // meet a busy handover and are dropped. The held clock is the only way a host that keeps
  // the frame lengths can meet that case. The clock restarts in the read's dummy byte, so
  // the handover has ended when the response is loaded.
  task automatic spi_command_while_busy();
    logic [7:0] value;
    $display("CASE spi: commands completed while the previous one is still handed over");
    expect_register(7'h00, 8'hFB, "ID read ahead of the held clock");
    @(negedge clk_core);
    core_running = 1'b0;
    write_register(ADDR_MEAS_NOISE, 8'h4D);
    spi_write(ADDR_CONT_LIMIT, 8'h1E);
    fork
      spi_read(ADDR_GATE, value);
      begin
        @(negedge spi_csn);
        #(SPI_HALF * 20);
        core_running = 1'b1;
      end
    join
    if (value !== 8'hFB)
      fail($sformatf("read dropped during the handover returned %02h, expected the previous response FB", value));
    expect_register(ADDR_MEAS_NOISE, 8'h4D, "first write, taken once clk_core runs");
    expect_register(ADDR_CONT_LIMIT, shadow[ADDR_CONT_LIMIT], "second write, dropped during the handover");
    write_register(ADDR_CONT_LIMIT, 8'h1E);
    expect_register(ADDR_CONT_LIMIT, 8'h1E, "write after the dropped one");
  endtask

  // clk_core is held low from before a write until after a read that follows it, so the read
  // meets a busy handover through its command, dummy and data bytes. It must still return the
  // previous response, which is the MEAS_NOISE read just before the clock stops.
  task automatic spi_read_dropped_clock_held();
    logic [7:0] value;
    $display("CASE spi: read dropped with clk_core held through its data byte");
    expect_register(ADDR_MEAS_NOISE, 8'h4D, "MEAS_NOISE read ahead of the held clock");
    @(negedge clk_core);
    core_running = 1'b0;
    write_register(ADDR_CONT_LIMIT, 8'h2C);
    fork
      spi_read(ADDR_GATE, value);
      begin
        @(negedge spi_csn);
        #(SPI_HALF * 50);
        core_running = 1'b1;
      end
    join
    if (value !== 8'h4D)
      fail($sformatf("read dropped with clk_core held through its data byte returned %02h, expected the previous response 4D", value));
    expect_register(ADDR_CONT_LIMIT, 8'h2C, "write pending while clk_core was held, taken once it runs");
    expect_register(ADDR_GATE, shadow[ADDR_GATE], "read after the dropped one");
  endtask

  // The ID read is left pending with clk_core held, and the clock restarts between the 15th
  // and 16th rising spi_sclk edges of a second read, which is dropped. The core then performs
  // the ID read and changes rsp_data before that read's dummy byte ends, but the acknowledge
  // is still in its synchronizer, so the handover is busy and the copy must not take rsp_data.
  // A later read with clk_core held again shows the copy.
  task automatic spi_copy_kept_while_busy();
    logic [7:0] value;
    $display("CASE spi: copy of the last response kept while rsp_data changes under a busy handover");
    write_register(ADDR_MEAS_NOISE, 8'h96);
    expect_register(ADDR_MEAS_NOISE, 8'h96, "MEAS_NOISE read ahead of the held clock");

    // read left pending
    @(negedge clk_core);
    core_running = 1'b0;
    spi_read(7'h00, value);
    if (value !== 8'h96)
      fail($sformatf("ID read pending with clk_core held returned %02h, expected the previous response 96", value));

    // dropped read, ID read performed in its dummy byte
    fork
      spi_read(ADDR_GATE, value);
      begin
        @(negedge spi_csn);
        #(SPI_HALF * 30);
        core_running = 1'b1;
      end
    join
    if (value !== 8'h96)
      fail($sformatf("read dropped while rsp_data changed under the busy handover returned %02h, expected the previous response 96", value));

    // copy read back through a pending read
    @(negedge clk_core);
    core_running = 1'b0;
    spi_read(ADDR_CONT_LIMIT, value);
    core_running = 1'b1;
    if (value !== 8'h96)
      fail($sformatf("read pending after the dropped one returned %02h, expected the copy 96 of the last completed read", value));
    expect_register(ADDR_CONT_LIMIT, shadow[ADDR_CONT_LIMIT], "read after the pending ones");
  endtask

  // The ID read ahead of the reset leaves FB in the copy, and the first read after the reset
  // is held pending by the stopped clk_core, so it can only return the cleared copy.
  task automatic spi_copy_cleared_by_reset();
    logic [7:0] value;
    $display("CASE spi: copy of the last response cleared by rst_n");
    expect_register(7'h00, 8'hFB, "ID read ahead of rst_n");
    chip_reset(RESET_MIN);
    idle_cycles(8);

    @(negedge clk_core);
    core_running = 1'b0;
    spi_read(7'h00, value);
    core_running = 1'b1;
    if (value !== 8'h00)
      fail($sformatf("first read after rst_n with clk_core held returned %02h, expected 00 from the cleared copy", value));
    expect_register(7'h00, 8'hFB, "ID read once clk_core runs again");
    start_datapath("spi after the copy was cleared");
  endtask

  // host clock stopped mid-profile until the FIFO overflows
  task automatic host_clock_stop(string label);
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    int before_stop;
    int stop;
    logic [7:0] status;
    $display("CASE %s: host_clk stopped mid-profile, FIFO overflow", label);
    write_register(ADDR_IRQ_ENABLE, 8'(1 << STATUS_OVERFLOW));
    idle_cycles(8);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high before the overflow", label));
    idle_cycles(40);
    mark = host_words.size();
    probe_lines(COLUMNS, lines);
    probe_words(COLUMNS, expected, 1'b0);
    queue_lines(lines);
    idle_cycles(300);
    host_running = 1'b0;
    before_stop = host_words.size() - mark;
    idle_cycles(300);
    if (irq !== 1'b1)
      fail($sformatf("%s: irq low after the FIFO overflowed", label));
    spi_read(ADDR_STATUS, status);
    if (!status[STATUS_OVERFLOW])
      fail($sformatf("%s: STATUS %02h without fifo_overflow", label, status));
    host_running = 1'b1;
    restart_pending = 1'b1;
    wait_lines_sent();
    wait_quiet(60, 600);
    stop = host_words.size();

    // the words before the stop, then what the FIFO held, and nothing of the rest
    void'(compare_prefix({label, ": profile that overflowed"}, mark, stop, expected));
    if (stop - mark < before_stop + 64 || stop - mark > before_stop + 68)
      fail($sformatf("%s: %0d words of the overflowed profile, %0d of them before the stop; expected the stop count plus the 64-entry FIFO",
                     label, stop - mark, before_stop));
    run_probe(64, {label, ": next profile after the overflow"});
    if (irq !== 1'b1)
      fail($sformatf("%s: irq did not stay high until STATUS was written", label));
    write_register(ADDR_STATUS, 8'(1 << STATUS_OVERFLOW));
    idle_cycles(8);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high after clearing fifo_overflow", label));
    expect_register(ADDR_STATUS, 8'h00, {label, ": fifo_overflow cleared"}, 8'(1 << STATUS_OVERFLOW));
    write_register(ADDR_IRQ_ENABLE, 8'h00);
  endtask

  // CTRL.host_reset at the shortest length in the middle of a full profile
  task automatic host_reset_mid_profile(string label);
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    int stop;
    int rises;
    $display("CASE %s: CTRL.host_reset mid-profile", label);
    idle_cycles(40);
    mark = host_words.size();
    probe_lines(COLUMNS, lines);
    probe_words(COLUMNS, expected, 1'b0);
    queue_lines(lines);
    idle_cycles(300);
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_HOST_RESET);
    restart_pending = 1'b1;
    #300;
    forbid_valid("CTRL.host_reset was set, until the next profile starts");
    rises = fclk_rises;
    write_register(ADDR_CTRL, CTRL_ENABLE);
    if (fclk_rises - rises < 40)
      fail($sformatf("%s: host_fclk gave %0d rising edges during the host reset", label, fclk_rises - rises));
    wait_lines_sent();
    idle_cycles(100);
    stop = host_words.size();
    allow_valid();
    void'(compare_prefix({label, ": profile cut by the host reset"}, mark, stop, expected));
    if (stop == mark)
      fail($sformatf("%s: no word of the profile before the host reset", label));
    run_probe(64, {label, ": next profile after the host reset"});
    check_counters({label, ": counters kept across host reset"});
    expect_configuration({label, ": configuration kept across host reset"});
  endtask

  task automatic trigger_marks_next_profile();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    $display("CASE trigger marks the next profile");
    write_register(ADDR_STATUS, 8'hFF);
    write_register(ADDR_IRQ_ENABLE, 8'(1 << STATUS_TRIGGER));
    idle_cycles(8);
    if (irq !== 1'b0)
      fail("irq high before the trigger");
    pulse_trigger();
    idle_cycles(20);
    run_probe(64, "profile after a trigger");
    if (irq !== 1'b1)
      fail("irq low with STATUS.trigger enabled");
    expect_register(ADDR_STATUS, 8'(1 << STATUS_TRIGGER), "STATUS.trigger", 8'(1 << STATUS_TRIGGER));
    run_probe(64, "second profile after a trigger");
    write_register(ADDR_STATUS, 8'(1 << STATUS_TRIGGER));
    idle_cycles(8);
    if (irq !== 1'b0)
      fail("irq still high after clearing STATUS.trigger");

    // a trigger during a profile marks the one after it
    write_register(ADDR_IRQ_ENABLE, 8'h00);
    idle_cycles(40);
    mark = host_words.size();
    probe_lines(600, lines);
    probe_words(600, expected);
    queue_lines(lines);
    idle_cycles(100);
    pulse_trigger();
    wait_lines_sent();
    wait_quiet(60, 400);
    void'(compare_words("profile during which the trigger came", mark, expected));
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE 00");
    run_probe(64, "profile after a trigger during the previous one");
    write_register(ADDR_IRQ_ENABLE, 8'(1 << STATUS_TRIGGER));
    idle_cycles(8);
    if (irq !== 1'b1)
      fail("irq low after enabling a set STATUS.trigger");
    write_register(ADDR_STATUS, 8'hFF);
    idle_cycles(8);
    if (irq !== 1'b0)
      fail("irq high after clearing STATUS");
    write_register(ADDR_IRQ_ENABLE, 8'h00);

    $display("CASE trigger held high over two profiles marks the first only");
    align_free();
    trigger = 1'b1;
    trigger_pending = 1'b1;
    idle_cycles(10);
    run_probe(64, "first profile while trigger is held high");
    run_probe(64, "second profile while trigger is held high");
    trigger = 1'b0;
    idle_cycles(10);
    run_probe(64, "profile after trigger fell");

    $display("CASE several trigger edges before one start mark it once");
    pulse_trigger();
    #50;
    pulse_trigger();
    #50;
    pulse_trigger();
    idle_cycles(10);
    run_probe(64, "profile after three trigger edges");
    run_probe(64, "profile after the marked one");
    write_register(ADDR_STATUS, 8'hFF);
  endtask

  // the write side counts from the FIFO reset, so 62 points and two trailer words fill the
  // FIFO to exactly 64 entries without a write into a full FIFO
  task automatic fifo_exactly_full();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    $display("CASE FIFO filled to its last entry while host_clk is stopped");
    write_register(ADDR_STATUS, 8'hFF);
    frame_status = 8'h00;
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_HOST_RESET);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    restart_pending = 1'b1;
    idle_cycles(40);
    host_running = 1'b0;
    idle_cycles(10);
    mark = host_words.size();
    probe_lines(62, lines);
    probe_words(62, expected);
    stream(lines);
    idle_cycles(60);
    host_running = 1'b1;
    wait_quiet(60, 400);
    void'(compare_words("profile that filled the FIFO", mark, expected));
    expect_register(ADDR_STATUS, 8'h00, "STATUS.fifo_overflow after a FIFO filled without overflow",
                    8'(1 << STATUS_OVERFLOW));
    expect_register(ADDR_FIFO_PEAK, 8'd64, "FIFO_PEAK of a full FIFO");
    run_probe(16, "profile after the full FIFO");
  endtask

  // rst_n falls 2 ns into a slot that carries a word with all position bits set, so the slot
  // must read empty at its sampling point. Columns still tracking a probe coast at its position.
  task automatic reset_inside_slot();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    int stop;
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_CORE_RESET);
    datapath_reset_state();
    write_register(ADDR_CTRL, CTRL_ENABLE);
    idle_cycles(900);
    wait_sweep_done("rst_n inside a slot");
    frame_mode = FRAME_RUN;
    for (int phase = 0; phase < 2; phase++) begin
      $display("CASE rst_n asserted inside slot %s of a busy host port", phase == 0 ? "A" : "B");
      lines.delete();
      expected.delete();
      idle_cycles(40);
      mark = host_words.size();
      for (int i = 0; i < 300; i++) begin
        lines.push_back({1'b1, 1'b1, i == 0, 1'b0, 48'h0, 3'd7, 13'h1FFF});
        expected.push_back(column_active[i] ? {i == 0, 3'd3, PROBE_POSITION} : {i == 0, 3'd2, 13'h1FFF});
      end
      queue_lines(lines);
      idle_cycles(150);
      if (phase == 0)
        @(posedge host_fclk);
      else
        @(negedge host_fclk);
      #2;
      rst_n = 1'b0;
      datapath_reset_state();
      shadow_reset();
      counts_exact = 1'b0;
      #1;
      forbid_valid("rst_n was asserted inside a slot, until the next profile starts");
      #(RESET_MIN - 1.0);
      rst_n = 1'b1;
      wait_lines_sent();
      idle_cycles(50);
      stop = host_words.size();
      if (stop == mark)
        fail("no word of the profile before rst_n");
      void'(compare_prefix($sformatf("profile cut by rst_n inside slot %0d", phase), mark, stop, expected));
      check_after_reset($sformatf("rst_n inside slot %0d", phase));
    end
  endtask

  task automatic test_host();
    start_datapath("host");
    run_probe(COLUMNS, "host: first full profile");
    host_clock_stop("host");
    host_reset_mid_profile("host");
    trigger_marks_next_profile();
    fifo_exactly_full();
    reset_inside_slot();
    print_latency();
  endtask

  // resets
  // rst_n alone or with both soft resets, at its minimum length, in random traffic that
  // keeps a column at the pins in every cycle
  task automatic reset_chip_mid_traffic(bit with_soft_resets);
    line_queue_t lines;
    int mark;
    if (with_soft_resets)
      $display("CASE rst_n, CTRL.core_reset and CTRL.host_reset together at minimum length, random start state");
    else
      $display("CASE rst_n alone at %0.0f ns in mid-traffic, random start state", RESET_MIN);
    randomize_configuration();
    write_register(ADDR_CTRL, CTRL_ENABLE);
    random_traffic(1200, lines);
    queue_lines(lines);
    idle_cycles(400);
    pulse_trigger();
    idle_cycles(100);
    if (with_soft_resets) begin
      write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_CORE_RESET | CTRL_HOST_RESET);
      #30;
    end

    align_free();
    rst_n = 1'b0;
    datapath_reset_state();
    shadow_reset();
    counts_exact = 1'b0;
    #1;
    forbid_valid("rst_n was asserted, until the next profile starts");
    mark = host_words.size();
    #(RESET_MIN - 31.0);
    if (irq !== 1'b0)
      fail("irq high while rst_n is low");
    #30;
    rst_n = 1'b1;
    ignored_starts = 0;
    #5;
    write_register(ADDR_CTRL, CTRL_ENABLE);
    expect_register(ADDR_RX_STATUS, 8'h02, "rst_n: sweep busy after release", 8'h02);
    wait_lines_sent();
    expect_register(ADDR_RX_STATUS, 8'h02, "rst_n: sweep still busy after the traffic", 8'h02);
    expect_configuration("rst_n: registers at reset values");
    expect_register(ADDR_PROFILES_LO, 8'h00, "rst_n: no profile accepted during the sweep");
    expect_register(ADDR_FIFO_PEAK, 8'h00, "rst_n: FIFO_PEAK cleared");
    expect_register(ADDR_STATUS, 8'h00, "rst_n: STATUS cleared, nothing accepted during the sweep");
    wait_sweep_done("rst_n");
    expect_register(ADDR_DROP_PROFILES, 8'h00,
                    $sformatf("rst_n: %0d starts while disabled or during the sweep are not dropped profiles", ignored_starts));
    frame_mode = FRAME_RUN;
    if (host_words.size() != mark)
      fail($sformatf("rst_n: %0d host words after the reset", host_words.size() - mark));
    allow_valid();
    run_probe(64, "rst_n: first profile after the reset");
    run_probe(64, "rst_n: second profile after the reset");
  endtask

  // CTRL.core_reset at its shortest, random start state, configuration kept
  task automatic reset_core_mid_traffic();
    line_queue_t lines;
    int mark;
    $display("CASE CTRL.core_reset alone at minimum length in mid-traffic, random start state");
    randomize_configuration();
    write_register(ADDR_CTRL, CTRL_ENABLE);
    random_traffic(1300, lines);
    queue_lines(lines);
    idle_cycles(500);
    frame_mode = FRAME_RESET;
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_CORE_RESET);
    datapath_reset_state();
    counts_exact = 1'b0;
    #300;
    forbid_valid("CTRL.core_reset was set, until the next profile starts");
    if (irq !== 1'b0)
      fail("irq high during CTRL.core_reset");
    mark = host_words.size();
    write_register(ADDR_CTRL, CTRL_ENABLE);
    ignored_starts = 0;
    write_register(ADDR_CONT_LIMIT, 8'h3C);
    expect_register(ADDR_RX_STATUS, 8'h02, "core_reset: sweep busy after release", 8'h02);
    expect_register(ADDR_CONT_LIMIT, 8'h3C, "core_reset: write in the first transfer after the reset");
    wait_lines_sent();
    expect_register(ADDR_RX_STATUS, 8'h02, "core_reset: sweep still busy after the traffic", 8'h02);
    expect_configuration("core_reset: configuration kept");
    expect_register(ADDR_PROFILES_LO, 8'h00, "core_reset: counters cleared, no profile during the sweep");
    expect_register(ADDR_PROFILES_HI, 8'h00, "core_reset: counters cleared");
    expect_register(ADDR_FIFO_PEAK, 8'h00, "core_reset: FIFO_PEAK cleared");
    expect_register(ADDR_STATUS, 8'h00, "core_reset: STATUS cleared, nothing accepted during the sweep");
    wait_sweep_done("core_reset");
    expect_register(ADDR_DROP_PROFILES, 8'h00,
                    $sformatf("core_reset: %0d starts during the sweep are not dropped profiles", ignored_starts));
    frame_mode = FRAME_RUN;
    if (host_words.size() != mark)
      fail($sformatf("core_reset: %0d host words after the reset", host_words.size() - mark));
    allow_valid();
    run_probe(64, "core_reset: first profile after the reset");
  endtask

  // CTRL.host_reset in idle, with a profile start in the cycle the clearing write ends
  task automatic host_reset_then_profile();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    int received;
    $display("CASE CTRL.host_reset, profile start right at its end");
    idle_cycles(40);
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_HOST_RESET);
    restart_pending = 1'b1;
    write_register(ADDR_CTRL, CTRL_ENABLE);
    mark = host_words.size();
    probe_lines(64, lines);
    probe_words(64, expected);
    stream(lines);
    wait_quiet(60, 400);
    received = host_words.size() - mark;

    // the FIFO may still be discarding when this profile starts, so it arrives whole or not at all
    if (received == 0) begin
      $display("profile at the end of the host reset was discarded");
      restart_pending = 1'b1;
    end else begin
      void'(compare_words("profile at the end of the host reset", mark, expected));
    end
    run_probe(64, "profile after the host reset");
  endtask

  // A soft reset while host_clk is stopped lets out the words of the first two rising edges
  // after the restart. The profile has built a backlog by the stop, so both slots of each are full.
  task automatic reset_fifo_cross();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    int held;
    int stop;
    logic [17:0] held_pads;
    realtime restart_rises [2];
    $display("CASE FIFO cross-reset: CTRL.core_reset while host_clk is stopped and the FIFO is full");
    idle_cycles(40);
    mark = host_words.size();
    probe_lines(COLUMNS, lines);
    probe_words(COLUMNS, expected, 1'b0);
    queue_lines(lines);
    idle_cycles(200);
    host_running = 1'b0;
    idle_cycles(300);
    held = host_words.size();
    held_pads = {host_valid, host_frame, host_data};
    expect_register(ADDR_FIFO_PEAK, 8'd64, "FIFO cross-reset: FIFO_PEAK with host_clk stopped");
    frame_mode = FRAME_RESET;
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_CORE_RESET);
    datapath_reset_state();
    counts_exact = 1'b0;
    #300;
    write_register(ADDR_CTRL, CTRL_ENABLE);
    idle_cycles(50);
    if ({host_valid, host_frame, host_data} !== held_pads)
      fail($sformatf("FIFO cross-reset: pads %05h while host_clk is stopped, %05h when it stopped",
                     {host_valid, host_frame, host_data}, held_pads));

    // the first two edges still read the FIFO, the third finds the host side in reset
    host_running = 1'b1;
    foreach (restart_rises[i]) begin
      @(posedge host_clk);
      restart_rises[i] = $realtime;
    end
    @(posedge host_clk);
    #1;
    forbid_valid("the host side entered reset after host_clk restarted, until the next profile starts");
    wait_lines_sent();
    wait_sweep_done("FIFO cross-reset");
    frame_mode = FRAME_RUN;

    stop = host_words.size();
    $display("FIFO cross-reset: %0d words before host_clk stopped, %0d after it restarted", held - mark, stop - held);
    if (held == mark)
      fail("FIFO cross-reset: no word of the profile before host_clk stopped");
    void'(compare_prefix("FIFO cross-reset: profile cut by the core reset", mark, stop, expected));
    if (stop - held != 4)
      fail($sformatf("FIFO cross-reset: %0d words after host_clk restarted, expected 4 in both slots of its first two rising edges",
                     stop - held));
    for (int i = held; i < stop; i++)
      if (i - held >= 4 || host_words[i].read_time != restart_rises[(i - held) / 2]
          || host_words[i].second != 1'((i - held) % 2))
        fail($sformatf("FIFO cross-reset: word %0d after the restart (%05h) in slot %s launched at %t, host_clk rose again at %t and %t",
                       i - held, host_words[i].word, host_words[i].second ? "B" : "A", host_words[i].read_time,
                       restart_rises[0], restart_rises[1]));
    allow_valid();
    run_probe(64, "FIFO cross-reset: first profile after the reset");
  endtask

  // CTRL.host_reset is set and cleared while host_clk is stopped and the FIFO is full, so its
  // request is still pending when the next profile starts. Both profiles are written after the
  // last host_clk edge before the stop, so the read side could see them only from the third edge
  // after the restart, and no word of either may reach the host.
  task automatic host_reset_fifo_cross();
    line_queue_t lines;
    word_queue_t lost;
    logic [7:0] dropped_low;
    logic [7:0] dropped_high;
    logic [17:0] held_pads;
    string label;
    label = "FIFO cross-reset with CTRL.host_reset";
    $display("CASE FIFO cross-reset: CTRL.host_reset set and cleared while host_clk is stopped and the FIFO is full");
    write_register(ADDR_STATUS, 8'hFF);
    frame_status = 8'h00;
    write_register(ADDR_IRQ_ENABLE, 8'(1 << STATUS_OVERFLOW));

    // The reference count of dropped columns is not exact after the core reset before, so
    // DROP_COLS is compared with its own value from here.
    spi_read(ADDR_DROP_COLS_LO, dropped_low);
    spi_read(ADDR_DROP_COLS_HI, dropped_high);

    // empty FIFO counted from its reset, so 62 points and the trailer fill it exactly
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_HOST_RESET);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    restart_pending = 1'b1;
    idle_cycles(40);
    host_running = 1'b0;
    idle_cycles(10);
    held_pads = {host_valid, host_frame, host_data};
    forbid_valid("host_clk was stopped with the FIFO drained, until the FIFO has been reset");
    probe_lines(62, lines);
    probe_words(62, lost, 1'b0);
    stream(lines);
    idle_cycles(40);
    expect_register(ADDR_FIFO_PEAK, 8'd64, {label, ": FIFO_PEAK of the full FIFO"});

    // request pending, then a profile
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_HOST_RESET);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    lines.delete();
    probe_lines(16, lines);
    probe_words(16, lost, 1'b0);
    stream(lines);
    idle_cycles(40);

    // discarded whole while the request is pending
    if ({host_valid, host_frame, host_data} !== held_pads)
      fail($sformatf("%s: pads %05h while host_clk is stopped, %05h when it stopped", label,
                     {host_valid, host_frame, host_data}, held_pads));
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high with IRQ_ENABLE.fifo_overflow after a profile during the pending request", label));
    expect_register(ADDR_CTRL, CTRL_ENABLE, {label, ": CTRL with the request pending"});
    expect_register(ADDR_STATUS, frame_status, {label, ": STATUS after a profile during the pending request"});
    expect_register(ADDR_FIFO_PEAK, 8'd64, {label, ": FIFO_PEAK held during the pending request"});
    expect_register(ADDR_DROP_COLS_LO, dropped_low, {label, ": DROP_COLS_LO"});
    expect_register(ADDR_DROP_COLS_HI, dropped_high, {label, ": DROP_COLS_HI"});
    check_counters({label, ": profiles accepted during the pending request"});

    // both FIFO sides reset from the second edge, then a whole profile with the restart flag
    host_running = 1'b1;
    idle_cycles(40);
    allow_valid();
    run_probe(64, {label, ": first profile after the FIFO reset"});
    if (irq !== 1'b0)
      fail($sformatf("%s: irq high with IRQ_ENABLE.fifo_overflow after the FIFO reset", label));
    expect_register(ADDR_STATUS, frame_status, {label, ": STATUS after the FIFO reset"});
    expect_register(ADDR_FIFO_PEAK, 8'd64, {label, ": FIFO_PEAK after the FIFO reset"});
    write_register(ADDR_IRQ_ENABLE, 8'h00);
  endtask

  // soft resets against the phase of host_clk
  // The write that sets the bit starts from a clk_core edge at a chosen distance before a
  // host_clk rise, which fixes its last spi_sclk edge and the edge that sets the bit against
  // both clocks. The distances step by a tenth of a host period.
  localparam int SOFT_RESET_PHASES = 10;

  longint host_rise_ps = 0;
  int set_delay_cycles = -1;

  always @(posedge host_clk)
    host_rise_ps = time_ps();

  // first host_clk rise after limit_ps, with host_clk running from the rise at reference_ps on
  function automatic longint host_rise_after(longint reference_ps, longint limit_ps);
    longint period_ps;
    period_ps = longint'(HOST_PERIOD * 1000.0);
    return reference_ps + ((limit_ps - reference_ps) / period_ps + 1) * period_ps;
  endfunction

  // Waits for a clk_core rise that lies lead to lead + 0.5 ns before the next host_clk rise.
  // Two core periods are 0.47 ns shorter than a host period, so the window is met within 86
  // core cycles.
  task automatic wait_core_phase(real lead);
    real ahead;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk_core);
      ahead = (host_rise_ps - time_ps()) / 1000.0 + HOST_PERIOD;
      if (ahead >= lead && ahead < lead + 0.5)
        return;
    end
    fail($sformatf("no clk_core rise %0.1f ns before a host_clk rise in 200 core cycles", lead));
  endtask

  task automatic soft_reset_over_host_phase(logic [7:0] reset_bit);
    line_queue_t lines;
    word_queue_t expected;
    string name;
    string label;
    bit core_reset;
    real lead;
    int mark;
    int last;
    int slots;
    int full_slots;
    int stop;
    int failures;
    int pad_errors;
    longint start_edge;
    longint set_edge;
    longint write_offset;
    longint core_ps;
    longint host_ps;
    longint reference_ps;
    longint command_ps;
    longint set_first_ps;
    longint set_last_ps;
    longint set_ps;
    longint empty_first_ps;
    longint empty_last_ps;
    longint last_ps;

    core_reset = reset_bit == CTRL_CORE_RESET;
    name = core_reset ? "CTRL.core_reset" : "CTRL.host_reset";
    core_ps = core_period_ps;
    host_ps = longint'(HOST_PERIOD * 1000.0);
    $display("CASE %s set during a full profile at %0d phases of host_clk", name, SOFT_RESET_PHASES);
    failures = errors;
    pad_errors = pad_change_errors;
    for (int step = 0; step < SOFT_RESET_PHASES; step++) begin
      lines.delete();
      expected.delete();
      idle_cycles(40);
      mark = host_words.size();
      probe_lines(COLUMNS, lines);
      probe_words(COLUMNS, expected, 1'b0);

      // a line queued just after a falling edge is at the pins from two edges on
      @(negedge clk_core);
      #1;
      queue_lines(lines);
      start_edge = core_edge + 2;

      // the write starts 300 to 1,600 cycles into the profile
      lead = HOST_PERIOD * (step + 0.25) / SOFT_RESET_PHASES;
      while (core_edge < start_edge + 300 + 125 * step)
        @(posedge clk_core);
      wait_core_phase(lead);
      write_offset = core_edge - start_edge;
      reference_ps = host_rise_ps;
      label = $sformatf("%s write from cycle %0d of a profile, %0.1f ns before host_clk", name, write_offset, lead);
      if (core_reset)
        frame_mode = FRAME_RESET;

      // The bit is set within four core cycles of the last spi_sclk edge of the write. The
      // datapath reset clears rx_rst_n at that edge, and the receiver model samples it, which
      // gives the edge itself for CTRL.core_reset. Each write here starts just after a clk_core
      // rise, so a CTRL.host_reset write is taken to set its bit as many core edges after
      // spi_sclk edge 16 as the CTRL.core_reset writes did.
      fork
        write_register(ADDR_CTRL, CTRL_ENABLE | reset_bit);
        begin
          wait (spi_csn === 1'b0);
          repeat (16)
            @(posedge spi_sclk);
          command_ps = time_ps();
          @(posedge clk_core);
          set_first_ps = time_ps();
          set_last_ps = set_first_ps + 3 * core_ps;
          if (core_reset) begin
            for (int i = 0; i < 8 && slink_rx_pkg::seen_rst_n !== 1'b0; i++)
              @(negedge clk_core);
            set_edge = core_edge - 1;
            set_ps = longint'(edge_time[set_edge[7:0]] * 1000.0);
            if (slink_rx_pkg::seen_rst_n !== 1'b0) begin
              fail($sformatf("%s: rx_rst_n still high 8 core cycles after the write", label));
            end else if (set_ps < set_first_ps || set_ps > set_last_ps) begin
              fail($sformatf("%s: datapath reset %0.3f ns after spi_sclk edge 16, not within four core cycles", label,
                             (set_ps - command_ps) / 1000.0));
            end else begin
              if (set_delay_cycles >= 0 && set_delay_cycles != (set_ps - set_first_ps) / core_ps)
                fail($sformatf("%s: bit set at core edge %0d after spi_sclk edge 16, at edge %0d in the writes before", label,
                               (set_ps - set_first_ps) / core_ps + 1, set_delay_cycles + 1));
              set_delay_cycles = int'((set_ps - set_first_ps) / core_ps);
              set_first_ps = set_ps;
            end
            set_last_ps = set_first_ps;
          end else if (set_delay_cycles >= 0) begin
            set_first_ps += set_delay_cycles * core_ps;
            set_last_ps = set_first_ps;
          end
        end
      join
      forbid_valid($sformatf("%s is set", name));
      if (core_reset) begin
        datapath_reset_state();
        counts_exact = 1'b0;
      end else begin
        restart_pending = 1'b1;
      end

      // The host side enters reset at h1 + T, h1 being the first host_clk rise more than a core
      // cycle after the edge that sets the bit, or the next one if the first flop takes the
      // request late. The words launched at h1 + T are the last, and they must follow a slot
      // full in every half cycle, because the FIFO holds a backlog of the profile.
      empty_first_ps = host_rise_after(reference_ps, set_first_ps + core_ps) + 2 * host_ps;
      empty_last_ps = host_rise_after(reference_ps, set_last_ps + core_ps) + 3 * host_ps;
      last = host_words.size() - 1;
      if (last < mark) begin
        fail($sformatf("%s: no word of the profile reached the host", label));
      end else begin
        last_ps = longint'(host_words[last].read_time * 1000.0);
        slots = 0;
        for (int i = last; i >= mark && host_words[i].read_time * 1000.0 > command_ps; i--)
          slots++;
        full_slots = 2 * int'((last_ps - host_rise_after(reference_ps, command_ps)) / host_ps + 1);
        $display("%s: from spi_sclk edge 16, bit set at %0.1f ns, last words at %0.1f ns, slots empty from %0.1f ns, expected %0.1f to %0.1f ns",
                 label, (set_first_ps - command_ps) / 1000.0, (last_ps - command_ps) / 1000.0,
                 (last_ps + host_ps - command_ps) / 1000.0, (empty_first_ps - command_ps) / 1000.0,
                 (empty_last_ps - command_ps) / 1000.0);
        if (last_ps + host_ps < empty_first_ps || last_ps + host_ps > empty_last_ps)
          fail($sformatf("%s: slots empty from %0.1f ns after spi_sclk edge 16, expected %0.1f to %0.1f ns", label,
                         (last_ps + host_ps - command_ps) / 1000.0, (empty_first_ps - command_ps) / 1000.0,
                         (empty_last_ps - command_ps) / 1000.0));
        if (slots != full_slots)
          fail($sformatf("%s: %0d words from spi_sclk edge 16 to the last one, %0d slots", label, slots, full_slots));
      end

      // cleared, then the rest of the profile is discarded
      write_register(ADDR_CTRL, CTRL_ENABLE);
      wait_lines_sent();
      if (core_reset) begin
        wait_sweep_done(label);
        frame_mode = FRAME_RUN;
      end
      idle_cycles(40);
      stop = host_words.size();
      void'(compare_prefix({label, ": profile cut by the reset"}, mark, stop, expected));
      allow_valid();
      run_probe(64, {label, ": next profile"});
    end
    check_counters({name, " phase sweep"});
    $display("%s phase sweep: %0d writes, %0d pad changes away from host_clk edges, %0d failures", name,
             SOFT_RESET_PHASES, pad_change_errors - pad_errors, errors - failures);
  endtask

  // CTRL.core_reset goes first, because its writes show the edge that sets the bit
  task automatic soft_reset_phase_sweeps();
    chip_reset(RESET_MIN);
    start_datapath("soft reset phase sweeps");
    soft_reset_over_host_phase(CTRL_CORE_RESET);
    soft_reset_over_host_phase(CTRL_HOST_RESET);
  endtask

  // after any rst_n: enable, a write and a read, then a profile
  task automatic check_after_reset(string label);
    write_register(ADDR_CTRL, CTRL_ENABLE);
    expect_register(ADDR_MEAS_NOISE, 8'h10, {label, ": MEAS_NOISE at its reset value"});
    write_register(ADDR_MEAS_NOISE, 8'h33);
    expect_register(ADDR_MEAS_NOISE, 8'h33, {label, ": write and read after the reset"});
    idle_cycles(400);
    wait_sweep_done(label);
    frame_mode = FRAME_RUN;
    allow_valid();
    run_probe(8, {label, ": profile after the reset"});
  endtask

  task automatic sweep_reset_over_spi_handover();
    int failures;
    $display("CASE rst_n at minimum length released in each core cycle around an SPI command handover");
    failures = errors;
    for (int k = 0; k < 21; k++) begin
      align_free();
      fork
        write_register(ADDR_MEAS_NOISE, 8'h5C);
        begin
          // the last rising spi_sclk edge of the write is 31 half periods after spi_csn falls
          #(SPI_HALF * 31 + k * core_period - RESET_MIN);
          rst_n = 1'b0;
          datapath_reset_state();
          shadow_reset();
          #1;
          forbid_valid("rst_n was asserted, until the next profile starts");
          #(RESET_MIN - 1.0);
          rst_n = 1'b1;
        end
      join
      check_after_reset($sformatf("rst_n released %0d core cycles after the last spi_sclk edge", k));
    end
    $display("handover sweep: 21 releases, %0d failures", errors - failures);
  endtask

  task automatic sweep_reset_over_fifo_transfer();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    int stop;
    int failures;
    realtime write_time;
    $display("CASE rst_n at minimum length released in each host half cycle around a FIFO transfer");
    failures = errors;
    for (int j = 0; j < 16; j++) begin
      lines.delete();
      expected.delete();
      idle_cycles(40);
      mark = host_words.size();
      probe_lines(8, lines);
      probe_words(8, expected, 1'b0);
      @(posedge clk_core);

      // the first column reaches the pins one edge from now and the FIFO nine edges later
      write_time = $realtime + 10 * core_period;
      queue_lines(lines);
      #(write_time + 5.0 + j * HOST_PERIOD / 2.0 - RESET_MIN - $realtime);
      align_free();
      rst_n = 1'b0;
      datapath_reset_state();
      shadow_reset();
      counts_exact = 1'b0;
      #1;
      forbid_valid("rst_n was asserted, until the next profile starts");
      #(RESET_MIN - 1.0);
      rst_n = 1'b1;
      wait_lines_sent();
      idle_cycles(50);
      stop = host_words.size();
      void'(compare_prefix($sformatf("profile cut by rst_n at FIFO step %0d", j), mark, stop, expected));
      check_after_reset($sformatf("rst_n released %0d host half cycles after the first FIFO write", j));
    end
    $display("FIFO transfer sweep: 16 releases, %0d failures", errors - failures);
  endtask

  // host words from first on, host_frame marked by a star
  function automatic string host_words_text(int first);
    string text;
    text = "";
    for (int i = first; i < host_words.size(); i++)
      text = {text, i == first ? "" : " ", host_words[i].word[16] ? "*" : "",
              $sformatf("%04h", host_words[i].word[15:0])};
    return text == "" ? "none" : text;
  endfunction

  // The host words from mark on must form whole profiles, each a first point with
  // host_frame set, its other points, T0, and T1 with the point count.
  function automatic bit split_profiles(string label, int mark, ref int points [$], ref bit restarts [$]);
    int first;
    int count;
    points.delete();
    restarts.delete();
    first = mark;
    while (first < host_words.size()) begin
      if (!host_words[first].word[16]) begin
        fail($sformatf("%s: host words %s, word %0d lies outside a profile", label, host_words_text(mark), first - mark));
        return 1'b0;
      end
      count = 1;
      while (first + count < host_words.size() && !host_words[first + count].word[16]
             && host_words[first + count].word[15:13] != 3'b111)
        count++;
      if (first + count + 1 >= host_words.size() || host_words[first + count].word[16:12] !== 5'b01110
          || host_words[first + count + 1].word[16:12] !== 5'b01111) begin
        fail($sformatf("%s: host words %s, a %0d-point profile without its trailer", label, host_words_text(mark), count));
        return 1'b0;
      end
      if (host_words[first + count + 1].word[11:0] != 12'(count)) begin
        fail($sformatf("%s: host words %s, T1 counts %0d columns for %0d points", label, host_words_text(mark),
                       host_words[first + count + 1].word[11:0], count));
        return 1'b0;
      end
      points.push_back(count);
      restarts.push_back(host_words[first + count].word[4]);
      first += count + 2;
    end
    return 1'b1;
  endfunction

  // Waits for a host_clk rise that lies lead to lead + 0.5 ns after a clk_core rise. The host
  // edge moves by 0.47 ns against clk_core in each host period, so the window is always met.
  task automatic wait_host_phase(real lead);
    realtime since_core;
    for (int i = 0; i < 1000; i++) begin
      @(posedge host_clk);
      since_core = $realtime - edge_time[core_edge[7:0]];
      if (since_core >= lead && since_core < lead + 0.5)
        return;
    end
    fail($sformatf("no host_clk rise %0.1f ns after a clk_core rise in 1000 host periods", lead));
  endtask

  // The clearing write of CTRL.host_reset releases the FIFO write side through synchronizers
  // in clk_core, host_clk and clk_core again, so the phase of host_clk is held fixed in each
  // pass while the profile start steps over the release in core cycles. The two phases place
  // the release one core cycle apart. The four-column profile may be discarded but must never
  // reach the host in part, and the three-column one that follows must always arrive.
  localparam int RELEASE_EARLY = 9;
  localparam int RELEASE_LATE = 2;

  task automatic sweep_profile_over_host_reset_release();
    real host_leads [2] = '{0.3, 5.0};
    line_queue_t lines;
    word_queue_t first_words;
    word_queue_t second_words;
    word_queue_t expected;
    int points [$];
    bit restarts [$];
    int mark;
    int starts;
    int failures;
    string label;
    $display("CASE CTRL.host_reset cleared in each core cycle around a profile start");
    failures = errors;
    starts = 0;
    foreach (host_leads[p])
      for (int offset = -RELEASE_EARLY; offset <= RELEASE_LATE; offset++) begin
        label = $sformatf("profile start %0d cycles from spi_sclk edge 16 of the clearing write, host_clk %0.1f ns after clk_core",
                          offset, host_leads[p]);
        lines.delete();
        first_words.delete();
        second_words.delete();
        expected.delete();
        probe_lines(4, lines);
        for (int i = 4; i < 44; i++)
          lines.push_back({1'b1, 67'h0});
        probe_lines(3, lines);

        idle_cycles(40);
        mark = host_words.size();
        write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_HOST_RESET);
        restart_pending = 1'b1;
        probe_words(4, first_words);
        probe_words(3, second_words);
        #300;
        forbid_valid("CTRL.host_reset is set");

        // spi_csn falls just after a core edge, which fixes edge 16 of spi_sclk against clk_core
        wait_host_phase(host_leads[p]);
        @(posedge clk_core);
        align_free();
        fork
          write_register(ADDR_CTRL, CTRL_ENABLE);
          begin
            #(SPI_HALF * 31);
            allow_valid();
          end
          begin
            // a line queued just after a falling edge is at the pins from two edges on
            #(SPI_HALF * 31 + (offset - 2) * core_period);
            @(negedge clk_core);
            #1;
            queue_lines(lines);
          end
        join
        wait_lines_sent();
        wait_quiet(60, 400);
        starts++;

        // either both profiles, or the second alone with the restart flag
        if (!split_profiles(label, mark, points, restarts))
          continue;
        if (points.size() == 0) begin
          fail($sformatf("%s: no profile reached the host", label));
          continue;
        end
        if (!restarts[0])
          fail($sformatf("%s: host words %s, first profile without the restart flag", label, host_words_text(mark)));
        if (points[0] == 4) begin
          foreach (first_words[i])
            expected.push_back(first_words[i]);
          foreach (second_words[i])
            expected.push_back(second_words[i]);
        end else begin
          second_words[3][4] = 1'b1;
          expected = second_words;
        end
        void'(compare_words(label, mark, expected));
      end
    $display("host reset release sweep: %0d profile starts, %0d failures", starts, errors - failures);
  endtask

  // after a core reset the first workload profile must match the model's first profile
  task automatic first_profile_after_core_reset();
    bit found;
    int first_sop;
    int second_sop;
    int last_word;
    int mark;
    line_queue_t lines;
    word_queue_t expected;
    $display("CASE first workload profile after a core reset against the model");
    load_case("workload", found);
    if (!found)
      return;
    write_case_configuration();
    random_traffic(600, lines);
    stream(lines);
    idle_cycles(40);
    frame_mode = FRAME_RESET;
    write_register(ADDR_CTRL, shadow[ADDR_CTRL] | CTRL_CORE_RESET);
    datapath_reset_state();
    write_register(ADDR_CTRL, shadow[ADDR_CTRL] & ~CTRL_CORE_RESET);
    idle_cycles(900);
    wait_sweep_done("first profile after core reset");
    frame_mode = FRAME_RUN;

    first_sop = -1;
    second_sop = case_stim.size();
    foreach (case_stim[i])
      if (case_stim[i][67:65] == 3'b111) begin
        if (first_sop < 0)
          first_sop = i;
        else if (second_sop == case_stim.size())
          second_sop = i;
      end
    last_word = -1;
    foreach (case_expected[i])
      if (last_word < 0 && case_expected[i][15:12] == 4'b1111)
        last_word = i;
    lines.delete();
    for (int i = 0; i < second_sop; i++)
      lines.push_back(case_stim[i]);
    for (int i = 0; i <= last_word; i++)
      expected.push_back(case_expected[i]);
    mark = host_words.size();
    frame_strict = 1'b1;
    stream(lines);
    wait_quiet(100, 600);
    frame_strict = 1'b0;
    void'(compare_words("first workload profile after a core reset", mark, expected));
  endtask

  // The datapath leaves reset at the second clk_core edge after rst_n rises, and the sweep
  // ends 1,024 edges later. The earliest start that may open a profile is the one whose
  // edge 1 is that last sweep edge, 1,023 cycles after the release at the pins. Every column
  // of the stream is a start whose position is its cycle from the release, so the one point
  // received names the first start accepted. rst_n is held for 2 us so that a sweep that
  // also counted during the reset would end far too early.
  localparam int SWEEP_CYCLES = 1024;
  localparam int SWEEP_LATE = 8;

  task automatic sweep_length_after_reset();
    line_queue_t lines;
    int first_offset;
    int last_offset;
    longint release_edge;
    int mark;
    int offset;
    logic [16:0] point;
    $display("CASE first profile start accepted after the sweep that follows rst_n");
    first_offset = SWEEP_CYCLES - 32;
    last_offset = SWEEP_CYCLES + 24;
    for (int i = first_offset; i <= last_offset; i++)
      lines.push_back({1'b1, 1'b1, 1'b1, 1'b0, 48'h0, 3'd7, 13'(i)});

    idle_cycles(40);
    align_free();
    rst_n = 1'b0;
    datapath_reset_state();
    shadow_reset();
    #(20 * RESET_MIN);
    rst_n = 1'b1;
    @(posedge clk_core);
    @(posedge clk_core);
    @(negedge clk_core);
    release_edge = core_edge;
    write_register(ADDR_CTRL, CTRL_ENABLE);

    // a line queued just after a falling edge is at the pins from two edges on
    while (core_edge < release_edge + first_offset - 2)
      @(negedge clk_core);
    #1;
    mark = host_words.size();
    stream(lines);
    wait_quiet(60, 400);

    // one start, then starts within 32 cycles that are dropped profiles and end it short
    if (host_words.size() == mark) begin
      fail("sweep length: no start around the end of the sweep was accepted");
      return;
    end
    point = host_words[mark].word;
    offset = point[12:0];
    $display("CASE sweep length: first start accepted %0d cycles after the datapath reset released", offset);
    if (point[16:13] !== 4'b1010)
      fail($sformatf("sweep length: first word %05h is not a spawned first point", point));
    else if (offset < SWEEP_CYCLES - 1)
      fail($sformatf("sweep length: start %0d cycles after the release accepted, the sweep takes %0d", offset, SWEEP_CYCLES));
    else if (offset > SWEEP_CYCLES - 1 + SWEEP_LATE)
      fail($sformatf("sweep length: no start accepted before cycle %0d after the release", offset));
    if (host_words.size() - mark != 3) begin
      fail($sformatf("sweep length: %0d host words from the starts around the end of the sweep, expected 3",
                     host_words.size() - mark));
      return;
    end
    if (host_words[mark + 1].word !== trailer_flags(1'b1, 1'b0, 1'b0)
        || host_words[mark + 2].word !== {1'b0, 3'b111, 1'b1, 12'd1})
      fail($sformatf("sweep length: trailer %05h %05h, expected %05h %05h", host_words[mark + 1].word,
                     host_words[mark + 2].word, trailer_flags(1'b1, 1'b0, 1'b0), {1'b0, 3'b111, 1'b1, 12'd1}));

    // starts during the sweep count only their columns, later ones are dropped profiles
    expect_register(ADDR_PROFILES_LO, 8'd1, "sweep length: PROFILES_LO");
    expect_register(ADDR_DROP_PROFILES, 8'(last_offset - offset), "sweep length: DROP_PROFILES");
    expect_register(ADDR_DROP_COLS_LO, 8'(last_offset - first_offset), "sweep length: DROP_COLS_LO");
    expect_register(ADDR_STATUS, 8'h8C, "sweep length: STATUS profile_done, short and dropped_profile");
    write_register(ADDR_STATUS, 8'hFF);
  endtask

  task automatic test_resets();
    start_datapath("resets");
    run_probe(256, "resets: first profile");
    reset_chip_mid_traffic(1'b0);
    reset_core_mid_traffic();
    host_reset_mid_profile("resets");
    host_reset_then_profile();
    reset_fifo_cross();
    host_reset_fifo_cross();
    soft_reset_phase_sweeps();
    reset_chip_mid_traffic(1'b1);
    sweep_profile_over_host_reset_release();
    sweep_reset_over_spi_handover();
    sweep_reset_over_fifo_transfer();
    first_profile_after_core_reset();
    sweep_length_after_reset();
    print_latency();
  endtask

  // review cases
  task automatic check_review_range(string name, string what, int mark, int first, int last);
    int mismatches;
    int received;
    mismatches = 0;
    received = host_words.size() - mark;
    for (int i = first; i <= last; i++)
      if (i >= received || host_words[mark + i].word !== case_expected[i])
        mismatches++;
    $display("CASE %s %s: words %0d to %0d, %0d mismatches", name, what, first, last, mismatches);
    if (mismatches != 0)
      fail($sformatf("%s: %0d mismatching words in %s", name, mismatches, what));
  endtask

  task automatic lock_loss_then_profile();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    $display("CASE R5 rx_locked lost mid-profile, columns resume without a sop");
    chip_reset(RESET_MIN);
    start_datapath("R5");
    idle_cycles(40);
    mark = host_words.size();
    probe_lines(700, lines);
    for (int i = 0; i < 64; i++)
      lines.push_back({1'b0, 1'b1, 1'b0, 1'b0, 48'h0, 3'd7, PROBE_POSITION});
    for (int i = 0; i < 600; i++)
      lines.push_back({1'b1, 1'b1, 1'b0, 1'b0, 48'h0, 3'd7, PROBE_POSITION});
    for (int i = 0; i < 700; i++) begin
      expected.push_back({i == 0, 3'd2, PROBE_POSITION});
      column_active[i] = 1'b1;
    end
    expected.push_back(trailer_flags(1'b0, 1'b1, 1'b0));
    expected.push_back({1'b0, 3'b111, 1'b1, 12'd700});
    profile_sequence++;
    restart_pending = 1'b0;
    frame_strict = 1'b1;
    stream(lines);
    wait_quiet(60, 400);
    void'(compare_words("R5 profile aborted by lock loss", mark, expected));
    expect_register(ADDR_STATUS, 8'(1 << STATUS_ABORTED), "R5 STATUS.aborted", 8'(1 << STATUS_ABORTED));
    expect_register(ADDR_DROP_COLS_LO, 8'(664), "R5 dropped columns");
    expect_register(ADDR_DROP_COLS_HI, 8'(664 >> 8), "R5 dropped columns");
    run_probe(COLUMNS, "R5 next profile, columns 700 to 2047 never written");
    frame_strict = 1'b0;
  endtask

  task automatic test_review();
    int mark;
    bit found;
    int starts [$];
    logic [7:0] peak;
    logic [7:0] status;

    run_case("review", mark, found);
    if (found) begin
      foreach (case_expected[i])
        if (case_expected[i][16])
          starts.push_back(i);
      if (starts.size() != 4) begin
        fail($sformatf("review: %0d profiles in review.exp, expected 4", starts.size()));
      end else begin
        check_review_range("SR2", "first profile, one peak walking over the slots", mark, starts[0], starts[0] + 99);
        foreach (starts[p])
          check_review_range("R2", $sformatf("profile %0d columns 100 to 131, shared nearest candidate", p),
                             mark, starts[p] + 100, starts[p] + 131);
        foreach (starts[p])
          check_review_range("SR4", $sformatf("profile %0d columns 495 to 520, continuity across the empty column and the jump", p),
                             mark, starts[p] + 495, starts[p] + 520);
        check_review_range("R1", "profile 1 columns 2037 to 2047 and trailer", mark, starts[1] + 2037, starts[1] + 2049);
        check_review_range("R1", "profile 2 columns 2037 to 2046 and trailer", mark, starts[2] + 2037, starts[2] + 2048);
        check_review_range("R4", "profile 2, odd length 2047", mark, starts[2] + 2040, starts[3] - 1);
        check_review_range("R4", "profile 3, odd length 1001", mark, starts[3] + 990, case_expected.size() - 1);
        check_review_range("SR5", "trailers of the profiles ended by the 16-cycle timeout", mark, starts[3] - 2, starts[3] - 1);
        check_review_range("SR5", "trailer of the last profile", mark, case_expected.size() - 2, case_expected.size() - 1);
      end
      spi_read(ADDR_FIFO_PEAK, peak);
      spi_read(ADDR_STATUS, status);
      $display("CASE R10 review stream: FIFO peak %0d of 64, STATUS %02h", peak, status);
      if (peak > 61 || status[STATUS_OVERFLOW])
        fail($sformatf("R10: FIFO_PEAK %0d, STATUS %02h", peak, status));
      if (status !== frame_status)
        fail($sformatf("review: STATUS %02h, expected %02h", status, frame_status));
    end

    $display("CASE R3 SPI write in the first transfer after rst_n, spi_csn released at 10 ns hold");
    chip_reset(RESET_MIN);
    write_register(ADDR_GATE, 8'h77, 1'b1);
    write_register(ADDR_CTRL, CTRL_ENABLE, 1'b1);
    expect_register(ADDR_GATE, 8'h77, "R3 first write after rst_n");
    expect_register(ADDR_CTRL, CTRL_ENABLE, "R3 second write after rst_n");
    frame_mode = FRAME_RESET;
    write_register(ADDR_CTRL, CTRL_ENABLE | CTRL_CORE_RESET, 1'b1);
    datapath_reset_state();
    write_register(ADDR_CTRL, CTRL_ENABLE, 1'b1);
    write_register(ADDR_GATE, 8'h78, 1'b1);
    expect_register(ADDR_GATE, 8'h78, "R3 first write after core reset");

    lock_loss_then_profile();

    $display("CASE R6 host reset mid-profile and host clock stopped");
    host_reset_mid_profile("R6");
    host_clock_stop("R6");
    print_latency();
  endtask

  // tracking cases
  task automatic test_tracking();
    string names [3] = '{"tracks", "stress_high", "stress_low"};
    int mark;
    bit found;
    foreach (names[i]) begin
      if (i > 0)
        chip_reset(RESET_MIN);
      run_case(names[i], mark, found);
    end
  endtask

  // test mode
  // the clock muxes switch while both of their inputs are low, so the switch makes no edge
  task automatic wait_clocks_low();
    realtime host_fall;
    forever begin
      @(negedge host_clk);
      host_fall = $realtime;
      @(negedge clk_core);
      if ($realtime - host_fall < HOST_PERIOD / 2.0 - 2.0)
        break;
    end
    #0.5;
  endtask

  // The chains are empty in RTL and stitched in the netlist, so each scan output must repeat
  // its input after a fixed number of shift clocks, found from the first word that comes out.
  localparam int SCAN_FLUSH = 2400;
  localparam int SCAN_WORDS = 64;

  task automatic check_scan_path();
    logic [3:0] pattern [SCAN_WORDS];
    logic [3:0] seen [$];
    int delay;
    foreach (pattern[n])
      pattern[n] = (n == 0) ? 4'hF : 4'($urandom_range(0, 15));
    scan_en = 1'b1;
    for (int n = 0; n < 2 * SCAN_FLUSH + SCAN_WORDS; n++) begin
      @(negedge clk_core);
      seen.push_back(host_data[7:4]);
      scan_drive = (n >= SCAN_FLUSH && n < SCAN_FLUSH + SCAN_WORDS) ? pattern[n - SCAN_FLUSH] : 4'h0;
    end
    scan_en = 1'b0;

    for (int chain = 0; chain < 4; chain++) begin
      delay = -1;
      for (int n = SCAN_FLUSH; n < seen.size() && delay < 0; n++)
        if (seen[n][chain] === 1'b1)
          delay = n - SCAN_FLUSH;
      if (delay < 0) begin
        fail($sformatf("scan chain %0d: nothing came out of host_data[%0d]", chain, chain + 4));
        continue;
      end
      $display("CASE test mode: scan chain %0d output follows its input by %0d clk_core cycles", chain, delay);
      for (int n = 0; n < SCAN_WORDS; n++)
        if (seen[SCAN_FLUSH + delay + n][chain] !== pattern[n][chain])
          fail($sformatf("scan chain %0d: bit %0d out %b, in %b", chain, n,
                         seen[SCAN_FLUSH + delay + n][chain], pattern[n][chain]));
    end
  endtask

  // In test mode the shift logic runs on clk_core from the release of rst_n, so the first 16
  // rising edges after the release carry one write frame.
  task automatic test_mode_write(logic [6:0] address, logic [7:0] data);
    logic [15:0] frame;
    frame = {1'b1, address, data};
    @(negedge clk_core);
    spi_csn = 1'b0;
    spi_mosi = frame[15];
    #1;
    rst_n = 1'b1;
    for (int i = 14; i >= 0; i--) begin
      @(negedge clk_core);
      spi_mosi = frame[i];
    end
    @(negedge clk_core);
    spi_mosi = 1'b0;
    spi_csn = 1'b1;
    shadow[address] = data & register_mask(address);
  endtask

  task automatic test_testmode();
    line_queue_t lines;
    word_queue_t expected;
    int mark;
    logic [7:0] peak;
    logic [7:0] status;

    $display("CASE test mode: scan inputs to scan outputs");
    capture_enabled = 1'b0;
    wait_clocks_low();
    test_mode = 1'b1;
    scan_driven = 1'b1;
    check_scan_path();
    wait_clocks_low();
    rst_n = 1'b0;
    datapath_reset_state();
    shadow_reset();
    #(RESET_MIN);

    $display("CASE test mode: SPI write and a profile with the host and SPI domains on clk_core");
    test_mode_write(ADDR_CTRL, CTRL_ENABLE);
    idle_cycles(1100);
    frame_mode = FRAME_RUN;
    probe_lines(300, lines);
    probe_words(300, expected);
    stream(lines);
    idle_cycles(100);

    // the host side has read every word on clk_core, so none is left for the pads
    wait_clocks_low();
    test_mode = 1'b0;
    scan_driven = 1'b0;
    capture_enabled = 1'b1;
    mark = host_words.size();
    idle_cycles(100);
    if (host_words.size() != mark)
      fail($sformatf("test mode: %0d words left in the FIFO after test mode", host_words.size() - mark));
    expect_register(ADDR_CTRL, CTRL_ENABLE, "test mode: CTRL written by the frame on clk_core");
    spi_read(ADDR_STATUS, status);
    if (status !== frame_status)
      fail($sformatf("test mode: STATUS %02h, expected %02h", status, frame_status));
    check_counters("test mode");

    // two words read per clk_core cycle outpace the writes, so the FIFO never backs up
    spi_read(ADDR_FIFO_PEAK, peak);
    $display("CASE test mode: FIFO peak %0d, STATUS %02h", peak, status);
    if (peak == 0 || peak > 12)
      fail($sformatf("test mode: FIFO_PEAK %0d with the host side on clk_core, expected 1 to 12", peak));
    run_probe(64, "first profile after test mode");
    port_capture_in_test_mode();
    reset_with_clock_stopped();
    reset_with_clock_stopped_in_profile();
  endtask

  // The host port registers reach the pads only outside test mode. Both clocks are stopped low
  // before test_mode falls, so no edge reaches them and the pads show the second word of the
  // pair that they took on the last clk_core edge. In test mode their reset is rst_n itself, so
  // with rst_n high they keep that pair.
  task automatic port_capture_in_test_mode();
    line_queue_t lines;
    word_queue_t expected;
    int mark;

    $display("CASE test mode: host port registers take a pair on clk_core with rst_n high");
    capture_enabled = 1'b0;
    host_running = 1'b0;
    idle_cycles(40);
    probe_lines(16, lines);
    probe_words(16, expected);
    stream(lines);
    idle_cycles(20);

    // the write pointer crosses on the first two edges, the fourth takes words 2 and 3
    @(negedge clk_core);
    #0.5;
    test_mode = 1'b1;
    scan_driven = 1'b1;
    scan_drive = 4'h0;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    core_running = 1'b0;
    #1;
    test_mode = 1'b0;
    scan_driven = 1'b0;
    #1;
    if (host_valid !== 1'b1 || {host_frame, host_data} !== expected[3])
      fail($sformatf("test mode: host port registers hold valid %b frame %b data %04h after four clk_core edges with rst_n high, expected word %05h",
                     host_valid, host_frame, host_data, expected[3]));

    // rest of the profile read on clk_core
    test_mode = 1'b1;
    scan_driven = 1'b1;
    #1;
    core_running = 1'b1;
    idle_cycles(20);
    host_running = 1'b1;
    wait_clocks_low();
    test_mode = 1'b0;
    scan_driven = 1'b0;
    capture_enabled = 1'b1;
    mark = host_words.size();
    idle_cycles(40);
    if (host_words.size() != mark)
      fail($sformatf("test mode: %0d words on the pads after the profile was read on clk_core", host_words.size() - mark));
    run_probe(16, "profile after the host port was read in test mode");
  endtask

  // The tester moves rst_n only while clk_core is stopped, so no clock edge falls inside the
  // reset. It is pulsed here while columns are being dropped and trigger is high. No column
  // and no trigger edge follow it, so every counter must read zero and the next profile is
  // not marked.
  task automatic reset_with_clock_stopped();
    line_queue_t lines;
    $display("CASE test mode: rst_n pulsed with clk_core stopped while columns are dropped");
    for (int i = 0; i < 40; i++)
      lines.push_back({1'b1, 1'b1, 1'b0, 1'b0, 48'h0, 3'd7, PROBE_POSITION});
    wait_clocks_low();
    capture_enabled = 1'b0;
    test_mode = 1'b1;
    scan_driven = 1'b1;
    scan_drive = 4'h0;

    // The FIFO's Gray step assertions compare with the pointer at the last clock edge, so a
    // first reset with the clock running brings both pointers to zero before the stop.
    align_free();
    rst_n = 1'b0;
    datapath_reset_state();
    shadow_reset();
    #(RESET_MIN);
    rst_n = 1'b1;

    // CTRL.enable is 0 after the reset, so every column is dropped
    align_free();
    trigger = 1'b1;
    queue_lines(lines);
    idle_cycles(20);

    // reset without a clock edge, receiver idle from the stop on
    @(negedge clk_core);
    core_running = 1'b0;
    #1;
    receiver_queue.delete();
    slink_rx_pkg::next_valid = 1'b0;
    slink_rx_pkg::next_sop = 1'b0;
    slink_rx_pkg::next_error = 1'b0;
    slink_rx_pkg::next_data = 64'h0;
    rst_n = 1'b0;
    datapath_reset_state();
    shadow_reset();
    #(RESET_MIN / 2.0);
    trigger = 1'b0;
    #(RESET_MIN / 2.0);
    rst_n = 1'b1;
    #(RESET_MIN);
    core_running = 1'b1;

    // sweep, then counters and a profile in functional mode
    idle_cycles(1100);
    wait_clocks_low();
    test_mode = 1'b0;
    scan_driven = 1'b0;
    capture_enabled = 1'b1;
    check_counters("rst_n with clk_core stopped");
    expect_register(ADDR_STATUS, 8'h00, "STATUS after rst_n with clk_core stopped");
    expect_register(ADDR_FIFO_PEAK, 8'h00, "FIFO_PEAK after rst_n with clk_core stopped");
    write_register(ADDR_CTRL, CTRL_ENABLE);
    frame_mode = FRAME_RUN;
    run_probe(16, "profile after rst_n with clk_core stopped");
  endtask

  // As above, but the clock stops while a profile writes a point into the FIFO in every
  // cycle. The reset must also cancel the write under way, so nothing enters the FIFO after
  // it and FIFO_PEAK reads 0.
  task automatic reset_with_clock_stopped_in_profile();
    line_queue_t lines;
    $display("CASE test mode: rst_n pulsed with clk_core stopped while a profile writes the FIFO");
    probe_lines(300, lines);
    wait_clocks_low();
    capture_enabled = 1'b0;
    test_mode = 1'b1;
    scan_driven = 1'b1;
    scan_drive = 4'h0;
    idle_cycles(40);
    queue_lines(lines);
    idle_cycles(100);

    @(negedge clk_core);
    core_running = 1'b0;
    #1;
    receiver_queue.delete();
    slink_rx_pkg::next_valid = 1'b0;
    slink_rx_pkg::next_sop = 1'b0;
    slink_rx_pkg::next_error = 1'b0;
    slink_rx_pkg::next_data = 64'h0;
    rst_n = 1'b0;
    datapath_reset_state();
    shadow_reset();
    #(RESET_MIN);
    rst_n = 1'b1;
    #(RESET_MIN);
    core_running = 1'b1;

    idle_cycles(1100);
    wait_clocks_low();
    test_mode = 1'b0;
    scan_driven = 1'b0;
    capture_enabled = 1'b1;
    check_counters("rst_n with clk_core stopped in a profile");
    expect_register(ADDR_STATUS, 8'h00, "STATUS after rst_n with clk_core stopped in a profile");
    expect_register(ADDR_FIFO_PEAK, 8'h00, "FIFO_PEAK after rst_n with clk_core stopped in a profile");
    write_register(ADDR_CTRL, CTRL_ENABLE);
    frame_mode = FRAME_RUN;
    run_probe(16, "profile after rst_n with clk_core stopped in a profile");
  endtask

  // main
  initial begin : main
    realtime limit;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    shadow_reset();
    wait (clocks_ready);

    limit = 5.0e6;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit / 1000.0));
        $display("BENCH FAIL %0d errors", errors);
        $finish;
      end
    join_none

    #(RESET_MIN * 2.0);
    chip_reset(RESET_MIN);
    capture_enabled = 1'b1;
    case (test_name)
      "workload": test_workload();
      "framing": test_framing();
      "spi": test_spi();
      "host": test_host();
      "resets": test_resets();
      "review": test_review();
      "tracking": test_tracking();
      "testmode": test_testmode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    idle_cycles(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  end
endmodule
