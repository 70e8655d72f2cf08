// Storage unit: map cache, granule stacks and the SDRAM jobs of the core.
module cmx_core_store
  import cmx_pkg::*;
#(
  parameter int MAP_SECTORS   = SECTORS,
  parameter int STACK_RECORDS = GRANULES_PER_STACK,   // never-used granules of each stack
  parameter int CACHE_SETS    = 768,
  parameter int ENTRIES       = 32
) (
  input  logic        clk,
  input  logic        rst,          // storage reset
  input  logic        rst_all,

  // PICKS
  input  logic [5:0]         read_pick,         // {valid, entry}
  input  logic [ENTRIES-1:0] read_pick_hot,
  input  logic               read_pick_priority,
  input  logic [5:0]         refuse_pick,
  input  logic [ENTRIES-1:0] refuse_pick_hot,
  input  logic [5:0]         commit_pick,
  input  logic [ENTRIES-1:0] commit_pick_hot,
  input  logic               commit_pick_priority,
  input  logic               commit_engine,     // engine whose hold has the commit pick's record
  input  logic               oslot_available,
  input  logic               decoder_free,
  input  logic               decoder_pick,

  // ENTRY IN OPERATION
  output logic [4:0]         op_idx,
  output logic [ENTRIES-1:0] op_hot,
  output logic               op_engine,
  output logic               op_priority,       // op_idx was taken by its priority mark
  input  logic [17:0]        op_sector_copy,    // table sector of op_idx
  input  logic [16:0]        op_payload,        // table payload of op_idx

  // TABLE EVENTS
  output logic               read_started,
  output logic               commit_queued,
  output logic               refused,
  output logic               finish_en,
  output logic [3:0]         finish_status,
  output logic               finish_data,
  output logic               info_en,
  output logic [19:0]        info_val,
  output logic [1:0]         map_write_seen,    // map write done, a channel
  output logic [ENTRIES-1:0] map_write_hot,
  output logic               read_taken,        // first cycle of a lookup started by the READ pick
  output logic               commit_taken,      // the same for the commit pick
  output logic               miss_wait,         // op_hot waits for a map fill
  output logic               miss_release,      // miss_release_hot no longer wait
  output logic [ENTRIES-1:0] miss_release_hot,
  output logic [ENTRIES-1:0] miss_waiters_hot,  // waiters of the released slot

  // RECORD BUFFERS AND HOLDS
  input  logic [1:0]         wr_full,
  input  logic [4:0]         wr_idx   [2],
  input  logic [ENTRIES-1:0] wr_hot   [2],
  input  logic [8:0]         wr_words [2],
  input  logic [8:0]         hold_words [2],
  input  logic [3:0]         hold_count [2],
  input  logic [19:0]        hold_ptr   [2][MAX_GRANULES],
  output logic [1:0]         wr_alloc_en,
  output logic [1:0]         wr_free_en,
  output logic [1:0]         hold_free_en,
  output logic [3:0]         wr_alloc_count,
  output logic               alloc_taken,       // granule alloc_granule is record granule alloc_index of op_engine
  output logic [3:0]         alloc_index,
  output logic [19:0]        alloc_granule,
  output logic               su_wbuf_we_q,      // map and spill words into record buffer 0
  output logic [8:0]         su_wbuf_addr_q,
  output logic [31:0]        su_wbuf_data_q,

  // READ START
  output logic               read_start,
  output logic               oslot_take,
  output logic               reserve_zero,
  output logic [8:0]         rd_start_words,
  output logic [3:0]         rd_start_count,
  output logic [8:0]         rd_start_chan,

  // READ BANKS
  output logic               su_bank_ren,
  output logic               su_bank,
  output logic [8:0]         su_bank_addr,
  input  logic [1:0][63:0]   bank_rdata,

  // SDRAM JOBS AND DONE EVENTS, one a channel
  output logic [1:0]         job_valid,
  input  logic [1:0]         job_ready,
  output logic [38:0]        job,
  input  logic [1:0]         done_valid,
  output logic [1:0]         done_ready,
  input  logic [1:0][7:0]    done_id,
  output logic [1:0][1:0]    wr_done_inc,       // record writes done, per engine
  output logic [1:0][8:0]    rd_arrive,         // granules arrived, per decoder

  // MAP STATE
  output logic               init_done,
  output logic [19:0]        free_granules
);

  localparam int SET_BITS = $clog2(CACHE_SETS);
  localparam int ROW_BITS = 231;
  localparam int MAP_GRANULES = MAP_SECTORS / 8;
  localparam int STACK_DEPTH = 64;

  localparam logic [2:0] K_RECWR = 3'd0;
  localparam logic [2:0] K_MAPWR = 3'd1;
  localparam logic [2:0] K_SPILL = 3'd2;
  localparam logic [2:0] K_ZERO  = 3'd3;
  localparam logic [2:0] K_RECRD = 3'd4;
  localparam logic [2:0] K_MAPRD = 3'd5;
  localparam logic [2:0] K_FILL  = 3'd6;
  localparam logic [2:0] K_FENCE = 3'd7;

  localparam logic [3:0] MAP_BUFFER   = 4'd9;
  localparam logic [3:0] SPILL_BUFFER = 4'd10;

  function automatic logic [23:0] granule_address(input logic [18:0] g);
    return {g[18:6], g[1:0], g[5:2], 5'd0};
  endfunction

  // DONE EVENTS
  logic [4:0] fence_seq;
  logic [1:0] fence_seen;
  logic       fencing;
  logic [4:0] inflight [2];
  logic [1:0] job_push;
  logic [38:0] job_next;
  logic       fill_done, map_write_busy, spill_busy;
  logic       map_write_start, spill_start, fill_take;

  assign done_ready = 2'b11;

  // Done events are registered before they are decoded, to keep the queue's RAM
  // off the paths into the table.
  // The record and map events are decoded as they are registered.
  logic [7:0] done_word [2];
  logic [1:0] done_hit;
  logic [1:0] done_recwr [2];   // per channel, per engine or decoder
  logic [1:0] done_recrd [2];
  logic [1:0] done_mapwr;
  logic [8:0] done_granule [2];

  always_ff @(posedge clk) begin
    if (rst) done_hit <= '0;
    else     done_hit <= done_valid;
  end

  for (genvar c = 0; c < 2; c++) begin : done_decode
    logic [7:0] id;
    assign id = done_id[c];

    always_ff @(posedge clk) begin
      done_word[c]     <= id;
      done_mapwr[c]    <= done_valid[c] && id[7:5] == K_MAPWR;
      done_granule[c]  <= 9'd1 << id[3:0];
      done_recwr[c][0] <= done_valid[c] && id[7:5] == K_RECWR && !id[4];
      done_recwr[c][1] <= done_valid[c] && id[7:5] == K_RECWR && id[4];
      done_recrd[c][0] <= done_valid[c] && id[7:5] == K_RECRD && !id[4];
      done_recrd[c][1] <= done_valid[c] && id[7:5] == K_RECRD && id[4];
    end
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      wr_done_inc[e] = {1'b0, done_recwr[0][e] && !fencing} + {1'b0, done_recwr[1][e] && !fencing};
      rd_arrive[e]   = ({9{done_recrd[0][e] && !fencing}} & done_granule[0]) |
                       ({9{done_recrd[1][e] && !fencing}} & done_granule[1]);
    end
    for (int c = 0; c < 2; c++) map_write_seen[c] = done_mapwr[c] && !fencing;
  end

  always_ff @(posedge clk) begin
    if (rst_all) fence_seq <= '0;
    else if (rst) fence_seq <= fence_seq + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_seen     <= '0;
      fill_done      <= 1'b0;
      map_write_busy <= 1'b0;
      spill_busy     <= 1'b0;
      for (int c = 0; c < 2; c++) inflight[c] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (done_hit[c] && done_word[c] == {K_FENCE, fence_seq}) fence_seen[c] <= 1'b1;
        inflight[c] <= inflight[c] + {4'd0, job_push[c] && job_next[7:5] != K_FENCE}
                       - {4'd0, done_hit[c] && !fencing && done_word[c][7:5] != K_FENCE};
        if (done_hit[c] && !fencing && done_word[c][7:5] == K_FILL)  fill_done <= 1'b1;
        if (done_hit[c] && !fencing && done_word[c][7:5] == K_SPILL) spill_busy <= 1'b0;
        if (map_write_seen[c]) map_write_busy <= 1'b0;
      end
      if (fill_take)       fill_done      <= 1'b0;
      if (map_write_start) map_write_busy <= 1'b1;
      if (spill_start)     spill_busy     <= 1'b1;
    end
  end

  // Fencing ends a cycle after both fence events, because no job is issued before
  // the storage unit sees it end.
  always_ff @(posedge clk) begin
    if (rst) fencing <= 1'b1;
    else     fencing <= fence_seen != 2'b11;
  end

  logic [63:0] bank_word [2];
  assign bank_word[0] = bank_rdata[0];
  assign bank_word[1] = bank_rdata[1];

  // MAP CACHE
  logic [17:0]          mc_sector;
  logic [SET_BITS-1:0]  mc_set_index, mc_set;
  logic                 mc_rd_en;
  logic [ROW_BITS-1:0]  mc_row0, mc_row1, mc_wr_row;
  logic [1:0]           mc_wr_en;
  logic [SET_BITS-1:0]  mc_wr_set;

  cmx_core_map_cache #(.SETS(CACHE_SETS), .ROW_BITS(ROW_BITS)) map_cache (
    .clk, .sector(mc_sector), .set_index(mc_set_index),
    .rd_en(mc_rd_en), .rd_set(mc_set), .rd_row0(mc_row0), .rd_row1(mc_row1),
    .wr_en(mc_wr_en), .wr_set(mc_wr_set), .wr_row(mc_wr_row)
  );

  // STACK BUFFERS
  logic        st_we;
  logic [8:0]  st_waddr, st_raddr;
  logic [18:0] st_wdata, st_rdata;
  logic        st_re;

  cmx_dpram #(.WIDTH(19), .DEPTH_LOG2(9)) stack_buffers (
    .wr_clk(clk), .wr_en(st_we), .wr_addr(st_waddr), .wr_data(st_wdata),
    .rd_clk(clk), .rd_en(st_re), .rd_addr(st_raddr), .rd_data(st_rdata)
  );

  logic [6:0]  stk_count   [8];
  logic [5:0]  stk_base    [8];
  logic [12:0] stk_spilled [8];
  logic [16:0] stk_unused  [8];
  logic [18:0] stk_high    [8];
  logic [5:0]  stk_top     [8];   // base plus count, next free entry
  logic [5:0]  stk_last    [8];   // base plus count less one, entry to pop
  logic [7:0]  stk_has;           // count, spilled or unused nonzero
  logic [2:0]  rotation;
  logic [19:0] free_count;

  assign free_granules = free_count;

  // STORAGE UNIT
  typedef enum logic [5:0] {
    S_FENCE_A, S_FENCE_B, S_FENCE_WAIT,
    S_INIT_CACHE, S_INIT_MAP, S_INIT_WAIT,
    S_IDLE,
    S_LK_SECTOR, S_LK_A, S_LK_B, S_LK_READ, S_LK_RAM, S_LK_CMP, S_LK_HIT, S_LK_TAKE, S_LK_JOB, S_LK_BEAT, S_LK_FILL,
    S_RD_DECIDE, S_RD_JOBS,
    S_CM_REFUSE, S_CM_CACHE, S_CM_MAPBUF, S_CM_MAPJOB, S_CM_PICK, S_CM_FREE,
    S_AL_PICK, S_AL_POP, S_AL_JOB,
    S_FL_JOB, S_FL_WAIT, S_FL_READ, S_FL_TAKE, S_FL_LOW, S_FL_HIGH, S_FL_DONE,
    S_SP_WAIT, S_SP_COPY, S_SP_JOB
  } sstate_t;

  sstate_t      su, su_return, su_after;
  logic [17:0]  op_sector;
  /* verilator lint_off UNUSEDSIGNAL */
  map_entry_t   old_entry, new_entry, read_entry;   // old entry, entry to commit, entry read from SDRAM
  map_entry_t   commit_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         op_way;
  logic [SET_BITS-1:0] op_set;
  logic [15:0]  init_count;
  logic         init_channel;
  logic [3:0]   k;
  logic [2:0]   map_word;   // own counter, to keep k's fanout off the map buffer words
  logic         alloc_first;  // k is 0 in an allocation, kept apart from k for its fanout
  logic [5:0]   beat;
  logic [2:0]   stk;
  logic [19:0]  granule_ptr;
  logic [18:0]  fill_low, fill_high;
  logic         victim;
  logic [1:0]   way_valid, way_hit;
  logic         bank_claim, bank_claim_channel;   // storage unit reads a bank next cycle
  logic [4:0]   bank_claim_buffer;
  logic [8:0]   tag_equal [2];   // the tag compared two bits at a time
  logic [19:0] free_ptr;         // granule being freed, its stack and the stack's top
  logic [2:0]  free_stack;
  logic [5:0]  free_top;
  logic        free_full;
  logic [5:0]  sel_base;         // base of the stack being filled or spilled
  logic [5:0]  stack_pick_last;  // top entry of the picked stack
  logic [2:0]   stack_pick;
  logic         spill_need, fill_need;
  logic [2:0]   spill_stack, fill_stack;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0]  payload_op;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   wr_count_needed;
  logic [3:0]   alloc_need  [2];   // granules of each engine's record
  logic [1:0]   alloc_short;       // fewer granules free than that
  logic         decoder_pick_q;
  logic         su_wbuf_we;
  logic [8:0]   su_wbuf_addr;
  logic [31:0]  su_wbuf_data;

  // FILL LIST SLOTS
  localparam int MISSES = 4;
  logic [MISSES-1:0]  miss_valid, miss_landed;
  logic [17:0]        miss_sector  [MISSES];
  logic [4:0]         miss_entry   [MISSES];    // operation that missed and resumes
  logic [ENTRIES-1:0] miss_hot     [MISSES];
  logic [MISSES-1:0]  miss_commit, miss_engine; // it resumes with the commit, of this engine
  logic [ENTRIES-1:0] miss_waiters [MISSES];
  logic [MISSES-1:0]  miss_match;               // slots of op_sector, from the second lookup cycle
  logic               miss_free, land_any;
  logic [1:0]         miss_free_slot, land_slot;
  logic               resume;                   // the operation of a landed slot
  logic               read_can, commit_can;
  logic               prefer_commit;            // after a READ pick, the commit pick goes first
  logic [1:0]         resume_slot, op_slot;

  // Each slot's area of the read bank, beside decoder 1's granules.
  function automatic logic [4:0] miss_buffer(input logic [1:0] index);
    return {3'b111, index};
  endfunction

  // A miss fills the cache and reads it again, so every lookup ends with a hit
  // whose row is taken from the RAM output.
  // The sector is read from the table's copy into a register a cycle after the pick,
  // which keeps the copy's RAM off the bank arbitration and the map cache index.
  always_ff @(posedge clk) op_sector <= op_sector_copy;

  // The map jobs choose their channel from a copy of the sector's low bit, because
  // op_sector also drives the map address and the tag compares. Without the keep,
  // synthesis merges the copy back into op_sector.
  logic op_channel;

  (* keep *)
  always_ff @(posedge clk) op_channel <= op_sector_copy[0];

  always_ff @(posedge clk) begin
    if (su == S_LK_TAKE) begin
      old_entry <= map_entry_t'({44'd0, op_way ? mc_row1[211:0] : mc_row0[211:0]});
      new_entry <= commit_entry;
    end
  end
  assign reserve_zero = old_entry.state == MAP_ZERO;
  // Work is picked from the registered picks. The storage unit waits three cycles
  // in S_IDLE before it acts on them, so that they include the events of the
  // operation it has just finished (event register, table, readiness, pick).
  logic [1:0] settle;
  logic [2:0] stack_pick_now, spill_stack_now, fill_stack_now;
  logic       pick_count_nz, pick_spilled_nz;   // of stack_pick
  logic [18:0] pick_high;
  logic [7:0] count_nz, spilled_nz;             // per stack, a cycle late
  logic       spill_need_now, fill_need_now;

  always_ff @(posedge clk) begin
    stack_pick  <= stack_pick_now;
    for (int t = 0; t < 8; t++) begin
      count_nz[t]   <= stk_count[t] != 0;
      spilled_nz[t] <= stk_spilled[t] != 0;
    end
    spill_need  <= spill_need_now;
    spill_stack <= spill_stack_now;
    fill_need   <= fill_need_now;
    fill_stack  <= fill_stack_now;
  end

  // The picked stack's values are taken from registers. Its flags are a cycle late,
  // which is safe because S_AL_PICK always follows a state that writes no stack
  // (S_IDLE, S_AL_JOB or S_FL_DONE).
  assign stack_pick_last = stk_last[stack_pick];
  assign pick_count_nz   = count_nz[stack_pick];
  assign pick_spilled_nz = spilled_nz[stack_pick];
  assign pick_high       = stk_high[stack_pick];

  always_ff @(posedge clk) begin
    if (su != S_IDLE)    settle <= 2'd3;
    else if (settle != 0) settle <= settle - 2'd1;
  end
  // The payload RAM is read into a register, and its operation is decoded a cycle
  // later. Their first use, the lookup's last step, comes at least six cycles after
  // the pick that sets op_idx.
  logic payload_write, payload_stored;   // a write, and a write of a record

  always_ff @(posedge clk) begin
    payload_op     <= op_payload;
    payload_write  <= payload_op[3:0] == OP_WRITE;
    payload_stored <= payload_op[3:0] == OP_WRITE && !payload_op[16];
  end

  function automatic logic stack_has(input logic [6:0] count, input logic [12:0] spilled, input logic [16:0] unused);
    return count != 0 || spilled != 0 || unused != 0;
  endfunction

  logic [2:0] stack_try;

  // The stack choice reads only registered flags and tops, so no count is compared
  // or added on the way into stack_pick_last.
  always_comb begin
    stack_pick_now = rotation;
    for (int o = 7; o >= 0; o--) begin
      stack_try = rotation + 3'(o);
      if (stk_has[stack_try]) stack_pick_now = stack_try;
    end
    spill_need_now  = 1'b0;
    spill_stack_now = '0;
    fill_need_now   = 1'b0;
    fill_stack_now  = '0;
    for (int s = 7; s >= 0; s--) begin
      if (stk_count[s] >= 7'd48) begin spill_need_now = 1'b1; spill_stack_now = 3'(s); end
      if (stk_count[s] < 7'd16 && stk_spilled[s] != 0) begin fill_need_now = 1'b1; fill_stack_now = 3'(s); end
    end
  end

  // Map entry address of the sector in operation.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] map_address, map_granule_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] map_entry_index;
  assign map_entry_index     = op_sector[17:1];
  assign map_granule_address = granule_address({4'd0, map_entry_index[16:2]});
  assign map_address         = {map_granule_address[23:5], map_entry_index[1:0], 3'd0};

  // Job issue, one a cycle.
  logic        job_want;
  logic        job_channel;
  logic        job_accept;

  // Jobs leave through a register, so the storage unit hands one over whenever the
  // register is empty and never waits on the queue's full flag combinationally.
  logic        job_held, job_held_channel;

  assign job_accept = job_want && !job_held;
  assign job_push   = {job_accept && job_channel, job_accept && !job_channel};
  assign job_valid  = {job_held && job_held_channel, job_held && !job_held_channel};

  always_ff @(posedge clk) begin
    if (rst) begin
      job_held <= 1'b0;
    end else if (job_accept) begin
      job_held         <= 1'b1;
      job_held_channel <= job_channel;
      job              <= job_next;
    end else if (job_valid[job_held_channel] && job_ready[job_held_channel]) begin
      job_held <= 1'b0;
    end
  end

  // Room for one more job a channel, registered. A job pushed in the cycle the flag
  // is computed can take the count to 16 at most, the limit for the done queue.
  logic [1:0] channel_room;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) channel_room[c] <= inflight[c] < 5'd15;
  end

  // The state machine tests each state's own channel instead of job_accept, which
  // would bring every state's channel choice into every state's next-state logic.
  logic [1:0] channel_open;

  assign channel_open = channel_room & {2{!job_held}};

  // Entry rebuilt for the cache and for the map write.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [ROW_BITS-1:0] cache_row(input logic [17:0] sector, input map_entry_t entry);
    return {1'b1, sector, entry[211:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [2:0] old_stack;
  logic [19:0] old_ptr;
  logic [179:0] old_granules;
  logic [179:0] granule_queue;   // old granules still to fetch or free, next one lowest
  logic stack_init, stack_push, stack_fresh, stack_pop, stack_filled, stack_spilled;
  assign old_granules = old_entry.granules;
  assign old_ptr      = granule_queue[19:0];
  assign old_stack = {old_ptr[1:0], old_ptr[19]};

  // The old record's granules are shifted out one at a time, so the next one is a
  // register and not a pick by the loop count.
  always_ff @(posedge clk) begin
    if (su == S_LK_TAKE)
      granule_queue <= op_way ? mc_row1[211:32] : mc_row0[211:32];
    else if ((su == S_RD_JOBS && channel_open[old_ptr[19]]) || stack_push)
      granule_queue <= {20'd0, granule_queue[179:20]};
  end

  assign way_hit = {way_valid[1] && tag_equal[1] == '1, way_valid[0] && tag_equal[0] == '1};

  always_comb begin
    mc_sector   = op_sector;
    mc_rd_en    = 1'b0;
    mc_set      = mc_set_index;
    mc_wr_en    = '0;
    mc_wr_set   = op_set;
    mc_wr_row   = cache_row(op_sector, su == S_CM_CACHE ? new_entry : read_entry);
    st_we       = 1'b0;
    st_waddr    = '0;
    st_wdata    = '0;
    st_re       = 1'b0;
    st_raddr    = '0;
    su_bank_ren  = bank_claim;
    su_bank      = bank_claim_channel;
    su_bank_addr = {bank_claim_buffer, beat[3:0]};
    su_wbuf_we   = 1'b0;
    su_wbuf_addr = {MAP_BUFFER, 2'b00, map_word};
    su_wbuf_data = new_entry[32*map_word +: 32];
    job_want     = 1'b0;
    job_channel  = 1'b0;
    job_next     = '0;
    fill_take       = 1'b0;
    map_write_start = 1'b0;
    spill_start     = 1'b0;
    wr_alloc_en     = '0;
    wr_free_en      = '0;
    hold_free_en    = '0;
    read_started    = 1'b0;
    commit_queued   = 1'b0;
    refused         = 1'b0;
    finish_en       = 1'b0;
    finish_status   = ST_OK;
    finish_data     = 1'b0;
    oslot_take      = 1'b0;
    read_start      = 1'b0;
    info_en         = 1'b0;
    info_val        = free_count;

    case (su)
      S_FENCE_A, S_FENCE_B: begin
        job_want    = 1'b1;
        job_channel = su == S_FENCE_B;
        job_next    = {1'b0, 24'd0, 6'd0, K_FENCE, fence_seq};
      end
      S_INIT_CACHE: begin
        mc_wr_en  = 2'b11;
        mc_wr_set = SET_BITS'(init_count);
        mc_wr_row[ROW_BITS-1] = 1'b0;
      end
      S_INIT_MAP: begin
        job_want    = channel_room[init_channel];
        job_channel = init_channel;
        job_next    = {1'b1, granule_address(19'(init_count)), 6'd32, K_ZERO, 5'd0};
      end
      S_LK_READ: mc_rd_en = resume || miss_match == '0;
      S_LK_JOB: begin
        job_want    = channel_room[op_channel];
        job_channel = op_channel;
        job_next    = {1'b0, map_address, 6'd8, K_MAPRD, miss_buffer(op_slot)};
      end
      S_LK_FILL: mc_wr_en[op_way] = 1'b1;
      S_RD_DECIDE: begin
        if (old_entry.state == MAP_STORED) begin
          read_started = 1'b1;
          oslot_take   = 1'b1;
          read_start   = 1'b1;
        end else if (old_entry.state == MAP_ZERO) begin
          oslot_take    = 1'b1;
          finish_en     = 1'b1;
          finish_data   = 1'b1;
        end else begin
          finish_en     = 1'b1;
          finish_status = ST_UNWRITTEN;
        end
      end
      S_RD_JOBS: begin
        job_want    = channel_room[old_ptr[19]];
        job_channel = old_ptr[19];
        job_next    = {1'b0, granule_address(old_ptr[18:0]),
                       (k == old_entry.count - 4'd1 && old_entry.length[6:2] != 5'd0) ? {1'b0, old_entry.length[6:2]} : 6'd32,
                       K_RECRD, decoder_pick_q, k};
      end
      S_CM_REFUSE: begin
        finish_en     = 1'b1;
        finish_status = ST_NO_SPACE;
        info_en       = 1'b1;
      end
      S_CM_CACHE: mc_wr_en[op_way] = 1'b1;
      S_CM_MAPBUF: su_wbuf_we = !map_write_busy;
      S_CM_MAPJOB: begin
        job_want    = channel_room[op_channel];
        job_channel = op_channel;
        job_next    = {1'b1, map_address, 6'd8, K_MAPWR, 1'b0, MAP_BUFFER};
        if (job_want && !job_held) begin
          map_write_start = 1'b1;
          commit_queued   = 1'b1;
          info_en         = 1'b1;
          info_val        = free_count + (old_entry.state == MAP_STORED ? 20'(old_entry.count) : 20'd0);
          if (payload_stored) hold_free_en[op_engine] = 1'b1;
        end
      end
      S_CM_FREE: begin
        if (!free_full) begin
          st_we    = 1'b1;
          st_waddr = {free_stack, free_top};
          st_wdata = free_ptr[18:0];
        end
      end
      S_AL_PICK: begin
        if (pick_count_nz) begin
          st_re    = 1'b1;
          st_raddr = {stack_pick, stack_pick_last};
        end
      end
      S_AL_JOB: begin
        job_want    = channel_room[granule_ptr[19]];
        job_channel = granule_ptr[19];
        job_next    = {1'b1, granule_address(granule_ptr[18:0]), 6'd32, K_RECWR, op_engine, k};
      end
      S_FL_JOB: begin
        job_want    = channel_room[stk[0]];
        job_channel = stk[0];
        job_next    = {1'b0, granule_address(19'(STACK_FIRST_GRANULE) + {4'd0, stk_spilled[stk] - 13'd1, stk[2:1]}),
                       6'd32, K_FILL, 1'b0, SPILL_BUFFER};
      end
      S_FL_WAIT: fill_take = fill_done;
      S_FL_LOW: begin
        st_we    = 1'b1;
        st_waddr = {stk, sel_base - 6'd32 + {beat[3:0], 1'b0}};
        st_wdata = fill_low;
      end
      S_FL_HIGH: begin
        st_we    = 1'b1;
        st_waddr = {stk, sel_base - 6'd32 + {beat[3:0], 1'b1}};
        st_wdata = fill_high;
      end
      S_SP_COPY: begin
        st_re        = !beat[5];
        st_raddr     = {stk, sel_base + beat[4:0]};
        su_wbuf_we   = beat != 0;
        su_wbuf_addr = {SPILL_BUFFER, 5'(beat - 6'd1)};
        su_wbuf_data = {13'd0, st_rdata};
      end
      S_SP_JOB: begin
        job_want    = channel_room[stk[0]];
        job_channel = stk[0];
        job_next    = {1'b1, granule_address(19'(STACK_FIRST_GRANULE) + {4'd0, stk_spilled[stk], stk[2:1]}),
                       6'd32, K_SPILL, 1'b0, SPILL_BUFFER};
        spill_start = job_want && !job_held;
      end
      default: ;
    endcase

    // The no-space check comes before any granule is taken.
    if (su == S_AL_PICK && alloc_first) begin
      if (alloc_short[op_engine]) begin
        refused      = 1'b1;
        wr_free_en[op_engine] = 1'b1;
      end else begin
        wr_alloc_en[op_engine] = 1'b1;
      end
    end
  end

  // Granule need and the no-space test are registered every cycle. An engine is
  // seen full in S_IDLE a cycle after its word count is taken, and S_IDLE changes no
  // count, so both are current when S_AL_PICK starts.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      alloc_need[e]  <= 4'((wr_words[e] + 9'd31) >> 5);
      alloc_short[e] <= free_count < 20'(4'((wr_words[e] + 9'd31) >> 5));
    end
  end

  assign wr_count_needed = alloc_need[op_engine];
  assign wr_alloc_count  = wr_count_needed;

  always_comb begin
    rd_start_words = 9'(old_entry.length >> 2);
    rd_start_count = old_entry.count;
    for (int g = 0; g < MAX_GRANULES; g++) rd_start_chan[g] = old_granules[20*g + 19];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      su         <= S_FENCE_A;
      resume     <= 1'b0;
      prefer_commit <= 1'b0;
      init_done  <= 1'b0;
      init_count <= '0;
      victim     <= 1'b0;
    end else begin
      case (su)
        S_FENCE_A:    if (!job_held) su <= S_FENCE_B;
        S_FENCE_B:    if (!job_held) su <= S_FENCE_WAIT;
        S_FENCE_WAIT: if (!fencing) begin
          su         <= S_INIT_CACHE;
          init_count <= '0;
        end

        // MAP INITIALIZATION
        S_INIT_CACHE: begin
          init_count <= init_count + 16'd1;
          if (init_count == 16'(CACHE_SETS - 1)) begin
            su           <= S_INIT_MAP;
            init_count   <= '0;
            init_channel <= 1'b0;
          end
        end
        S_INIT_MAP: if (channel_open[init_channel]) begin
          init_channel <= !init_channel;
          if (init_channel) init_count <= init_count + 16'd1;
          if (init_channel && init_count == 16'(MAP_GRANULES - 1)) su <= S_INIT_WAIT;
        end
        S_INIT_WAIT: if (inflight[0] == 0 && inflight[1] == 0) begin
          init_done  <= 1'b1;
          su         <= S_IDLE;
        end

        // WORK SELECTION
        S_IDLE: begin
          k           <= '0;
          alloc_first <= 1'b1;
          beat        <= '0;
          resume      <= 1'b0;
          if (settle != 0) begin
          end else if (spill_need && !spill_busy) begin
            stk       <= spill_stack;
            su        <= S_SP_WAIT;
            su_return <= S_IDLE;
          end else if (land_any) begin
            op_idx      <= miss_entry[land_slot];
            op_hot      <= miss_hot[land_slot];
            op_engine   <= miss_engine[land_slot];
            su_after    <= S_RD_DECIDE;
            if (miss_commit[land_slot]) su_after <= S_CM_CACHE;
            resume      <= 1'b1;
            resume_slot <= land_slot;
            su          <= S_LK_SECTOR;
          end else if (wr_full != 2'b00) begin
            op_engine <= !wr_full[0];
            op_idx    <= wr_full[0] ? wr_idx[0] : wr_idx[1];
            op_hot    <= wr_full[0] ? wr_hot[0] : wr_hot[1];
            su        <= S_AL_PICK;
          end else if (read_can && (!commit_can || !prefer_commit)) begin
            op_idx        <= read_pick[4:0];
            op_hot        <= read_pick_hot;
            op_priority   <= read_pick_priority;
            prefer_commit <= 1'b1;
            su            <= S_LK_SECTOR;
            su_after      <= S_RD_DECIDE;
          end else if (commit_can) begin
            op_idx        <= commit_pick[4:0];
            op_hot        <= commit_pick_hot;
            op_priority   <= commit_pick_priority;
            op_engine     <= commit_engine;
            prefer_commit <= 1'b0;
            su_after      <= S_CM_CACHE;
            su            <= S_LK_SECTOR;
          end else if (refuse_pick[5]) begin
            op_idx    <= refuse_pick[4:0];
            op_hot    <= refuse_pick_hot;
            su        <= S_CM_REFUSE;
          end else if (fill_need) begin
            stk       <= fill_stack;
            su        <= S_FL_JOB;
            su_return <= S_IDLE;
          end
        end

        // LOOKUP
        S_LK_SECTOR: su <= S_LK_A;
        S_LK_A: su <= S_LK_B;
        S_LK_B: su <= S_LK_READ;
        S_LK_READ: begin
          op_set <= mc_set_index;
          su     <= S_LK_RAM;
          if (!resume && miss_match != '0) su <= S_IDLE;
        end
        S_LK_RAM: su <= S_LK_CMP;
        // The tags are compared two bits at a time into flags, and the hit is formed
        // and acted on a cycle later.
        S_LK_CMP: begin
          way_valid <= {mc_row1[230], mc_row0[230]};
          for (int t = 0; t < 9; t++) begin
            tag_equal[0][t] <= mc_row0[212 + 2*t +: 2] == op_sector[2*t +: 2];
            tag_equal[1][t] <= mc_row1[212 + 2*t +: 2] == op_sector[2*t +: 2];
          end
          su        <= S_LK_HIT;
        end
        S_LK_HIT: begin
          if (way_hit[0]) begin
            op_way <= 1'b0;
            su     <= S_LK_TAKE;
          end else if (way_hit[1]) begin
            op_way <= 1'b1;
            su     <= S_LK_TAKE;
          end else if (resume) begin
            op_way <= !way_valid[0] ? 1'b0 : !way_valid[1] ? 1'b1 : victim;
            victim <= !victim;
            beat   <= '0;
            su     <= S_LK_BEAT;
          end else begin
            op_slot <= miss_free_slot;
            su      <= S_LK_JOB;
          end
        end
        S_LK_TAKE: su <= su_after;
        S_LK_JOB:  if (channel_open[op_channel]) su <= S_IDLE;
        S_LK_BEAT: begin
          beat <= beat + 6'd1;
          if (beat != 0) read_entry <= {bank_word[op_sector[0]], read_entry[255:64]};
          if (beat == 6'd4) su <= S_LK_FILL;
        end
        S_LK_FILL: su <= S_LK_READ;

        // READ
        S_RD_DECIDE: begin
          k <= '0;
          decoder_pick_q <= decoder_pick;
          if (old_entry.state == MAP_STORED) su <= S_RD_JOBS;
          else su <= S_IDLE;
        end
        S_RD_JOBS: if (channel_open[old_ptr[19]]) begin
          k <= k + 4'd1;
          if (k == old_entry.count - 4'd1) su <= S_IDLE;
        end

        // COMMIT
        S_CM_REFUSE: su <= S_IDLE;
        S_CM_CACHE: begin
          map_word <= '0;
          su       <= S_CM_MAPBUF;
        end
        S_CM_MAPBUF: if (!map_write_busy) begin
          map_word <= map_word + 3'd1;
          if (map_word == 3'd7) su <= S_CM_MAPJOB;
        end
        S_CM_MAPJOB: if (channel_open[op_channel]) begin
          map_write_hot <= op_hot;
          k  <= '0;
          su <= S_CM_PICK;
        end

        // Each granule to free is picked a cycle before its push, so the stack
        // RAM's address comes from registers.
        S_CM_PICK: begin
          free_ptr   <= old_ptr;
          free_stack <= old_stack;
          free_top   <= stk_top[old_stack];
          free_full  <= stk_count[old_stack] == 7'(STACK_DEPTH);
          if (old_entry.state != MAP_STORED || k == old_entry.count) su <= S_IDLE;
          else su <= S_CM_FREE;
        end
        S_CM_FREE: begin
          if (free_full) begin
            stk       <= free_stack;
            beat      <= '0;
            su        <= S_SP_WAIT;
            su_return <= S_CM_PICK;
          end else begin
            k  <= k + 4'd1;
            su <= S_CM_PICK;
          end
        end

        // ALLOCATION
        S_AL_PICK: begin
          if (alloc_first && alloc_short[op_engine]) begin
            su <= S_IDLE;
          end else if (pick_count_nz) begin
            stk <= stack_pick;
            su  <= S_AL_POP;
          end else if (pick_spilled_nz) begin
            stk       <= stack_pick;
            beat      <= '0;
            su        <= S_FL_JOB;
            su_return <= S_AL_PICK;
          end else begin
            granule_ptr <= {stack_pick[0], pick_high};
            su          <= S_AL_JOB;
          end
        end
        S_AL_POP: begin
          granule_ptr <= {stk[0], st_rdata};
          su          <= S_AL_JOB;
        end
        S_AL_JOB: if (channel_open[granule_ptr[19]]) begin
          k           <= k + 4'd1;
          alloc_first <= 1'b0;
          if (k == wr_count_needed - 4'd1) su <= S_IDLE;
          else su <= S_AL_PICK;
        end

        // STACK FILL
        S_FL_JOB:  if (channel_open[stk[0]]) su <= S_FL_WAIT;
        S_FL_WAIT: if (fill_done) begin
          beat     <= '0;
          sel_base <= stk_base[stk];
          su       <= S_FL_READ;
        end
        // The bank RAM has no output register, so both stack words are registered
        // before they are written.
        S_FL_READ: su <= S_FL_TAKE;
        S_FL_TAKE: begin
          fill_low  <= bank_word[stk[0]][18:0];
          fill_high <= bank_word[stk[0]][50:32];
          su        <= S_FL_LOW;
        end
        S_FL_LOW: su <= S_FL_HIGH;
        S_FL_HIGH: begin
          beat <= beat + 6'd1;
          if (beat == 6'd15) begin
            su <= S_FL_DONE;
          end else begin
            su <= S_FL_READ;
          end
        end

        // STACK SPILL
        S_SP_WAIT: if (!spill_busy) begin
          beat     <= '0;
          sel_base <= stk_base[stk];
          su       <= S_SP_COPY;
        end
        S_SP_COPY: begin
          beat <= beat + 6'd1;
          if (beat == 6'd32) su <= S_SP_JOB;
        end
        // The picked stack's flags are registered, so they must see the fill first.
        S_FL_DONE: su <= su_return;

        S_SP_JOB: if (channel_open[stk[0]]) su <= su_return;
        default: su <= S_IDLE;
      endcase
    end
  end

  // STACK REGISTERS
  // Each stack is written only from its own registers and a decoded stack number,
  // so no stack's count passes through a multiplexer on its way back.
  assign stack_init    = su == S_INIT_WAIT && inflight[0] == 0 && inflight[1] == 0;
  assign stack_push    = su == S_CM_FREE && !free_full;
  assign stack_fresh   = su == S_AL_PICK && !(alloc_first && alloc_short[op_engine]) && !pick_count_nz && !pick_spilled_nz;
  assign stack_pop     = su == S_AL_POP;
  assign stack_filled  = su == S_FL_HIGH && beat == 6'd15;
  assign stack_spilled = su == S_SP_JOB && channel_open[stk[0]];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (stack_init) begin
        stk_count[s]   <= '0;
        stk_base[s]    <= '0;
        stk_spilled[s] <= '0;
        stk_unused[s]  <= 17'(STACK_RECORDS);
        stk_high[s]    <= 19'(RECORD_FIRST_GRANULE + s / 2);
        stk_top[s]     <= '0;
        stk_last[s]    <= 6'd63;
        stk_has[s]     <= stack_has('0, '0, 17'(STACK_RECORDS));
      end else if (stack_push && free_stack == 3'(s)) begin
        stk_count[s] <= stk_count[s] + 7'd1;
        stk_top[s]   <= stk_top[s] + 6'd1;
        stk_last[s]  <= stk_last[s] + 6'd1;
        stk_has[s]   <= 1'b1;
      end else if (stack_fresh && stack_pick == 3'(s)) begin
        stk_high[s]   <= stk_high[s] + 19'd4;
        stk_unused[s] <= stk_unused[s] - 17'd1;
        stk_has[s]    <= stk_count[s] != 0 || stk_spilled[s] != 0 || stk_unused[s] != 17'd1;
      end else if (stack_pop && stk == 3'(s)) begin
        stk_count[s] <= stk_count[s] - 7'd1;
        stk_top[s]   <= stk_top[s] - 6'd1;
        stk_last[s]  <= stk_last[s] - 6'd1;
        stk_has[s]   <= stk_count[s] != 7'd1 || stk_spilled[s] != 0 || stk_unused[s] != 0;
      end else if (stack_filled && stk == 3'(s)) begin
        stk_base[s]    <= stk_base[s] - 6'd32;
        stk_count[s]   <= stk_count[s] + 7'd32;
        stk_spilled[s] <= stk_spilled[s] - 13'd1;
        stk_has[s]     <= 1'b1;
      end else if (stack_spilled && stk == 3'(s)) begin
        stk_base[s]    <= stk_base[s] + 6'd32;
        stk_count[s]   <= stk_count[s] - 7'd32;
        stk_spilled[s] <= stk_spilled[s] + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stack_init) begin
      rotation   <= '0;
      free_count <= 20'(8 * STACK_RECORDS);
    end else if (stack_push) begin
      free_count <= free_count + 20'd1;
    end else if (stack_fresh || stack_pop) begin
      free_count <= free_count - 20'd1;
      rotation   <= rotation + 3'd1;
    end
  end

  // FILL LIST
  // A lookup that misses leaves its map read in a slot of this list and frees the
  // storage unit. Each slot has its own area in the channel's read bank, named by the
  // job's tag. A landed slot resumes its operation with the lookup again, which then
  // takes the entry from that area. Any other lookup of a sector in the list joins the
  // slot's waiters instead, which are released with the slot at its cache write.
  always_ff @(posedge clk) begin
    for (int s = 0; s < MISSES; s++) miss_match[s] <= miss_valid[s] && miss_sector[s] == op_sector;
  end

  always_comb begin
    miss_free      = 1'b0;
    miss_free_slot = '0;
    land_any       = 1'b0;
    land_slot      = '0;
    for (int s = MISSES - 1; s >= 0; s--) begin
      if (!miss_valid[s]) begin
        miss_free      = 1'b1;
        miss_free_slot = 2'(s);
      end
      if (miss_valid[s] && miss_landed[s] && (miss_commit[s] || (oslot_available && decoder_free))) begin
        land_any  = 1'b1;
        land_slot = 2'(s);
      end
    end
  end

  assign miss_wait        = (su == S_LK_JOB && job_accept) || (su == S_LK_READ && !resume && miss_match != '0);
  assign miss_release     = su == S_LK_FILL && resume;
  assign miss_release_hot = miss_waiters[resume_slot] | op_hot;
  assign miss_waiters_hot = miss_waiters[resume_slot];
  assign read_taken       = su == S_LK_SECTOR && !resume && su_after == S_RD_DECIDE;
  assign commit_taken     = su == S_LK_SECTOR && !resume && su_after == S_CM_CACHE;
  assign read_can         = read_pick[5] && oslot_available && decoder_free && miss_free;
  assign commit_can       = commit_pick[5] && miss_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid  <= '0;
      miss_landed <= '0;
    end else begin
      for (int c = 0; c < 2; c++)
        if (done_hit[c] && !fencing && done_word[c][7:5] == K_MAPRD) miss_landed[done_word[c][1:0]] <= 1'b1;
      if (su == S_LK_JOB && job_accept) begin
        miss_valid[op_slot]  <= 1'b1;
        miss_landed[op_slot] <= 1'b0;
      end
      if (miss_release) miss_valid[resume_slot] <= 1'b0;
    end
    if (su == S_LK_JOB && job_accept) begin
      miss_sector[op_slot]  <= op_sector;
      miss_entry[op_slot]   <= op_idx;
      miss_hot[op_slot]     <= op_hot;
      miss_commit[op_slot]  <= su_after == S_CM_CACHE;
      miss_engine[op_slot]  <= op_engine;
      miss_waiters[op_slot] <= '0;
    end
    for (int s = 0; s < MISSES; s++)
      if (su == S_LK_READ && !resume && miss_match[s]) miss_waiters[s] <= miss_waiters[s] | op_hot;
  end

`ifndef SYNTHESIS
  // A listed sector is never in the cache, so a resumed lookup misses until its slot
  // is released with the cache write.
  always @(posedge clk) begin
    if (!rst && su == S_LK_HIT && resume && miss_valid[resume_slot] && way_hit != 2'b00)
      $error("cmx_core_store: the resumed lookup of slot %0d hit", resume_slot);
  end

  // A second slot of one sector would let a lookup join the wrong fill.
  always @(posedge clk) begin
    for (int s = 0; s < MISSES; s++)
      for (int t = s + 1; t < MISSES; t++)
        if (!rst && miss_valid[s] && miss_valid[t] && miss_sector[s] == miss_sector[t])
          $error("cmx_core_store: fill slots %0d and %0d both hold sector %0d", s, t, miss_sector[s]);
  end
`endif

  // BANK CLAIM
  // The storage unit's bank reads are decided a cycle ahead, so the bank arbitration
  // starts from registers and not from the decode of its state.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_claim <= 1'b0;
    end else begin
      bank_claim <= 1'b0;
      case (su)
        S_LK_HIT: if (resume && way_hit == 2'b00) begin
          bank_claim         <= 1'b1;
          bank_claim_channel <= op_sector[0];
          bank_claim_buffer  <= miss_buffer(resume_slot);
        end
        S_LK_BEAT: bank_claim <= beat < 6'd3;
        S_FL_WAIT: if (fill_done) begin
          bank_claim         <= 1'b1;
          bank_claim_channel <= stk[0];
          bank_claim_buffer  <= {1'b0, SPILL_BUFFER};
        end
        S_FL_HIGH: bank_claim <= beat != 6'd15;
        default: ;
      endcase
    end
  end

  // MAP AND SPILL WORDS
  // The storage unit's map and spill words reach record buffer 0 a cycle after it
  // decides them, so the engine's stall comes from a register. The SDRAM job that
  // reads them leaves through the job register and a crossing, later than that.
  always_ff @(posedge clk) begin
    if (rst) su_wbuf_we_q <= 1'b0;
    else     su_wbuf_we_q <= su_wbuf_we;
    su_wbuf_addr_q <= su_wbuf_addr;
    su_wbuf_data_q <= su_wbuf_data;
  end

  // ALLOCATOR EVENTS, watched by the testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic        free_pushed, spill_from_free;
  logic [19:0] free_granule;

  assign alloc_taken   = su == S_AL_JOB && job_accept;
  assign alloc_granule = granule_ptr;
  assign alloc_index   = k;
  assign free_pushed   = st_we && su == S_CM_FREE;
  assign free_granule  = free_ptr;
  assign spill_from_free = su == S_CM_FREE && free_full;
  /* verilator lint_on UNUSEDSIGNAL */

  // New entry of the command being committed. It is registered with the old entry,
  // so the cache row and the map buffer words come from flip-flops and not from the
  // table's payload RAM. The engine's hold no longer changes by then.
  logic [179:0] new_granules;

  always_comb begin
    new_granules = '0;
    for (int g = 0; g < MAX_GRANULES; g++)
      if (4'(g) < hold_count[op_engine]) new_granules[20*g +: 20] = hold_ptr[op_engine][g];
    commit_entry = '0;
    if (payload_write) begin
      if (!payload_stored) begin
        commit_entry.state = MAP_ZERO;
      end else begin
        commit_entry.state    = MAP_STORED;
        commit_entry.length   = 11'({hold_words[op_engine], 2'b00});
        commit_entry.count    = hold_count[op_engine];
        commit_entry.granules = new_granules;
      end
    end
  end

endmodule
