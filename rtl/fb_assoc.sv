module fb_assoc #(
  parameter int NUM_HYP = 2
) (
  input  logic                         clk_core,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic [7:0]                   cont_limit_cfg,
  input  logic [2:0]                   miss_limit_cfg,

  input  logic                         gate_valid,
  input  logic                         gate_first,
  input  logic [10:0]                  gate_index,
  input  logic [3:0][12:0]             gate_position,
  input  logic [3:0][2:0]              gate_strength,
  input  logic [3:0]                   gate_cand_valid,
  input  logic [NUM_HYP-1:0][10:0]     gate_threshold,
  input  logic [NUM_HYP-1:0][3:0][5:0] gate_distance,
  input  logic [NUM_HYP-1:0][3:0]      gate_in_range,
  input  logic [NUM_HYP-1:0]           gate_active,
  input  logic [NUM_HYP-1:0][2:0]      gate_misses,
  input  logic [12:0]                  gate_zp,

  output logic                         pt_valid,
  output logic                         pt_first,
  output logic [15:0]                  pt_word,

  output logic                         act_valid,
  output logic [10:0]                  act_index,
  output logic [NUM_HYP-1:0][1:0]      act_code,
  output logic [NUM_HYP-1:0][12:0]     act_position
);

  localparam logic [1:0] ACT_CLEAR = 2'd0;
  localparam logic [1:0] ACT_COAST = 2'd1;
  localparam logic [1:0] ACT_UPDATE = 2'd2;
  localparam logic [1:0] ACT_SPAWN = 2'd3;

  localparam logic [2:0] STATUS_IDLE = 3'd0;
  localparam logic [2:0] STATUS_UPDATE = 3'd1;
  localparam logic [2:0] STATUS_SPAWN = 3'd2;
  localparam logic [2:0] STATUS_COAST_EMPTY = 3'd3;
  localparam logic [2:0] STATUS_COAST_JUMP = 3'd4;
  localparam logic [2:0] STATUS_RETIRE = 3'd5;

  // gating and ranking (edge 7)
  logic [NUM_HYP-1:0][3:0]      eligible;
  logic [NUM_HYP-1:0][3:0][3:0] ahead;
  logic [NUM_HYP-1:0]           retire;
  logic [3:0]                   miss_limit;

  always_comb begin
    miss_limit = (miss_limit_cfg == 3'd0) ? 4'd1 : {1'b0, miss_limit_cfg};
    for (int h = 0; h < NUM_HYP; h++) begin
      for (int k = 0; k < 4; k++) begin
        logic [11:0] distance;
        logic [11:0] square;
        logic        gated;
        distance = {6'd0, gate_distance[h][k]};
        square = distance * distance;
        gated = gate_cand_valid[k] & gate_in_range[h][k] & (square <= {1'b0, gate_threshold[h]});
        eligible[h][k] = gate_active[h] ? gated : gate_cand_valid[k];
      end

      // ties go to the lower slot
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < 4; k++) begin
          logic nearer;
          logic stronger;
          if (j < k) begin
            nearer = gate_distance[h][j] <= gate_distance[h][k];
            stronger = gate_strength[j] >= gate_strength[k];
          end else begin
            nearer = gate_distance[h][j] < gate_distance[h][k];
            stronger = gate_strength[j] > gate_strength[k];
          end
          if (j == k) begin
            ahead[h][j][k] = 1'b0;
          end else begin
            ahead[h][j][k] = gate_active[h] ? nearer : stronger;
          end
        end
      end

      retire[h] = ({1'b0, gate_misses[h]} + 4'd1) >= miss_limit;
    end
  end

  logic                         rank_valid;
  logic                         rank_first;
  logic [10:0]                  rank_index;
  logic [3:0][12:0]             rank_position;
  logic [NUM_HYP-1:0][3:0]      rank_eligible;
  logic [NUM_HYP-1:0][3:0][3:0] rank_ahead;
  logic [NUM_HYP-1:0]           rank_active;
  logic [NUM_HYP-1:0]           rank_retire;
  logic [12:0]                  rank_zp;
  logic                         rank_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rank_valid <= 1'b0;
      rank_first <= 1'b0;
    end else begin
      rank_valid <= gate_valid;
      rank_first <= gate_valid & gate_first;
    end
  end

  fb_clock_gate u_rank_gate (
    .clk        (clk_core),
    .enable     (gate_valid),
    .test_enable(scan_en),
    .gated_clk  (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank_index <= gate_index;
    rank_position <= gate_position;
    rank_eligible <= eligible;
    rank_ahead <= ahead;
    rank_active <= gate_active;
    rank_retire <= retire;
    rank_zp <= gate_zp;
  end

  // active tracks claim first, then inactive hypotheses, each group in index
  // order. a spawn never takes the candidate of a live track this way.
  logic [NUM_HYP-1:0][3:0] choice;

  always_comb begin
    logic [3:0] claimed;
    logic [3:0] open;
    logic       beaten;
    claimed = 4'd0;
    choice = '0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int h = 0; h < NUM_HYP; h++) begin
        open = rank_eligible[h] & ~claimed;
        if (rank_active[h] != (pass == 0)) begin
          open = 4'd0;
        end
        for (int k = 0; k < 4; k++) begin
          beaten = 1'b0;
          for (int j = 0; j < 4; j++) begin
            beaten = beaten | (open[j] & rank_ahead[h][j][k]);
          end
          choice[h][k] = choice[h][k] | (open[k] & ~beaten);
        end
        claimed = claimed | choice[h];
      end
    end
  end

  // continuity against the previous column
  logic [NUM_HYP-1:0][12:0] prev_z;
  logic [NUM_HYP-1:0]       prev_ok;
  logic [NUM_HYP-1:0][3:0]  near;
  logic [NUM_HYP-1:0]       found;
  logic [NUM_HYP-1:0][12:0] chosen_z;
  logic [NUM_HYP-1:0]       check_ok;

  always_comb begin
    for (int h = 0; h < NUM_HYP; h++) begin
      for (int k = 0; k < 4; k++) begin
        logic [13:0] step;
        logic [13:0] jump;
        step = {1'b0, rank_position[k]} - {1'b0, prev_z[h]};
        jump = step[13] ? -step : step;
        near[h][k] = jump <= {6'd0, cont_limit_cfg};
      end
      found[h] = |choice[h];
      chosen_z[h] = 13'd0;
      for (int k = 0; k < 4; k++) begin
        chosen_z[h] = chosen_z[h] | (rank_position[k] & {13{choice[h][k]}});
      end
      check_ok[h] = rank_first | ~prev_ok[h] | |(choice[h] & near[h]);
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prev_z <= '0;
      prev_ok <= '0;
    end else if (rank_valid) begin
      prev_ok <= found;
      for (int h = 0; h < NUM_HYP; h++) begin
        if (found[h]) begin
          prev_z[h] <= chosen_z[h];
        end
      end
    end
  end

  // action per hypothesis
  logic [NUM_HYP-1:0][1:0] code;
  logic [2:0]              status;
  logic [12:0]             position;

  always_comb begin
    for (int h = 0; h < NUM_HYP; h++) begin
      if (found[h] & check_ok[h]) begin
        code[h] = rank_active[h] ? ACT_UPDATE : ACT_SPAWN;
      end else if (rank_active[h] & ~rank_retire[h]) begin
        code[h] = ACT_COAST;
      end else begin
        code[h] = ACT_CLEAR;
      end
    end

    case (code[0])
      ACT_UPDATE: status = STATUS_UPDATE;
      ACT_SPAWN: status = STATUS_SPAWN;
      ACT_COAST: status = found[0] ? STATUS_COAST_JUMP : STATUS_COAST_EMPTY;
      default: status = rank_active[0] ? STATUS_RETIRE : STATUS_IDLE;
    endcase

    case (code[0])
      ACT_UPDATE: position = chosen_z[0];
      ACT_SPAWN: position = chosen_z[0];
      ACT_COAST: position = rank_zp;
      default: position = 13'd0;
    endcase
  end

  // point and actions (edge 8)
  logic point_valid;
  logic point_first;
  logic point_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      point_valid <= 1'b0;
      point_first <= 1'b0;
    end else begin
      point_valid <= rank_valid;
      point_first <= rank_valid & rank_first;
    end
  end

  fb_clock_gate u_point_gate (
    .clk        (clk_core),
    .enable     (rank_valid),
    .test_enable(scan_en),
    .gated_clk  (point_clk)
  );

  always_ff @(posedge point_clk) begin
    pt_word <= {status, position};
    act_index <= rank_index;
    act_code <= code;
    act_position <= chosen_z;
  end

  assign pt_valid = point_valid;
  assign pt_first = point_first;
  assign act_valid = point_valid;

endmodule
