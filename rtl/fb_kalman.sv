module fb_kalman (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  p00_init_cfg,
  input  logic [7:0]  p11_init_cfg,

  input  logic        pred_valid,
  input  logic [63:0] pred_word,
  input  logic [10:0] gate_s,

  input  logic        act_valid,
  input  logic [10:0] act_index,
  input  logic [1:0]  act_code,
  input  logic [12:0] act_position,

  output logic        wr_valid,
  output logic [10:0] wr_index,
  output logic [63:0] wr_word
);

  localparam logic [1:0] ACT_CLEAR = 2'd0;
  localparam logic [1:0] ACT_COAST = 2'd1;
  localparam logic [1:0] ACT_UPDATE = 2'd2;
  localparam logic [1:0] ACT_SPAWN = 2'd3;

  typedef logic [63:0][10:0] table_t;

  function automatic table_t reciprocal_table();
    table_t entries;
    for (int i = 0; i < 64; i++) begin
      entries[i] = 11'((2 ** 21) / (1024 + 16 * i + 8));
    end
    return entries;
  endfunction

  localparam table_t RECIPROCAL = reciprocal_table();

  logic valid_5;
  logic valid_6;
  logic valid_8;
  logic valid_9;
  logic valid_10;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
    end else begin
      valid_5 <= pred_valid;
      valid_6 <= valid_5;
      valid_8 <= act_valid;
      valid_9 <= valid_8;
      valid_10 <= valid_9;
    end
  end

  // predicted state (edge 5)
  logic        clk_5;
  logic [63:0] state_5;

  fb_clock_gate u_gate_5 (
    .clk        (clk_core),
    .enable     (pred_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_5)
  );

  always_ff @(posedge clk_5) begin
    state_5 <= pred_word;
  end

  // normalize and table (edge 6)
  logic [3:0]  lead;
  logic [10:0] mantissa;
  logic        clk_6;
  logic [63:0] state_6;
  logic [3:0]  lead_6;
  logic [10:0] reciprocal_6;

  always_comb begin
    lead = 4'd0;
    for (int b = 0; b < 11; b++) begin
      if (gate_s[b]) begin
        lead = 4'(b);
      end
    end
    mantissa = gate_s << (4'd10 - lead);
  end

  fb_clock_gate u_gate_6 (
    .clk        (clk_core),
    .enable     (valid_5),
    .test_enable(scan_en),
    .gated_clk  (clk_6)
  );

  always_ff @(posedge clk_6) begin
    state_6 <= state_5;
    lead_6 <= lead;
    reciprocal_6 <= RECIPROCAL[6'(mantissa >> 4)];
  end

  // gain products (edge 7)
  logic               clk_7;
  logic [63:0]        state_7;
  logic [3:0]         lead_7;
  logic [20:0]        k0_product_7;
  logic signed [20:0] k1_product_7;

  fb_clock_gate u_gate_7 (
    .clk        (clk_core),
    .enable     (valid_6),
    .test_enable(scan_en),
    .gated_clk  (clk_7)
  );

  logic signed [8:0]  p01_6;
  logic signed [11:0] reciprocal_signed_6;

  assign p01_6 = state_6[23:15];
  assign reciprocal_signed_6 = {1'b0, reciprocal_6};

  always_ff @(posedge clk_7) begin
    state_7 <= state_6;
    lead_7 <= lead_6;
    k0_product_7 <= state_6[33:24] * reciprocal_6;
    k1_product_7 <= p01_6 * reciprocal_signed_6;
  end

  // gains and innovation (edge 8)
  logic [20:0]        k0_shifted;
  logic signed [20:0] k1_shifted;
  logic signed [18:0] measured;
  logic signed [18:0] predicted;
  logic signed [18:0] residual;
  logic               update;
  logic [9:0]         k0_gain;
  logic signed [11:0] k1_gain;
  logic signed [11:0] innovation;

  always_comb begin
    k0_shifted = k0_product_7 >> (lead_7 + 4'd1);
    k1_shifted = k1_product_7 >>> (lead_7 + 4'd2);
    measured = {1'b0, act_position, 5'd0};
    predicted = {1'b0, state_7[63:46]};
    residual = measured - predicted;
    update = act_code == ACT_UPDATE;

    // a coast runs the update with zero gain, which returns the predicted state
    if (!update) begin
      k0_gain = 10'd0;
    end else if (k0_shifted > 21'd1023) begin
      k0_gain = 10'd1023;
    end else begin
      k0_gain = k0_shifted[9:0];
    end

    if (!update) begin
      k1_gain = 12'sd0;
    end else if (k1_shifted > 21'sd2047) begin
      k1_gain = 12'sd2047;
    end else if (k1_shifted < -21'sd2048) begin
      k1_gain = -12'sd2048;
    end else begin
      k1_gain = k1_shifted[11:0];
    end

    if (!update) begin
      innovation = 12'sd0;
    end else if (residual > 19'sd2047) begin
      innovation = 12'sd2047;
    end else if (residual < -19'sd2048) begin
      innovation = -12'sd2048;
    end else begin
      innovation = residual[11:0];
    end
  end

  logic               clk_8;
  logic [63:0]        state_8;
  logic [9:0]         k0_8;
  logic [10:0]        k0_complement_8;
  logic signed [11:0] k1_8;
  logic signed [11:0] innovation_8;
  logic [1:0]         code_8;
  logic [12:0]        position_8;
  logic [10:0]        index_8;

  fb_clock_gate u_gate_8 (
    .clk        (clk_core),
    .enable     (act_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_8)
  );

  always_ff @(posedge clk_8) begin
    state_8 <= state_7;
    k0_8 <= k0_gain;
    k0_complement_8 <= 11'd1024 - {1'b0, k0_gain};
    k1_8 <= k1_gain;
    innovation_8 <= innovation;
    code_8 <= act_code;
    position_8 <= act_position;
    index_8 <= act_index;
  end

  // update products (edge 9)
  logic signed [22:0] position_product;
  logic signed [23:0] velocity_product;
  logic [20:0]        p00_product;
  logic signed [20:0] p01_product;
  logic signed [20:0] p11_product;
  logic signed [10:0] k0_signed;
  logic signed [11:0] k0_complement_signed;
  logic signed [8:0]  p01_8;

  always_comb begin
    k0_signed = {1'b0, k0_8};
    k0_complement_signed = {1'b0, k0_complement_8};
    p01_8 = state_8[23:15];
    position_product = k0_signed * innovation_8;
    velocity_product = k1_8 * innovation_8;
    p00_product = k0_complement_8 * state_8[33:24];
    p01_product = k0_complement_signed * p01_8;
    p11_product = k1_8 * p01_8;
  end

  logic               clk_9;
  logic [17:0]        p_9;
  logic signed [11:0] v_9;
  logic [8:0]         p11_9;
  logic [2:0]         misses_9;
  logic [2:0]         hits_9;
  logic signed [11:0] p_step_9;
  logic signed [13:0] v_step_9;
  logic [9:0]         p00_9;
  logic signed [8:0]  p01_9;
  logic signed [11:0] p11_step_9;
  logic [1:0]         code_9;
  logic [12:0]        position_9;
  logic [10:0]        index_9;

  fb_clock_gate u_gate_9 (
    .clk        (clk_core),
    .enable     (valid_8),
    .test_enable(scan_en),
    .gated_clk  (clk_9)
  );

  // every product is floored by its shift and fits the kept width
  always_ff @(posedge clk_9) begin
    p_9 <= state_8[63:46];
    v_9 <= state_8[45:34];
    p11_9 <= state_8[14:6];
    misses_9 <= state_8[5:3];
    hits_9 <= state_8[2:0];
    p_step_9 <= 12'(position_product >>> 10);
    v_step_9 <= 14'(velocity_product >>> 10);
    p00_9 <= 10'(p00_product >> 10);
    p01_9 <= 9'(p01_product >>> 10);
    p11_step_9 <= 12'(p11_product >>> 9);
    code_9 <= code_8;
    position_9 <= position_8;
    index_9 <= index_8;
  end

  // new state word (edge 10)
  logic signed [19:0] p_wide;
  logic signed [12:0] p11_wide;
  logic signed [19:0] p_sum;
  logic signed [14:0] v_sum;
  logic signed [12:0] p11_difference;
  logic [17:0]        p_new;
  logic [11:0]        v_new;
  logic [8:0]         p11_new;
  logic [2:0]         hits_new;
  logic [2:0]         misses_new;
  logic [63:0]        word;

  always_comb begin
    p_wide = {2'b00, p_9};
    p11_wide = {4'd0, p11_9};
    p_sum = p_wide + 20'(p_step_9);
    v_sum = 15'(v_9) + 15'(v_step_9);
    p11_difference = p11_wide - 13'(p11_step_9);

    if (p_sum < 20'sd0) begin
      p_new = 18'd0;
    end else if (p_sum > 20'sd262143) begin
      p_new = 18'd262143;
    end else begin
      p_new = p_sum[17:0];
    end

    if (v_sum > 15'sd2047) begin
      v_new = 12'h7ff;
    end else if (v_sum < -15'sd2048) begin
      v_new = 12'h800;
    end else begin
      v_new = v_sum[11:0];
    end

    if (p11_difference < 13'sd0) begin
      p11_new = 9'd0;
    end else if (p11_difference > 13'sd511) begin
      p11_new = 9'd511;
    end else begin
      p11_new = p11_difference[8:0];
    end

    if (code_9 == ACT_UPDATE) begin
      hits_new = (hits_9 == 3'd7) ? 3'd7 : hits_9 + 3'd1;
      misses_new = 3'd0;
    end else begin
      hits_new = hits_9;
      misses_new = misses_9 + 3'd1;
    end

    case (code_9)
      ACT_UPDATE: word = {p_new, v_new, p00_9, p01_9, p11_new, misses_new, hits_new};
      ACT_COAST: word = {p_new, v_new, p00_9, p01_9, p11_new, misses_new, hits_new};
      ACT_SPAWN: word = {position_9, 5'd0, 12'd0, 2'd0, p00_init_cfg, 9'd0, 1'b0, p11_init_cfg, 3'd0, 3'd1};
      ACT_CLEAR: word = 64'd0;
    endcase
  end

  logic clk_10;

  fb_clock_gate u_gate_10 (
    .clk        (clk_core),
    .enable     (valid_9),
    .test_enable(scan_en),
    .gated_clk  (clk_10)
  );

  always_ff @(posedge clk_10) begin
    wr_index <= index_9;
    wr_word <= word;
  end

  assign wr_valid = valid_10;

endmodule
