module fb_out_fifo (
  input  logic        clk_core,
  input  logic        fifo_wr_rst_n,
  input  logic        host_clk_g,
  input  logic        host_rst_n,
  input  logic        scan_en = 1'b0,

  input  logic        wr_en,
  input  logic [16:0] wr_data,
  output logic        full,
  output logic        restart,
  output logic [6:0]  level,
  input  logic        restart_ack,

  output logic [16:0] rd_word_a,
  output logic        rd_valid_a,
  output logic [16:0] rd_word_b,
  output logic        rd_valid_b
);

  localparam int DEPTH = 64;

  logic [16:0] entry [DEPTH];

  // write pointer
  logic       write_accept;
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;

  assign write_accept = wr_en & ~full;
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk_core or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [16:0] stored;

    fb_clock_gate u_gate (
      .clk        (clk_core),
      .enable     (write_accept && write_pointer[5:0] == 6'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= wr_data;
    end

    assign entry[i] = stored;
  end

  // read pair pointer into the write side
  // The read side returns only the pair count, which moves by at most one per host cycle even
  // when two words leave, so a half-read pair is counted as occupied.
  logic [5:0] read_pair_gray;
  logic [5:0] read_pair_gray_sync;
  logic [5:0] read_pair;

  fb_sync #(.WIDTH(6)) u_read_pair_sync (
    .clk  (clk_core),
    .rst_n(fifo_wr_rst_n),
    .d    (read_pair_gray),
    .q    (read_pair_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_pair[i] = ^(read_pair_gray_sync >> i);
    end
  end

  assign level = write_pointer - {read_pair, 1'b0};
  assign full = level[6];

  // restart flag
  always_ff @(posedge clk_core or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      restart <= 1'b1;
    end else if (restart_ack) begin
      restart <= 1'b0;
    end
  end

  // write pointer into the host side
  logic [6:0] write_gray_sync;
  logic [6:0] write_pointer_sync;

  fb_sync #(.WIDTH(7)) u_write_pointer_sync (
    .clk  (host_clk_g),
    .rst_n(host_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_pointer_sync[i] = ^(write_gray_sync >> i);
    end
  end

  // read up to two per host cycle
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] available;
  logic [5:0] read_pair_next;
  logic [4:0] even_index;
  logic [4:0] odd_index;
  logic [16:0] even_word;
  logic [16:0] odd_word;
  logic [16:0] first_word;
  logic [16:0] second_word;

  // host_rst_n falls just after a host_clk edge unless rst_n clears it, so no word is read from
  // that edge on, and the output pair empties at the next edge while the clear spreads over the
  // read side.
  assign available = write_pointer_sync - read_pointer;
  assign rd_valid_a = host_rst_n & (available != 7'd0);
  assign rd_valid_b = host_rst_n & (available[6:1] != 6'd0);
  assign read_pointer_next = read_pointer + 7'(rd_valid_a) + 7'(rd_valid_b);
  assign read_pair_next = read_pointer_next[6:1];

  always_ff @(posedge host_clk_g or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_pointer <= 7'd0;
      read_pair_gray <= 6'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pair_gray <= read_pair_next ^ (read_pair_next >> 1);
    end
  end

  // word A is at the read pointer and word B at the next entry, which lies in the other half
  assign even_index = read_pointer[5:1] + 5'(read_pointer[0]);
  assign odd_index = read_pointer[5:1];
  assign even_word = entry[{even_index, 1'b0}];
  assign odd_word = entry[{odd_index, 1'b1}];
  assign first_word = read_pointer[0] ? odd_word : even_word;
  assign second_word = read_pointer[0] ? even_word : odd_word;

  // empty slots read as zero, which keeps unwritten entries off the pads
  assign rd_word_a = rd_valid_a ? first_word : 17'd0;
  assign rd_word_b = rd_valid_b ? second_word : 17'd0;

  // each Gray pointer moves by at most one bit per edge of its own clock
  // A reset clears both pointers and both synchronizers together, and in test
  // mode it may come and go with the clock stopped, so a pointer may also
  // return to zero in the state that a reset leaves.
  write_gray_step: assert property (@(posedge clk_core) disable iff (!fifo_wr_rst_n)
    $countones(write_gray ^ $past(write_gray)) <= 1 || write_gray == 7'd0 && restart);
  read_pair_gray_step: assert property (@(posedge host_clk_g) disable iff (!host_rst_n)
    $countones(read_pair_gray ^ $past(read_pair_gray)) <= 1 || read_pointer == 7'd0 && write_gray_sync == 7'd0);

endmodule
