// Compression engine: four lockstep matchers on a shared history, token packers and record merge.
module cmx_compress_engine
  import cmx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [31:0] rec_data,
  output logic        rec_last,
  output logic [8:0]  rec_words
);

  // Idle fetch cycles between sectors, so that a stream's padded last word is
  // written before the first token of the next sector reaches its packer.
  localparam int SECTOR_GAP = 2;

  // INPUT BUFFER
  // Two sector slots in sector order, read back a word of each stream in turn.
  logic [1:0] slot_loaded;
  logic       load_slot;
  logic [7:0] load_word;
  logic       load;

  assign in_ready = !rst && !slot_loaded[load_slot];
  assign load     = in_valid && in_ready;

  logic       fetch_active, fetch_slot;
  logic [7:0] fetch_index;
  logic [1:0] fetch_gap;
  logic [1:0] slot_busy;      // token and raw buffers, from fetch start to merge end
  logic       fetch_start;
  logic [31:0] fetch_data;
  logic       release_valid, release_slot;

  cmx_compress_ram #(.WIDTH(32), .DEPTH_LOG2(9)) input_buffer (
    .clk     (clk),
    .wr_en   (load),
    .wr_addr ({load_slot, load_word}),
    .wr_data (in_data),
    .rd_en   (fetch_active),
    .rd_addr ({fetch_slot, fetch_index[1:0], fetch_index[7:2]}),
    .rd_data (fetch_data)
  );

  assign fetch_start = !fetch_active && fetch_gap == 2'd0
                       && slot_loaded[fetch_slot] && !slot_busy[fetch_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_loaded  <= '0;
      load_slot    <= 1'b0;
      load_word    <= '0;
      fetch_active <= 1'b0;
      fetch_slot   <= 1'b0;
      fetch_index  <= '0;
      fetch_gap    <= '0;
    end else begin
      if (load) begin
        load_word <= load_word + 8'd1;
        if (load_word == 8'd255) begin
          slot_loaded[load_slot] <= 1'b1;
          load_slot <= !load_slot;
        end
      end

      if (fetch_start) begin
        fetch_active <= 1'b1;
        fetch_index  <= '0;
      end else if (fetch_active) begin
        fetch_index <= fetch_index + 8'd1;
        if (fetch_index == 8'd255) begin
          fetch_active <= 1'b0;
          fetch_slot   <= !fetch_slot;
          fetch_gap    <= 2'(SECTOR_GAP - 1);
          slot_loaded[fetch_slot] <= 1'b0;
        end
      end else if (fetch_gap != 2'd0) begin
        fetch_gap <= fetch_gap - 2'd1;
      end
    end
  end

  // STEP TAGS
  // Stage 1 has the fetched word, stage 5 selects the step bytes, stage 6
  // compares and stage 8 runs the match vectors, which look one step ahead.
  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       slot;
    logic [7:0] index;
  } step_tag_t;

  step_tag_t [8:0] tag;
  step_tag_t [8:1] tag_q;

  assign tag = {tag_q, fetch_active, fetch_index == 8'd0, fetch_index == 8'd255, fetch_slot, fetch_index};

  always_ff @(posedge clk) begin
    if (rst) tag_q <= '0;
    else tag_q <= tag[7:0];
  end

  // RAW COPY AND STEP GROUPS
  // Every fetched word is also kept in the raw buffer until its record has
  // been merged, because the input slot is refilled meanwhile.
  logic [2:0][31:0] group_part;
  logic [3:0][31:0] group;

  always_ff @(posedge clk) begin
    if (tag[1].valid) begin
      if (tag[1].index[1:0] == 2'd3) group <= {fetch_data, group_part};
      else group_part[tag[1].index[1:0]] <= fetch_data;
    end
  end

  logic [3:0][7:0] step_byte;

  for (genvar s = 0; s < 4; s++) begin : select
    assign step_byte[s] = group[s][8*tag[5].index[1:0] +: 8];
  end

  // MATCHERS
  logic [3:0][7:0]   compare_byte;
  logic [1:0][3:0][7:0] delay_byte;
  logic [3:0][7:0]      match_byte;
  logic [3:0][511:0] equal;

  cmx_compress_history shared_history (
    .clk        (clk),
    .rst        (rst),
    .step_valid (tag[5].valid),
    .step_first (tag[5].first),
    .step_byte  (step_byte),
    .byte_q     (compare_byte),
    .equal      (equal)
  );

  always_ff @(posedge clk)
    delay_byte <= {delay_byte[0], compare_byte};

  assign match_byte = delay_byte[1];

  logic [3:0]        token_we;
  logic [3:0][6:0]   token_waddr;
  logic [3:0][31:0]  token_wdata;
  // Only stream 0 reports the slot, because the streams end together.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        done;
  logic [3:0]        done_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        done_raw;
  logic [3:0][6:0]   done_words;
  logic [3:0]        token_read;
  logic [6:0]        token_raddr;
  logic [3:0][31:0]  token_rdata;

  for (genvar s = 0; s < 4; s++) begin : matcher
    cmx_compress_stream stream (
      .clk          (clk),
      .rst          (rst),
      .equal_ahead  (equal[s]),
      .step_valid   (tag[8].valid),
      .step_last    (tag[8].last),
      .step_slot    (tag[8].slot),
      .step_byte    (match_byte[s]),
      .token_we     (token_we[s]),
      .token_addr   (token_waddr[s]),
      .token_data   (token_wdata[s]),
      .sector_done  (done[s]),
      .sector_slot  (done_slot[s]),
      .sector_raw   (done_raw[s]),
      .sector_words (done_words[s])
    );

    cmx_compress_ram #(.WIDTH(32), .DEPTH_LOG2(7)) token_buffer (
      .clk     (clk),
      .wr_en   (token_we[s]),
      .wr_addr (token_waddr[s]),
      .wr_data (token_wdata[s]),
      .rd_en   (token_read[s]),
      .rd_addr (token_raddr),
      .rd_data (token_rdata[s])
    );
  end

  logic        raw_read;
  logic [8:0]  raw_raddr;
  logic [31:0] raw_rdata;

  cmx_compress_ram #(.WIDTH(32), .DEPTH_LOG2(9)) raw_buffer (
    .clk     (clk),
    .wr_en   (tag[1].valid),
    .wr_addr ({tag[1].slot, tag[1].index[1:0], tag[1].index[7:2]}),
    .wr_data (fetch_data),
    .rd_en   (raw_read),
    .rd_addr (raw_raddr),
    .rd_data (raw_rdata)
  );

  // SECTOR HAND-OFF
  logic [1:0]           slot_ready;
  logic [1:0][3:0]      slot_raw;
  logic [1:0][3:0][6:0] slot_words;

  always_ff @(posedge clk) begin
    if (done[0]) begin
      slot_raw[done_slot[0]]   <= done_raw;
      slot_words[done_slot[0]] <= done_words;
    end
    if (rst) begin
      slot_ready <= '0;
      slot_busy  <= '0;
    end else begin
      if (fetch_start) slot_busy[fetch_slot] <= 1'b1;
      if (done[0]) slot_ready[done_slot[0]] <= 1'b1;
      if (release_valid) begin
        slot_ready[release_slot] <= 1'b0;
        slot_busy[release_slot]  <= 1'b0;
      end
    end
  end

  // MERGE
  cmx_compress_merge merge (
    .clk           (clk),
    .rst           (rst),
    .slot_ready    (slot_ready),
    .slot_raw      (slot_raw),
    .slot_words    (slot_words),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .token_read    (token_read),
    .token_addr    (token_raddr),
    .token_data    (token_rdata),
    .raw_read      (raw_read),
    .raw_addr      (raw_raddr),
    .raw_data      (raw_rdata),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_last      (rec_last),
    .rec_words     (rec_words)
  );

endmodule
