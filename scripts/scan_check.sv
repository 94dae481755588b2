// Shift simulation through every scan chain of the stitched netlist
`timescale 1ns/1ps

module fhb_scan_check;

  localparam int CHAINS = 9;
  localparam int FLUSH = 840;
  localparam int PATTERN = 1000;
  localparam int CYCLES = 2 * FLUSH + 1 + PATTERN;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         fh_valid = 1'b0;
  logic         fh_sop = 1'b0;
  logic [63:0]  fh_data = '0;
  logic [1:0]   fh_stream = '0;
  logic [9:0]   fh_frame = '0;
  logic [4:0]   fh_slot = '0;
  logic [3:0]   fh_symbol = '0;
  logic [9:0]   fh_length = '0;
  logic         fh_ready;
  logic [3:0]   duc_valid;
  logic [127:0] duc_data;
  logic [127:0] pt_in_data = '0;
  logic [7:0]   pt_in_ctrl = '0;
  logic [127:0] pt_out_data;
  logic [7:0]   pt_out_ctrl;
  logic         at_tick = 1'b0;
  logic [9:0]   at_frame = '0;
  logic [18:0]  at_sample = '0;
  logic [3:0]   st_late;
  logic [3:0]   st_early;
  logic [3:0]   st_underrun;
  logic         st_irq;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  fhb dut (.*);

  // Both clocks at the 40 ns shift period, in phase
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  logic stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];
  int   traced [CHAINS];

  // Zeros to flush, a single one as marker, then a different LFSR stream per chain
  initial begin
    logic [31:0] lfsr;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 32'hACE1_0001 + 32'h9E37_79B9 * c;
      for (int t = 0; t < CYCLES; t++) begin
        if (t < FLUSH) begin
          stimulus[c][t] = 1'b0;
        end else if (t == FLUSH) begin
          stimulus[c][t] = 1'b1;
        end else if (t <= FLUSH + PATTERN) begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          stimulus[c][t] = lfsr[0];
        end else begin
          stimulus[c][t] = 1'b0;
        end
      end
    end
  end

  // Shift: sample scan_out, then drive the next scan_in bit, on each falling edge
  initial begin
    int failures;
    int measured;
    int mismatches;
    int length;
    failures = 0;

    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length)) begin
        $display("SCAN-CHECK FAIL no traced length for chain %0d", c);
        $fatal(1);
      end
      traced[c] = length;
    end

    @(negedge clk);
    for (int c = 0; c < CHAINS; c++) scan_in[c] = stimulus[c][0];
    for (int t = 1; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        response[c][t] = scan_out[c];
        scan_in[c] = stimulus[c][t];
      end
    end

    // Marker delay against the traced length, then the whole stream
    for (int c = 0; c < CHAINS; c++) begin
      measured = -1;
      for (int t = FLUSH + 1; t < CYCLES; t++) begin
        if (response[c][t] === 1'b1) begin
          measured = t - FLUSH;
          break;
        end
      end
      if (measured < 0) begin
        $display("SCAN-CHECK FAIL chain %0d never delivers the marker", c);
        failures++;
        continue;
      end
      if (measured != traced[c]) begin
        $display("SCAN-CHECK FAIL chain %0d delays %0d cycles, traced %0d flops", c, measured, traced[c]);
        failures++;
        continue;
      end
      mismatches = 0;
      for (int t = FLUSH; t < CYCLES; t++) begin
        if (response[c][t] !== stimulus[c][t - measured]) mismatches++;
      end
      if (mismatches > 0) begin
        $display("SCAN-CHECK FAIL chain %0d: %0d of %0d bits differ", c, mismatches, CYCLES - FLUSH);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through", c, measured, CYCLES - FLUSH);
      end
    end

    if (failures == 0) begin
      $display("SCAN-CHECK PASS");
      $finish(0);
    end
    $fatal(1, "SCAN-CHECK %0d chains failed", failures);
  end

endmodule
