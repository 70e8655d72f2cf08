// Receive frames: header and CRC checks, sequence rules, staging writes and transaction decode.
module cmx_link_deframer
  import cmx_pkg::*;
  import cmx_link_pkg::*;
(
  input  logic          clk,
  input  logic          rst,            // all reset
  input  logic          frame_rst,      // all reset or rx reset of a retrain, registered
  input  logic          valid,
  input  logic [31:0]   word,
  input  logic          restart,
  input  logic          draining,

  // CORE
  output logic          stg_we,
  output logic [11:0]   stg_waddr,
  output logic [31:0]   stg_wdata,
  output logic          cmd_valid,
  input  logic          cmd_ready,
  output command_t      cmd,
  input  logic          slot_valid,
  output logic          slot_ready,
  input  logic [3:0]    slot,
  output logic          reg_req_valid,
  input  logic          reg_req_ready,
  output reg_request_t  reg_req,

  // TO TX
  output logic [10:0]   taken_count,
  output logic [7:0]    nak_count,
  output logic [7:0]    dup_count,
  output logic [7:0]    reg_count,
  output logic [7:0]    cmd_count,
  output logic          ack_valid,
  input  logic          ack_ready,
  output logic [11:0]   ack_data,       // {NAK, sequence}

  output logic          error,
  output logic          error_event,    // weighted for the retrain trigger
  output logic          peer_training,

  // FRAME OUTCOMES FOR THE WATCHDOGS
  output logic          link_passed,    // a LINK frame passed its CRC
  output logic          link_failed,    // a LINK frame failed its CRC
  output logic          data_lost,      // a DATA frame failed, came early or was lost in a header error run
  output logic          data_passed     // the DATA frame expected passed its CRC
);

  typedef enum logic [1:0] {F_HEADER, F_BODY, F_CHECK} frame_state_t;

  // INPUT STAGES, header tests made a cycle ahead of use
  logic        early_valid;
  logic [31:0] early_word, in_word;
  logic [31:0] in_part;              // CRC step of in_word from a zero state
  logic [31:0] early_part_high, early_part_low;  // the same of each half of early_word
  logic [7:0]  early_check;
  logic        early_data, early_link;
  logic        head_ok, in_idle, in_ones, in_zeros;
  logic        in_length_1, in_length_2, in_length_257;          // length field of a header
  logic        in_write, in_command, in_reg_read, in_reg_write;  // opcode of a first body word

  always_ff @(posedge clk) begin
    if (frame_rst) begin
      early_valid <= 1'b0;
      early_word  <= '0;
      early_check <= '0;
      early_data  <= 1'b0;
      early_link  <= 1'b0;
      in_word     <= '0;
      in_part     <= '0;
      early_part_high <= '0;
      early_part_low  <= '0;
      head_ok     <= 1'b0;
      in_idle     <= 1'b0;
      in_ones     <= 1'b0;
      in_zeros    <= 1'b0;
      in_length_1   <= 1'b0;
      in_length_2   <= 1'b0;
      in_length_257 <= 1'b0;
      in_write      <= 1'b0;
      in_command    <= 1'b0;
      in_reg_read   <= 1'b0;
      in_reg_write  <= 1'b0;
    end else begin
      early_valid <= valid;
      early_word  <= word;
      early_check <= crc8_fast(word[31:8]);
      early_data  <= word[31:28] == FRAME_DATA && word[27:19] != 9'd0;
      early_link  <= word[31:28] == FRAME_LINK && word[27:19] == 9'd2 && word[18:8] == 11'd0;
      in_word     <= early_word;
      // The CRC step is linear, so the part of each word is formed here and the frame loop steps only
      // its own state. Each half is formed a stage earlier, so that no stage is more than two LUTs deep.
      early_part_high <= crc32_step(32'd0, {word[31:16], 16'd0});
      early_part_low  <= crc32_step(32'd0, {16'd0, word[15:0]});
      in_part     <= early_part_high ^ early_part_low;
      head_ok     <= early_check == early_word[7:0] && (early_data || early_link);
      in_idle     <= early_word == IDLE_WORD;
      in_ones     <= early_word == TS_ONES;
      in_zeros    <= early_word == TS_ZEROS;
      in_length_1   <= early_word[27:19] == 9'd1;
      in_length_2   <= early_word[27:19] == 9'd2;
      in_length_257 <= early_word[27:19] == 9'd257;
      in_write      <= early_word[31:28] == OP_WRITE;
      in_command    <= early_word[31:28] == OP_READ || early_word[31:28] == OP_TRIM;
      in_reg_read   <= early_word[31:28] == OP_REG_READ;
      in_reg_write  <= early_word[31:28] == OP_REG_WRITE;
    end
  end

  // FRAME STATE
  frame_state_t state, state_next;
  logic         at_header, at_body, at_check;  // a word of the state is in in_word
  logic         is_data;
  logic         length_1, length_2, length_257;  // the lengths that classify a transaction
  logic [8:0]   left;
  logic         last;                // left is 1
  logic [8:0]   index;
  logic         first_word, second_word;  // index is 0 or 1
  logic [31:0]  crc;                 // CRC_INIT between frames
  logic         kind_write, kind_command, kind_reg_read, kind_reg_write;  // none of them is a bad request
  logic         kind_reg;
  logic [3:0]   opcode;
  logic [7:0]   tag;
  logic [17:0]  sector;
  logic         slot_held;
  logic [3:0]   slot_number;
  logic         all_zero;
  logic [31:0]  reg_data;
  logic [12:0]  ack_word;            // bits 31:30 and 10:0 of the acknowledgement
  logic [1:0]   ones_run;
  logic [5:0]   bad_run;             // header positions failed in a row
  logic         bad_zero, bad_four;  // bad_run is 0 or 4

  // SEQUENCE TESTS
  // Made on every word against the expected number as it is and one past it, and kept at a header.
  logic [10:0]  distance_now, distance_next;
  logic [1:0]   same_now, same_next;  // halves of the equality tests
  logic         past_now, past_next;
  logic         header_late;         // the word before was a good header
  logic         adjust;              // the frame before was taken in the last two cycles

  // DECISION, the cycle after the CRC word
  // The terms known at the CRC word are registered with it, so that each port strobe is one gate of
  // registers and the ready of its queue.
  logic         decide;
  logic         crc_low_ok, crc_high_ok;        // for the ports
  logic         crc_low_state, crc_high_state;  // a kept copy for the link state
  logic         go_command, go_write, go_register;
  logic         go_link;             // a LINK frame, whose acknowledgement goes to tx if it passes
  logic         due;                 // in order and not draining, so a NAK unless taken
  logic         drain_hit;           // in order during a drain

  // LINK STATE
  logic [10:0]  expected;
  logic [10:0]  expected_next;       // expected + 1, kept in step
  logic         nak_armed;
  logic         took, took_register; // the decision of the cycle before took the frame

  logic [3:0]   head_type;
  logic [8:0]   head_length;
  logic [10:0]  head_seq;
  logic         crc_ok, crc_ok_state;
  logic         in_order, older, newer;  // settled from the second cycle after the header
  logic         take_state;          // a frame is taken, from the state's copy of the CRC result
  logic         nak_due;
  logic         nak_late, dup_late;   // acknowledgement counts follow a cycle behind the decision
  logic         link_frame_ok;

  assign head_type   = in_word[31:28];
  assign head_length = in_word[27:19];
  assign head_seq    = in_word[18:8];

  assign crc_ok       = crc_low_ok && crc_high_ok;
  assign crc_ok_state = crc_low_state && crc_high_state;
  assign newer    = !in_order && !older;
  assign kind_reg = kind_reg_read || kind_reg_write;

  assign distance_now  = head_seq - expected;
  assign distance_next = head_seq - expected_next;

  always_comb begin
    state_next = state;
    case (state)
      F_HEADER: if (at_header && head_ok) state_next = F_BODY;
      F_BODY:   if (at_body && last)      state_next = F_CHECK;
      default:  if (at_check)             state_next = F_HEADER;
    endcase
  end

  // TRANSACTIONS OUT
  assign cmd_valid     = go_command && crc_ok && cmd_ready;
  assign slot_ready    = go_write && crc_ok && cmd_ready;
  assign reg_req_valid = go_register && crc_ok && reg_req_ready;
  assign take_state    = crc_ok_state && ((go_command && cmd_ready) || (go_register && reg_req_ready));
  assign nak_due       = decide && is_data && (!crc_ok_state || newer || (due && !take_state));
  assign link_frame_ok = go_link && crc_ok;
  assign ack_valid     = link_frame_ok && ack_ready;
  assign ack_data      = {ack_word[12:11] == 2'b01, ack_word[10:0]};

  always_comb begin
    cmd        = '0;
    cmd.op     = kind_write || kind_command ? opcode : 4'd0;
    cmd.tag    = tag;
    cmd.sector = sector;
    if (kind_write) begin
      cmd.slot = slot_number;
      cmd.zero = all_zero;
    end
    reg_req       = '0;
    reg_req.write = kind_reg_write;
    reg_req.tag   = tag;
    reg_req.addr  = sector[15:0];
    reg_req.data  = kind_reg_write ? reg_data : 32'd0;
  end

  // FRAME PARSING
  always_ff @(posedge clk) begin
    if (frame_rst) begin
      state         <= F_HEADER;
      at_header     <= 1'b0;
      at_body       <= 1'b0;
      at_check      <= 1'b0;
      is_data       <= 1'b0;
      length_1      <= 1'b0;
      length_2      <= 1'b0;
      length_257    <= 1'b0;
      left          <= '0;
      last          <= 1'b0;
      index         <= '0;
      first_word    <= 1'b1;
      second_word   <= 1'b0;
      crc           <= CRC_INIT;
      kind_write    <= 1'b0;
      kind_command  <= 1'b0;
      kind_reg_read <= 1'b0;
      kind_reg_write <= 1'b0;
      opcode        <= '0;
      tag           <= '0;
      sector        <= '0;
      slot_held     <= 1'b0;
      slot_number   <= '0;
      all_zero      <= 1'b1;
      reg_data      <= '0;
      ack_word      <= '0;
      ones_run      <= '0;
      bad_run       <= '0;
      bad_zero      <= 1'b1;
      bad_four      <= 1'b0;
      same_now      <= '0;
      same_next     <= '0;
      past_now      <= 1'b0;
      past_next     <= 1'b0;
      header_late   <= 1'b0;
      adjust        <= 1'b0;
      in_order      <= 1'b0;
      older         <= 1'b0;
      error         <= 1'b0;
      error_event   <= 1'b0;
      peer_training <= 1'b0;
      link_passed   <= 1'b0;
      link_failed   <= 1'b0;
      data_lost     <= 1'b0;
      data_passed   <= 1'b0;
    end else begin
      state         <= state_next;
      at_header     <= early_valid && state_next == F_HEADER;
      at_body       <= early_valid && state_next == F_BODY;
      at_check      <= early_valid && state_next == F_CHECK;
      error         <= 1'b0;
      error_event   <= 1'b0;
      peer_training <= 1'b0;

      // The expected number moves in the cycle after a take. A take in the header's cycle or the
      // one before it is therefore not yet in the tests made on the header, and adjust picks the
      // tests against one past it. No frame is decided within two cycles of its header.
      same_now    <= {head_seq[10:6] == expected[10:6], head_seq[5:0] == expected[5:0]};
      same_next   <= {head_seq[10:6] == expected_next[10:6], head_seq[5:0] == expected_next[5:0]};
      past_now    <= distance_now >= 11'd1024;
      past_next   <= distance_next >= 11'd1024;
      header_late <= at_header && head_ok;
      adjust      <= take_state || took;
      if (header_late) begin
        in_order <= adjust ? &same_next : &same_now;
        older    <= adjust ? past_next : past_now;
      end

      link_passed   <= decide && !is_data && crc_ok_state;
      link_failed   <= decide && !is_data && !crc_ok_state;
      data_passed   <= decide && is_data && crc_ok_state && in_order;
      // No LINK frame is longer than four words, so a longer run of failed headers lost a DATA frame.
      data_lost     <= (decide && is_data && (!crc_ok_state || newer)) ||
                       (at_header && !in_idle && !head_ok && bad_four);

      if (at_header) begin
        if (in_idle) begin
          ones_run <= '0;
          bad_run  <= '0;
          bad_zero <= 1'b1;
          bad_four <= 1'b0;
        end else if (head_ok) begin
          ones_run   <= '0;
          bad_run    <= '0;
          bad_zero   <= 1'b1;
          bad_four   <= 1'b0;
          is_data    <= head_type == FRAME_DATA;
          length_1   <= in_length_1;
          length_2   <= in_length_2;
          length_257 <= in_length_257;
          left       <= head_length;
          last       <= in_length_1;
          index       <= '0;
          first_word  <= 1'b1;
          second_word <= 1'b0;
          crc         <= crc32_step(crc, 32'd0) ^ in_part;
          slot_held <= 1'b0;
          all_zero  <= 1'b1;
        end else begin
          // A corrupted header makes the search walk through its frame, so a run counts once every 64 words.
          error       <= 1'b1;
          error_event <= bad_zero;
          bad_run     <= bad_run + 6'd1;
          bad_zero    <= bad_run == 6'd63;
          bad_four    <= bad_run == 6'd3;
          if (in_ones) begin
            if (ones_run != 2'd2) ones_run <= ones_run + 2'd1;
          end else begin
            ones_run <= '0;
            if (in_zeros && ones_run == 2'd2) peer_training <= 1'b1;
          end
        end
      end

      if (at_body) begin
        crc         <= crc32_step(crc, 32'd0) ^ in_part;
        index       <= index + 9'd1;
        first_word  <= 1'b0;
        second_word <= first_word;
        left <= left - 9'd1;
        last <= left == 9'd2;
        if (first_word) begin
          opcode   <= in_word[31:28];
          tag      <= in_word[27:20];
          sector   <= in_word[17:0];
          kind_write     <= in_write && length_257;
          kind_command   <= in_command && length_1;
          kind_reg_read  <= in_reg_read && length_1;
          kind_reg_write <= in_reg_write && length_2;
          ack_word <= {in_word[31:30], in_word[10:0]};
        end else begin
          all_zero <= all_zero && in_zeros;
          reg_data <= in_word;
        end
        if (second_word) begin
          slot_held   <= slot_valid;
          slot_number <= slot;
        end
      end

      // Cleared here, so that a header takes the same step from CRC_INIT as a body word.
      if (at_check) crc <= CRC_INIT;

      // A frame in order during a drain cannot come from a host that follows the credits.
      if ((decide && !crc_ok_state) || drain_hit) begin
        error       <= 1'b1;
        error_event <= 1'b1;
      end
    end
  end

  // PORT STROBES
  // The decision terms and the staging write enable clear asynchronously on the all reset. The
  // forwarded clock is stopped through that reset, and a synchronous clear would come only
  // with the first edge after it, which would take a stale decision or write a stale word.
  // A slot held at the second word stays offered until this receiver pops it, so the WRITE
  // terms need no second look at slot_valid.
  logic order_ok;
  assign order_ok = at_check && is_data && in_order;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      decide      <= 1'b0;
      go_command  <= 1'b0;
      go_write    <= 1'b0;
      go_register <= 1'b0;
      go_link     <= 1'b0;
      due         <= 1'b0;
      drain_hit   <= 1'b0;
      stg_we      <= 1'b0;
    end else if (frame_rst) begin
      decide      <= 1'b0;
      go_command  <= 1'b0;
      go_write    <= 1'b0;
      go_register <= 1'b0;
      go_link     <= 1'b0;
      due         <= 1'b0;
      drain_hit   <= 1'b0;
      stg_we      <= 1'b0;
    end else begin
      decide      <= at_check;
      go_command  <= order_ok && !draining && !kind_reg && (!kind_write || slot_held);
      go_write    <= order_ok && !draining && kind_write && slot_held;
      go_register <= order_ok && !draining && kind_reg;
      go_link     <= at_check && !is_data;
      due         <= order_ok && !draining;
      drain_hit   <= order_ok && draining;
      stg_we      <= at_body && is_data && kind_write && !first_word &&
                     (second_word ? slot_valid : slot_held);
    end
  end

  // STAGING WRITES
  always_ff @(posedge clk) begin
    if (frame_rst) begin
      stg_waddr <= '0;
      stg_wdata <= '0;
    end else begin
      stg_waddr <= {second_word ? slot : slot_number, 8'(index - 9'd1)};
      stg_wdata <= in_word;
    end
  end

  // CRC RESULT, ONE COPY FOR THE PORTS AND ONE FOR THE LINK STATE
  // The CRC word is compared on every cycle, and the result is used only at the decision.
  // The ports' strobes and the link state sit far apart once placed, so each has its own
  // copy of the comparison. Both blocks are kept: synthesis merges equal registers into a
  // kept one unless the other is kept too.
  (* keep *)
  always_ff @(posedge clk) begin
    if (frame_rst) begin
      crc_low_ok  <= 1'b0;
      crc_high_ok <= 1'b0;
    end else begin
      crc_low_ok  <= in_word[15:0] == ~crc[15:0];
      crc_high_ok <= in_word[31:16] == ~crc[31:16];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (frame_rst) begin
      crc_low_state  <= 1'b0;
      crc_high_state <= 1'b0;
    end else begin
      crc_low_state  <= in_word[15:0] == ~crc[15:0];
      crc_high_state <= in_word[31:16] == ~crc[31:16];
    end
  end

  // SEQUENCE AND ACKNOWLEDGEMENT STATE
  // Only the ports see the take itself. The counts follow from its register, a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      expected      <= '0;
      expected_next <= 11'd1;
      took          <= 1'b0;
      took_register <= 1'b0;
      taken_count <= '0;
      nak_count   <= '0;
      dup_count   <= '0;
      reg_count   <= '0;
      cmd_count   <= '0;
      nak_armed   <= 1'b1;
      nak_late    <= 1'b0;
      dup_late    <= 1'b0;
    end else begin
      took          <= take_state;
      took_register <= reg_req_valid;
      nak_late <= nak_due;
      dup_late <= decide && is_data && crc_ok_state && older;
      if (took) begin
        expected      <= expected_next;
        expected_next <= expected_next + 11'd1;
        taken_count <= taken_count + 11'd1;
        nak_armed   <= 1'b1;
        if (took_register) reg_count <= reg_count + 8'd1;
        else               cmd_count <= cmd_count + 8'd1;
      end
      if (nak_late && nak_armed) begin
        nak_count <= nak_count + 8'd1;
        nak_armed <= 1'b0;
      end
      if (dup_late) dup_count <= dup_count + 8'd1;
      if (restart) begin
        expected      <= '0;
        expected_next <= 11'd1;
        nak_armed <= 1'b1;
      end
    end
  end

endmodule
