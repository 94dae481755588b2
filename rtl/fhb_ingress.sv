// Fronthaul ingress. A beat accepted in cycle c sits in the arrival register
// in c+1, where the header's start and limits are worked out, and is judged
// in c+2 against the registered air time, which is then the air time the
// ports showed in c+1. The judgement claims a buffer half in the same cycle,
// and every beat reaches the write stage in c+3, so the SOP beat is written
// to the half it was given. Writes always win at the banks, so fh_ready
// depends on reset alone.
module fhb_ingress (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             fh_valid,
  input  logic             fh_sop,
  input  logic [63:0]      fh_data,
  input  logic [1:0]       fh_stream,
  input  logic [9:0]       fh_frame,
  input  logic [4:0]       fh_slot,
  input  logic [3:0]       fh_symbol,
  input  logic [9:0]       fh_length,
  output logic             fh_ready,

  input  logic [9:0]       air_frame,
  input  logic [18:0]      air_sample,
  input  logic [3:0]       stream_enable,
  input  logic [3:0][18:0] advance,

  input  logic [7:0]       half_free,
  input  logic [7:0]       half_filling,
  input  logic [7:0][9:0]  half_frame,
  input  logic [7:0][18:0] half_start,

  output logic             claim_valid,
  output logic [1:0]       claim_stream,
  output logic             claim_half,
  output logic [9:0]       claim_frame,
  output logic [18:0]      claim_start,
  output logic [9:0]       claim_deadline_frame,
  output logic [18:0]      claim_deadline_sample,
  output logic             claim_cp_long,
  output logic             fill_done_valid,
  output logic [1:0]       fill_done_stream,
  output logic             fill_done_half,

  output logic             write_valid,
  output logic [1:0]       write_pair,
  output logic [8:0]       write_word,
  output logic [63:0]      write_data,

  output logic [3:0]       late_header,
  output logic [3:0]       early,
  output logic             header_error
);

  localparam logic [18:0] FRAME_SAMPLES = 19'd307200;
  localparam logic [18:0] LEAD = 19'd32;

  // Arrival register
  logic        arrive_valid;
  logic        arrive_sop;
  logic [63:0] arrive_data;
  logic [1:0]  arrive_stream;
  logic [9:0]  arrive_frame;
  logic [4:0]  arrive_slot;
  logic [3:0]  arrive_symbol;
  logic [9:0]  arrive_length;

  // Header arithmetic on the arrival register
  logic [8:0]         slot_offset;
  logic [9:0]         symbol_fine;
  logic [18:0]        start;
  logic [19:0]        start_next_frame;
  logic [18:0]        advance_selected;
  logic signed [20:0] limit_same;
  logic signed [20:0] limit_next;
  logic               start_zero;
  logic               header_bad;

  // Judge register
  logic               judge_valid;
  logic               judge_sop;
  logic [63:0]        judge_data;
  logic [1:0]         judge_stream;
  logic [9:0]         judge_frame;
  logic [18:0]        judge_start;
  logic [9:0]         judge_deadline_frame;
  logic [18:0]        judge_deadline_sample;
  logic               judge_start_zero;
  logic               judge_cp_long;
  logic               judge_bad;
  logic signed [20:0] judge_limit_same;
  logic signed [20:0] judge_limit_next;

  // Judgement
  logic [9:0]  frame_difference;
  logic        frame_same;
  logic        frame_next;
  logic        frame_passed;
  logic        frame_far;
  logic        deadline_reached;
  logic        before_limit_same;
  logic        before_limit_next;
  logic        late_time;
  logic        early_time;
  logic [1:0]  held_match;
  logic        duplicate;
  logic        no_free_half;
  logic        header_judged;
  logic        header_valid;
  logic        outcome_error;
  logic        outcome_late;
  logic        outcome_early;

  // Open symbol
  logic        open;
  logic [1:0]  open_stream;
  logic        open_half;
  logic [7:0]  next_beat;
  logic        beat_write;

  // Write register
  logic        store_valid;
  logic [1:0]  store_stream;
  logic        store_half;
  logic [7:0]  store_beat;
  logic [63:0] store_data;

  // Ready comes up in the first cycle after the core leaves reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fh_ready <= 1'b0;
    end else begin
      fh_ready <= 1'b1;
    end
  end

  // Arrival register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= fh_valid & fh_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrive_sop <= fh_sop;
    arrive_data <= fh_data;
    arrive_stream <= fh_stream;
    arrive_frame <= fh_frame;
    arrive_slot <= fh_slot;
    arrive_symbol <= fh_symbol;
    arrive_length <= fh_length;
  end

  // Start in the frame. Slot x 15360 is slot x 15 x 1024, and the symbol
  // offset 1096 x symbol + 16 is symbol x 1024 plus at most 952, so the
  // lower ten bits never carry into the upper part.
  assign slot_offset = {arrive_slot, 4'd0} - {4'd0, arrive_slot};
  assign symbol_fine = {arrive_symbol, 6'd0} + {3'd0, arrive_symbol, 3'd0} + (arrive_symbol != 4'd0 ? 10'd16 : 10'd0);
  assign start = {slot_offset + {5'd0, arrive_symbol}, symbol_fine};

  // 307200 is 300 x 1024, so the next-frame start only changes the upper part
  assign start_next_frame = {{1'b0, slot_offset} + 10'd300 + {6'd0, arrive_symbol}, symbol_fine};

  // Early limits: a header is early when the air time is below these
  assign advance_selected = advance[arrive_stream];
  assign limit_same = $signed({2'd0, start}) - $signed({2'd0, advance_selected});
  assign limit_next = $signed({1'd0, start_next_frame}) - $signed({2'd0, advance_selected});

  assign start_zero = arrive_slot == 5'd0 && arrive_symbol == 4'd0;
  assign header_bad = arrive_length != 10'd512 || arrive_slot > 5'd19 || arrive_symbol > 4'd13;

  // Judge register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
    end else begin
      judge_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    judge_sop <= arrive_sop;
    judge_data <= arrive_data;
    judge_stream <= arrive_stream;
    judge_frame <= arrive_frame;
    judge_start <= start;
    judge_start_zero <= start_zero;
    judge_cp_long <= arrive_symbol == 4'd0;
    judge_bad <= header_bad;
    judge_limit_same <= limit_same;
    judge_limit_next <= limit_next;
    // The late deadline of start 0 lies in the previous frame
    if (start_zero) begin
      judge_deadline_frame <= arrive_frame - 10'd1;
      judge_deadline_sample <= FRAME_SAMPLES - LEAD;
    end else begin
      judge_deadline_frame <= arrive_frame;
      judge_deadline_sample <= start - LEAD;
    end
  end

  // Frame difference classes: 0 and 1 exact, 2 to 511 far ahead, the rest passed
  assign frame_difference = judge_frame - air_frame;
  assign frame_same = frame_difference == 10'd0;
  assign frame_next = frame_difference == 10'd1;
  assign frame_passed = frame_difference[9];
  assign frame_far = !frame_difference[9] && frame_difference[8:1] != 8'd0;

  // With d = start - air time, d <= LEAD is air time >= start - LEAD. In the
  // next frame only start 0 can be that close, against the deadline 307168.
  assign deadline_reached = air_sample >= judge_deadline_sample;
  assign before_limit_same = $signed({2'd0, air_sample}) < judge_limit_same;
  assign before_limit_next = $signed({2'd0, air_sample}) < judge_limit_next;

  assign late_time = frame_passed
                   | (frame_same & (judge_start_zero | deadline_reached))
                   | (frame_next & judge_start_zero & deadline_reached);
  assign early_time = frame_far
                    | (frame_same & before_limit_same)
                    | (frame_next & before_limit_next);

  // Halves of the header's stream, as they stand at the start of this cycle
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      held_match[h] = !half_free[2 * judge_stream + h]
                    && half_frame[2 * judge_stream + h] == judge_frame
                    && half_start[2 * judge_stream + h] == judge_start;
    end
  end

  assign duplicate = |held_match;
  assign no_free_half = !half_free[2 * judge_stream] && !half_free[2 * judge_stream + 1];

  // Rules in order: disabled, bad header, duplicate, late, early, no half
  assign header_valid = judge_valid & judge_sop;
  assign header_judged = header_valid & stream_enable[judge_stream];
  assign outcome_error = header_judged & (judge_bad | duplicate);
  assign outcome_late = header_judged & !judge_bad & !duplicate & late_time;
  assign outcome_early = header_judged & !judge_bad & !duplicate & !late_time & (early_time | no_free_half);
  assign claim_valid = header_judged & !judge_bad & !duplicate & !late_time & !early_time & !no_free_half;

  assign claim_stream = judge_stream;
  assign claim_half = !half_free[2 * judge_stream];
  assign claim_frame = judge_frame;
  assign claim_start = judge_start;
  assign claim_deadline_frame = judge_deadline_frame;
  assign claim_deadline_sample = judge_deadline_sample;
  assign claim_cp_long = judge_cp_long;

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_header <= '0;
      early <= '0;
      header_error <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        late_header[s] <= outcome_late && judge_stream == 2'(s);
        early[s] <= outcome_early && judge_stream == 2'(s);
      end
      header_error <= outcome_error;
    end
  end

  // Open symbol: a SOP beat closes the previous one, and beats past the
  // 256th or without an open symbol are dropped
  assign beat_write = claim_valid | (judge_valid & !judge_sop & open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      next_beat <= '0;
    end else if (header_valid) begin
      open <= claim_valid;
      next_beat <= 8'd1;
    end else if (judge_valid && open) begin
      open <= next_beat != 8'd255;
      next_beat <= next_beat + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      open_stream <= judge_stream;
      open_half <= claim_half;
    end
  end

  // Write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= beat_write;
    end
  end

  always_ff @(posedge clk) begin
    store_data <= judge_data;
    if (header_valid) begin
      store_stream <= judge_stream;
      store_half <= claim_half;
      store_beat <= 8'd0;
    end else begin
      store_stream <= open_stream;
      store_half <= open_half;
      store_beat <= next_beat;
    end
  end

  // A half freed by a deadline or a disable while its symbol still arrives
  // is no longer filling, and the rest of the symbol is dropped here
  assign write_valid = store_valid & half_filling[{store_stream, store_half}];
  assign write_pair = store_beat[1:0] + store_stream;
  assign write_word = {store_stream, store_half, store_beat[7:2]};
  assign write_data = store_data;

  assign fill_done_valid = write_valid & (store_beat == 8'd255);
  assign fill_done_stream = store_stream;
  assign fill_done_half = store_half;

endmodule
