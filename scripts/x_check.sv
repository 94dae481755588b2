// Four-state reset check of the control outputs
`timescale 1ns/1ps

module fhb_x_check;

  localparam real CLK_PERIOD  = 13.333;
  localparam real PCLK_PERIOD = 40.0;
  localparam int  CHECK_CYCLES = 400;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         fh_valid;
  logic         fh_sop;
  logic [63:0]  fh_data;
  logic [1:0]   fh_stream;
  logic [9:0]   fh_frame;
  logic [4:0]   fh_slot;
  logic [3:0]   fh_symbol;
  logic [9:0]   fh_length;
  logic         fh_ready;
  logic [3:0]   duc_valid;
  logic [127:0] duc_data;
  logic [127:0] pt_in_data;
  logic [7:0]   pt_in_ctrl;
  logic [127:0] pt_out_data;
  logic [7:0]   pt_out_ctrl;
  logic         at_tick;
  logic [9:0]   at_frame;
  logic [18:0]  at_sample;
  logic [3:0]   st_late;
  logic [3:0]   st_early;
  logic [3:0]   st_underrun;
  logic         st_irq;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  fhb dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  int failures = 0;

  task automatic check(input string name, input logic [8:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        $display("X-CHECK FAIL %s[%0d] = %b at %0t", name, i, value[i], $realtime);
        failures++;
      end
    end
  endtask

  // Reset with every data input unknown
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    #80 presetn = 1'b1;
    #80 rst_n = 1'b1;
  end

  // Known inputs once each domain leaves reset
  initial begin
    wait (presetn === 1'b1);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
  end

  initial begin
    wait (rst_n === 1'b1);
    fh_valid = 1'b0;
    fh_sop = 1'b0;
    fh_data = '0;
    fh_stream = '0;
    fh_frame = '0;
    fh_slot = '0;
    fh_symbol = '0;
    fh_length = '0;
    pt_in_data = '0;
    pt_in_ctrl = '0;
    at_tick = 1'b0;
    at_frame = '0;
    at_sample = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  // Control outputs on every falling clock edge
  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check("fh_ready", fh_ready, 1);
      check("duc_valid", duc_valid, 4);
      check("st_late", st_late, 4);
      check("st_early", st_early, 4);
      check("st_underrun", st_underrun, 4);
      check("st_irq", st_irq, 1);
      check("apb_pready", apb_pready, 1);
      check("apb_pslverr", apb_pslverr, 1);
      check("scan_out", scan_out, 9);
      if (failures > 50) break;
    end
    if (failures == 0) begin
      $display("X-CHECK PASS");
      $finish(0);
    end
    $fatal(1, "X-CHECK %0d unknown output samples", failures);
  end

endmodule
