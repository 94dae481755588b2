// One 512x32 bank on the sky130 1RW+1R macro, port 0 only
module fhb_sram (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [8:0]  address_n;
  logic [8:0]  address_pin;
  logic [31:0] macro_data;
  logic        read_pending;

  // The macro limits addr0 slew to 40 ps, which only a strong inverter
  // beside the pin can meet. The flow places each clkinv_16 next to its pin.
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_address
    (* keep *) sky130_fd_sc_hd__inv_2 u_address_pre (
      .A (address[bit_index]),
      .Y (address_n[bit_index])
    );
    (* keep *) sky130_fd_sc_hd__clkinv_16 u_address_drive (
      .A (address_n[bit_index]),
      .Y (address_pin[bit_index])
    );
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~select),
    .web0   (~write),
    .wmask0 (4'b1111),
    .addr0  (address_pin),
    .din0   (write_data),
    .dout0  (macro_data),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // Read data leaves the macro after the falling edge and is lost soon
  // after the next rising edge, so it is registered at once.
  always_ff @(posedge clk) begin
    read_pending <= select & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
