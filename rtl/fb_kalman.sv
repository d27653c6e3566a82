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

  wire table_t RECIPROCAL = reciprocal_table();  // a constant net, as icarus has no packed array parameters

  logic valid_6;
  logic valid_7;
  logic valid_9;
  logic valid_10;
  logic valid_11;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
    end else begin
      valid_6 <= pred_valid;
      valid_7 <= valid_6;
      valid_9 <= act_valid;
      valid_10 <= valid_9;
      valid_11 <= valid_10;
    end
  end

  // predicted state (edge 6)
  logic        clk_6;
  logic [63:0] state_6;

  fb_clock_gate u_gate_6 (
    .clk        (clk_core),
    .enable     (pred_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_6)
  );

  always_ff @(posedge clk_6) begin
    state_6 <= pred_word;
  end

  // normalize and table (edge 7)
  logic [3:0]  lead;
  logic [10:0] mantissa;
  logic        clk_7;
  logic [63:0] state_7;
  logic [3:0]  lead_7;
  logic [10:0] reciprocal_7;

  always_comb begin
    lead = 4'd0;
    for (int b = 0; b < 11; b++) begin
      if (gate_s[b]) begin
        lead = 4'(b);
      end
    end
    mantissa = gate_s << (4'd10 - lead);
  end

  fb_clock_gate u_gate_7 (
    .clk        (clk_core),
    .enable     (valid_6),
    .test_enable(scan_en),
    .gated_clk  (clk_7)
  );

  always_ff @(posedge clk_7) begin
    state_7 <= state_6;
    lead_7 <= lead;
    reciprocal_7 <= RECIPROCAL[6'(mantissa >> 4)];
  end

  // gain products (edge 8)
  logic               clk_8;
  logic [63:0]        state_8;
  logic [3:0]         lead_8;
  logic [20:0]        k0_product_8;
  logic signed [20:0] k1_product_8;

  fb_clock_gate u_gate_8 (
    .clk        (clk_core),
    .enable     (valid_7),
    .test_enable(scan_en),
    .gated_clk  (clk_8)
  );

  logic signed [8:0]  p01_7;
  logic signed [11:0] reciprocal_signed_7;

  assign p01_7 = state_7[23:15];
  assign reciprocal_signed_7 = {1'b0, reciprocal_7};

  always_ff @(posedge clk_8) begin
    state_8 <= state_7;
    lead_8 <= lead_7;
    k0_product_8 <= state_7[33:24] * reciprocal_7;
    k1_product_8 <= p01_7 * reciprocal_signed_7;
  end

  // gains and innovation (edge 9)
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
    k0_shifted = k0_product_8 >> (lead_8 + 4'd1);
    k1_shifted = k1_product_8 >>> (lead_8 + 4'd2);
    measured = {1'b0, act_position, 5'd0};
    predicted = {1'b0, state_8[63:46]};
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

  logic               clk_9;
  logic [63:0]        state_9;
  logic [9:0]         k0_9;
  logic [10:0]        k0_complement_9;
  logic signed [11:0] k1_9;
  logic signed [11:0] innovation_9;
  logic [1:0]         code_9;
  logic [12:0]        position_9;
  logic [10:0]        index_9;

  fb_clock_gate u_gate_9 (
    .clk        (clk_core),
    .enable     (act_valid),
    .test_enable(scan_en),
    .gated_clk  (clk_9)
  );

  always_ff @(posedge clk_9) begin
    state_9 <= state_8;
    k0_9 <= k0_gain;
    k0_complement_9 <= 11'd1024 - {1'b0, k0_gain};
    k1_9 <= k1_gain;
    innovation_9 <= innovation;
    code_9 <= act_code;
    position_9 <= act_position;
    index_9 <= act_index;
  end

  // update products (edge 10)
  logic signed [22:0] position_product;
  logic signed [23:0] velocity_product;
  logic [20:0]        p00_product;
  logic signed [20:0] p01_product;
  logic signed [20:0] p11_product;
  logic signed [10:0] k0_signed;
  logic signed [11:0] k0_complement_signed;
  logic signed [8:0]  p01_9;

  always_comb begin
    k0_signed = {1'b0, k0_9};
    k0_complement_signed = {1'b0, k0_complement_9};
    p01_9 = state_9[23:15];
    position_product = k0_signed * innovation_9;
    velocity_product = k1_9 * innovation_9;
    p00_product = k0_complement_9 * state_9[33:24];
    p01_product = k0_complement_signed * p01_9;
    p11_product = k1_9 * p01_9;
  end

  logic               clk_10;
  logic [17:0]        p_10;
  logic signed [11:0] v_10;
  logic [8:0]         p11_10;
  logic [2:0]         misses_10;
  logic [2:0]         hits_10;
  logic signed [11:0] p_step_10;
  logic signed [13:0] v_step_10;
  logic [9:0]         p00_10;
  logic signed [8:0]  p01_10;
  logic signed [11:0] p11_step_10;
  logic [1:0]         code_10;
  logic [12:0]        position_10;
  logic [10:0]        index_10;

  fb_clock_gate u_gate_10 (
    .clk        (clk_core),
    .enable     (valid_9),
    .test_enable(scan_en),
    .gated_clk  (clk_10)
  );

  // every product is floored by its shift and fits the kept width
  always_ff @(posedge clk_10) begin
    p_10 <= state_9[63:46];
    v_10 <= state_9[45:34];
    p11_10 <= state_9[14:6];
    misses_10 <= state_9[5:3];
    hits_10 <= state_9[2:0];
    p_step_10 <= 12'(position_product >>> 10);
    v_step_10 <= 14'(velocity_product >>> 10);
    p00_10 <= 10'(p00_product >> 10);
    p01_10 <= 9'(p01_product >>> 10);
    p11_step_10 <= 12'(p11_product >>> 9);
    code_10 <= code_9;
    position_10 <= position_9;
    index_10 <= index_9;
  end

  // new state word (edge 11)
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
    p_wide = {2'b00, p_10};
    p11_wide = {4'd0, p11_10};
    p_sum = p_wide + 20'(p_step_10);
    v_sum = 15'(v_10) + 15'(v_step_10);
    p11_difference = p11_wide - 13'(p11_step_10);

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

    if (code_10 == ACT_UPDATE) begin
      hits_new = (hits_10 == 3'd7) ? 3'd7 : hits_10 + 3'd1;
      misses_new = 3'd0;
    end else begin
      hits_new = hits_10;
      misses_new = misses_10 + 3'd1;
    end

    case (code_10)
      ACT_UPDATE: word = {p_new, v_new, p00_10, p01_10, p11_new, misses_new, hits_new};
      ACT_COAST: word = {p_new, v_new, p00_10, p01_10, p11_new, misses_new, hits_new};
      ACT_SPAWN: word = {position_10, 5'd0, 12'd0, 2'd0, p00_init_cfg, 9'd0, 1'b0, p11_init_cfg, 3'd0, 3'd1};
      ACT_CLEAR: word = 64'd0;
    endcase
  end

  logic clk_11;

  fb_clock_gate u_gate_11 (
    .clk        (clk_core),
    .enable     (valid_10),
    .test_enable(scan_en),
    .gated_clk  (clk_11)
  );

  always_ff @(posedge clk_11) begin
    wr_index <= index_10;
    wr_word <= word;
  end

  assign wr_valid = valid_11;

endmodule
