// Eight-entry sample FIFO of one stream, with a first-sample flag per entry
module fhb_stream_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        flush,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        write_first,
  input  logic        pop,
  output logic [31:0] head_data,
  output logic        head_first,
  output logic [3:0]  count
);

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [7:0] entry_clk;
  logic [7:0][31:0] entry_data;
  logic [7:0] entry_first;

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, write} - {3'd0, pop};
    end
  end

  // Storage, one gated clock per entry
  for (genvar e = 0; e < 8; e++) begin : g_entry
    fhb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 3'(e)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[e])
    );

    logic [31:0] data;
    logic        first;

    always_ff @(posedge entry_clk[e]) begin
      data <= write_data;
      first <= write_first;
    end

    assign entry_data[e] = data;
    assign entry_first[e] = first;
  end

  assign head_data = entry_data[read_pointer];
  assign head_first = entry_first[read_pointer];

endmodule
