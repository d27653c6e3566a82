module fb_format (
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        pt_valid,
  input  logic        pt_first,
  input  logic [15:0] pt_word,

  input  logic        end_valid,
  input  logic [4:0]  end_flags,
  input  logic [11:0] end_columns,

  input  logic        fifo_ready,
  input  logic        fifo_full,
  input  logic        fifo_restart,
  output logic        restart_ack,

  output logic        wr_en,
  output logic [16:0] wr_data,
  output logic        ev_overflow
);

  localparam logic [2:0] TRAILER_STATUS = 3'b111;

  // T0 takes the slot of a point whose column was at the receiver pins in the cycle that ends the
  // profile. The end event arrives six cycles ahead of that slot.
  localparam int TRAILER_DELAY = 6;

  // trailer timing
  logic [TRAILER_DELAY:0] end_delay;
  logic                   send_t0;
  logic                   send_t1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_delay <= '0;
    end else begin
      end_delay <= {end_delay[TRAILER_DELAY-1:0], end_valid};
    end
  end

  assign send_t0 = end_delay[TRAILER_DELAY-1];
  assign send_t1 = end_delay[TRAILER_DELAY];

  // trailer contents
  logic [3:0]  held_flags;
  logic [11:0] held_columns;
  logic [6:0]  sequence_number;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_flags <= 4'd0;
      held_columns <= 12'd0;
    end else if (end_valid) begin
      held_flags <= end_flags[3:0];
      held_columns <= end_columns;
    end
  end

  // discarded trailers are numbered too, which leaves a visible gap
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sequence_number <= 7'd0;
    end else if (send_t1) begin
      sequence_number <= sequence_number + 7'd1;
    end
  end

  // overflow and restart
  logic overflow;
  logic overflow_pending;
  logic restart_needed;
  logic profile_start;
  logic profile_restart;
  logic discarding;

  // While the write side is not ready its full and restart flags are being cleared or held in
  // reset, so they are not read: it takes no word and counts as restarting. A profile that
  // starts then is discarded whole, and the first start once it is ready carries the restart.
  logic full_seen;
  logic restart_seen;
  logic accepted_start;

  assign full_seen = fifo_full & fifo_ready;
  assign restart_seen = fifo_restart | ~fifo_ready;
  assign overflow = wr_en & full_seen;
  assign restart_needed = overflow_pending | overflow | restart_seen;
  assign profile_start = pt_valid & pt_first;
  assign accepted_start = profile_start & fifo_ready;
  assign discarding = restart_needed & ~accepted_start;

  // the fifo clears its flag on this edge and keeps the next point of the profile
  assign restart_ack = accepted_start & fifo_restart;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      overflow_pending <= 1'b0;
      profile_restart <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ev_overflow <= overflow;
      if (profile_start) begin
        overflow_pending <= 1'b0;
        profile_restart <= restart_needed;
      end else if (overflow) begin
        overflow_pending <= 1'b1;
      end
    end
  end

  // fifo write
  logic        word_valid;
  logic [16:0] word;

  always_comb begin
    word_valid = 1'b1;
    if (pt_valid) begin
      word = {pt_first, pt_word};
    end else if (send_t0) begin
      word = {1'b0, TRAILER_STATUS, 1'b0, sequence_number, profile_restart, held_flags};
    end else if (send_t1) begin
      word = {1'b0, TRAILER_STATUS, 1'b1, held_columns};
    end else begin
      word_valid = 1'b0;
      word = 17'd0;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= word_valid & ~discarding;
    end
  end

  always_ff @(posedge clk_core) begin
    wr_data <= word;
  end

endmodule
