// I and Q delay line of one stream, shifted on each take
module fhb_hbi_delay_line #(
  parameter int LENGTH = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   take,
  input  logic [31:0]            sample,
  output logic [LENGTH-1:0][31:0] window
);

  logic shift_clk;

  fhb_clock_gate u_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= {window[LENGTH-2:0], sample};
    end
  end

endmodule
