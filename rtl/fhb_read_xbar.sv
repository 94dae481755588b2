// Read data of the eight banks back to the FIFO of the stream that asked
module fhb_read_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       tag_valid,
  input  logic [7:0][1:0]  tag_stream,
  input  logic [7:0]       tag_first,
  input  logic [7:0][31:0] bank_read_data,
  output logic [3:0]       return_valid,
  output logic [3:0][31:0] return_data,
  output logic [3:0]       return_first
);

  logic [7:0]      access_valid;
  logic [7:0][1:0] access_stream;
  logic [7:0]      access_first;
  logic [3:0]      data_hit [8];
  logic [7:0]      data_first;
  logic [3:0][31:0] selected_data;
  logic [3:0]       selected_first;
  logic [3:0]       selected_valid;

  // Tags follow the command to the macro edge, then to the wrapper register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= '0;
      for (int b = 0; b < 8; b++) begin
        data_hit[b] <= '0;
      end
    end else begin
      access_valid <= tag_valid;
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 4; s++) begin
          data_hit[b][s] <= access_valid[b] && access_stream[b] == 2'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    access_stream <= tag_stream;
    access_first <= tag_first;
    data_first <= access_first;
  end

  // One bank at most per stream, so an AND-OR select is enough
  always_comb begin
    selected_data = '0;
    selected_first = '0;
    selected_valid = '0;
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        selected_data[s] = selected_data[s] | (bank_read_data[b] & {32{data_hit[b][s]}});
        selected_first[s] = selected_first[s] | (data_first[b] & data_hit[b][s]);
        selected_valid[s] = selected_valid[s] | data_hit[b][s];
      end
    end
  end

  // Return register in the centre slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= selected_data;
    return_first <= selected_first;
  end

endmodule
