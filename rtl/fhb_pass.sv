// Uplink pass-through, two pipeline stages without reset
module fhb_pass (
  input  logic         clk,
  input  logic [127:0] pt_in_data,
  input  logic [7:0]   pt_in_ctrl,
  output logic [127:0] pt_out_data,
  output logic [7:0]   pt_out_ctrl
);

  logic [127:0] stage_data;
  logic [7:0]   stage_ctrl;

  always_ff @(posedge clk) begin
    stage_data <= pt_in_data;
    stage_ctrl <= pt_in_ctrl;
    pt_out_data <= stage_data;
    pt_out_ctrl <= stage_ctrl;
  end

endmodule
