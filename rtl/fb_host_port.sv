module fb_host_port (
  input  logic        host_clk_g,
  input  logic        port_rst_n,
  input  logic        test_mode,

  input  logic [16:0] word_a,
  input  logic        valid_a,
  input  logic [16:0] word_b,
  input  logic        valid_b,
  input  logic [3:0]  scan_out,

  output logic [15:0] host_data,
  output logic        host_frame,
  output logic        host_valid,
  output logic        host_fclk
);

  // test data
  // host_data[3:0] carry scan_in in test mode and the top turns their pads round.
  logic [15:0] test_data;

  assign test_data = {8'd0, scan_out, 4'd0};

  // data and qualifiers
  for (genvar i = 0; i < 16; i++) begin : g_data
    fb_ddr_out u_ddr (
      .clk      (host_clk_g),
      .rst_n    (port_rst_n),
      .data_high(word_a[i]),
      .data_low (word_b[i]),
      .test_mode(test_mode),
      .test_data(test_data[i]),
      .q        (host_data[i])
    );
  end

  fb_ddr_out u_frame_ddr (
    .clk      (host_clk_g),
    .rst_n    (port_rst_n),
    .data_high(word_a[16]),
    .data_low (word_b[16]),
    .test_mode(test_mode),
    .test_data(1'b0),
    .q        (host_frame)
  );

  fb_ddr_out u_valid_ddr (
    .clk      (host_clk_g),
    .rst_n    (port_rst_n),
    .data_high(valid_a),
    .data_low (valid_b),
    .test_mode(test_mode),
    .test_data(1'b0),
    .q        (host_valid)
  );

  // forwarded clock
  // Built like a data pad so it matches their delay. It keeps running through a host reset.
  fb_ddr_out u_fclk_ddr (
    .clk      (host_clk_g),
    .rst_n    (1'b1),
    .data_high(1'b1),
    .data_low (1'b0),
    .test_mode(test_mode),
    .test_data(1'b0),
    .q        (host_fclk)
  );

endmodule
