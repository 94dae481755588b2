// APB4 slave in pclk that carries one transfer at a time to the register file in clk.
// A transfer is latched when psel is first seen and sent as a four-phase request, and
// apb_pready rises when the synchronized acknowledge returns. The next request waits until
// the acknowledge has fallen again. While the synchronized core reset state shows the core
// in reset, an access ends at once with an error and a request in flight is dropped.
module fhb_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_reset_n,
  output logic        request,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  logic core_running;
  logic acknowledge_seen;
  logic pending;
  logic start;
  logic waiting;
  logic raise;
  logic complete;
  logic fail;

  // Core reset state and acknowledge
  // The core state synchronizer has no reset. An APB reset alone must neither
  // forget a core reset in progress nor report one that is not there.
  fhb_sync u_core_state_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  fhb_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (presetn),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // Transfer control
  // A transfer starts on psel in the idle state, whether or not penable is already
  // high, so an access whose setup phase fell in the APB reset is still served.
  assign start = apb_psel & ~apb_pready & ~pending & ~request;
  assign waiting = start | pending;
  assign raise = waiting & core_running & ~acknowledge_seen;
  assign complete = request & acknowledge_seen;
  assign fail = (waiting | request) & ~core_running & ~complete;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= waiting & core_running & acknowledge_seen;
      request <= raise | (request & core_running & ~acknowledge_seen);
    end
  end

  // Held request fields
  // No reset here, so a request that the core has already seen keeps its own
  // fields through an APB reset. No register has a bit above 18, so the upper
  // write data and strobe 3 are not held.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= apb_paddr;
      request_write_data[18:0] <= apb_pwdata[18:0];
      request_strobe[2:0] <= apb_pstrb[2:0];
      request_write <= apb_pwrite;
    end
  end

  assign request_write_data[31:19] = '0;
  assign request_strobe[3] = 1'b0;

  // Response
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= complete | fail;
      apb_pslverr <= fail | (complete & response_error);
      if (complete) begin
        apb_prdata <= response_read_data;
      end else if (fail) begin
        apb_prdata <= '0;
      end
    end
  end

endmodule
