// 17 x 18 signed multiplier in two register stages
module fhb_hbi_multiplier (
  input  logic               clk,
  input  logic signed [16:0] operand,
  input  logic signed [17:0] coefficient,
  output logic signed [34:0] product
);

  logic signed [25:0] low_partial;
  logic signed [25:0] high_partial;

  // Coefficient halves, upper signed and lower unsigned
  always_ff @(posedge clk) begin
    low_partial <= operand * signed'({1'b0, coefficient[8:0]});
    high_partial <= operand * signed'(coefficient[17:9]);
  end

  // Partial sum
  always_ff @(posedge clk) begin
    product <= (35'(high_partial) <<< 9) + 35'(low_partial);
  end

endmodule
