// Register file of the FHB in clk, with the core side of the APB request and acknowledge.
// We perform an access in the first cycle that the synchronized request is high. At the end
// of that cycle the registers take a write, the response registers take the read value and
// the error, and the acknowledge rises, to fall again one cycle after the synchronized request.
// Event inputs feed the saturating counters, the interrupt status and the status pulses.
module fhb_regs #(
  parameter int TAPS = fhb_pkg::HB_TAPS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        request,
  input  logic [11:0]                 request_address,
  input  logic [31:0]                 request_write_data,
  input  logic [3:0]                  request_strobe,
  input  logic                        request_write,
  output logic                        acknowledge,
  output logic [31:0]                 response_read_data,
  output logic                        response_error,
  output logic [3:0]                  stream_enable,
  output logic [4*19-1:0]             advance,
  output logic [(TAPS+1)/4-1:0]       coef_write,
  output logic [17:0]                 coef_write_data,
  output logic [17:0]                 coef_write_mask,
  input  logic [3:0]                  late_header,
  input  logic [3:0]                  late_half,
  input  logic [3:0]                  early,
  input  logic [3:0]                  underrun,
  input  logic                        header_error,
  input  logic [3:0]                  playing,
  output logic [3:0]                  st_late,
  output logic [3:0]                  st_early,
  output logic [3:0]                  st_underrun,
  output logic                        st_irq
);

  localparam int COEFS = (TAPS + 1) / 4;
  localparam logic [31:0] IDENTIFIER = 32'h4648_4201;
  localparam logic [7:0] LEAD = 8'd32;
  localparam logic [3:0] OUTPUT_DELAY = 4'd5;
  localparam logic [18:0] ADVANCE_RESET = 19'd4384;

  // Word addresses
  localparam logic [6:0] WORD_ID = 7'h00;
  localparam logic [6:0] WORD_CONFIG = 7'h01;
  localparam logic [6:0] WORD_CTRL = 7'h02;
  localparam logic [6:0] WORD_STATUS = 7'h03;
  localparam logic [6:0] WORD_IRQ_STATUS = 7'h04;
  localparam logic [6:0] WORD_IRQ_ENABLE = 7'h05;
  localparam logic [6:0] WORD_ADVANCE = 7'h08;
  localparam logic [6:0] WORD_LATE_COUNT = 7'h10;
  localparam logic [6:0] WORD_EARLY_COUNT = 7'h14;
  localparam logic [6:0] WORD_UNDERRUN_COUNT = 7'h18;
  localparam logic [6:0] WORD_HEADER_ERROR_COUNT = 7'h1C;
  localparam logic [6:0] WORD_COEF = 7'h40;

  logic              request_synced;
  logic              start;
  logic              writing;
  logic [6:0]        word;
  logic              in_page;
  logic [18:0]       write_mask;

  logic              select_id;
  logic              select_config;
  logic              select_ctrl;
  logic              select_status;
  logic              select_irq_status;
  logic              select_irq_enable;
  logic [3:0]        select_advance;
  logic [3:0]        select_late_count;
  logic [3:0]        select_early_count;
  logic [3:0]        select_underrun_count;
  logic              select_header_error_count;
  logic [COEFS-1:0]  select_coef;
  logic              mapped;
  logic              coef_locked;
  logic              access_error;
  logic [31:0]       read_value;

  logic              write_ctrl;
  logic              write_irq_enable;
  logic [3:0]        write_advance;
  logic              write_config;
  logic [COEFS-1:0]  write_coef;
  logic              write_any_coef;

  logic              response_clk;
  logic              config_clk;
  logic              coef_clk;

  logic [12:0]       irq_enable;
  logic [12:0]       irq_status;
  logic [12:0]       irq_event;
  logic [12:0]       irq_clear;
  logic [3:0][18:0]  advance_value;
  logic [COEFS-1:0][17:0] coef_value;
  logic [3:0][15:0]  late_count;
  logic [3:0][15:0]  early_count;
  logic [3:0][15:0]  underrun_count;
  logic [15:0]       header_error_count;

  // Saturating count, or the events of this cycle alone when cleared
  function automatic logic [15:0] counted(
    input logic [15:0] value,
    input logic [1:0]  events,
    input logic        clear
  );
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, events};
    if (clear) begin
      return {14'd0, events};
    end
    if (sum[16]) begin
      return 16'hFFFF;
    end
    return sum[15:0];
  endfunction

  // Request crossing
  fhb_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign start = request_synced & ~acknowledge;
  assign writing = start & request_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  // Address decode
  // The request fields come from pclk flops that hold still while the request
  // is high, so they are decoded here directly.
  assign word = request_address[8:2];
  assign in_page = (request_address[11:9] == 3'd0) & (request_address[1:0] == 2'd0);

  always_comb begin
    select_id = in_page & (word == WORD_ID);
    select_config = in_page & (word == WORD_CONFIG);
    select_ctrl = in_page & (word == WORD_CTRL);
    select_status = in_page & (word == WORD_STATUS);
    select_irq_status = in_page & (word == WORD_IRQ_STATUS);
    select_irq_enable = in_page & (word == WORD_IRQ_ENABLE);
    select_header_error_count = in_page & (word == WORD_HEADER_ERROR_COUNT);
    for (int s = 0; s < 4; s++) begin
      select_advance[s] = in_page & (word == WORD_ADVANCE + 7'(s));
      select_late_count[s] = in_page & (word == WORD_LATE_COUNT + 7'(s));
      select_early_count[s] = in_page & (word == WORD_EARLY_COUNT + 7'(s));
      select_underrun_count[s] = in_page & (word == WORD_UNDERRUN_COUNT + 7'(s));
    end
    for (int k = 0; k < COEFS; k++) begin
      select_coef[k] = in_page & (word == WORD_COEF + 7'(k));
    end
  end

  assign mapped = select_id
                | select_config
                | select_ctrl
                | select_status
                | select_irq_status
                | select_irq_enable
                | (|select_advance)
                | (|select_late_count)
                | (|select_early_count)
                | (|select_underrun_count)
                | select_header_error_count
                | (|select_coef);
  assign coef_locked = |stream_enable;
  assign access_error = ~mapped | (request_write & (|select_coef) & coef_locked);

  // Write enables
  // No register has a bit in byte 3
  assign write_mask = {{3{request_strobe[2]}}, {8{request_strobe[1]}}, {8{request_strobe[0]}}};
  assign write_ctrl = writing & select_ctrl;
  assign write_irq_enable = writing & select_irq_enable;
  assign write_advance = {4{writing}} & select_advance;
  assign write_config = write_ctrl | write_irq_enable | (|write_advance);
  assign write_coef = {COEFS{writing & ~coef_locked}} & select_coef;
  assign write_any_coef = |write_coef;

  // Read multiplexer
  always_comb begin
    read_value = '0;
    read_value = read_value | ({32{select_id}} & IDENTIFIER);
    read_value = read_value | ({32{select_config}} & {12'd0, OUTPUT_DELAY, LEAD, 8'(TAPS)});
    read_value = read_value | ({32{select_ctrl}} & {28'd0, stream_enable});
    read_value = read_value | ({32{select_status}} & {28'd0, playing});
    read_value = read_value | ({32{select_irq_status}} & {19'd0, irq_status});
    read_value = read_value | ({32{select_irq_enable}} & {19'd0, irq_enable});
    read_value = read_value | ({32{select_header_error_count}} & {16'd0, header_error_count});
    for (int s = 0; s < 4; s++) begin
      read_value = read_value | ({32{select_advance[s]}} & {13'd0, advance_value[s]});
      read_value = read_value | ({32{select_late_count[s]}} & {16'd0, late_count[s]});
      read_value = read_value | ({32{select_early_count[s]}} & {16'd0, early_count[s]});
      read_value = read_value | ({32{select_underrun_count[s]}} & {16'd0, underrun_count[s]});
    end
    for (int k = 0; k < COEFS; k++) begin
      read_value = read_value | ({32{select_coef[k]}} & {14'd0, coef_value[k]});
    end
  end

  // Response
  // These registers take no reset. They load only at the start of an access, so a
  // response whose acknowledge the APB side has already seen stays valid through a
  // core reset.
  fhb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_mode),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= access_error;
    response_read_data <= request_write ? 32'd0 : read_value;
  end

  // Control, interrupt enable and advance
  fhb_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_config),
    .test_enable (test_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_enable <= '0;
      irq_enable <= '0;
      advance_value <= {4{ADVANCE_RESET}};
    end else begin
      if (write_ctrl) begin
        stream_enable <= (stream_enable & ~write_mask[3:0]) | (request_write_data[3:0] & write_mask[3:0]);
      end
      if (write_irq_enable) begin
        irq_enable <= (irq_enable & ~write_mask[12:0]) | (request_write_data[12:0] & write_mask[12:0]);
      end
      for (int s = 0; s < 4; s++) begin
        if (write_advance[s]) begin
          advance_value[s] <= (advance_value[s] & ~write_mask[18:0]) | (request_write_data[18:0] & write_mask[18:0]);
        end
      end
    end
  end

  assign advance = advance_value;

  // Coefficients
  fhb_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (write_any_coef),
    .test_enable (test_mode),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COEFS; k++) begin
        coef_value[k] <= fhb_pkg::default_coef(TAPS, k);
      end
    end else begin
      for (int k = 0; k < COEFS; k++) begin
        if (write_coef[k]) begin
          coef_value[k] <= (coef_value[k] & ~write_mask[17:0]) | (request_write_data[17:0] & write_mask[17:0]);
        end
      end
    end
  end

  // Write port of the lanes' copies
  assign coef_write = write_coef;
  assign coef_write_data = request_write_data[17:0];
  assign coef_write_mask = write_mask[17:0];

  // Interrupt status
  // An event in the cycle of a one-written bit keeps the bit set.
  assign irq_event = {header_error, underrun, early, late_header | late_half};
  assign irq_clear = {13{writing & select_irq_status}} & request_write_data[12:0] & write_mask[12:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
    end
  end

  // Event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_count <= '0;
      early_count <= '0;
      underrun_count <= '0;
      header_error_count <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        late_count[s] <= counted(late_count[s], {1'b0, late_header[s]} + {1'b0, late_half[s]}, writing & select_late_count[s]);
        early_count[s] <= counted(early_count[s], {1'b0, early[s]}, writing & select_early_count[s]);
        underrun_count[s] <= counted(underrun_count[s], {1'b0, underrun[s]}, writing & select_underrun_count[s]);
      end
      header_error_count <= counted(header_error_count, {1'b0, header_error}, writing & select_header_error_count);
    end
  end

  // Status outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_late <= '0;
      st_early <= '0;
      st_underrun <= '0;
      st_irq <= 1'b0;
    end else begin
      st_late <= late_header | late_half;
      st_early <= early;
      st_underrun <= underrun;
      st_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
