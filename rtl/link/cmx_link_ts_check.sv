// Training sequence tracking on deskewed words.
module cmx_link_ts_check
  import cmx_link_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        resync,       // find the marker again
  input  logic [31:0] word,

  output logic [2:0]  phase,        // of the word a cycle before word
  output logic        done,         // a TS ended three cycles ago, and the checker is locked
  output logic        good,
  output logic [15:0] epoch,
  output ts_flags_t   flags
);

  logic [31:0] held;               // word a cycle late, with its comparisons
  logic        locked;
  logic        locked_next;
  logic        is_ones, is_zeros, is_edges_a, is_edges_b;
  logic [1:0]  is_pairs;            // each half of the word is complementary pairs
  logic        ones_1, ones_2, ones_3, zeros_1;
  logic        whole;               // the TS started at TS0 under lock
  logic        fine;
  logic [15:0] field_a;
  logic [31:0] field_b;
  logic        check_due;
  logic        check_ready;
  logic        pairs_ok;
  logic        tail_ok;             // field word B is complementary pairs with its zero field
  logic [7:0]  check_want;

  // INPUT STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= '0;
      is_ones    <= 1'b0;
      is_zeros   <= 1'b0;
      is_edges_a <= 1'b0;
      is_edges_b <= 1'b0;
      is_pairs   <= '0;
    end else begin
      held       <= word;
      is_ones    <= word == TS_ONES;
      is_zeros   <= word == TS_ZEROS;
      is_edges_a <= word == TS_EDGES_A;
      is_edges_b <= word == TS_EDGES_B;
      is_pairs   <= {field_word_ok({word[31:16], 16'h5555}), field_word_ok({16'h5555, word[15:0]})};
    end
  end

  // PHASE
  always_comb begin
    if (resync)       locked_next = 1'b0;
    else if (!locked) locked_next = ones_3 && ones_2 && zeros_1 && is_zeros;
    else              locked_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ones_1   <= 1'b0;
      ones_2   <= 1'b0;
      ones_3   <= 1'b0;
      zeros_1  <= 1'b0;
      locked   <= 1'b0;
      phase    <= '0;
    end else begin
      ones_1  <= is_ones;
      ones_2  <= ones_1;
      ones_3  <= ones_2;
      zeros_1 <= is_zeros;
      locked  <= locked_next;
      if (!resync) begin
        if (!locked) begin
          if (locked_next) phase <= 3'd4;
        end else begin
          phase <= phase + 3'd1;
        end
      end
    end
  end

  // WORD CHECKS
  always_ff @(posedge clk) begin
    if (rst || resync || !locked) begin
      whole     <= 1'b0;
      fine      <= 1'b0;
      check_due <= 1'b0;
      field_a   <= '0;
      field_b   <= '0;
      tail_ok   <= 1'b0;
    end else begin
      check_due <= 1'b0;
      case (phase)
        3'd0: begin
          whole <= 1'b1;
          fine  <= is_ones;
        end
        3'd1: fine <= fine && is_ones;
        3'd2, 3'd3: fine <= fine && is_zeros;
        3'd4: fine <= fine && is_edges_a;
        3'd5: fine <= fine && is_edges_b;
        3'd6: begin
          fine    <= fine && &is_pairs;
          field_a <= field_bits(held);
        end
        default: begin
          field_b   <= held;
          tail_ok   <= &is_pairs && {held[14], held[12], held[10], held[8]} == 4'd0;
          check_due <= 1'b1;
        end
      endcase
    end
  end

  // FIELDS
  logic [15:0] bits_b;
  logic        fields_fine;
  assign bits_b = field_bits(field_b);

  always_ff @(posedge clk) begin
    if (rst) begin
      check_ready <= 1'b0;
      check_want  <= '0;
      pairs_ok    <= 1'b0;
      fields_fine <= 1'b0;
      done        <= 1'b0;
      good        <= 1'b0;
      epoch       <= '0;
      flags       <= '0;
    end else begin
      check_ready <= check_due;
      // Gated here rather than at the state machine, where it would add a level to every decision.
      done        <= check_ready && locked_next;
      if (check_due) begin
        check_want  <= crc8_fast({bits_b[7:0], field_a});
        pairs_ok    <= tail_ok;
        fields_fine <= whole && fine;
        epoch       <= field_a;
        flags       <= bits_b[3:0];
      end
      if (check_ready) good <= fields_fine && pairs_ok && bits_b[15:8] == check_want;
    end
  end

endmodule
