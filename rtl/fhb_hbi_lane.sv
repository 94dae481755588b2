// One multiplier lane of the half-band interpolator. A lane serves the I and
// Q rails of two streams in a four-cycle round: one rail per cycle is taken
// from the delay lines, pre-added, multiplied by the K coefficients and summed.
// The rounded and saturated FIR phase of each rail is ready five cycles after
// its pre-add.
module fhb_hbi_lane #(
  parameter int COEFS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic [3:0]                 step,
  input  logic [2*COEFS-1:0][31:0]   lower_window,
  input  logic [2*COEFS-1:0][31:0]   upper_window,
  input  logic [COEFS-1:0]           coef_write,
  input  logic [17:0]                coef_write_data,
  input  logic [17:0]                coef_write_mask,
  output logic signed [15:0]         result
);

  localparam int TAPS = 4 * COEFS - 1;
  localparam int LENGTH = 2 * COEFS;
  localparam int HALF = (COEFS + 1) / 2;
  localparam int SUM_WIDTH = 35 + $clog2(COEFS);
  localparam int ROUND_WIDTH = SUM_WIDTH - 16;

  logic coef_clk;
  logic [COEFS-1:0][17:0] coefficient;
  logic signed [15:0] sample [LENGTH];
  logic signed [16:0] pair_sum [COEFS];
  logic signed [34:0] product [COEFS];
  logic signed [SUM_WIDTH-1:0] low_sum;
  logic signed [SUM_WIDTH-1:0] high_sum;
  logic signed [SUM_WIDTH-1:0] low_group;
  logic signed [SUM_WIDTH-1:0] high_group;
  logic signed [ROUND_WIDTH-1:0] total;
  logic signed [ROUND_WIDTH-1:0] rounded;
  logic in_range;
  logic signed [15:0] limit;

  // Coefficient copy
  // The register file writes its COEF registers with the same enables, data
  // and reset value in the same cycle, and reads back its own. This copy drives
  // only the lane's multipliers, so it can be placed beside them instead of
  // fanning out from the register file across the die. The keep attribute
  // holds the copies apart in any synthesis, flat or not.
  fhb_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (|coef_write),
    .test_enable (test_mode),
    .gated_clk   (coef_clk)
  );

  (* keep *)
  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COEFS; k++) begin
        coefficient[k] <= fhb_pkg::default_coef(TAPS, k);
      end
    end else begin
      for (int k = 0; k < COEFS; k++) begin
        if (coef_write[k]) begin
          coefficient[k] <= (coefficient[k] & ~coef_write_mask) | (coef_write_data & coef_write_mask);
        end
      end
    end
  end

  // Rail select, one-hot step. An idle lane sees zeros, so the datapath
  // stays still between rounds.
  for (genvar j = 0; j < LENGTH; j++) begin : g_select
    assign sample[j] = ({16{step[0]}} & lower_window[j][15:0])
                     | ({16{step[1]}} & lower_window[j][31:16])
                     | ({16{step[2]}} & upper_window[j][15:0])
                     | ({16{step[3]}} & upper_window[j][31:16]);
  end

  // Pre-add
  always_ff @(posedge clk) begin
    for (int i = 0; i < COEFS; i++) begin
      pair_sum[i] <= sample[i] + sample[LENGTH-1-i];
    end
  end

  // Multipliers
  for (genvar i = 0; i < COEFS; i++) begin : g_multiplier
    fhb_hbi_multiplier u_multiplier (
      .clk         (clk),
      .operand     (pair_sum[i]),
      .coefficient (coefficient[i]),
      .product     (product[i])
    );
  end

  // Product sum
  always_comb begin
    low_sum = '0;
    for (int i = 0; i < HALF; i++) begin
      low_sum = low_sum + SUM_WIDTH'(product[i]);
    end
    high_sum = '0;
    for (int i = HALF; i < COEFS; i++) begin
      high_sum = high_sum + SUM_WIDTH'(product[i]);
    end
  end

  always_ff @(posedge clk) begin
    low_group <= low_sum;
    high_group <= high_sum;
  end

  // Bits below 2^16 only carry into the rounding bit, so they are not kept
  always_ff @(posedge clk) begin
    total <= ROUND_WIDTH'((low_group + high_group) >>> 16);
  end

  // Round half up and saturate
  assign rounded = ROUND_WIDTH'(total >>> 1) + ROUND_WIDTH'(total[0]);

  assign in_range = rounded[ROUND_WIDTH-1:15] == {(ROUND_WIDTH-15){rounded[ROUND_WIDTH-1]}};
  assign limit = rounded[ROUND_WIDTH-1] ? 16'sh8000 : 16'sh7fff;
  assign result = in_range ? rounded[15:0] : limit;

endmodule
