// Decompression engine: record buffers, four lockstep token decoders with history replicas, and a transposing output.
module cmx_decompress_engine (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  output logic        out_we,
  output logic [7:0]  out_addr,
  output logic [31:0] out_data,

  output logic        done,
  output logic [1:0]  done_status
);

  // The odd last beat is checked with its ignored upper word forced to zero, which moves the
  // expected state (0xDEBB20E3, the inverse of the residue 0x2144DF1C) on by four zero bytes.
  localparam logic [31:0] CRC_GOOD_EVEN = 32'hDEBB20E3;
  localparam logic [31:0] CRC_GOOD_ODD  = 32'h9ADD2096;
  localparam logic [1:0]  STATUS_OK     = 2'd0;
  localparam logic [1:0]  STATUS_CRC    = 2'd1;
  localparam logic [1:0]  STATUS_FORMAT = 2'd2;

  localparam logic [1:0] SOURCE_LITERAL = 2'd0;
  localparam logic [1:0] SOURCE_LAST    = 2'd1;   // copy from the previous step
  localparam logic [1:0] SOURCE_SECOND  = 2'd2;   // copy from two steps back
  localparam logic [1:0] SOURCE_HISTORY = 2'd3;

  // CRC-32 of 64 bits from a zero state. The running state is folded into the first word
  // beforehand, so each new state bit is the parity of a fixed set of 64 input bits.
  function automatic logic [31:0] crc_of_64(input logic [63:0] data);
    logic [31:0] c;
    c = 32'd0;
    for (int i = 0; i < 64; i++) c = (c >> 1) ^ ({32{c[0] ^ data[i]}} & 32'hEDB88320);
    return c;
  endfunction

  function automatic logic [63:0] crc_mask(input logic [4:0] state_bit);
    logic [63:0] mask;
    logic [31:0] column;
    for (int i = 0; i < 64; i++) begin
      column = crc_of_64(64'd1 << i);
      mask[i] = column[state_bit];
    end
    return mask;
  endfunction

  logic clear;              // record finished, every per-record register returns to idle
  logic format_error;
  logic phase;              // which stream of each copy reads the copy's even RAM

  // RECORD INPUT
  logic        input_open;
  logic        beat_valid;
  logic        beat_last;
  logic [63:0] beat_data;
  logic [7:0]  beat_index;
  logic        input_done;
  logic        header_valid;
  logic [3:0]  raw_flags;
  logic        all_raw;
  logic [27:0] lengths;       // 7 bits a stream, in words
  logic [7:0]  last_beat;
  logic        odd_words;
  logic [31:0] crc;
  logic [63:0] crc_input;
  logic [31:0] crc_next;

  assign in_ready = !rst && input_open && !(header_valid && all_raw && beat_valid);

  assign crc_input = {beat_last && odd_words ? 32'd0 : beat_data[63:32], beat_data[31:0] ^ crc};
  for (genvar b = 0; b < 32; b++) begin : crc_parity
    localparam logic [63:0] MASK = crc_mask(5'(b));
    assign crc_next[b] = ^(crc_input & MASK);
  end

  logic [9:0] header_total;
  logic       header_bad;

  always_comb begin
    header_total = 10'd3;
    header_bad = (beat_data[7:0] != 8'h01) || (beat_data[31:12] != 20'd0);
    for (int s = 0; s < 4; s++) begin
      header_total = header_total + {2'b00, beat_data[32 + 8*s +: 8]};
      if (beat_data[32 + 8*s +: 8] == 8'd0 || beat_data[32 + 8*s +: 8] > 8'd64) header_bad = 1'b1;
      if (beat_data[8 + s] && beat_data[32 + 8*s +: 8] != 8'd64) header_bad = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      input_open   <= 1'b1;
      beat_valid   <= 1'b0;
      beat_last    <= 1'b0;
      beat_index   <= 8'd0;
      input_done   <= 1'b0;
      header_valid <= 1'b0;
      raw_flags    <= 4'd0;
      all_raw      <= 1'b0;
      lengths      <= 28'd0;
      last_beat    <= 8'd0;
      odd_words    <= 1'b0;
      crc          <= 32'hFFFFFFFF;
    end else begin
      beat_valid <= in_valid && in_ready;
      if (in_valid && in_ready) begin
        beat_data <= in_data;
        beat_last <= in_last;
        if (in_last) input_open <= 1'b0;
      end

      if (beat_valid) begin
        if (beat_index != 8'hFF) beat_index <= beat_index + 8'd1;
        if (beat_last) input_done <= 1'b1;
        crc <= crc_next;
      end

      if (beat_valid && !header_valid) begin
        header_valid <= 1'b1;
        raw_flags    <= beat_data[11:8];
        all_raw      <= beat_data[11:8] == 4'hF;
        for (int s = 0; s < 4; s++) lengths[7*s +: 7] <= beat_data[32 + 8*s +: 7];
        last_beat    <= 8'((header_total - 10'd1) >> 1);
        odd_words    <= header_total[0];
      end
    end
  end

  // FORMAT CHECKS
  logic [3:0] stream_error;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      format_error <= 1'b0;
    end else begin
      if (beat_valid && !header_valid && (header_bad || beat_last)) format_error <= 1'b1;
      if (beat_valid && header_valid && (beat_last != (beat_index == last_beat))) format_error <= 1'b1;
      if (stream_error != 4'd0) format_error <= 1'b1;
    end
  end

  // STREAM BUFFERS
  // Four RAMs hold two copies of the record, split by word parity, so a beat is written
  // without any steering. Streams 0 and 1 read copy 0, streams 2 and 3 copy 1, and the two
  // streams of a copy take its even and odd RAMs in turn, so each still reads one word a
  // cycle.
  logic [31:0] in_ram_rdata [4];     // copy c, parity p at 2c+p
  logic [7:0]  in_ram_raddr [4];
  logic [31:0] fetch_rows;           // RAM row of each stream's next word
  logic [8:0]  bound;                // first record word of the stream being placed
  logic [2:0]  bound_stream;

  for (genvar r = 0; r < 4; r++) begin : input_ram
    localparam int COPY = r / 2;
    localparam int PARITY = r % 2;
    assign in_ram_raddr[r] = phase == 1'(PARITY) ? fetch_rows[8*(2*COPY) +: 8] : fetch_rows[8*(2*COPY + 1) +: 8];

    cmx_decompress_ram #(.WIDTH(32), .DEPTH_LOG2(8)) ram (
      .clk(clk),
      .wr_en(beat_valid), .wr_addr(beat_index), .wr_data(beat_data[32*PARITY +: 32]),
      .rd_addr(in_ram_raddr[r]), .rd_data(in_ram_rdata[r])
    );
  end

  // Stream bounds are placed one a cycle after the header, which keeps the adds apart.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      bound        <= 9'd2;
      bound_stream <= 3'd0;
    end else if (header_valid && !bound_stream[2]) begin
      bound        <= bound + {2'd0, lengths[7*bound_stream[1:0] +: 7]};
      bound_stream <= bound_stream + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) phase <= 1'b0;
    else     phase <= !phase;
  end

  // RAW RECORDS
  // A record whose four streams are raw goes straight from the input register to the output
  // slot, one word a cycle, so the incompressible case never waits for stream 3. The input
  // is taken every other cycle meanwhile.
  logic raw_upper;             // upper word of the held beat goes out this cycle
  logic raw_lower;

  assign raw_lower = all_raw && header_valid && beat_valid && beat_index != 8'd0 && !beat_last;

  always_ff @(posedge clk) begin
    if (rst || clear) raw_upper <= 1'b0;
    else              raw_upper <= raw_lower;
  end

  // LOCKSTEP CONTROL
  logic       decoding;          // header good, some stream coded
  logic [8:0] step;              // next step to issue
  logic [3:0] stream_ready;
  logic       fire;

  assign decoding = header_valid && !all_raw && !format_error;
  assign fire     = decoding && !step[8] && stream_ready == 4'hF;

  // STEP WORDS AND HISTORY
  // A step picks its sources in stage A, reads the history RAMs in stage B and forms its
  // bytes in stage C, where they are also written to the RAMs. The RAM output is registered
  // before any logic because its clock-to-output time is half the cycle, so copies from the
  // last two steps, which are not yet in the RAMs, come from bypass registers.
  logic [31:0] step_word;        // bytes of the step in stage C, lane = stream
  logic        stage_b, stage_c;
  logic [7:0]  stage_b_step, stage_c_step;
  logic [31:0] last_word;        // previous step
  logic [31:0] second_word;      // two steps back
  logic        last_new;
  logic [7:0]  last_step;
  logic [7:0]  history_raddr [4];
  logic [31:0] history_rdata [4];
  logic [31:0] history_word [4];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      step     <= 9'd0;
      stage_b  <= 1'b0;
      stage_c  <= 1'b0;
      last_new <= 1'b0;
    end else begin
      stage_b  <= fire;
      stage_c  <= stage_b;
      last_new <= stage_c;
      if (fire) begin
        step         <= step + 9'd1;
        stage_b_step <= step[7:0];
      end
      stage_c_step <= stage_b_step;
      if (stage_c) begin
        last_word   <= step_word;
        second_word <= last_word;
        last_step   <= stage_c_step;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : history_ram
    cmx_decompress_ram #(.WIDTH(32), .DEPTH_LOG2(8)) ram (
      .clk(clk),
      .wr_en(stage_c), .wr_addr(stage_c_step), .wr_data(step_word),
      .rd_addr(history_raddr[s]), .rd_data(history_rdata[s])
    );

    always_ff @(posedge clk) history_word[s] <= history_rdata[s];
  end

  // STREAM DECODERS
  for (genvar s = 0; s < 4; s++) begin : stream
    logic [6:0] words;
    logic       raw;
    assign words = lengths[7*s +: 7];
    assign raw   = raw_flags[s];

    // word fetch
    logic [8:0]  fetch_word;        // record word
    logic [8:0]  stream_end;
    logic        placed;
    logic        fetch_request;
    logic        fetch_all;
    logic        fetch_pending;
    logic        fetch_odd;
    logic [31:0] fetched;
    logic [31:0] word0, word1, word2;   // current, next and prefetched stream words
    logic [1:0]  word_count;
    logic [1:0]  words_kept;
    logic [2:0]  fill;              // queue slot that takes the fetched word

    assign fetch_rows[8*s +: 8] = fetch_word[8:1];
    assign fetch_all     = placed && fetch_word == stream_end;
    assign fetch_request = decoding && placed && !fetch_all && (phase ^ fetch_word[0]) == 1'(s % 2)
                           && fetch_word[8:1] < beat_index
                           && ({1'b0, word_count} + {2'd0, fetch_pending}) < 3'd3;
    assign fetched       = fetch_odd ? in_ram_rdata[2*(s/2) + 1] : in_ram_rdata[2*(s/2)];

    // token parse
    logic [58:0] window;
    logic [44:0] shift32;
    logic [28:0] shift16;
    logic [20:0] shift8;
    logic [16:0] shift4;
    logic [14:0] shift2;
    logic [13:0] field;
    logic        extension;         // the next field is the length byte of a long match
    logic [5:0]  offset_sum;
    logic [5:0]  offset;            // from bit 0 of word0, up to 45
    logic [6:0]  words_left;        // stream words from word0 on
    logic        beyond;            // the field reaches past the last stream word
    logic        parse_stop;        // a token ran past the stream
    logic        parse;
    logic        pop;
    logic        token_valid;
    logic        token_past;
    logic        token_extension;
    logic [13:0] token;
    logic        token_take;
    logic        parse_error;

    // The 22-bit match is parsed as its first 14 bits and then its length byte, so the
    // field is only 14 bits wide. The shift is staged by hand, widest step first, so that
    // each stage keeps only the bits that can still reach the field. An offset past 31
    // drops word0 in the next cycle, which keeps the word queue out of the parse loop.
    assign window  = {word1[26:0], word0};
    assign shift32 = offset[5] ? {18'd0, window[58:32]} : window[44:0];
    assign shift16 = offset[4] ? shift32[44:16] : shift32[28:0];
    assign shift8  = offset[3] ? shift16[28:8] : shift16[20:0];
    assign shift4  = offset[2] ? shift8[20:4]  : shift8[16:0];
    assign shift2  = offset[1] ? shift4[16:2]  : shift4[14:0];
    assign field   = offset[0] ? shift2[14:1]  : shift2[13:0];
    // The three possible next offsets are formed from the register alone, which keeps the
    // carry chain out of the shift-decode-pop loop.
    logic [5:0] offset_plus8, offset_plus9, offset_plus14;
    assign offset_plus8  = {1'b0, offset[4:0]} + 6'd8;
    assign offset_plus9  = {1'b0, offset[4:0]} + 6'd9;
    assign offset_plus14 = {1'b0, offset[4:0]} + 6'd14;
    always_comb begin
      if (raw || extension) begin
        offset_sum = offset_plus8;
        beyond     = words_left == 7'd0 || (words_left == 7'd1 && (offset[5] || offset_plus8 > 6'd32));
      end else if (!field[0]) begin
        offset_sum = offset_plus9;
        beyond     = words_left == 7'd0 || (words_left == 7'd1 && (offset[5] || offset_plus9 > 6'd32));
      end else begin
        offset_sum = offset_plus14;
        beyond     = words_left == 7'd0 || (words_left == 7'd1 && (offset[5] || offset_plus14 > 6'd32));
      end
    end

    // token check and queue
    logic [9:0]  position;          // first byte of the next token
    logic        parse_done;
    logic        token_match;
    logic [8:0]  token_value;
    logic [8:0]  token_length;
    logic        token_head;        // first part of a long match
    logic        hold;
    logic [8:0]  long_index;
    logic        push;
    logic [1:0]  queue_count;
    logic [18:0] queue_head;        // {match, index or literal, length}
    logic [18:0] queue_next;
    logic        queue_pop;

    assign token_head     = !raw && !token_extension && token[0] && token[13:10] == 4'hF;
    assign token_match    = token_extension || (!raw && token[0]);
    always_comb begin
      if (token_extension)  token_value = long_index;
      else if (raw)         token_value = {1'b0, token[7:0]};
      else if (token[0])    token_value = token[9:1];
      else                  token_value = {1'b0, token[8:1]};
    end
    assign token_length   = token_extension ? 9'd18 + {1'b0, token[7:0]} : {5'd0, token[13:10]} + 9'd3;
    assign hold           = token_valid && !parse_done && !token_past && !format_error && token_head;
    assign push           = token_valid && !parse_done && !token_past && !format_error && !token_head
                            && queue_count != 2'd2;
    assign token_take     = token_valid && (parse_done || push || hold);
    assign parse          = decoding && !parse_stop && !parse_done && (!token_valid || token_take)
                            && (word_count == 2'd2 || word_count == 2'd3 || (fetch_all && !fetch_pending));
    assign pop            = offset[5] && word_count != 2'd0;
    assign words_kept     = word_count - {1'b0, pop};
    assign fill[0]        = fetch_pending && words_kept == 2'd0;
    assign fill[1]        = fetch_pending && words_kept == 2'd1;
    assign fill[2]        = fetch_pending && words_kept[1];
    assign parse_error    = token_valid && !parse_done && token_past;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        placed        <= 1'b0;
        fetch_pending <= 1'b0;
        word_count    <= 2'd0;
        word0         <= 32'd0;
        word1         <= 32'd0;
        word2         <= 32'd0;
        offset        <= 6'd0;
        words_left    <= 7'd0;
        parse_stop    <= 1'b0;
        extension     <= 1'b0;
        token_valid   <= 1'b0;
        token_past    <= 1'b0;
        token_extension <= 1'b0;
        token         <= 14'd0;
      end else begin
        if (beat_valid && !header_valid) words_left <= beat_data[32 + 8*s +: 7];

        fetch_pending <= fetch_request;
        if (header_valid && bound_stream == 3'(s)) begin
          placed     <= 1'b1;
          fetch_word <= bound;
          stream_end <= bound + {2'd0, words};
        end
        if (fetch_request) begin
          fetch_word <= fetch_word + 9'd1;
          fetch_odd  <= fetch_word[0];
        end
        if (fill[0])  word0 <= fetched;
        else if (pop) word0 <= word1;
        if (fill[1])  word1 <= fetched;
        else if (pop) word1 <= word2;
        if (fill[2])  word2 <= fetched;
        word_count <= words_kept + {1'b0, fetch_pending};

        if (offset[5]) begin
          offset <= {1'b0, offset[4:0]};
          if (words_left != 7'd0) words_left <= words_left - 7'd1;
        end

        if (token_take) token_valid <= 1'b0;
        if (parse) begin
          token       <= field;
          token_valid <= 1'b1;
          token_past  <= beyond;
          token_extension <= extension;
          extension   <= !raw && !extension && field[0] && field[13:10] == 4'hF;
          offset      <= offset_sum;
          if (beyond) parse_stop <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        position    <= 10'd0;
        parse_done  <= 1'b0;
        queue_count <= 2'd0;
      end else begin
        if (push) begin
          // A copy that runs past byte 255 also ends the parse, and is caught at the last step.
          position   <= position + {1'b0, token_match ? token_length : 9'd1};
          parse_done <= position + {1'b0, token_match ? token_length : 9'd1} >= 10'd256;
        end
        if (hold) long_index <= token[9:1];
        if (push && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop))) queue_head <= {token_match, token_value, token_length};
        else if (queue_pop) queue_head <= queue_next;
        if (push) queue_next <= {token_match, token_value, token_length};
        queue_count <= queue_count + {1'b0, push} - {1'b0, queue_pop};
      end
    end

    // lockstep stage A: pick the byte source and read the history
    logic [8:0] copy_left;
    logic [7:0] copy_address;
    logic [1:0] copy_lane;
    logic [1:0] copy_source;
    logic       need_token;
    logic       head_match;
    logic [7:0] head_distance;
    logic [8:0] head_start;         // step minus distance, negative before the sector
    logic [7:0] read_address;
    logic [1:0] read_lane;
    logic [1:0] read_source;

    assign need_token      = copy_left == 9'd0;
    assign head_match      = queue_head[18];
    assign head_distance   = {1'b0, queue_head[17:11]} + 8'd1;
    assign head_start      = {1'b0, step[7:0]} - {1'b0, head_distance};
    assign stream_ready[s] = !need_token || queue_count != 2'd0;
    assign queue_pop       = fire && need_token;

    always_comb begin
      if (!need_token) begin
        read_address = copy_address + 8'd1;
        read_lane    = copy_lane;
        read_source  = copy_source;
      end else begin
        read_address = head_start[7:0];
        read_lane    = queue_head[10:9];
        if (!head_match)                     read_source = SOURCE_LITERAL;
        else if (queue_head[17:11] == 7'd0) read_source = SOURCE_LAST;
        else if (queue_head[17:11] == 7'd1) read_source = SOURCE_SECOND;
        else                                 read_source = SOURCE_HISTORY;
      end
    end
    assign history_raddr[s] = read_address;

    // A copy from before byte 0 is caught as it starts, one past byte 255 after the last step.
    assign stream_error[s] = parse_error || (fire && need_token && head_match && head_start[8])
                             || (step[8] && !need_token);

    // lockstep stages B and C
    logic [1:0] b_source, c_source;
    logic [1:0] b_lane, c_lane;
    logic [7:0] b_literal, c_literal;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        copy_left <= 9'd0;
      end else if (fire) begin
        copy_address <= read_address;
        copy_lane    <= read_lane;
        copy_source  <= read_source;
        b_source     <= read_source;
        b_lane       <= read_lane;
        b_literal    <= queue_head[16:9];
        if (!need_token)     copy_left <= copy_left - 9'd1;
        else if (head_match) copy_left <= queue_head[8:0] - 9'd1;
      end
    end

    always_ff @(posedge clk) begin
      c_source  <= b_source;
      c_lane    <= b_lane;
      c_literal <= b_literal;
    end

    logic [7:0] step_byte;
    always_comb begin
      case (c_source)
        SOURCE_LITERAL: step_byte = c_literal;
        SOURCE_LAST:    step_byte = last_word[8*c_lane +: 8];
        SOURCE_SECOND:  step_byte = second_word[8*c_lane +: 8];
        default:        step_byte = history_word[s][8*c_lane +: 8];
      endcase
    end
    assign step_word[8*s +: 8] = step_byte;
  end

  // TRANSPOSE TO SECTOR WORDS
  logic [31:0] block [3];          // steps 4k to 4k+2
  logic [31:0] emit_word [4];      // sector word of each stream for row k
  logic [5:0]  emit_row;
  logic [1:0]  emit_stream;
  logic        emit_active;
  logic        emit_load;

  assign emit_load = last_new && last_step[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      emit_active <= 1'b0;
      emit_stream <= 2'd0;
    end else begin
      if (last_new && last_step[1:0] != 2'd3) block[last_step[1:0]] <= last_word;
      if (emit_load) begin
        for (int s = 0; s < 4; s++)
          emit_word[s] <= {last_word[8*s +: 8], block[2][8*s +: 8], block[1][8*s +: 8], block[0][8*s +: 8]};
        emit_row    <= last_step[7:2];
        emit_stream <= 2'd0;
        emit_active <= 1'b1;
      end else if (emit_active) begin
        emit_stream <= emit_stream + 2'd1;
        if (emit_stream == 2'd3) emit_active <= 1'b0;
      end
    end
  end

  // OUTPUT WRITES AND COMPLETION
  logic decode_complete;
  logic raw_complete;
  logic finish;

  assign decode_complete = step[8] && !stage_b && !stage_c && !last_new && !emit_active;
  assign raw_complete    = !raw_upper && !out_we;
  assign finish          = input_done && !beat_valid
                           && (format_error || (all_raw ? raw_complete : decode_complete));
  assign clear           = finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_we      <= 1'b0;
      done        <= 1'b0;
      done_status <= STATUS_OK;
    end else begin
      out_we <= (emit_active || raw_lower || raw_upper) && !format_error;
      if (raw_lower) begin
        out_addr <= {beat_index[6:0] - 7'd1, 1'b0};
        out_data <= beat_data[31:0];
      end else if (raw_upper) begin
        out_addr <= {beat_index[6:0] - 7'd2, 1'b1};
        out_data <= beat_data[63:32];
      end else begin
        out_addr <= {emit_stream, emit_row};
        out_data <= emit_word[emit_stream];
      end
      done <= finish;
      if (finish) done_status <= format_error ? STATUS_FORMAT : (crc == (odd_words ? CRC_GOOD_ODD : CRC_GOOD_EVEN) ? STATUS_OK : STATUS_CRC);
    end
  end

endmodule
