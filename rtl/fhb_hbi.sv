// Half-band interpolators of the four streams, 15.36 to 30.72 Msps. Each take
// shifts one sample per rail into the delay lines, and two lanes of K
// multipliers compute the FIR phase of the eight rails in a four-cycle round.
// The FIR phase of a take leaves on the fifth tick after it and the delay
// phase, read from the delay line, on the sixth.
module fhb_hbi #(
  parameter int TAPS = fhb_pkg::HB_TAPS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         tick,
  input  logic                         take,
  input  logic [3:0]                   take_valid,
  input  logic [127:0]                 take_data,
  input  logic [(TAPS+1)/4-1:0]        coef_write,
  input  logic [17:0]                  coef_write_data,
  input  logic [17:0]                  coef_write_mask,
  output logic [3:0]                   duc_valid,
  output logic [127:0]                 duc_data
);

  localparam int STREAMS = fhb_pkg::STREAMS;
  localparam int COEFS = (TAPS + 1) / 4;
  localparam int LENGTH = 2 * COEFS;

  // Takes alternate with plain ticks, so by the sixth tick two more takes
  // have shifted the line and x[n-K+1] sits at K+1.
  localparam int DELAY_TAP = COEFS + 1;

  logic [STREAMS-1:0][LENGTH-1:0][31:0] window;
  logic [9:1] round_step;
  logic signed [15:0] result [2];
  logic write_bank;
  logic read_bank;
  logic [15:0] held [2][2*STREAMS];
  logic [5:0] history_take;
  logic [5:0][3:0] history_valid;
  logic fir_phase;
  logic delay_phase;
  logic [31:0] stream_data [STREAMS];

  // Delay lines
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    fhb_hbi_delay_line #(
      .LENGTH (LENGTH)
    ) u_delay_line (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .take      (take),
      .sample    (take_data[32*s +: 32]),
      .window    (window[s])
    );
  end

  // Round control, take delayed by 1 to 9 cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_step <= '0;
    end else begin
      round_step <= {round_step[8:1], take};
    end
  end

  // Two lanes of two streams each
  for (genvar l = 0; l < 2; l++) begin : g_lane
    fhb_hbi_lane #(
      .COEFS (COEFS)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .step            (round_step[4:1]),
      .lower_window    (window[2*l]),
      .upper_window    (window[2*l+1]),
      .coef_write      (coef_write),
      .coef_write_data (coef_write_data),
      .coef_write_mask (coef_write_mask),
      .result          (result[l])
    );
  end

  // Holding banks. The FIR phase of a take waits for its fifth tick while the
  // next round is already writing, so successive takes use alternate banks.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (round_step[6+r]) begin
        held[write_bank][r] <= result[0];
        held[write_bank][4+r] <= result[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
    end else if (round_step[9]) begin
      write_bank <= ~write_bank;
    end
  end

  // Tick history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_take <= '0;
      history_valid <= '0;
    end else if (tick) begin
      history_take <= {history_take[4:0], take};
      history_valid <= {history_valid[4:0], take_valid};
    end
  end

  assign fir_phase = tick & history_take[4];
  assign delay_phase = tick & history_take[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
    end else if (fir_phase) begin
      read_bank <= ~read_bank;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duc_valid <= '0;
    end else if (fir_phase) begin
      duc_valid <= history_valid[4];
    end else if (delay_phase) begin
      duc_valid <= history_valid[5];
    end else begin
      duc_valid <= '0;
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_output
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_data[s] <= '0;
      end else if (fir_phase) begin
        stream_data[s] <= history_valid[4][s] ? {held[read_bank][2*s+1], held[read_bank][2*s]} : '0;
      end else if (delay_phase) begin
        stream_data[s] <= history_valid[5][s] ? window[s][DELAY_TAP] : '0;
      end
    end

    assign duc_data[32*s +: 32] = stream_data[s];
  end

endmodule
