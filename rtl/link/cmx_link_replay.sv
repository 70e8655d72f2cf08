// Framer, go-back-N replay buffer and transmit scheduler of the host link.
module cmx_link_replay
  import cmx_pkg::*;
  import cmx_link_pkg::*;
(
  input  logic        clk,
  input  logic        rst,            // all reset
  input  logic        link_rst,       // tx reset, held while training
  input  logic        clear,          // peer restarted

  // FRAME SOURCE
  input  logic        src_valid,
  input  logic [8:0]  src_length,     // payload words
  input  logic [31:0] src_word0,
  input  logic [31:0] src_word1,
  input  logic        src_slotted,    // payload words 1 onward come from an output slot
  input  logic [1:0]  src_oslot,
  output logic        src_start,
  output logic        src_commit,
  output logic [9:0]  osl_raddr,
  input  logic [31:0] osl_rdata,

  // LINK FRAMES
  input  logic        link_due,
  input  logic [31:0] link_word0,
  input  logic [31:0] link_word1,
  output logic        link_start,

  // PEER ACKNOWLEDGEMENTS
  input  logic        ack_valid,
  input  logic [11:0] ack_data,       // {NAK, sequence}
  output logic        ack_ready,
  output logic        ack_error,      // an acknowledgement named a frame never sent

  output logic [31:0] out_word
);

  localparam int WORDS = 1 << REPLAY_WORDS_LOG2;
  localparam int FRAME_ROOM = 2 * (MAX_RECORD_WORDS + 1);   // two of the longest frames

  // BUFFER POINTERS, kept through a tx reset
  logic [11:0] tail;                  // end of the last committed frame
  logic [11:0] head;                  // start of the oldest unacknowledged frame
  logic [10:0] acked;                 // last sequence number acknowledged
  logic [10:0] next_seq;
  logic [10:0] outstanding;
  logic [11:0] used;
  logic        room;                  // lags a commit by two cycles, fewer than a frame takes

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      outstanding <= '0;
      used        <= '0;
      room        <= 1'b1;
    end else begin
      outstanding <= next_seq - acked - 11'd1;
      used        <= tail - head;
      room        <= used <= 12'(WORDS - FRAME_ROOM) && outstanding < 11'(MAX_OUTSTANDING - 1);
    end
  end

  // FRAMER, SELECT STAGE
  logic        preparing;             // header being computed
  logic        selecting;
  logic [8:0]  index;                 // word of the frame being selected
  logic [8:0]  length;
  logic [31:0] header, word0, word1;
  logic        slotted;
  logic [1:0]  oslot;
  logic [31:0] slot_word;
  logic [7:0]  slot_index;            // output slot word read now, a cycle ahead of index
  logic        at_header, at_word0, at_last;
  logic        select_slot, select_word1;   // next_word's other sources, decoded a cycle ahead
  logic        start;
  logic [31:0] next_word;             // passed to the write stage

  // WRITE STAGE
  logic        writing;
  logic [31:0] write_word;
  logic        write_header, write_last;
  logic        stepping;              // writing and not write_last
  logic [31:0] crc;                   // CRC of the frame words before write_word, XORed with write_word
  logic [11:0] wr_ptr;
  logic [31:0] wr_data;
  logic        wr_en;

  assign start     = src_valid && !preparing && !selecting && !writing && !link_rst && !clear && room;
  assign src_start = start;
  // The output slot answers two cycles after its address and slot_word takes the answer, so
  // the word that index k selects is addressed while index is k - 3: word 0 in the preparing
  // cycle and each later one at index + 1.
  assign osl_raddr = {oslot, slot_index};
  assign wr_en     = writing && !link_rst;
  assign wr_data   = write_last ? ~crc : write_word;

  // The CRC position passes zero, so that crc then holds the CRC itself. The sources are
  // exclusive, so the word is an AND-OR of registered selects rather than a priority chain.
  assign next_word = ({32{at_header}} & header) | ({32{at_word0}} & word0)
                   | ({32{select_slot}} & slot_word) | ({32{select_word1}} & word1);

  // The selects follow at_header, at_word0 and at_last a cycle ahead. In the preparing cycle
  // they still see the previous frame's slotted flag, and next_word is not used there.
  logic at_header_next, at_word0_next, at_last_next;

  always_comb begin
    at_header_next = at_header;
    at_word0_next  = at_word0;
    at_last_next   = at_last;
    if (preparing) begin
      at_header_next = 1'b1;
      at_word0_next  = 1'b0;
      at_last_next   = 1'b0;
    end else if (selecting) begin
      at_header_next = 1'b0;
      at_word0_next  = at_header;
      at_last_next   = index == length;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || link_rst || clear) begin
      preparing    <= 1'b0;
      selecting    <= 1'b0;
      index        <= '0;
      length       <= '0;
      header       <= '0;
      word0        <= '0;
      word1        <= '0;
      slotted      <= 1'b0;
      oslot        <= '0;
      slot_word    <= '0;
      slot_index   <= '0;
      at_header    <= 1'b0;
      at_word0     <= 1'b0;
      at_last      <= 1'b0;
      select_slot  <= 1'b0;
      select_word1 <= 1'b1;
      writing      <= 1'b0;
      write_word   <= '0;
      write_header <= 1'b0;
      write_last   <= 1'b0;
      stepping     <= 1'b0;
      crc          <= CRC_INIT;
    end else begin
      slot_word    <= osl_rdata;
      select_slot  <= !at_header_next && !at_word0_next && !at_last_next && slotted;
      select_word1 <= !at_header_next && !at_word0_next && !at_last_next && !slotted;

      if (start) slot_index <= '0;
      else       slot_index <= slot_index + 8'd1;

      if (start) begin
        preparing <= 1'b1;
        length    <= src_length;
        word0     <= src_word0;
        word1     <= src_word1;
        slotted   <= src_slotted;
        oslot     <= src_oslot;
      end

      if (preparing) begin
        preparing <= 1'b0;
        selecting <= 1'b1;
        header    <= frame_header(FRAME_DATA, length, next_seq);
        index     <= '0;
        at_header <= 1'b1;
        at_word0  <= 1'b0;
        at_last   <= 1'b0;
      end

      if (selecting) begin
        index        <= index + 9'd1;
        at_header    <= 1'b0;
        at_word0     <= at_header;
        at_last      <= index == length;
        writing      <= 1'b1;
        write_header <= at_header;
        write_last   <= at_last;
        write_word   <= next_word;
        if (at_last) selecting <= 1'b0;
      end else begin
        writing <= 1'b0;
      end

      // The step is S(crc ^ word) for a fixed matrix S, so the word is folded in as it is selected and
      // the loop holds only the parity trees of S. A frame's first word meets CRC_INIT.
      stepping <= selecting && !at_last;
      crc      <= (stepping ? crc32_step(crc, 32'd0) : CRC_INIT) ^ next_word;
    end
  end

  // Tail, sequence number and source pop move together on the CRC word and nowhere else.
  assign src_commit = wr_en && write_last;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wr_ptr <= '0;
    end else if (link_rst) begin
      wr_ptr <= tail;
    end else if (wr_en) begin
      wr_ptr <= wr_ptr + 12'd1;
    end
  end

  // MEMORIES
  // Both read ports pass the EBR output register, so data comes two cycles after the address.
  logic [10:0] rd_addr;
  logic [31:0] ram_word;
  logic [9:0]  start_raddr;
  logic [10:0] start_rdata;

  cmx_dpram_reg #(.WIDTH(32), .DEPTH_LOG2(REPLAY_WORDS_LOG2)) buffer (
    .wr_clk(clk), .wr_en(wr_en), .wr_addr(wr_ptr[10:0]), .wr_data(wr_data),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(rd_addr), .rd_data(ram_word)
  );

  cmx_dpram_reg #(.WIDTH(11), .DEPTH_LOG2(10)) starts (
    .wr_clk(clk), .wr_en(wr_en && write_header), .wr_addr(next_seq[9:0]), .wr_data(wr_ptr[10:0]),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(start_raddr), .rd_data(start_rdata)
  );

  // ACKNOWLEDGEMENTS
  // Stages: take from the FIFO, compare the distance, check it, step the head, move it.
  logic [2:0]  ack_stage;
  logic [10:0] ack_seq;
  logic [10:0] ack_after;             // ack_seq + 1, the start table address
  logic [10:0] ack_distance;
  logic        ack_fits;
  logic        ack_nak;
  logic        none_outstanding;      // registered, a cycle behind outstanding
  logic [10:0] head_step;
  logic        caught_now, caught_next;  // ack_after equals next_seq, or next_seq + 1
  logic        ack_committed;            // a frame was committed during the step stage
  logic        replay_due;
  logic        replay_taken, replay_taken_late;
  logic        ack_releases;
  logic [13:0] replay_timer;

  assign ack_ready   = ack_stage == 3'd0;
  assign start_raddr = ack_after[9:0];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tail         <= '0;
      head         <= '0;
      acked        <= '1;
      next_seq     <= '0;
      ack_stage    <= '0;
      ack_error    <= 1'b0;
      ack_seq      <= '1;
      ack_after    <= '0;
      ack_distance <= '0;
      ack_fits     <= 1'b0;
      ack_nak      <= 1'b0;
      none_outstanding <= 1'b1;
      head_step    <= '0;
      caught_now   <= 1'b0;
      caught_next  <= 1'b0;
      ack_committed <= 1'b0;
      replay_due   <= 1'b0;
      replay_timer <= '0;
      replay_taken_late <= 1'b0;
      ack_releases <= 1'b0;
    end else begin
      replay_taken_late <= replay_taken;
      none_outstanding  <= outstanding == 11'd0;
      ack_releases      <= 1'b0;
      ack_error <= 1'b0;
      if (src_commit) begin
        tail     <= wr_ptr + 12'd1;
        next_seq <= next_seq + 11'd1;
      end

      case (ack_stage)
        3'd0: begin
          if (ack_valid) begin
            ack_seq      <= ack_data[10:0];
            ack_after    <= ack_data[10:0] + 11'd1;
            ack_nak      <= ack_data[11];
            ack_distance <= ack_data[10:0] - acked;
            ack_stage    <= 3'd1;
          end
        end
        // A commit between the compare and its use only widens the range, so the older count is safe.
        3'd1: begin
          ack_fits  <= ack_distance <= outstanding;
          ack_stage <= 3'd2;
        end
        3'd2: begin
          if (ack_fits) begin
            acked     <= ack_seq;
            ack_stage <= 3'd3;
          end else begin
            ack_stage <= 3'd0;
            ack_error <= 1'b1;
          end
          // Only an acknowledgement that releases a frame restarts the replay timer.
          ack_releases <= ack_fits && ack_distance != 11'd0;
        end
        // Whether the acknowledgement reaches the newest frame is tested here against next_seq
        // and the number after it, because a commit in this cycle moves next_seq.
        3'd3: begin
          head_step     <= start_rdata - head[10:0];
          caught_now    <= ack_after == next_seq;
          caught_next   <= ack_seq == next_seq;
          ack_committed <= src_commit;
          ack_stage     <= 3'd4;
        end
        default: begin
          ack_stage    <= 3'd0;
          // A frame that commits in this cycle is not acknowledged, so the head stops at its start.
          if (ack_committed ? caught_next : caught_now) head <= tail;
          else                       head <= head + {1'b0, head_step};
          if (ack_nak) replay_due <= 1'b1;
        end
      endcase

      // The timer and the replay request follow the scheduler a cycle late, which at worst repeats an idle cycle.
      if (none_outstanding || replay_taken_late || ack_releases) begin
        replay_timer <= '0;
      end else if (ack_stage == 3'd0) begin
        replay_timer <= replay_timer + 14'd1;
        if (replay_timer == 14'(REPLAY_TIMEOUT - 1)) replay_due <= 1'b1;
      end
      if (replay_taken_late) replay_due <= 1'b0;
    end
  end

  // SCHEDULER
  typedef enum logic [1:0] {O_IDLE, O_RAM, O_LINK} source_t;

  source_t     issue, issue_1, issue_2;
  logic        busy;                  // a frame is being issued
  logic        in_link;
  logic [1:0]  step;                  // words issued of the current frame, up to 3
  logic [8:0]  left;
  logic [11:0] rd_ptr;
  logic        more;                  // words were waiting a cycle ago
  logic        issued;                // a buffer word was issued a cycle ago
  logic        lagging;               // the head passed rd_ptr a cycle ago
  logic        ahead;                 // rd_ptr is past the head, by half the pointer range at most
  logic [31:0] link_held0, link_held1, link_word, link_word_1;
  logic [31:0] link_part0, link_part1, link_part2, link_crc;
  localparam logic [31:0] LINK_HEADER = frame_header(FRAME_LINK, 9'd2, 11'd0);
  localparam logic [31:0] LINK_HEADER_CRC = crc32_word(CRC_INIT, LINK_HEADER);
  localparam logic [31:0] LINK_CRC_BASE = crc32_word(crc32_word(LINK_HEADER_CRC, 32'd0), 32'd0);

  // The first payload word passes two CRC steps. Its rows are formed here, so that each bit of its
  // part is one flat parity, which the two steps written in turn do not give.
  function automatic logic [1023:0] two_step_rows();
    logic [1023:0] rows;
    logic [31:0]   column;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc32_word(crc32_word(32'd0, 32'd1 << i), 32'd0);
      for (int j = 0; j < 32; j++) rows[32*j + i] = column[j];
    end
    return rows;
  endfunction

  localparam logic [1023:0] TWO_STEP_ROWS = two_step_rows();
  logic        boundary;              // registered, predicted from the frame being issued

  assign ahead    = 1'((head - rd_ptr) >> 11);
  assign rd_addr  = rd_ptr[10:0];

  // A frame is started only on a cycle after one without a buffer read, because more is a cycle old.
  // The scheduler registers are cleared by a tx reset or a restart, so only link_start, which leaves
  // the module, is gated by them, which keeps the resets off the read pointer's decision path.
  always_comb begin
    issue        = O_IDLE;
    replay_taken = 1'b0;
    link_start   = 1'b0;
    if (busy && !boundary && in_link) begin
      issue = O_LINK;
    end else if (busy && !boundary) begin
      issue = O_RAM;
    end else if (link_due) begin
      issue      = O_LINK;
      link_start = !link_rst && !clear;
    end else if (replay_due || lagging) begin
      replay_taken = 1'b1;
    end else if (more && !issued) begin
      issue = O_RAM;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear || link_rst) begin
      busy        <= 1'b0;
      boundary    <= 1'b1;
      in_link     <= 1'b0;
      step        <= '0;
      left        <= '0;
      rd_ptr      <= rst || clear ? 12'd0 : head;
      more        <= 1'b0;
      issued      <= 1'b0;
      lagging     <= 1'b0;
      link_held0  <= '0;
      link_held1  <= '0;
      link_part0  <= '0;
      link_part1  <= '0;
      link_part2  <= '0;
      link_crc    <= '0;
      link_word   <= IDLE_WORD;
      issue_1     <= O_IDLE;
      issue_2     <= O_IDLE;
      link_word_1 <= IDLE_WORD;
      out_word    <= IDLE_WORD;
    end else begin
      issue_1     <= issue;
      issue_2     <= issue_1;
      // The CRC step is linear, so three parts of at most 13 payload bits each are registered a cycle
      // after the words are held and joined the cycle after, in time for the fourth word of the LINK
      // frame. The masks keep the fields that are always zero out of the parity trees.
      for (int j = 0; j < 32; j++) link_part0[j] <= ^(TWO_STEP_ROWS[32*j +: 32] & link_held0 & 32'hC000_07FF);
      link_part1  <= crc32_step(32'd0, link_held1 & 32'h0000_0FFF);
      link_part2  <= crc32_step(32'd0, link_held1 & 32'h00FF_F000);
      link_crc    <= ~(LINK_CRC_BASE ^ link_part0 ^ link_part1 ^ link_part2);
      link_word_1 <= link_word;
      more        <= rd_ptr != wr_ptr;
      issued      <= issue == O_RAM || replay_taken;
      lagging     <= head != rd_ptr && !ahead;

      if (replay_taken) rd_ptr <= head;

      // The next frame boundary is worked out a cycle ahead, so that the choice of source starts from a register.
      if (boundary)          boundary <= issue == O_IDLE;
      else if (in_link)      boundary <= step == 2'd3;
      else if (step == 2'd2) boundary <= ram_word[27:19] == 9'd1;
      else                   boundary <= step == 2'd3 && left == 9'd1;

      if (boundary) begin
        busy    <= issue != O_IDLE;
        in_link <= issue == O_LINK;
        step    <= 2'd1;
        if (issue == O_LINK) begin
          link_held0 <= link_word0;
          link_held1 <= link_word1;
          link_word  <= LINK_HEADER;
        end else if (issue == O_RAM) begin
          rd_ptr <= rd_ptr + 12'd1;
        end
      end else if (in_link) begin
        step <= step + 2'd1;
        case (step)
          2'd1:    link_word <= link_held0;
          2'd2:    link_word <= link_held1;
          default: begin
            link_word <= link_crc;
            busy      <= 1'b0;
          end
        endcase
      end else begin
        // The header comes back on the third issue; the frame has at least four words.
        rd_ptr <= rd_ptr + 12'd1;
        if (step != 2'd3) step <= step + 2'd1;
        if (step == 2'd2)      left <= ram_word[27:19] - 9'd1;
        else if (step == 2'd3) left <= left - 9'd1;
      end

      case (issue_2)
        O_RAM:   out_word <= ram_word;
        O_LINK:  out_word <= link_word_1;
        default: out_word <= IDLE_WORD;
      endcase
    end
  end

endmodule
