module fb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // rst_n asserts the reset asynchronously. request, from a register of another clock, asserts
  // it through the same two flops, so that sync_rst_n then falls just after an edge of clk.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= ~request;
      second_stage <= first_stage;
    end
  end

  // scan takes the reset straight from the pin
  sg13g2_mux2_1 u_bypass (
    .A0(second_stage),
    .A1(rst_n),
    .S (test_mode),
    .X (sync_rst_n)
  );

endmodule
