// Fronthaul timing buffer and 2x sample-rate adapter
module fhb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         fh_valid,
  input  logic         fh_sop,
  input  logic [63:0]  fh_data,
  input  logic [1:0]   fh_stream,
  input  logic [9:0]   fh_frame,
  input  logic [4:0]   fh_slot,
  input  logic [3:0]   fh_symbol,
  input  logic [9:0]   fh_length,
  output logic         fh_ready,

  output logic [3:0]   duc_valid,
  output logic [127:0] duc_data,

  input  logic [127:0] pt_in_data,
  input  logic [7:0]   pt_in_ctrl,
  output logic [127:0] pt_out_data,
  output logic [7:0]   pt_out_ctrl,

  input  logic         at_tick,
  input  logic [9:0]   at_frame,
  input  logic [18:0]  at_sample,

  output logic [3:0]   st_late,
  output logic [3:0]   st_early,
  output logic [3:0]   st_underrun,
  output logic         st_irq,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic core_rst_n;
  logic apb_rst_n;

  logic        air_tick;
  logic [9:0]  air_frame;
  logic [18:0] air_sample;

  logic [3:0]       stream_enable;
  logic [3:0][18:0] advance;
  logic [fhb_pkg::HB_COEFS-1:0] coef_write;
  logic [17:0]                  coef_write_data;
  logic [17:0]                  coef_write_mask;

  logic             claim_valid;
  logic [1:0]       claim_stream;
  logic             claim_half;
  logic [9:0]       claim_frame;
  logic [18:0]      claim_start;
  logic [9:0]       claim_deadline_frame;
  logic [18:0]      claim_deadline_sample;
  logic             claim_cp_long;
  logic             fill_done_valid;
  logic [1:0]       fill_done_stream;
  logic             fill_done_half;
  logic [7:0]       half_free;
  logic [7:0]       half_filling;
  logic [7:0][9:0]  half_frame;
  logic [7:0][18:0] half_start;

  logic        write_valid;
  logic [1:0]  write_pair;
  logic [8:0]  write_word;
  logic [63:0] write_data;

  logic [3:0]      read_request;
  logic [3:0][2:0] read_bank;
  logic [3:0][8:0] read_word;
  logic [3:0]      read_first;
  logic [3:0]      read_grant;

  logic [7:0]       bank_select;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_address;
  logic [1:0][31:0] parity_write_data;
  logic [7:0][31:0] bank_read_data;
  logic [7:0]       tag_valid;
  logic [7:0][1:0]  tag_stream;
  logic [7:0]       tag_first;

  logic [3:0]       return_valid;
  logic [3:0][31:0] return_data;
  logic [3:0]       return_first;

  logic [3:0]       fifo_write;
  logic [3:0]       fifo_pop;
  logic [3:0]       fifo_flush;
  logic [3:0][3:0]  fifo_count;
  logic [3:0][31:0] fifo_head_data;
  logic [3:0]       fifo_head_first;

  logic             take;
  logic [3:0]       take_valid;
  logic [3:0][31:0] take_data;

  logic [3:0] late_header;
  logic [3:0] late_half;
  logic [3:0] early;
  logic [3:0] underrun;
  logic       header_error;
  logic [3:0] playing;

  logic        request;
  logic [11:0] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;

  // Resets
  fhb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  fhb_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Air-time input register
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      air_tick <= 1'b0;
      air_frame <= '0;
      air_sample <= '0;
    end else begin
      air_tick <= at_tick;
      air_frame <= at_frame;
      air_sample <= at_sample;
    end
  end

  // Ingress and buffer memory
  fhb_ingress u_ingress (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .fh_valid              (fh_valid),
    .fh_sop                (fh_sop),
    .fh_data               (fh_data),
    .fh_stream             (fh_stream),
    .fh_frame              (fh_frame),
    .fh_slot               (fh_slot),
    .fh_symbol             (fh_symbol),
    .fh_length             (fh_length),
    .fh_ready              (fh_ready),
    .air_frame             (air_frame),
    .air_sample            (air_sample),
    .stream_enable         (stream_enable),
    .advance               (advance),
    .half_free             (half_free),
    .half_filling          (half_filling),
    .half_frame            (half_frame),
    .half_start            (half_start),
    .claim_valid           (claim_valid),
    .claim_stream          (claim_stream),
    .claim_half            (claim_half),
    .claim_frame           (claim_frame),
    .claim_start           (claim_start),
    .claim_deadline_frame  (claim_deadline_frame),
    .claim_deadline_sample (claim_deadline_sample),
    .claim_cp_long         (claim_cp_long),
    .fill_done_valid       (fill_done_valid),
    .fill_done_stream      (fill_done_stream),
    .fill_done_half        (fill_done_half),
    .write_valid           (write_valid),
    .write_pair            (write_pair),
    .write_word            (write_word),
    .write_data            (write_data),
    .late_header           (late_header),
    .early                 (early),
    .header_error          (header_error)
  );

  fhb_bank_arb u_bank_arb (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_valid     (write_valid),
    .write_pair      (write_pair),
    .write_word      (write_word),
    .write_data      (write_data),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_word       (read_word),
    .read_first      (read_first),
    .read_grant      (read_grant),
    .bank_select     (bank_select),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .even_write_data (parity_write_data[0]),
    .odd_write_data  (parity_write_data[1]),
    .tag_valid       (tag_valid),
    .tag_stream      (tag_stream),
    .tag_first       (tag_first)
  );

  // Even banks only ever take the low sample of a beat, odd banks the high one
  for (genvar b = 0; b < 8; b++) begin : g_bank
    fhb_sram u_bank (
      .clk        (clk),
      .select     (bank_select[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (parity_write_data[b % 2]),
      .read_data  (bank_read_data[b])
    );
  end

  fhb_read_xbar u_read_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tag_valid      (tag_valid),
    .tag_stream     (tag_stream),
    .tag_first      (tag_first),
    .bank_read_data (bank_read_data),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .return_first   (return_first)
  );

  for (genvar s = 0; s < 4; s++) begin : g_stream
    fhb_stream_fifo u_fifo (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .test_mode   (test_mode),
      .flush       (fifo_flush[s]),
      .write       (fifo_write[s]),
      .write_data  (return_data[s]),
      .write_first (return_first[s]),
      .pop         (fifo_pop[s]),
      .head_data   (fifo_head_data[s]),
      .head_first  (fifo_head_first[s]),
      .count       (fifo_count[s])
    );
  end

  // Alignment and playout
  fhb_align u_align (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_mode             (test_mode),
    .air_tick              (air_tick),
    .air_frame             (air_frame),
    .air_sample            (air_sample),
    .stream_enable         (stream_enable),
    .claim_valid           (claim_valid),
    .claim_stream          (claim_stream),
    .claim_half            (claim_half),
    .claim_frame           (claim_frame),
    .claim_start           (claim_start),
    .claim_deadline_frame  (claim_deadline_frame),
    .claim_deadline_sample (claim_deadline_sample),
    .claim_cp_long         (claim_cp_long),
    .fill_done_valid       (fill_done_valid),
    .fill_done_stream      (fill_done_stream),
    .fill_done_half        (fill_done_half),
    .half_free             (half_free),
    .half_filling          (half_filling),
    .half_frame            (half_frame),
    .half_start            (half_start),
    .read_request          (read_request),
    .read_bank             (read_bank),
    .read_word             (read_word),
    .read_first            (read_first),
    .read_grant            (read_grant),
    .return_valid          (return_valid),
    .fifo_write            (fifo_write),
    .fifo_pop              (fifo_pop),
    .fifo_flush            (fifo_flush),
    .fifo_count            (fifo_count),
    .fifo_head_data        (fifo_head_data),
    .fifo_head_first       (fifo_head_first),
    .take                  (take),
    .take_valid            (take_valid),
    .take_data             (take_data),
    .late_half             (late_half),
    .underrun              (underrun),
    .playing               (playing)
  );

  fhb_hbi u_hbi (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .tick            (air_tick),
    .take            (take),
    .take_valid      (take_valid),
    .take_data       (take_data),
    .coef_write      (coef_write),
    .coef_write_data (coef_write_data),
    .coef_write_mask (coef_write_mask),
    .duc_valid       (duc_valid),
    .duc_data        (duc_data)
  );

  // Registers
  fhb_apb u_apb (
    .pclk               (pclk),
    .presetn            (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_pprot          (apb_pprot),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .core_reset_n       (core_rst_n),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  fhb_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .stream_enable      (stream_enable),
    .advance            (advance),
    .coef_write         (coef_write),
    .coef_write_data    (coef_write_data),
    .coef_write_mask    (coef_write_mask),
    .late_header        (late_header),
    .late_half          (late_half),
    .early              (early),
    .underrun           (underrun),
    .header_error       (header_error),
    .playing            (playing),
    .st_late            (st_late),
    .st_early           (st_early),
    .st_underrun        (st_underrun),
    .st_irq             (st_irq)
  );

  // Uplink pass-through
  fhb_pass u_pass (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_in_ctrl  (pt_in_ctrl),
    .pt_out_data (pt_out_data),
    .pt_out_ctrl (pt_out_ctrl)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
