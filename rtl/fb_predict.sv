module fb_predict #(
  parameter int NUM_HYP = 2
) (
  input  logic                         clk_core,
  input  logic                         core_rst_n,
  input  logic                         scan_en,
  input  logic [7:0]                   r_cfg,
  input  logic [7:0]                   q0_cfg,
  input  logic [7:0]                   q1_cfg,
  input  logic [7:0]                   gamma_cfg,

  input  logic                         col_valid,
  input  logic                         col_first,
  input  logic [10:0]                  col_index,
  input  logic [63:0]                  col_cand,
  input  logic [3:0]                   col_cand_valid,

  input  logic [NUM_HYP-1:0][63:0]     rd_word,

  output logic                         pred_valid,
  output logic [NUM_HYP-1:0][63:0]     pred_word,

  output logic                         gate_valid,
  output logic                         gate_first,
  output logic [10:0]                  gate_index,
  output logic [3:0][12:0]             gate_position,
  output logic [3:0][2:0]              gate_strength,
  output logic [3:0]                   gate_cand_valid,
  output logic [NUM_HYP-1:0][10:0]     gate_s,
  output logic [NUM_HYP-1:0][10:0]     gate_threshold,
  output logic [NUM_HYP-1:0][3:0][5:0] gate_distance,
  output logic [NUM_HYP-1:0][3:0]      gate_in_range,
  output logic [NUM_HYP-1:0]           gate_active,
  output logic [NUM_HYP-1:0][2:0]      gate_misses,
  output logic [12:0]                  gate_zp
);

  // column delay to the read data (edges 2 to 5)
  logic        lookup_valid;
  logic        lookup_first;
  logic [78:0] lookup_column;
  logic        lookup_clk;
  logic        fetch_valid;
  logic        fetch_first;
  logic [78:0] fetch_column;
  logic        fetch_clk;
  logic        select_valid;
  logic        select_first;
  logic [78:0] select_column;
  logic        select_clk;
  logic        pred_first;
  logic [78:0] pred_column;
  logic        pred_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_valid <= 1'b0;
      lookup_first <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      select_valid <= 1'b0;
      select_first <= 1'b0;
      pred_valid <= 1'b0;
      pred_first <= 1'b0;
      gate_valid <= 1'b0;
      gate_first <= 1'b0;
    end else begin
      lookup_valid <= col_valid;
      lookup_first <= col_valid & col_first;
      fetch_valid <= lookup_valid;
      fetch_first <= lookup_first;
      select_valid <= fetch_valid;
      select_first <= fetch_first;
      pred_valid <= select_valid;
      pred_first <= select_first;
      gate_valid <= pred_valid;
      gate_first <= pred_first;
    end
  end

  fb_clock_gate u_lookup_gate (
    .clk        (clk_core),
    .enable     (col_valid),
    .test_enable(scan_en),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_column <= {col_index, col_cand, col_cand_valid};
  end

  fb_clock_gate u_fetch_gate (
    .clk        (clk_core),
    .enable     (lookup_valid),
    .test_enable(scan_en),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_column <= lookup_column;
  end

  fb_clock_gate u_select_gate (
    .clk        (clk_core),
    .enable     (fetch_valid),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_column <= fetch_column;
  end

  // prediction (edge 5)
  logic [NUM_HYP-1:0][63:0] predicted;

  always_comb begin
    for (int h = 0; h < NUM_HYP; h++) begin
      logic [17:0]        p;
      logic signed [11:0] v;
      logic [9:0]         p00;
      logic signed [8:0]  p01;
      logic [8:0]         p11;
      logic signed [19:0] p_sum;
      logic signed [13:0] p00_sum;
      logic signed [11:0] p01_sum;
      logic [9:0]         p11_sum;
      logic [17:0]        p_next;
      logic [9:0]         p00_next;
      logic [8:0]         p01_next;
      logic [8:0]         p11_next;

      p = rd_word[h][63:46];
      v = rd_word[h][45:34];
      p00 = rd_word[h][33:24];
      p01 = rd_word[h][23:15];
      p11 = rd_word[h][14:6];

      // covariance sums in six fraction bits
      p_sum = 20'(signed'({2'b00, p})) + 20'(v);
      p00_sum = 14'(signed'({2'b00, p00, 2'b00})) + 14'(signed'({p01, 2'b00})) + 14'(signed'({5'd0, p11})) + 14'(signed'({4'd0, q0_cfg, 2'b00}));
      p01_sum = 12'(signed'({p01, 1'b0})) + 12'(signed'({3'd0, p11}));
      p11_sum = {1'b0, p11} + {2'b00, q1_cfg};

      if (p_sum < 20'sd0) begin
        p_next = 18'd0;
      end else if (p_sum > 20'sd262143) begin
        p_next = 18'd262143;
      end else begin
        p_next = p_sum[17:0];
      end

      if (p00_sum < 14'sd0) begin
        p00_next = 10'd0;
      end else if (p00_sum > 14'sd4095) begin
        p00_next = 10'd1023;
      end else begin
        p00_next = p00_sum[11:2];
      end

      if (p01_sum > 12'sd511) begin
        p01_next = 9'd255;
      end else begin
        p01_next = p01_sum[9:1];
      end

      p11_next = p11_sum[9] ? 9'd511 : p11_sum[8:0];

      predicted[h] = {p_next, v, p00_next, p01_next, p11_next, rd_word[h][5:0]};
    end
  end

  fb_clock_gate u_pred_gate (
    .clk        (clk_core),
    .enable     (select_valid),
    .test_enable(scan_en),
    .gated_clk  (pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    pred_column <= select_column;
    pred_word <= predicted;
  end

  // gate and candidate offsets (edge 6)
  logic [3:0][12:0]             position;
  logic [NUM_HYP-1:0][10:0]     innovation_variance;
  logic [NUM_HYP-1:0][10:0]     threshold;
  logic [NUM_HYP-1:0][3:0][5:0] distance;
  logic [NUM_HYP-1:0][3:0]      in_range;
  logic [NUM_HYP-1:0]           active;
  logic [7:0]                   r_value;

  always_comb begin
    r_value = (r_cfg == 8'd0) ? 8'd1 : r_cfg;
    for (int k = 0; k < 4; k++) begin
      position[k] = pred_column[4 + 16 * k +: 13];
    end
    for (int h = 0; h < NUM_HYP; h++) begin
      logic [18:0] product;
      innovation_variance[h] = {1'b0, pred_word[h][33:24]} + {3'd0, r_value};
      product = gamma_cfg * innovation_variance[h];
      threshold[h] = 11'(product >> 8);
      active[h] = pred_word[h][2:0] != 3'd0;
      for (int k = 0; k < 4; k++) begin
        logic [13:0] offset;
        logic [13:0] magnitude;
        offset = {1'b0, position[k]} - {1'b0, pred_word[h][63:51]};
        magnitude = offset[13] ? -offset : offset;
        in_range[h][k] = magnitude <= 14'd63;
        distance[h][k] = in_range[h][k] ? magnitude[5:0] : 6'd63;
      end
    end
  end

  logic gate_clk;

  fb_clock_gate u_gate_gate (
    .clk        (clk_core),
    .enable     (pred_valid),
    .test_enable(scan_en),
    .gated_clk  (gate_clk)
  );

  always_ff @(posedge gate_clk) begin
    gate_index <= pred_column[78:68];
    for (int k = 0; k < 4; k++) begin
      gate_position[k] <= position[k];
      gate_strength[k] <= pred_column[17 + 16 * k +: 3];
    end
    gate_cand_valid <= pred_column[3:0];
    gate_s <= innovation_variance;
    gate_threshold <= threshold;
    gate_distance <= distance;
    gate_in_range <= in_range;
    gate_active <= active;
    for (int h = 0; h < NUM_HYP; h++) begin
      gate_misses[h] <= pred_word[h][5:3];
    end
    gate_zp <= pred_word[0][63:51];
  end

endmodule
