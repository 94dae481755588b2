// One access per bank per cycle: the ingress write wins, then the
// lowest-numbered stream among the reads of that bank. A read that loses is
// asked again by its engine in the next cycle. Every SRAM command is
// registered here and drives the bank wrapper directly.
module fhb_bank_arb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [1:0]       write_pair,
  input  logic [8:0]       write_word,
  input  logic [63:0]      write_data,
  input  logic [3:0]       read_request,
  input  logic [3:0][2:0]  read_bank,
  input  logic [3:0][8:0]  read_word,
  input  logic [3:0]       read_first,
  output logic [3:0]       read_grant,
  output logic [7:0]       bank_select,
  output logic [7:0]       bank_write,
  output logic [7:0][8:0]  bank_address,
  output logic [31:0]      even_write_data,
  output logic [31:0]      odd_write_data,
  output logic [7:0]       tag_valid,
  output logic [7:0][1:0]  tag_stream,
  output logic [7:0]       tag_first
);

  logic [7:0]      write_hit;
  logic [7:0]      wants [4];
  logic [7:0]      granted [4];
  logic [7:0]      read_hit;
  logic [7:0][8:0] read_address;
  logic [7:0][1:0] read_stream;
  logic [7:0]      read_first_bit;

  // Write pair k covers banks 2k and 2k+1
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_hit[b] = write_valid && write_pair == 2'(b / 2);
    end
  end

  // Reads
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 8; b++) begin
        wants[s][b] = read_request[s] && read_bank[s] == 3'(b);
      end
    end

    granted[0] = wants[0] & ~write_hit;
    granted[1] = wants[1] & ~write_hit & ~wants[0];
    granted[2] = wants[2] & ~write_hit & ~wants[0] & ~wants[1];
    granted[3] = wants[3] & ~write_hit & ~wants[0] & ~wants[1] & ~wants[2];

    for (int s = 0; s < 4; s++) begin
      read_grant[s] = |granted[s];
    end

    read_address = '0;
    read_stream = '0;
    read_first_bit = '0;
    for (int b = 0; b < 8; b++) begin
      read_hit[b] = granted[0][b] | granted[1][b] | granted[2][b] | granted[3][b];
      for (int s = 0; s < 4; s++) begin
        read_address[b] = read_address[b] | (read_word[s] & {9{granted[s][b]}});
        read_stream[b] = read_stream[b] | (2'(s) & {2{granted[s][b]}});
        read_first_bit[b] = read_first_bit[b] | (read_first[s] & granted[s][b]);
      end
    end
  end

  // Command registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= '0;
      bank_write <= '0;
      tag_valid <= '0;
    end else begin
      bank_select <= write_hit | read_hit;
      bank_write <= write_hit;
      tag_valid <= read_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      bank_address[b] <= write_hit[b] ? write_word : read_address[b];
    end
    tag_stream <= read_stream;
    tag_first <= read_first_bit;
    even_write_data <= write_data[31:0];
    odd_write_data <= write_data[63:32];
  end

endmodule
