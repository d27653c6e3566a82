module fb_ingest (
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_locked,
  input  logic        rx_error,

  input  logic        enable,
  input  logic        sweep_busy,
  input  logic        trigger_pulse,

  output logic        col_valid,
  output logic        col_first,
  output logic [10:0] col_index,
  output logic [63:0] col_cand,
  output logic [3:0]  col_cand_valid,

  output logic        end_valid,
  output logic [4:0]  end_flags,
  output logic [11:0] end_columns,

  output logic        ev_profile,
  output logic        ev_drop_column,
  output logic        ev_drop_profile,
  output logic        ev_aborted,
  output logic        ev_short,
  output logic        ev_overlong,
  output logic        ev_rx_error,
  output logic        ev_trigger,
  output logic        ev_profile_done
);

  localparam int START_GAP = 32;
  localparam int END_GAP = 16;
  localparam int LAST_INDEX = 2047;

  // receiver capture
  // Hold on the receiver pins is fixed with delay cells at the inputs, which needs these flops
  // to take the pins directly. Framing is decoded behind them in the same cycle.
  logic valid_q;
  logic sop_q;
  logic locked_q;
  logic error_q;

  always_ff @(posedge clk_core) begin
    col_cand <= rx_data;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      sop_q <= 1'b0;
      locked_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      valid_q <= rx_valid;
      sop_q <= rx_sop;
      locked_q <= rx_locked;
      error_q <= rx_error;
    end
  end

  // framing state
  logic        profile_open;
  logic        profile_rejected;
  logic        after_full;
  logic [11:0] column_count;
  logic [5:0]  idle_cycles;
  logic        profile_error;
  logic        profile_trigger;
  logic        trigger_pending;

  // column decision
  logic allowed;
  logic profile_start;
  logic column_continue;
  logic accepted;
  logic last_column;
  logic lock_lost;
  logic timed_out;
  logic profile_end;
  logic full_end;
  logic sop_dropped;

  assign allowed = enable & ~sweep_busy;
  assign profile_start = valid_q & sop_q & locked_q & allowed & (idle_cycles == 6'(START_GAP));
  assign column_continue = profile_open & ~profile_rejected & valid_q & ~sop_q & locked_q & allowed;
  assign accepted = profile_start | column_continue;
  assign last_column = column_continue & (column_count == 12'(LAST_INDEX));
  assign lock_lost = profile_open & ~locked_q;
  assign timed_out = profile_open & ~accepted & (idle_cycles == 6'(END_GAP));
  assign profile_end = last_column | lock_lost | timed_out;
  assign sop_dropped = valid_q & sop_q & allowed & ~profile_start;

  // column outputs
  assign col_valid = accepted;
  assign col_first = profile_start;
  assign col_index = profile_start ? 11'd0 : column_count[10:0];

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    assign col_cand_valid[k] = (col_cand[16*k+13 +: 3] != 3'd0) & ~error_q;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      profile_open <= 1'b0;
      profile_rejected <= 1'b0;
      after_full <= 1'b0;
      column_count <= 12'd0;
      idle_cycles <= 6'(START_GAP);
      profile_error <= 1'b0;
      profile_trigger <= 1'b0;
      trigger_pending <= 1'b0;
    end else begin
      if (profile_start) begin
        profile_open <= 1'b1;
      end else if (profile_end) begin
        profile_open <= 1'b0;
      end

      // a sop refused while a profile is open drops its columns until that profile times out
      if (profile_start || profile_end) begin
        profile_rejected <= 1'b0;
      end else if (profile_open && sop_dropped) begin
        profile_rejected <= 1'b1;
      end

      if (last_column) begin
        after_full <= 1'b1;
      end else if (valid_q && sop_q) begin
        after_full <= 1'b0;
      end

      if (profile_start) begin
        column_count <= 12'd1;
      end else if (column_continue) begin
        column_count <= column_count + 12'd1;
      end

      if (accepted) begin
        idle_cycles <= 6'd1;
      end else if (idle_cycles != 6'(START_GAP)) begin
        idle_cycles <= idle_cycles + 6'd1;
      end

      if (profile_start) begin
        profile_error <= error_q;
      end else if (column_continue && error_q) begin
        profile_error <= 1'b1;
      end

      if (profile_start) begin
        profile_trigger <= trigger_pending;
      end

      if (trigger_pulse) begin
        trigger_pending <= 1'b1;
      end else if (profile_start) begin
        trigger_pending <= 1'b0;
      end
    end
  end

  // profile end and events
  // A normal end is reported one cycle after the column of index 2047, when the profile state
  // already holds it. Every end then leaves at the same distance from the cycle that ends the profile.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      full_end <= 1'b0;
      end_valid <= 1'b0;
      end_flags <= 5'd0;
      end_columns <= 12'd0;
      ev_profile <= 1'b0;
      ev_drop_column <= 1'b0;
      ev_drop_profile <= 1'b0;
      ev_aborted <= 1'b0;
      ev_short <= 1'b0;
      ev_overlong <= 1'b0;
      ev_rx_error <= 1'b0;
      ev_trigger <= 1'b0;
      ev_profile_done <= 1'b0;
    end else begin
      full_end <= last_column;
      end_valid <= full_end | lock_lost | timed_out;
      end_flags <= {1'b0, profile_trigger, profile_error, lock_lost, timed_out & ~lock_lost};
      end_columns <= column_count;
      ev_profile <= profile_start;
      ev_drop_column <= valid_q & ~accepted;
      ev_drop_profile <= sop_dropped;
      ev_aborted <= lock_lost;
      ev_short <= timed_out & ~lock_lost;
      ev_overlong <= valid_q & ~sop_q & locked_q & after_full;
      ev_rx_error <= accepted & error_q;
      ev_trigger <= profile_start & trigger_pending;
      ev_profile_done <= full_end | lock_lost | timed_out;
    end
  end

endmodule
