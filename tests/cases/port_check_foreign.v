/* Port check input: a sky130 netlist that holds one IHP inverter */
module fhb(clk, data_in, data_out);
  input clk;
  wire clk;
  input data_in;
  wire data_in;
  output data_out;
  wire data_out;
  wire data_n;
  sg13g2_inv_1 u_inverter (
    .A(data_in),
    .Y(data_n)
  );
  sky130_fd_sc_hd__dfxtp_1 \data_out$_DFF_P_  (
    .CLK(clk),
    .D(data_n),
    .Q(data_out)
  );
endmodule
