module fb_core #(
  parameter int NUM_HYP = 2
) (
  input  logic        clk_core,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  input  logic        trigger,

  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_sop,
  input  logic        rx_locked,
  input  logic        rx_error,

  input  logic [3:0]  scan_in,

  output logic        spi_miso,
  output logic        irq,
  output logic [15:0] host_data,
  output logic        host_frame,
  output logic        host_valid,
  output logic        host_fclk,

  output logic        rx_rst_n,
  output logic        rx_enable,
  output logic        rx_train,
  output logic [11:0] rx_cfg
);

  // clocks and resets
  logic host_clk_g;
  logic spi_clk_g;
  logic core_rst_n;
  logic cfg_rst_n;
  logic host_rst_n;
  logic host_port_rst_n;
  logic spi_rst_n;
  logic fifo_wr_rst_n;
  logic fifo_wr_ready;
  logic core_soft_reset;
  logic host_soft_reset;

  fb_clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .host_clk       (host_clk),
    .spi_sclk       (spi_sclk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .core_soft_reset(core_soft_reset),
    .host_soft_reset(host_soft_reset),
    .host_clk_g     (host_clk_g),
    .spi_clk_g      (spi_clk_g),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .host_rst_n     (host_rst_n),
    .host_port_rst_n(host_port_rst_n),
    .spi_rst_n      (spi_rst_n),
    .fifo_wr_rst_n  (fifo_wr_rst_n),
    .fifo_wr_ready  (fifo_wr_ready)
  );

  // spi and registers
  logic       cmd_valid;
  logic       cmd_write;
  logic [6:0] cmd_addr;
  logic [7:0] cmd_wdata;
  logic [7:0] rsp_data;
  logic       enable;
  logic [7:0] r_cfg;
  logic [7:0] q0_cfg;
  logic [7:0] q1_cfg;
  logic [7:0] gamma_cfg;
  logic [7:0] cont_limit_cfg;
  logic [7:0] p00_init_cfg;
  logic [7:0] p11_init_cfg;
  logic [2:0] miss_limit_cfg;
  logic       rx_reset;
  logic       sweep_busy;
  logic       ev_profile;
  logic       ev_drop_column;
  logic       ev_drop_profile;
  logic       ev_overflow;
  logic       ev_aborted;
  logic       ev_short;
  logic       ev_overlong;
  logic       ev_rx_error;
  logic       ev_trigger;
  logic       ev_profile_done;
  logic [6:0] fifo_level;

  fb_spi_slave u_spi (
    .spi_clk_g (spi_clk_g),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_rst_n (spi_rst_n),
    .test_mode (test_mode),
    .clk_core  (clk_core),
    .cfg_rst_n (cfg_rst_n),
    .spi_miso  (spi_miso),
    .cmd_valid (cmd_valid),
    .cmd_write (cmd_write),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .rsp_data  (rsp_data)
  );

  fb_regs u_regs (
    .clk_core       (clk_core),
    .cfg_rst_n      (cfg_rst_n),
    .core_rst_n     (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .rsp_data       (rsp_data),
    .enable         (enable),
    .core_soft_reset(core_soft_reset),
    .host_soft_reset(host_soft_reset),
    .r_cfg          (r_cfg),
    .q0_cfg         (q0_cfg),
    .q1_cfg         (q1_cfg),
    .gamma_cfg      (gamma_cfg),
    .cont_limit_cfg (cont_limit_cfg),
    .p00_init_cfg   (p00_init_cfg),
    .p11_init_cfg   (p11_init_cfg),
    .miss_limit_cfg (miss_limit_cfg),
    .rx_cfg         (rx_cfg),
    .rx_enable      (rx_enable),
    .rx_train       (rx_train),
    .rx_reset       (rx_reset),
    .irq            (irq),
    .rx_locked      (rx_locked),
    .sweep_busy     (sweep_busy),
    .ev_profile     (ev_profile),
    .ev_drop_column (ev_drop_column),
    .ev_drop_profile(ev_drop_profile),
    .ev_overflow    (ev_overflow),
    .ev_aborted     (ev_aborted),
    .ev_short       (ev_short),
    .ev_overlong    (ev_overlong),
    .ev_rx_error    (ev_rx_error),
    .ev_trigger     (ev_trigger),
    .ev_profile_done(ev_profile_done),
    .fifo_ready     (fifo_wr_ready),
    .fifo_level     (fifo_level)
  );

  // receiver reset, released one cycle after the datapath
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_rst_n <= 1'b0;
    end else begin
      rx_rst_n <= ~rx_reset;
    end
  end

  // trigger edge
  logic trigger_sync;
  logic trigger_last;
  logic trigger_pulse;

  fb_sync u_trigger_sync (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .d    (trigger),
    .q    (trigger_sync)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_last <= 1'b0;
      trigger_pulse <= 1'b0;
    end else begin
      trigger_last <= trigger_sync;
      trigger_pulse <= trigger_sync & ~trigger_last;
    end
  end

  // column framing (edge 1)
  logic        col_valid;
  logic        col_first;
  logic [10:0] col_index;
  logic [63:0] col_cand;
  logic [3:0]  col_cand_valid;
  logic        end_valid;
  logic [4:0]  end_flags;
  logic [11:0] end_columns;

  fb_ingest u_ingest (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_sop         (rx_sop),
    .rx_locked      (rx_locked),
    .rx_error       (rx_error),
    .enable         (enable),
    .sweep_busy     (sweep_busy),
    .trigger_pulse  (trigger_pulse),
    .col_valid      (col_valid),
    .col_first      (col_first),
    .col_index      (col_index),
    .col_cand       (col_cand),
    .col_cand_valid (col_cand_valid),
    .end_valid      (end_valid),
    .end_flags      (end_flags),
    .end_columns    (end_columns),
    .ev_profile     (ev_profile),
    .ev_drop_column (ev_drop_column),
    .ev_drop_profile(ev_drop_profile),
    .ev_aborted     (ev_aborted),
    .ev_short       (ev_short),
    .ev_overlong    (ev_overlong),
    .ev_rx_error    (ev_rx_error),
    .ev_trigger     (ev_trigger),
    .ev_profile_done(ev_profile_done)
  );

  // track state (edges 2 to 4, write at edge 13)
  logic [NUM_HYP-1:0][63:0] rd_word;
  logic [NUM_HYP-1:0]       wr_valid;
  logic [NUM_HYP-1:0][10:0] wr_index;
  logic [NUM_HYP-1:0][63:0] wr_word;

  fb_state_store #(
    .NUM_HYP(NUM_HYP)
  ) u_state_store (
    .clk_core  (clk_core),
    .core_rst_n(core_rst_n),
    .scan_en   (scan_en),
    .rd_valid  (col_valid),
    .rd_index  (col_index),
    .rd_word   (rd_word),
    .wr_valid  (wr_valid),
    .wr_index  (wr_index),
    .wr_word   (wr_word),
    .sweep_busy(sweep_busy)
  );

  // prediction and gate (edges 4 and 5)
  logic                         pred_valid;
  logic [NUM_HYP-1:0][63:0]     pred_word;
  logic                         gate_valid;
  logic                         gate_first;
  logic [10:0]                  gate_index;
  logic [3:0][12:0]             gate_position;
  logic [3:0][2:0]              gate_strength;
  logic [3:0]                   gate_cand_valid;
  logic [NUM_HYP-1:0][10:0]     gate_s;
  logic [NUM_HYP-1:0][10:0]     gate_threshold;
  logic [NUM_HYP-1:0][3:0][5:0] gate_distance;
  logic [NUM_HYP-1:0][3:0]      gate_in_range;
  logic [NUM_HYP-1:0]           gate_active;
  logic [NUM_HYP-1:0][2:0]      gate_misses;
  logic [12:0]                  gate_zp;

  fb_predict #(
    .NUM_HYP(NUM_HYP)
  ) u_predict (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .r_cfg          (r_cfg),
    .q0_cfg         (q0_cfg),
    .q1_cfg         (q1_cfg),
    .gamma_cfg      (gamma_cfg),
    .col_valid      (col_valid),
    .col_first      (col_first),
    .col_index      (col_index),
    .col_cand       (col_cand),
    .col_cand_valid (col_cand_valid),
    .rd_word        (rd_word),
    .pred_valid     (pred_valid),
    .pred_word      (pred_word),
    .gate_valid     (gate_valid),
    .gate_first     (gate_first),
    .gate_index     (gate_index),
    .gate_position  (gate_position),
    .gate_strength  (gate_strength),
    .gate_cand_valid(gate_cand_valid),
    .gate_s         (gate_s),
    .gate_threshold (gate_threshold),
    .gate_distance  (gate_distance),
    .gate_in_range  (gate_in_range),
    .gate_active    (gate_active),
    .gate_misses    (gate_misses),
    .gate_zp        (gate_zp)
  );

  // association (edges 6 and 7)
  logic                     pt_valid;
  logic                     pt_first;
  logic [15:0]              pt_word;
  logic                     act_valid;
  logic [10:0]              act_index;
  logic [NUM_HYP-1:0][1:0]  act_code;
  logic [NUM_HYP-1:0][12:0] act_position;

  fb_assoc #(
    .NUM_HYP(NUM_HYP)
  ) u_assoc (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .cont_limit_cfg (cont_limit_cfg),
    .miss_limit_cfg (miss_limit_cfg),
    .gate_valid     (gate_valid),
    .gate_first     (gate_first),
    .gate_index     (gate_index),
    .gate_position  (gate_position),
    .gate_strength  (gate_strength),
    .gate_cand_valid(gate_cand_valid),
    .gate_threshold (gate_threshold),
    .gate_distance  (gate_distance),
    .gate_in_range  (gate_in_range),
    .gate_active    (gate_active),
    .gate_misses    (gate_misses),
    .gate_zp        (gate_zp),
    .pt_valid       (pt_valid),
    .pt_first       (pt_first),
    .pt_word        (pt_word),
    .act_valid      (act_valid),
    .act_index      (act_index),
    .act_code       (act_code),
    .act_position   (act_position)
  );

  // kalman update, one pipe per hypothesis (edges 5 to 10)
  for (genvar h = 0; h < NUM_HYP; h++) begin : g_hyp
    fb_kalman u_kalman (
      .clk_core    (clk_core),
      .core_rst_n  (core_rst_n),
      .scan_en     (scan_en),
      .p00_init_cfg(p00_init_cfg),
      .p11_init_cfg(p11_init_cfg),
      .pred_valid  (pred_valid),
      .pred_word   (pred_word[h]),
      .gate_s      (gate_s[h]),
      .act_valid   (act_valid),
      .act_index   (act_index),
      .act_code    (act_code[h]),
      .act_position(act_position[h]),
      .wr_valid    (wr_valid[h]),
      .wr_index    (wr_index[h]),
      .wr_word     (wr_word[h])
    );
  end

  // output formatter and fifo (edges 8 and 9)
  logic        fifo_full;
  logic        fifo_restart;
  logic        restart_ack;
  logic        fifo_wr_en;
  logic [16:0] fifo_wr_data;
  logic [16:0] rd_word_a;
  logic        rd_valid_a;
  logic [16:0] rd_word_b;
  logic        rd_valid_b;

  fb_format u_format (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .pt_valid    (pt_valid),
    .pt_first    (pt_first),
    .pt_word     (pt_word),
    .end_valid   (end_valid),
    .end_flags   (end_flags),
    .end_columns (end_columns),
    .fifo_ready  (fifo_wr_ready),
    .fifo_full   (fifo_full),
    .fifo_restart(fifo_restart),
    .restart_ack (restart_ack),
    .wr_en       (fifo_wr_en),
    .wr_data     (fifo_wr_data),
    .ev_overflow (ev_overflow)
  );

  fb_out_fifo u_fifo (
    .clk_core     (clk_core),
    .fifo_wr_rst_n(fifo_wr_rst_n),
    .host_clk_g   (host_clk_g),
    .host_rst_n   (host_rst_n),
    .scan_en      (scan_en),
    .wr_en        (fifo_wr_en),
    .wr_data      (fifo_wr_data),
    .full         (fifo_full),
    .restart      (fifo_restart),
    .level        (fifo_level),
    .restart_ack  (restart_ack),
    .rd_word_a    (rd_word_a),
    .rd_valid_a   (rd_valid_a),
    .rd_word_b    (rd_word_b),
    .rd_valid_b   (rd_valid_b)
  );

  // host port, with the scan outputs on its test-mode pads
  logic [3:0] scan_out;

  sg13g2_buf_1 u_scan_out_0 (
    .A(scan_in[0]),
    .X(scan_out[0])
  );

  sg13g2_buf_1 u_scan_out_1 (
    .A(scan_in[1]),
    .X(scan_out[1])
  );

  sg13g2_buf_1 u_scan_out_2 (
    .A(scan_in[2]),
    .X(scan_out[2])
  );

  sg13g2_buf_1 u_scan_out_3 (
    .A(scan_in[3]),
    .X(scan_out[3])
  );

  fb_host_port u_host_port (
    .host_clk_g(host_clk_g),
    .port_rst_n(host_port_rst_n),
    .test_mode (test_mode),
    .word_a    (rd_word_a),
    .valid_a   (rd_valid_a),
    .word_b    (rd_word_b),
    .valid_b   (rd_valid_b),
    .scan_out  (scan_out),
    .host_data (host_data),
    .host_frame(host_frame),
    .host_valid(host_valid),
    .host_fclk (host_fclk)
  );

endmodule
