// Match vector, run tracking and token packing of one stream.
module cmx_compress_stream (
  input  logic         clk,
  input  logic         rst,

  input  logic [511:0] equal_ahead,
  input  logic         step_valid,
  input  logic         step_last,
  input  logic         step_slot,
  input  logic [7:0]   step_byte,

  output logic         token_we,
  output logic [6:0]   token_addr,
  output logic [31:0]  token_data,

  output logic         sector_done,
  output logic         sector_slot,
  output logic         sector_raw,
  output logic [6:0]   sector_words
);

  // MATCH VECTOR
  logic [511:0] match_clear;
  logic [15:0]  group_clear;
  logic         match_any;

  cmx_compress_match vector (
    .clk         (clk),
    .equal_ahead (equal_ahead),
    .match_clear (match_clear),
    .group_clear (group_clear),
    .match_any   (match_any)
  );

  // The encoder reads the vector register a step before the run ends. A run
  // that is emitted as a match went on at that step, so the register then
  // holds the match vector that its token needs.
  logic [8:0] match_index;

  cmx_compress_lowest lowest (
    .clk          (clk),
    .vector_clear (match_clear),
    .group_clear  (group_clear),
    .index        (match_index)
  );

  // RUN TRACKING
  // A step that does not go on with the run always starts a run of one, even
  // with an empty equality vector. That run cannot go on, so its byte leaves
  // as a literal at the next step, and the tokens are those of the matching
  // rule.
  logic       run_valid, run_last, run_flush, run_slot, sector_open;
  logic       run_any;
  logic [7:0] run_byte, prev_byte, older_byte;
  logic [8:0] run_length;

  always_ff @(posedge clk) begin
    run_any  <= match_any;
    run_byte <= step_byte;
    run_slot <= step_slot;
    if (rst) begin
      run_valid <= 1'b0;
      run_last  <= 1'b0;
      run_flush <= 1'b0;
    end else begin
      run_valid <= step_valid;
      run_last  <= step_valid && step_last;
      run_flush <= run_valid && run_last;
    end
  end

  logic run_end;

  assign run_end = (run_valid && !run_any) || run_flush;

  always_ff @(posedge clk) begin
    if (run_valid) begin
      older_byte  <= prev_byte;
      prev_byte   <= run_byte;
      sector_open <= run_slot;
    end
    if (rst || run_flush) run_length <= '0;
    else if (run_valid) run_length <= run_any ? run_length + 9'd1 : 9'd1;
  end

  // TOKEN EVENTS
  // Events wait a cycle for the match index.
  logic            event_match, event_end, event_slot;
  logic [8:0]      event_length;
  logic [1:0]      event_count;
  logic [1:0][7:0] event_literal;

  always_ff @(posedge clk) begin
    event_length  <= run_length;
    event_slot    <= run_valid ? run_slot : sector_open;
    if (run_end && run_length == 9'd2) event_literal <= {prev_byte, older_byte};
    else if (run_end && run_length == 9'd1) event_literal <= {8'd0, prev_byte};
    else event_literal <= '0;
    if (rst) begin
      event_match <= 1'b0;
      event_end   <= 1'b0;
      event_count <= '0;
    end else begin
      event_match <= run_end && run_length >= 9'd3;
      event_end   <= run_flush;
      event_count <= run_end && run_length < 9'd3 ? run_length[1:0] : 2'd0;
    end
  end

  logic            emit_match, emit_end, emit_slot, long_match;
  logic [8:0]      emit_length;
  logic [1:0]      emit_count;
  logic [1:0][7:0] emit_literal;

  always_ff @(posedge clk) begin
    emit_length  <= event_length;
    long_match   <= event_length >= 9'd18;
    emit_slot    <= event_slot;
    emit_literal <= event_literal;
    if (rst) begin
      emit_match <= 1'b0;
      emit_end   <= 1'b0;
      emit_count <= '0;
    end else begin
      emit_match <= event_match;
      emit_end   <= event_end;
      emit_count <= event_count;
    end
  end

  // TOKEN ASSEMBLY
  // A cycle carries one match or at most two literals, never both.
  logic [21:0] token;
  logic [4:0]  token_bits;

  always_comb begin
    if (emit_match && long_match) begin
      token      = {8'(emit_length - 9'd18), 4'd15, match_index, 1'b1};
      token_bits = 5'd22;
    end else if (emit_match) begin
      token      = {8'd0, 4'(emit_length - 9'd3), match_index, 1'b1};
      token_bits = 5'd14;
    end else begin
      token      = {4'd0, emit_literal[1], 1'b0, emit_literal[0], 1'b0};
      token_bits = emit_count[1] ? 5'd18 : emit_count[0] ? 5'd9 : 5'd0;
    end
  end

  logic [21:0] pack_token;
  logic [4:0]  pack_bits;
  logic        pack_end, pack_slot;

  always_ff @(posedge clk) begin
    pack_token <= token;
    pack_slot  <= emit_slot;
    if (rst) begin
      pack_bits <= '0;
      pack_end  <= 1'b0;
    end else begin
      pack_bits <= token_bits;
      pack_end  <= emit_end;
    end
  end

  // BIT PACKER
  // Words past the 64th are counted but not written, because such a stream
  // is stored raw. The cycle after the sector end writes the padded word.
  logic [30:0] pending;
  logic [4:0]  pending_bits;
  logic [6:0]  word_count;
  logic        pad, pad_slot, finish;
  logic [52:0] joined;
  logic [5:0]  joined_bits;
  logic [6:0]  final_words;

  assign joined      = {22'd0, pending} | ({31'd0, pack_token} << pending_bits);
  assign joined_bits = 6'(pending_bits) + 6'(pack_bits);

  // The stream length is settled a cycle after the padded word, to keep the
  // count, the raw test and the clamp out of one cycle.
  always_ff @(posedge clk) begin
    sector_raw   <= final_words > 7'd64;
    sector_words <= final_words > 7'd64 ? 7'd64 : final_words;
    if (rst) sector_done <= 1'b0;
    else sector_done <= finish;
  end

  always_ff @(posedge clk) begin
    token_we <= 1'b0;
    finish   <= 1'b0;
    if (rst) begin
      pending      <= '0;
      pending_bits <= '0;
      word_count   <= '0;
      pad          <= 1'b0;
    end else if (pad) begin
      pad          <= 1'b0;
      token_we     <= pending_bits != 5'd0 && word_count < 7'd64;
      token_addr   <= {pad_slot, word_count[5:0]};
      token_data   <= {1'b0, pending};
      finish       <= 1'b1;
      final_words  <= word_count + 7'(pending_bits != 5'd0);
      sector_slot  <= pad_slot;
      pending      <= '0;
      pending_bits <= '0;
      word_count   <= '0;
    end else begin
      if (joined_bits >= 6'd32) begin
        token_we     <= word_count < 7'd64;
        token_addr   <= {pack_slot, word_count[5:0]};
        token_data   <= joined[31:0];
        pending      <= {10'd0, joined[52:32]};
        pending_bits <= 5'(joined_bits - 6'd32);
        word_count   <= word_count + 7'd1;
      end else begin
        pending      <= joined[30:0];
        pending_bits <= 5'(joined_bits);
      end
      if (pack_end) begin
        pad      <= 1'b1;
        pad_slot <= pack_slot;
      end
    end
  end

endmodule
