module fb_ddr_out (
  input  logic clk,
  input  logic rst_n,
  input  logic data_high,
  input  logic data_low,
  input  logic test_mode,
  input  logic test_data,
  output logic q
);

  logic high_q;
  logic low_q;
  logic edge_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_q <= 1'b0;
      low_q <= 1'b0;
    end else begin
      high_q <= data_high;
      low_q <= data_low;
    end
  end

  // the clock itself selects the word
  sg13g2_mux2_1 u_edge_mux (
    .A0(low_q),
    .A1(high_q),
    .S (clk),
    .X (edge_q)
  );

  // test mux, on every host pad to keep their delays matched
  sg13g2_mux2_1 u_test_mux (
    .A0(edge_q),
    .A1(test_data),
    .S (test_mode),
    .X (q)
  );

endmodule
