// Core-domain scheduler: command table, engines, decoders and the storage unit.
module cmx_core_sched
  import cmx_pkg::*;
#(
  parameter int MAP_SECTORS   = SECTORS,
  parameter int STACK_RECORDS = GRANULES_PER_STACK,   // never-used granules of each stack
  parameter int CACHE_SETS    = 768
) (
  input  logic        clk,
  input  logic        rst,          // storage reset
  input  logic        rst_all,
  input  logic [1:0]  rst_compress,   // copies of rst for each engine
  input  logic [1:0]  rst_decompress,

  // COMMANDS
  input  logic        queue_valid,
  output logic        queue_ready,
  input  command_t    queue_cmd,
  input  logic [5:0]  queue_used,   // a cycle old

  // FREE STAGING SLOTS
  output logic        slot_valid,
  input  logic        slot_ready,
  output logic [3:0]  slot,

  // STAGING READ
  output logic        stg_ren,
  output logic [11:0] stg_raddr,
  input  logic [31:0] stg_rdata,

  // COMPLETIONS
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output completion_t cpl,

  // OUTPUT SLOTS
  input  logic        osl_free_valid,
  output logic        osl_free_ready,
  input  logic [1:0]  osl_free_slot,
  output logic [3:0]       osl_we,
  output logic [3:0][7:0]  osl_waddr,
  output logic [3:0][31:0] osl_wdata,
  output logic [3:0]       osl_zero,

  // WRITE BUFFERS, one a compression engine
  output logic [1:0]       wbuf_we,
  output logic [1:0][8:0]  wbuf_waddr,
  output logic [1:0][31:0] wbuf_wdata,

  // READ BANKS, one a channel
  output logic [1:0]       bank_ren,
  output logic [1:0][8:0]  bank_raddr,
  input  logic [1:0][63:0] bank_rdata,

  // SDRAM JOBS AND DONE EVENTS, one a channel
  output logic [1:0]       job_valid,
  input  logic [1:0]       job_ready,
  output logic [38:0]      job,
  input  logic [1:0]       done_valid,
  output logic [1:0]       done_ready,
  input  logic [1:0][7:0]  done_id,

  // LEVELS AND COUNTERS
  output logic [7:0]  credit_write,
  output logic [7:0]  credit_cmd,
  output logic        busy,
  output logic        not_ready,
  output logic        stat_write,
  output logic        stat_read,
  output logic        stat_trim,
  output logic        stat_crc_error,
  output logic        stat_no_space,
  output logic        stat_map_ready,
  output logic [19:0] stat_free_granules
);

  localparam int ENTRIES = 32;

  logic     cmd_valid, cmd_ready;   // command register of the intake
  command_t cmd;

  // CORE PHASES
  typedef enum logic [1:0] {P_DRAIN, P_INIT, P_EVENT, P_RUN} phase_t;
  phase_t phase;
  logic   init_done;
  logic   event_push;

  // COMMAND TABLE
  typedef enum logic [2:0] {
    C_CMP,      // write in compression or writing its record
    C_READY,    // write or trim ready to commit
    C_COMMIT,   // map write issued
    C_RWAIT,    // read waiting for its lookup
    C_RBUSY,    // read fetching and decoding
    C_DONE
  } cstate_t;

  logic [ENTRIES-1:0]      ct_valid, ct_wt, ct_read, ct_committed, ct_fetched, ct_slot_held, ct_data, ct_refused;
  cstate_t                 ct_state  [ENTRIES];
  logic [4:0]              ct_ahead  [ENTRIES];   // the sector's previous command in the table
  logic [ENTRIES-1:0]      ct_ahead_valid, ct_tail;
  logic [ENTRIES-1:0]      ct_wait;   // waiting for a map fill, ready for no pick
  logic [ENTRIES-1:0]      ct_priority;   // released waiter, picked ahead of the rotation
  logic [17:0]             ct_sector [ENTRIES];
  logic [3:0]              ct_status [ENTRIES];
  logic [1:0]              ct_oslot  [ENTRIES];
  logic [16:0]             ct_payload [ENTRIES];   // {zero, slot, tag, op}
  logic [19:0]             ct_info    [ENTRIES];

  logic [ENTRIES-1:0] read_ready_vec, commit_ready_vec, done_vec, push_ready_vec;

  // HAZARD CHAINS
  // The commands to one sector form a chain through ct_ahead, oldest first. Each
  // entry has three summaries of itself and everything ahead of it:
  //   clear_commit  every READ has fetched and every WRITE or TRIM has committed
  //   clear_read    every WRITE or TRIM has committed
  //   clear_push    no WRITE or TRIM is left in the table
  // An entry with a command ahead learns that command's summaries from a scan that
  // visits one entry a cycle. A summary only ever turns from false to true while its
  // entry lives, and cutting a command out of a chain keeps it so, which makes a
  // late copy safe. Only commands queued behind another on one sector wait for it.
  logic [ENTRIES-1:0] clear_commit, clear_read, clear_push;
  logic [ENTRIES-1:0] ahead_commit, ahead_read, ahead_push;   // copies made by the scan
  logic [4:0]         scan;
  logic [4:0]         scan_ahead, scan_ahead_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      done_vec[i]     = ct_valid[i] && ct_state[i] == C_DONE;
      clear_commit[i] = (ct_read[i] ? ct_fetched[i] : ct_committed[i]) && (!ct_ahead_valid[i] || ahead_commit[i]);
      clear_read[i]   = (!ct_wt[i] || ct_committed[i]) && (!ct_ahead_valid[i] || ahead_read[i]);
      clear_push[i]   = !ct_wt[i] && (!ct_ahead_valid[i] || ahead_push[i]);
      read_ready_vec[i]   = ct_valid[i] && ct_state[i] == C_RWAIT && !ct_wait[i] && (!ct_ahead_valid[i] || ahead_read[i]);
      commit_ready_vec[i] = ct_valid[i] && ct_state[i] == C_READY && !ct_wait[i] && (!ct_ahead_valid[i] || ahead_commit[i]);
      // Writes and trims of one sector complete in the order they were sent.
      push_ready_vec[i]   = done_vec[i] && (!ct_wt[i] || !ct_ahead_valid[i] || ahead_push[i]);
    end
  end

  // Lowest set bit through the carry chain (v & -v), then an OR tree for its index.
  function automatic logic [ENTRIES-1:0] lowest_hot(input logic [ENTRIES-1:0] v);
    return v & (~v + 1'b1);
  endfunction

  function automatic logic [4:0] index_of(input logic [ENTRIES-1:0] onehot);
    logic [4:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) if (onehot[i]) index = index | 5'(i);
    return index;
  endfunction

  // Intake and table signals
  logic [4:0]  new_idx;
  cstate_t     new_state;
  logic [3:0]  new_status;
  logic        new_wt, new_read;
  logic [ENTRIES-1:0] tail_match;
  logic [ENTRIES-1:0] cmd_sector_eq;   // table sectors equal to the command's
  logic [4:0]         tail_index;

  // Finishes that the storage unit does not raise
  logic [3:1]  late_en;
  logic [3:0]  late_status [4];
  logic [3:1]  late_data;
  logic [1:0]  late_oslot [4];

  // TABLE EVENTS
  // Every event reaches the table from a register of one-hot hits, a cycle after
  // the stage that raised it, so no stage's state decode reaches the 32 entries.
  function automatic logic [ENTRIES-1:0] hit(input logic enable, input logic [4:0] index);
    return enable ? ENTRIES'(1) << index : '0;
  endfunction

  logic [ENTRIES-1:0] read_first_q, commit_first_q, refuse_first_q, push_first_q;   // lowest ready entry, one-hot
  logic [5:0]         read_pick, commit_pick, refuse_pick, push_pick;
  logic [ENTRIES-1:0] read_pick_hot, commit_pick_hot, refuse_pick_hot;
  logic               read_first_priority, commit_first_priority;
  logic               read_pick_priority, commit_pick_priority;   // pick is of a priority mark

  // Each event names its entry by a one-hot register, loaded with the index, so no
  // index is decoded on the way into the event registers.
  logic               read_started, commit_queued, refused;   // storage unit moves an entry on
  logic               read_taken, commit_taken, miss_wait, miss_release;
  logic [ENTRIES-1:0] miss_release_hot, miss_waiters_hot;
  logic [4:0]         op_idx;
  logic [ENTRIES-1:0] op_hot;
  logic               op_engine, op_priority;

  logic [3:0]         fin_en;          // entry finished: storage unit, map write, decoder 0 and 1
  logic [ENTRIES-1:0] fin_hot    [4];
  logic [3:0]         fin_status [4];
  logic [3:0]         fin_data;
  logic [1:0]         fin_oslot  [4];

  logic [1:0]         written_en;      // record in SDRAM, per compression engine
  logic [ENTRIES-1:0] written_hot [2];
  logic [1:0]         fetched_en;      // record fetched, per decoder
  logic [ENTRIES-1:0] fetched_hot [2];
  logic               released_en;     // staging slot read out
  logic [ENTRIES-1:0] released_hot;
  logic               info_en;
  logic [19:0]        info_val;

  logic [ENTRIES-1:0] ev_rbusy, ev_commit, ev_ready, ev_refuse, ev_fetched, ev_released;
  logic [ENTRIES-1:0] ev_wait, ev_unwait, ev_priority, ev_picked;
  logic [ENTRIES-1:0] ev_finish [4];
  logic [3:0]         ev_status [4];
  logic [3:0]         ev_data;
  logic [1:0]         ev_oslot  [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_rbusy   <= '0;
      ev_commit  <= '0;
      ev_ready   <= '0;
      ev_refuse  <= '0;
      ev_fetched <= '0;
      ev_wait    <= '0;
      ev_unwait  <= '0;
      ev_priority <= '0;
      ev_picked  <= '0;
      for (int f = 0; f < 4; f++) ev_finish[f] <= '0;
    end else begin
      ev_wait    <= {ENTRIES{miss_wait}} & op_hot;
      ev_unwait  <= {ENTRIES{miss_release}} & miss_release_hot;
      ev_priority <= {ENTRIES{miss_release}} & miss_waiters_hot;
      ev_picked  <= {ENTRIES{read_taken || commit_taken}} & op_hot;
      ev_rbusy   <= {ENTRIES{read_started}} & op_hot;
      ev_commit  <= {ENTRIES{commit_queued}} & op_hot;
      ev_ready   <= ({ENTRIES{refused}} & op_hot) |
                    ({ENTRIES{written_en[0]}} & written_hot[0]) | ({ENTRIES{written_en[1]}} & written_hot[1]);
      ev_refuse  <= {ENTRIES{refused}} & op_hot;
      ev_fetched <= ({ENTRIES{fetched_en[0]}} & fetched_hot[0]) | ({ENTRIES{fetched_en[1]}} & fetched_hot[1]);
      for (int f = 0; f < 4; f++) ev_finish[f] <= {ENTRIES{fin_en[f]}} & fin_hot[f];
    end
    for (int f = 0; f < 4; f++) begin
      ev_status[f] <= fin_status[f];
      ev_data[f]   <= fin_data[f];
      ev_oslot[f]  <= fin_oslot[f];
    end
  end

  // A staging slot already returned must not be returned again by the completion,
  // so this event outlives a storage reset.
  always_ff @(posedge clk) begin
    if (rst_all) ev_released <= '0;
    else         ev_released <= {ENTRIES{released_en}} & released_hot;
  end

  logic [17:0] ct_sector_copy [ENTRIES];   // read by the storage unit, in distributed RAM

  // INTAKE
  // The command register takes a command from the queue and compares its sector
  // with the table's. The chain register then finds the sector's newest command and
  // a free entry, and the command enters the table in the next cycle. The command
  // register is cleared only by the all reset, so no command read from the queue is
  // lost to a storage reset, and it takes none while the storage reset holds. No
  // entry's sector can change while the command waits, because only the command
  // itself writes one.
  logic               i2_valid;        // chain register
  logic [4:0]         i2_idx;
  logic [ENTRIES-1:0] i2_hit;
  cstate_t            i2_state;
  logic [3:0]         i2_status;
  logic               i2_wt, i2_read, i2_release, i2_slot_held;
  logic [ENTRIES-1:0] i2_tail_match;
  logic               i2_ahead_valid;
  logic [4:0]         i2_ahead;
  logic               i2_load, new_en;

  // DRAIN COUNT
  // The drain of a storage reset ends the commands that were queued when the reset ended,
  // and no more, so that a host that keeps the queue full cannot hold off the map rewrite.
  // The count is loaded in every reset cycle and steps down with each command taken.
  logic [5:0] drain_left;
  logic       drain_stop;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_left <= queue_used;
      drain_stop <= queue_used == '0;
    end else begin
      if (queue_valid && queue_ready && drain_left != '0) drain_left <= drain_left - 1'b1;
      drain_stop <= phase == P_DRAIN
                    && (drain_left == '0 || (drain_left == 6'd1 && queue_valid && queue_ready));
    end
  end

  assign queue_ready = !cmd_valid && !rst && !drain_stop;
  assign cmd_ready   = new_en;

  always_ff @(posedge clk) begin
    if (rst_all) begin
      cmd_valid <= 1'b0;
    end else if (queue_ready) begin
      cmd_valid <= queue_valid;
      cmd       <= queue_cmd;
      for (int j = 0; j < ENTRIES; j++) cmd_sector_eq[j] <= ct_sector[j] == queue_cmd.sector;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  logic               free_any;        // free entry register, two cycles old
  logic [ENTRIES-1:0] free_hot, free_vec;
  logic       is_sector_op;
  logic       pop_decide;              // completion stage pops in this cycle
  logic       pop_pending;             // pop on its way to the table

  // The free entry is picked two cycles ahead, from a register of the free entries
  // that leaves out the entry being entered. The chain register is never loaded in
  // the cycle after a command enters, because the command register is empty then, so
  // no entry taken since can be picked. An entry freed meanwhile is seen late.
  always_ff @(posedge clk) begin
    free_vec <= ~ct_valid & ~(i2_valid ? i2_hit : '0);
    free_any <= free_vec != '0;
    free_hot <= lowest_hot(free_vec);
  end

  assign is_sector_op = cmd.op == OP_WRITE || cmd.op == OP_READ || cmd.op == OP_TRIM;

  // A pop and a command entering the table never meet, so the chain register sees
  // every tail as it will be when the command enters. The completion stage does
  // not pop while the chain register is full, and the chain register is not loaded
  // while a pop is decided or on its way to the table.
  assign i2_load = cmd_valid && !i2_valid && free_any && !pop_decide && !pop_pending && !rst;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (i2_load && (ct_valid & free_hot) != '0)
      $error("cmx_core_sched: chain register loaded with an entry in use, %h", free_hot);
  end
`endif
  assign new_en  = i2_valid && !rst;

  // A sector command ended at intake still joins its sector's chain, so that it
  // completes after the updates sent before it.
  always_comb begin
    new_state  = C_DONE;
    new_status = ST_OK;
    new_wt     = is_sector_op && cmd.op != OP_READ;
    new_read   = cmd.op == OP_READ;
    if (phase == P_DRAIN) begin
      new_status = ST_RESET;
    end else if (phase != P_RUN) begin
      new_status = ST_NOT_READY;
    end else if (!is_sector_op) begin
      new_status = ST_BAD_REQUEST;
    end else if (cmd.op == OP_READ) begin
      new_state = C_RWAIT;
    end else begin
      new_state = C_READY;
      if (cmd.op == OP_WRITE && !cmd.zero) new_state = C_CMP;
    end
    tail_index = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      tail_match[j] = ct_valid[j] && ct_tail[j] && cmd_sector_eq[j] && (new_wt || new_read);
      if (tail_match[j]) tail_index = tail_index | 5'(j);
    end
  end

  // A write that needs no staging data (all zero, or ended at intake) gives its slot back at once.
  always_ff @(posedge clk) begin
    if (rst || rst_all) begin
      i2_valid <= 1'b0;
    end else if (i2_load) begin
      i2_valid <= 1'b1;
    end else if (new_en) begin
      i2_valid <= 1'b0;
    end
    if (i2_load) begin
      i2_hit         <= free_hot;
      i2_state       <= new_state;
      i2_status      <= new_status;
      i2_wt          <= new_wt;
      i2_read        <= new_read;
      i2_release     <= cmd.op == OP_WRITE && (cmd.zero || phase != P_RUN);
      i2_slot_held   <= cmd.op == OP_WRITE && !(cmd.zero || phase != P_RUN);
      i2_tail_match  <= tail_match;
      i2_ahead_valid <= tail_match != '0;
      i2_ahead       <= tail_index;
    end
  end

  assign i2_idx  = index_of(i2_hit);
  assign new_idx = i2_idx;

  always_ff @(posedge clk) begin
    if (new_en) ct_sector_copy[new_idx] <= cmd.sector;
    if (new_en) ct_payload[new_idx] <= {cmd.zero, cmd.slot, cmd.tag, cmd.op};
    if (info_en) ct_info[op_idx] <= info_val;
  end

  // COMPLETION STAGE
  // The stage picks a finished command, loads its completion into a register,
  // pushes it and then waits until the picks no longer show the command.
  typedef enum logic [1:0] {CP_PICK, CP_LOAD, CP_PUSH, CP_WAIT} cpstate_t;

  cpstate_t           cp_state;
  logic [1:0]         cp_wait;
  logic [4:0]         cp_idx;
  logic [ENTRIES-1:0] cp_hit;
  logic [15:0]        cp_payload;      // {slot, tag, op}
  logic [3:0]         cp_status;
  logic [19:0]        cp_info;
  logic [1:0]         cp_oslot;
  logic               cp_data, cp_slot_held;
  logic               cp_ahead_valid;
  logic [4:0]         cp_ahead;
  logic               pop_en;
  logic               pop_valid;       // pop event, applied to the table in the next cycle
  logic [4:0]         pop_idx;
  logic [ENTRIES-1:0] pop_hit, pop_tail_hit;
  logic               pop_ahead_valid;
  logic [4:0]         pop_ahead;

  always_ff @(posedge clk) begin
    if (rst_all) begin
      cp_state <= CP_PICK;
      cp_wait  <= '0;
    end else if (rst) begin
      cp_state <= CP_WAIT;
      cp_wait  <= 2'd3;
    end else begin
      case (cp_state)
        CP_PICK: if (push_pick[5]) begin
          cp_idx   <= push_pick[4:0];
          cp_hit   <= hit(1'b1, push_pick[4:0]);
          cp_state <= CP_LOAD;
        end
        CP_LOAD: begin
          cp_payload     <= ct_payload[cp_idx][15:0];
          cp_status      <= ct_status[cp_idx];
          cp_info        <= ct_info[cp_idx];
          cp_oslot       <= ct_oslot[cp_idx];
          cp_data        <= ct_data[cp_idx];
          cp_slot_held   <= ct_slot_held[cp_idx];
          cp_ahead_valid <= ct_ahead_valid[cp_idx];
          cp_ahead       <= ct_ahead[cp_idx];
          cp_state       <= CP_PUSH;
        end
        CP_PUSH: if (pop_en) begin
          cp_state <= CP_WAIT;
          cp_wait  <= 2'd3;
        end
        default: begin
          cp_wait <= cp_wait - 2'd1;
          if (cp_wait == 2'd1) cp_state <= CP_PICK;
        end
      endcase
    end
  end

  assign pop_decide = cp_state == CP_PUSH && !i2_valid && !event_push;
  assign pop_en     = pop_decide && cpl_ready && !rst;

  // The chain fields of the leaving command are taken as it pops: its tail flag can
  // still be cleared by a command that entered while it waited to push.
  always_ff @(posedge clk) begin
    if (rst_all) pop_valid <= 1'b0;
    else         pop_valid <= pop_en;
    pop_idx         <= cp_idx;
    pop_hit         <= pop_en ? cp_hit : '0;
    pop_ahead_valid <= cp_ahead_valid;
    pop_ahead       <= cp_ahead;
    pop_tail_hit    <= (pop_en && (ct_tail & cp_hit) != '0) ? hit(cp_ahead_valid, cp_ahead) : '0;
  end

  assign pop_pending = pop_valid;

  // The table survives a storage reset, which ends every command in it with RESET.
  // A pop and a staging slot release are applied in reset too, because their
  // completion or slot has already gone.
  logic [2:0] state_next [ENTRIES];
  logic [3:0] status_next [ENTRIES];
  logic [1:0] oslot_next [ENTRIES];
  logic [ENTRIES-1:0] data_next, hit_finish;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic keep;
      hit_finish[i] = ev_finish[0][i] || ev_finish[1][i] || ev_finish[2][i] || ev_finish[3][i];
      keep = !ev_rbusy[i] && !ev_commit[i] && !ev_ready[i] && !hit_finish[i];
      state_next[i] = ({3{ev_rbusy[i]}} & 3'(C_RBUSY)) | ({3{ev_commit[i]}} & 3'(C_COMMIT)) |
                      ({3{ev_ready[i]}} & 3'(C_READY)) | ({3{hit_finish[i]}} & 3'(C_DONE)) |
                      ({3{keep}} & 3'(ct_state[i]));
      status_next[i] = hit_finish[i] ? 4'd0 : ct_status[i];
      oslot_next[i]  = hit_finish[i] ? 2'd0 : ct_oslot[i];
      data_next[i]   = hit_finish[i] ? 1'b0 : ct_data[i];
      for (int f = 0; f < 4; f++) begin
        status_next[i] = status_next[i] | ({4{ev_finish[f][i]}} & ev_status[f]);
        oslot_next[i]  = oslot_next[i] | ({2{ev_finish[f][i]}} & ev_oslot[f]);
        data_next[i]   = data_next[i] | (ev_finish[f][i] && ev_data[f]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_all) begin
      ct_valid <= '0;
      ct_tail  <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (rst) begin
          if (ct_valid[i] && ct_state[i] != C_DONE) begin
            ct_state[i]  <= C_DONE;
            ct_status[i] <= ST_RESET;
            ct_data[i]   <= 1'b0;
          end else if (ct_valid[i] && ct_state[i] == C_DONE && ct_status[i] == ST_OK) begin
            ct_status[i] <= ST_RESET;
            ct_data[i]   <= 1'b0;
          end
          ct_committed[i] <= 1'b1;
          ct_fetched[i]   <= 1'b1;
        end else if (new_en && i2_hit[i]) begin
          ct_valid[i]       <= 1'b1;
          ct_state[i]       <= i2_state;
          ct_status[i]      <= i2_status;
          ct_wt[i]          <= i2_wt;
          ct_read[i]        <= i2_read;
          ct_committed[i]   <= i2_state == C_DONE;
          ct_fetched[i]     <= i2_state == C_DONE;
          ct_data[i]        <= 1'b0;
          ct_slot_held[i]   <= i2_slot_held;
          ct_sector[i]      <= cmd.sector;
          ct_refused[i]     <= 1'b0;
          ct_ahead_valid[i] <= i2_ahead_valid;
          ct_ahead[i]       <= i2_ahead;
          ct_tail[i]        <= i2_wt || i2_read;
        end else begin
          ct_state[i]     <= cstate_t'(state_next[i]);
          ct_status[i]    <= status_next[i];
          ct_data[i]      <= data_next[i];
          ct_oslot[i]     <= oslot_next[i];
          ct_committed[i] <= ct_committed[i] || ev_commit[i] || hit_finish[i];
          ct_fetched[i]   <= ct_fetched[i] || ev_fetched[i] || hit_finish[i];
          if (ev_refuse[i]) ct_refused[i] <= 1'b1;
          if (new_en && i2_tail_match[i]) ct_tail[i] <= 1'b0;
        end

        if (ev_released[i]) ct_slot_held[i] <= 1'b0;
        if (pop_hit[i]) begin
          ct_valid[i] <= 1'b0;
          ct_tail[i]  <= 1'b0;
        end
        // A command that leaves is cut out of its chain.
        if (pop_valid && ct_ahead_valid[i] && ct_ahead[i] == pop_idx) begin
          ct_ahead_valid[i] <= pop_ahead_valid;
          ct_ahead[i]       <= pop_ahead;
        end
        if (pop_tail_hit[i]) ct_tail[i] <= 1'b1;
      end
    end
  end

  // FILL WAITS
  // The marks are cleared by the storage reset, because the reset also empties the
  // fill list that would release them.
  always_ff @(posedge clk) begin
    if (rst || rst_all) ct_wait <= '0;
    else                ct_wait <= (ct_wait | ev_wait) & ~ev_unwait & ~(new_en ? i2_hit : '0);
  end

  always_ff @(posedge clk) begin
    if (rst || rst_all) ct_priority <= '0;
    else                ct_priority <= (ct_priority | ev_priority) & ~ev_picked & ~(new_en ? i2_hit : '0);
  end

  // HAZARD SCAN
  // The summaries and the entry ahead of the visited one are registered, and the
  // copy is written a cycle later. A summary a cycle old is still safe, because
  // it only grows and a freed entry is not taken again within two cycles. A copy
  // whose entry took a new command meanwhile is dropped.
  logic [ENTRIES-1:0] clear_commit_q, clear_read_q, clear_push_q;
  logic [4:0]         scan_q;
  logic               scan_live;

  assign scan_ahead = ct_ahead[scan];

  always_ff @(posedge clk) begin
    if (rst_all) scan <= '0;
    else         scan <= scan + 5'd1;
    clear_commit_q <= clear_commit;
    clear_read_q   <= clear_read;
    clear_push_q   <= clear_push;
    scan_q         <= scan;
    scan_ahead_q   <= scan_ahead;
    scan_live      <= !(new_en && i2_idx == scan);
    for (int i = 0; i < ENTRIES; i++) begin
      if (new_en && i2_hit[i]) begin
        ahead_commit[i] <= 1'b0;
        ahead_read[i]   <= 1'b0;
        ahead_push[i]   <= 1'b0;
      end else if (scan_live && scan_q == 5'(i)) begin
        ahead_commit[i] <= clear_commit_q[scan_ahead_q];
        ahead_read[i]   <= clear_read_q[scan_ahead_q];
        ahead_push[i]   <= clear_push_q[scan_ahead_q];
      end
    end
  end

  // READINESS AND PICKS
  // The lowest ready entry of each kind and the pick encoded from it are two
  // registers, so a pick shows the table as it was two cycles before. A stage that
  // has moved an entry on waits three cycles before it acts on a pick again. The
  // carry chain is in the first cycle, behind a readiness decode of two LUT levels,
  // so that the index encoder has the second cycle to itself.
  // The READ and commit picks each take the lowest ready entry of their kind with a
  // priority mark, else the lowest ready entry above the one they took last, else
  // the lowest. A priority pick leaves the pointer where it is, so a ready entry is
  // passed by at most ENTRIES - 1 rotation picks.
  logic [ENTRIES-1:0] read_above, commit_above;   // entries above the one taken last
  logic [ENTRIES-1:0] read_ready_above, read_ready_priority;
  logic [ENTRIES-1:0] commit_kind, commit_ready_above, commit_ready_priority;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_above   <= '0;
      commit_above <= '0;
    end else begin
      if (read_taken && !op_priority)   read_above   <= ~(op_hot | (op_hot - 1'b1));
      if (commit_taken && !op_priority) commit_above <= ~(op_hot | (op_hot - 1'b1));
    end
  end

  assign read_ready_above      = read_ready_vec & read_above;
  assign read_ready_priority   = read_ready_vec & ct_priority;
  assign commit_kind           = commit_ready_vec & ~ct_refused;
  assign commit_ready_above    = commit_kind & commit_above;
  assign commit_ready_priority = commit_kind & ct_priority;

  always_ff @(posedge clk) begin
    read_first_q   <= read_ready_priority != '0 ? lowest_hot(read_ready_priority) :
                      read_ready_above != '0 ? lowest_hot(read_ready_above) : lowest_hot(read_ready_vec);
    commit_first_q <= commit_ready_priority != '0 ? lowest_hot(commit_ready_priority) :
                      commit_ready_above != '0 ? lowest_hot(commit_ready_above) : lowest_hot(commit_kind);
    read_first_priority   <= read_ready_priority != '0;
    commit_first_priority <= commit_ready_priority != '0;
    refuse_first_q <= lowest_hot(commit_ready_vec & ct_refused);
    push_first_q   <= lowest_hot(push_ready_vec);
    read_pick       <= {read_first_q != '0, index_of(read_first_q)};
    commit_pick     <= {commit_first_q != '0, index_of(commit_first_q)};
    refuse_pick     <= {refuse_first_q != '0, index_of(refuse_first_q)};
    push_pick       <= {push_first_q != '0, index_of(push_first_q)};
    read_pick_hot   <= read_first_q;
    commit_pick_hot <= commit_first_q;
    refuse_pick_hot <= refuse_first_q;
    read_pick_priority   <= read_first_priority;
    commit_pick_priority <= commit_first_priority;
  end

  // STAGING SLOT RETURN
  logic [15:0] to_return;
  logic [4:0]  return_pick;
  logic        slot_release_en;
  logic [3:0]  slot_release;
  logic [3:0]  dispatch_release;
  logic        dispatch_release_en;

  always_comb begin
    return_pick = '0;
    for (int s = 15; s >= 0; s--) if (to_return[s]) return_pick = {1'b1, 4'(s)};
  end

  assign slot_valid = return_pick[4];
  assign slot       = return_pick[3:0];

  // Slots start in the return set, so the free list fills itself after the all reset.
  // Credits count from zero and leave out that first fill, because the link adds the pool.
  logic [4:0] initial_fill;

  always_ff @(posedge clk) begin
    if (rst_all) begin
      to_return    <= '1;
      credit_write <= '0;
      initial_fill <= 5'(WRITE_SLOTS);
    end else begin
      if (slot_valid && slot_ready) begin
        to_return[slot] <= 1'b0;
        if (initial_fill != 0) initial_fill <= initial_fill - 5'd1;
        else                   credit_write <= credit_write + 8'd1;
      end
      if (slot_release_en)     to_return[slot_release] <= 1'b1;
      if (dispatch_release_en) to_return[dispatch_release] <= 1'b1;
      if (new_en && i2_release) to_return[cmd.slot] <= 1'b1;
    end
  end

  // COMPLETION PUSH
  logic [5:0]  cmd_credit_owed;
  logic [3:0]  oslot_core, oslot_tx;
  logic [3:0]  oslot_reserve, oslot_unreserve, oslot_unreserve_q;
  logic        reserve_zero;

  always_comb begin
    cpl = '0;
    if (event_push) begin
      cpl.op     = OP_EVENT;
      cpl.status = EV_STORAGE_RESET;
    end else begin
      cpl.op     = cp_data ? OP_READ_DATA : OP_COMPLETE;
      cpl.cmd_op = cp_payload[3:0];
      cpl.tag    = cp_payload[11:4];
      cpl.status = cp_status;
      cpl.info   = cp_payload[3:0] == OP_WRITE ? cp_info : 20'd0;
      cpl.oslot  = cp_oslot;
    end
  end

  assign cpl_valid       = !rst && (event_push || pop_decide);
  assign slot_release_en = pop_en && cp_slot_held;
  assign slot_release    = cp_payload[15:12];

  always_ff @(posedge clk) begin
    if (rst_all) begin
      cmd_credit_owed <= '0;
      credit_cmd      <= '0;
      oslot_tx        <= '0;
    end else begin
      cmd_credit_owed <= cmd_credit_owed + {5'd0, pop_en} - {5'd0, cmd_credit_owed != 0};
      if (cmd_credit_owed != 0) credit_cmd <= credit_cmd + 8'd1;
      if (pop_en && cp_data) oslot_tx[cp_oslot] <= 1'b1;
      if (osl_free_valid) oslot_tx[osl_free_slot] <= 1'b0;
    end
  end

  assign osl_free_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      oslot_core        <= '0;
      oslot_unreserve_q <= '0;
    end else begin
      // A slot of a failed decode is released a cycle late, which only keeps it taken
      // for one more cycle.
      oslot_unreserve_q <= oslot_unreserve;
      oslot_core <= (oslot_core | oslot_reserve) & ~oslot_unreserve_q;
      if (pop_en && cp_data) oslot_core[cp_oslot] <= 1'b0;
    end
  end

  // A zero flag stays with a slot that tx still reads, so only the all reset clears it.
  always_ff @(posedge clk) begin
    if (rst_all) begin
      osl_zero <= '0;
    end else begin
      for (int s = 0; s < 4; s++)
        if (oslot_reserve[s]) osl_zero[s] <= reserve_zero;
    end
  end

  // PHASES
  // Only a storage reset is reported by an event. After the all reset the host
  // learns of the restart from the started flag of the link.
  logic power_on;

  always_ff @(posedge clk) begin
    if (rst_all)                       power_on <= 1'b1;
    else if (phase == P_INIT && init_done) power_on <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= P_DRAIN;
    end else begin
      case (phase)
        P_DRAIN: if ((ct_valid & ~done_vec) == '0 && !cmd_valid && drain_left == '0) phase <= P_INIT;
        P_INIT: begin
          if (init_done && power_on)  phase <= P_RUN;
          if (init_done && !power_on) phase <= P_EVENT;
        end
        P_EVENT: if (cpl_ready) phase <= P_RUN;
        default: ;
      endcase
    end
  end

  assign event_push = phase == P_EVENT;

  // stat_map_ready crosses to mgmt, so it is a register of its own and not a decode.
  always_ff @(posedge clk) begin
    if (rst) begin
      not_ready      <= 1'b1;
      stat_map_ready <= 1'b0;
    end else begin
      not_ready      <= phase != P_RUN;
      stat_map_ready <= phase == P_RUN;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_all) busy <= 1'b1;
    else         busy <= (ct_valid != '0) || cmd_valid || queue_valid || (to_return != '0) || (oslot_core != '0) || (oslot_tx != '0);
  end

  // EVENT PULSES
  always_ff @(posedge clk) begin
    if (rst_all) begin
      stat_write     <= 1'b0;
      stat_read      <= 1'b0;
      stat_trim      <= 1'b0;
      stat_crc_error <= 1'b0;
      stat_no_space  <= 1'b0;
    end else begin
      stat_write     <= pop_en && cp_payload[3:0] == OP_WRITE;
      stat_read      <= pop_en && cp_payload[3:0] == OP_READ;
      stat_trim      <= pop_en && cp_payload[3:0] == OP_TRIM;
      stat_crc_error <= pop_en && cp_status == ST_CRC_ERROR;
      stat_no_space  <= pop_en && cp_status == ST_NO_SPACE;
    end
  end

  // COMPRESSION DISPATCH
  logic [4:0]  cq_idx [16];
  logic [3:0]  cq_head, cq_tail;
  logic [4:0]  cq_count;
  logic        cd_active, cd_engine, cd_last_engine;
  logic [ENTRIES-1:0] cd_hot;
  logic [3:0]  cd_slot;
  logic [8:0]  cd_issued, cd_taken;
  logic        cd_start;
  logic        cd_skid_valid, cd_skid_ready;
  logic [31:0] cd_skid_data;
  logic        cd_can_issue;
  logic [1:0]  ce_in_ready;
  logic [1:0]  order_full;
  logic        cd_pick;
  logic        cd_pick_ok;

  always_comb begin
    cd_pick    = !cd_last_engine;
    cd_pick_ok = 1'b0;
    if (ce_in_ready[!cd_last_engine] && !order_full[!cd_last_engine]) begin
      cd_pick = !cd_last_engine; cd_pick_ok = 1'b1;
    end else if (ce_in_ready[cd_last_engine] && !order_full[cd_last_engine]) begin
      cd_pick = cd_last_engine; cd_pick_ok = 1'b1;
    end
  end

  assign cd_start = !cd_active && cq_count != 0 && cd_pick_ok;
  assign stg_ren   = cd_active && cd_issued != 9'd256 && cd_can_issue;
  assign stg_raddr = {cd_slot, cd_issued[7:0]};

  always_ff @(posedge clk) begin
    if (new_en && i2_state == C_CMP) cq_idx[cq_tail] <= new_idx;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cq_head        <= '0;
      cq_tail        <= '0;
      cq_count       <= '0;
      cd_active      <= 1'b0;
      cd_last_engine <= 1'b1;
    end else begin
      if (new_en && i2_state == C_CMP) cq_tail <= cq_tail + 4'd1;
      if (cd_start) cq_head <= cq_head + 4'd1;
      cq_count <= cq_count + {4'd0, new_en && i2_state == C_CMP} - {4'd0, cd_start};

      if (cd_start) begin
        cd_active      <= 1'b1;
        cd_engine      <= cd_pick;
        cd_last_engine <= cd_pick;
        cd_hot         <= hit(1'b1, cq_idx[cq_head]);
        cd_slot        <= ct_payload[cq_idx[cq_head]][15:12];
        cd_issued      <= '0;
        cd_taken       <= '0;
      end else if (cd_active) begin
        if (stg_ren) cd_issued <= cd_issued + 9'd1;
        if (cd_skid_valid && cd_skid_ready) cd_taken <= cd_taken + 9'd1;
        if (cd_taken == 9'd256) cd_active <= 1'b0;
      end
    end
  end

  assign released_en         = cd_active && cd_taken == 9'd256;
  assign released_hot        = cd_hot;
  assign dispatch_release_en = released_en;
  assign dispatch_release    = cd_slot;

  cmx_core_skid #(.WIDTH(32)) stage_skid (
    .clk, .rst, .flush(1'b0),
    .issue(stg_ren), .can_issue(cd_can_issue), .rdata(stg_rdata),
    .out_valid(cd_skid_valid), .out_ready(cd_skid_ready), .out_data(cd_skid_data)
  );

  // COMPRESSION ENGINES AND RECORD CAPTURE
  typedef enum logic [2:0] {W_CAPTURE, W_PAD, W_FULL, W_WRITING, W_WRITTEN} wstate_t;

  wstate_t          wr_state [2];   // encoded from the one-hot flags, for the rate profile
  logic [1:0]       wr_capture, wr_pad, wr_full, wr_writing, wr_written;   // buffer state, one-hot
  logic [8:0]       wr_word  [2];
  logic [8:0]       wr_words [2];
  logic [4:0]       wr_idx   [2];
  logic [ENTRIES-1:0] wr_hot [2];
  logic [3:0]       wr_count [2];
  logic [3:0]       wr_left  [2];   // record writes still to be done
  logic [2:0]       wr_left_is [2];  // wr_left equal to 0, 1 or 2
  logic [19:0]      wr_ptr   [2][MAX_GRANULES];
  logic [1:0]       hold_valid, hold_take;   // written record waiting for its commit
  logic [8:0]       hold_words [2];
  logic [4:0]       hold_idx   [2];
  logic [3:0]       hold_count [2];
  logic [19:0]      hold_ptr   [2][MAX_GRANULES];
  logic [4:0]       order_idx [2][4];
  logic [1:0]       order_head [2], order_tail [2];
  logic [2:0]       order_count [2];
  logic             su_wbuf_we_q;     // map and spill words of the storage unit
  logic [8:0]       su_wbuf_addr_q;
  logic [31:0]      su_wbuf_data_q;
  logic [1:0]       wr_alloc_en, wr_free_en, hold_free_en;
  logic [1:0]       wr_free_q, hold_free_q;   // released a cycle after the storage unit decides it

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_free_q   <= '0;
      hold_free_q <= '0;
    end else begin
      wr_free_q   <= wr_free_en;
      hold_free_q <= hold_free_en;
    end
  end
  logic [3:0]       wr_alloc_count;
  logic [1:0][1:0]  wr_done_inc;

  logic [1:0]       ce_rec_valid, ce_rec_ready, ce_rec_last;
  logic [1:0][31:0] ce_rec_data;
  logic [1:0][8:0]  ce_rec_words;

  assign cd_skid_ready = ce_in_ready[cd_engine];

  for (genvar e = 0; e < 2; e++) begin : compress
    logic stall;
    logic finish;
    logic done_reach;
    logic word_step;
    logic word_last;   // wr_word at the last word of a granule
    logic take_last;   // record's last word taken
    logic to_capture;

    // Last record write seen. The writes still to be done are compared with 0, 1 and 2
    // a cycle ahead, so the late increment only picks one of the flags.
    logic [3:0] left_next;

    always_comb begin
      case (wr_done_inc[e])
        2'd0:    done_reach = wr_left_is[e][0];
        2'd1:    done_reach = wr_left_is[e][1];
        default: done_reach = wr_left_is[e][2];
      endcase
      left_next = wr_left[e] - {2'd0, wr_done_inc[e]};
      if (wr_full[e]) left_next = wr_alloc_count;
    end

    always_ff @(posedge clk) begin
      if (wr_writing[e] || (wr_full[e] && wr_alloc_en[e])) begin
        wr_left[e]    <= left_next;
        wr_left_is[e] <= {left_next == 4'd2, left_next == 4'd1, left_next == 4'd0};
      end
    end

    // RECORD PORT
    // The record stream passes a register slice, because an engine fills a quarter
    // of the device and its port can sit far from this logic.
    logic        rec_valid, rec_ready, rec_last;
    logic [31:0] rec_data;
    logic [8:0]  rec_words;

    cmx_compress_engine engine (
      .clk, .rst(rst_compress[e]),
      .in_valid(cd_skid_valid && cd_engine == 1'(e)), .in_ready(ce_in_ready[e]), .in_data(cd_skid_data),
      .rec_valid, .rec_ready, .rec_data, .rec_last, .rec_words
    );

    cmx_reg_slice #(.WIDTH(42)) rec_slice (
      .clk, .rst,
      .in_valid(rec_valid), .in_ready(rec_ready), .in_data({rec_last, rec_words, rec_data}),
      .out_valid(ce_rec_valid[e]), .out_ready(ce_rec_ready[e]),
      .out_data({ce_rec_last[e], ce_rec_words[e], ce_rec_data[e]})
    );

    // The storage unit shares buffer RAM 0 for map and spill words and wins it.
    assign stall           = (e == 0) && su_wbuf_we_q;
    assign ce_rec_ready[e] = wr_capture[e] && !stall;
    assign order_full[e]   = order_count[e] == 3'd4;
    assign word_step       = !stall && ((wr_capture[e] && ce_rec_valid[e]) || wr_pad[e]);
    assign take_last       = !stall && wr_capture[e] && ce_rec_valid[e] && ce_rec_last[e];
    assign finish          = word_last && (take_last || (!stall && wr_pad[e]));
    assign to_capture      = wr_free_q[e] || hold_take[e];

    always_comb begin
      wbuf_we[e]    = 1'b0;
      wbuf_waddr[e] = wr_word[e];
      wbuf_wdata[e] = ce_rec_data[e];
      if (stall) begin
        wbuf_we[e]    = 1'b1;
        wbuf_waddr[e] = su_wbuf_addr_q;
        wbuf_wdata[e] = su_wbuf_data_q;
      end else if (wr_capture[e]) begin
        wbuf_we[e] = ce_rec_valid[e];
      end else if (wr_pad[e]) begin
        wbuf_we[e]    = 1'b1;
        wbuf_wdata[e] = '0;
      end
    end

    always_ff @(posedge clk) begin
      if (cd_start && cd_pick == 1'(e)) order_idx[e][order_tail[e]] <= cq_idx[cq_head];
    end

    // The last-word test is registered a word ahead, so the word count is not
    // compared on the way into the state.
    always_ff @(posedge clk) begin
      if (rst || to_capture) word_last <= 1'b0;
      else if (word_step)    word_last <= wr_word[e][4:0] == 5'd30;
    end

    // The head of the order is copied while the buffer captures, so the finish does
    // not enable the 32 flops of the one-hot. The copy of the finishing cycle stays.
    always_ff @(posedge clk) begin
      if (wr_capture[e] || wr_pad[e]) begin
        wr_idx[e] <= order_idx[e][order_head[e]];
        wr_hot[e] <= hit(1'b1, order_idx[e][order_head[e]]);
      end
    end

    // BUFFER STATE
    // Each state flag has its own next-state term, so no state is decoded from an
    // encoding on the way into the others.
    always_ff @(posedge clk) begin
      if (rst) begin
        wr_capture[e]  <= 1'b1;
        wr_pad[e]      <= 1'b0;
        wr_full[e]     <= 1'b0;
        wr_writing[e]  <= 1'b0;
        wr_written[e]  <= 1'b0;
        wr_word[e]     <= '0;
        order_head[e]  <= '0;
        order_tail[e]  <= '0;
        order_count[e] <= '0;
      end else begin
        wr_capture[e] <= to_capture || (wr_capture[e] && !take_last);
        wr_pad[e]     <= !to_capture && !finish && (take_last || wr_pad[e]);
        wr_full[e]    <= !to_capture && (finish || (wr_full[e] && !wr_alloc_en[e]));
        wr_writing[e] <= !to_capture && ((wr_full[e] && wr_alloc_en[e]) || (wr_writing[e] && !done_reach));
        wr_written[e] <= !to_capture && ((wr_writing[e] && done_reach) || wr_written[e]);

        if (to_capture)     wr_word[e] <= '0;
        else if (word_step) wr_word[e] <= wr_word[e] + 9'd1;

        if (cd_start && cd_pick == 1'(e)) order_tail[e] <= order_tail[e] + 2'd1;
        order_count[e] <= order_count[e] + {2'd0, cd_start && cd_pick == 1'(e)} - {2'd0, finish};
        if (finish) order_head[e] <= order_head[e] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (take_last) wr_words[e] <= ce_rec_words[e];
      if (wr_full[e] && wr_alloc_en[e]) wr_count[e] <= wr_alloc_count;
    end

    always_comb begin
      if (wr_pad[e])          wr_state[e] = W_PAD;
      else if (wr_full[e])    wr_state[e] = W_FULL;
      else if (wr_writing[e]) wr_state[e] = W_WRITING;
      else if (wr_written[e]) wr_state[e] = W_WRITTEN;
      else                    wr_state[e] = W_CAPTURE;
    end

    // A written record moves to the hold, and the buffer takes the engine's next record
    // while the hold waits for the commit. The record counts as written only when the
    // hold takes it, so an engine has one written record uncommitted at most.
    assign hold_take[e] = wr_written[e] && !hold_valid[e];

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid[e] <= 1'b0;
      end else if (hold_take[e]) begin
        hold_valid[e] <= 1'b1;
      end else if (hold_free_q[e]) begin
        hold_valid[e] <= 1'b0;
      end
      if (hold_take[e]) begin
        hold_words[e] <= wr_words[e];
        hold_idx[e]   <= wr_idx[e];
        hold_count[e] <= wr_count[e];
        for (int g = 0; g < MAX_GRANULES; g++) hold_ptr[e][g] <= wr_ptr[e][g];
      end
    end

    assign written_en[e]  = hold_take[e];
    assign written_hot[e] = wr_hot[e];
  end

  // DECODERS AND THEIR FEEDERS
  logic [1:0]       rd_active, rd_finish;
  logic [1:0][1:0]  rd_result;
  logic [ENTRIES-1:0] rd_hot   [2];
  logic [1:0]       rd_oslot   [2];
  logic [8:0]       rd_words   [2];
  logic [8:0]       rd_granules [2];   // a bit for each granule of the record
  logic [8:0]       rd_chan    [2];
  logic [8:0]       rd_arrived [2];
  logic [7:0]       rd_beat    [2];
  logic [1:0]       rd_fetched_sent;
  logic [1:0]       rd_start;
  logic [1:0]       rd_start_oslot;
  logic [8:0]       rd_start_words;
  logic [3:0]       rd_start_count;
  logic [8:0]       rd_start_chan;
  logic [1:0][8:0]  rd_arrive;
  logic [1:0]       rd_want, rd_grant, rd_bank, rd_bank_q, rd_can_issue;
  logic [1:0][8:0]  rd_addr;
  logic [1:0]       dec_in_valid, dec_in_ready, dec_in_last, dec_out_we, dec_done;
  logic [1:0][63:0] dec_in_data;
  logic [1:0][7:0]  dec_out_addr;
  logic [1:0][31:0] dec_out_data;
  logic [1:0][1:0]  dec_status;
  logic [1:0]       dec_done_seen;
  logic             rd_priority;
  logic             su_bank_ren;
  logic             su_bank;
  logic [8:0]       su_bank_addr;

  for (genvar d = 0; d < 2; d++) begin : decompress
    logic [7:0] beats;
    logic [64:0] skid_out;
    logic        all_arrived;   // every granule of the record in its bank
    logic [1:0]  status_q;
    logic [7:0]  beat_plus;
    logic [8:0]  arrived_next;
    logic        more_q, granule_here_q, bank_q;

    assign beats = 8'((rd_words[d] + 9'd1) >> 1);

    // The current granule's arrival and channel are kept in registers, so the bank
    // arbitration starts from flops. Both the same beat and the next are looked up
    // ahead, and the grant only picks one of them.
    assign beat_plus    = rd_beat[d] + 8'd1;
    assign arrived_next = rd_active[d] ? (rd_arrived[d] | rd_arrive[d]) : rd_arrived[d];

    always_ff @(posedge clk) begin
      if (rd_start[d]) begin
        more_q         <= rd_start_words != 0;
        granule_here_q <= 1'b0;
        bank_q         <= rd_start_chan[0];
      end else if (rd_active[d] && rd_grant[d]) begin
        more_q         <= beat_plus != beats;
        granule_here_q <= arrived_next[beat_plus[7:4]];
        bank_q         <= rd_chan[d][beat_plus[7:4]];
      end else begin
        more_q         <= rd_beat[d] != beats;
        granule_here_q <= arrived_next[rd_beat[d][7:4]];
        bank_q         <= rd_chan[d][rd_beat[d][7:4]];
      end
    end

    assign rd_bank[d]  = bank_q;
    assign rd_addr[d]  = {1'(d), rd_beat[d][7:4], rd_beat[d][3:0]};
    assign rd_want[d]  = rd_active[d] && !dec_done_seen[d] && more_q && granule_here_q && rd_can_issue[d];

    cmx_core_skid #(.WIDTH(65)) skid (
      .clk, .rst, .flush(rd_start[d]),
      .issue(rd_grant[d]), .can_issue(rd_can_issue[d]),
      .rdata({rd_beat[d] == beats, bank_rdata[rd_bank_q[d]]}),
      .out_valid(dec_in_valid[d]), .out_ready(dec_in_ready[d] && !dec_done_seen[d]), .out_data(skid_out)
    );

    assign dec_in_data[d] = skid_out[63:0];
    assign dec_in_last[d] = skid_out[64];

    cmx_decompress_engine engine (
      .clk, .rst(rst_decompress[d]),
      .in_valid(dec_in_valid[d] && !dec_done_seen[d]), .in_ready(dec_in_ready[d]),
      .in_data(dec_in_data[d]), .in_last(dec_in_last[d]),
      .out_we(dec_out_we[d]), .out_addr(dec_out_addr[d]), .out_data(dec_out_data[d]),
      .done(dec_done[d]), .done_status(dec_status[d])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        rd_active[d]       <= 1'b0;
        dec_done_seen[d]   <= 1'b0;
        rd_fetched_sent[d] <= 1'b0;
      end else if (rd_start[d]) begin
        rd_active[d]       <= 1'b1;
        dec_done_seen[d]   <= 1'b0;
        rd_fetched_sent[d] <= 1'b0;
        all_arrived        <= rd_start_count == 4'd0;
        rd_hot[d]          <= op_hot;
        rd_oslot[d]        <= rd_start_oslot;
        rd_words[d]        <= rd_start_words;
        rd_granules[d]     <= (9'd1 << rd_start_count) - 9'd1;
        rd_chan[d]         <= rd_start_chan;
        rd_arrived[d]      <= '0;
        rd_beat[d]         <= '0;
      end else if (rd_active[d]) begin
        rd_arrived[d] <= rd_arrived[d] | rd_arrive[d];
        all_arrived   <= (arrived_next & rd_granules[d]) == rd_granules[d];
        if (rd_grant[d]) rd_beat[d] <= rd_beat[d] + 8'd1;
        if (all_arrived) rd_fetched_sent[d] <= 1'b1;
        if (dec_done[d]) begin
          dec_done_seen[d] <= 1'b1;
          status_q         <= dec_status[d];
        end
        if (rd_finish[d]) rd_active[d] <= 1'b0;
      end
      rd_bank_q[d] <= rd_bank[d];
    end

    assign fetched_en[d]  = rd_active[d] && all_arrived && !rd_fetched_sent[d];
    assign fetched_hot[d] = rd_hot[d];

    // A decoder that stops early on a format error still waits for its granules,
    // so that no late granule lands in a slot given to the next read.
    assign rd_finish[d]      = rd_active[d] && (dec_done[d] || dec_done_seen[d]) && (all_arrived || rd_fetched_sent[d]);
    assign rd_result[d]      = dec_done[d] ? dec_status[d] : status_q;
    assign late_en[2 + d]     = rd_finish[d];
    assign late_status[2 + d] = rd_result[d] == 2'd0 ? ST_OK : ST_CRC_ERROR;
    assign late_data[2 + d]   = rd_result[d] == 2'd0;
    assign late_oslot[2 + d]  = rd_oslot[d];
  end

  // Bank reads: the storage unit first, then the decoders, alternating when both want one bank.
  // Each bank is arbitrated from its own wants, so one bank's grant never reaches the
  // other bank's address multiplexer.
  logic [1:0] bank_su;            // per bank
  logic [1:0] bank_want [2];      // per bank, per decoder
  logic [1:0] bank_grant [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_su[b] = su_bank_ren && su_bank == 1'(b);
      for (int d = 0; d < 2; d++) bank_want[b][d] = rd_want[d] && rd_bank[d] == 1'(b);
      bank_grant[b][0] = !bank_su[b] && bank_want[b][0] && (!rd_priority || !bank_want[b][1]);
      bank_grant[b][1] = !bank_su[b] && bank_want[b][1] && (rd_priority || !bank_want[b][0]);
      bank_ren[b]   = bank_su[b] || bank_want[b] != 2'b00;
      bank_raddr[b] = bank_su[b] ? su_bank_addr : bank_grant[b][0] ? rd_addr[0] : rd_addr[1];
    end
    rd_grant = bank_grant[0] | bank_grant[1];
  end

  always_ff @(posedge clk) begin
    if (rst) rd_priority <= 1'b0;
    else     rd_priority <= !rd_priority;
  end

  // Output slot writes follow the decoder that owns each slot.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      osl_we[s]    = 1'b0;
      osl_waddr[s] = dec_out_addr[0];
      osl_wdata[s] = dec_out_data[0];
      for (int d = 0; d < 2; d++) begin
        if (rd_active[d] && dec_out_we[d] && rd_oslot[d] == 2'(s)) begin
          osl_we[s]    = 1'b1;
          osl_waddr[s] = dec_out_addr[d];
          osl_wdata[s] = dec_out_data[d];
        end
      end
    end
  end

  // STORAGE UNIT PORTS
  logic [1:0]   oslot_free_pick;
  logic         oslot_available, decoder_free, decoder_pick;
  logic         read_start, oslot_take;
  logic [3:0]   alloc_index;
  logic [19:0]  alloc_granule;
  logic         alloc_taken;
  logic [1:0]   map_write_seen;
  logic [ENTRIES-1:0] map_write_hot;

  // Output slot and decoder for the next READ
  always_comb begin
    oslot_available = 1'b0;
    oslot_free_pick = '0;
    for (int s = 3; s >= 0; s--) begin
      if (!oslot_core[s] && !oslot_tx[s]) begin
        oslot_available = 1'b1;
        oslot_free_pick = 2'(s);
      end
    end
    decoder_free = !rd_active[0] || !rd_active[1];
    decoder_pick = rd_active[0];
  end

  // Slot and decoder taken
  always_comb begin
    oslot_reserve   = '0;
    oslot_unreserve = '0;
    rd_start        = '0;
    if (oslot_take) oslot_reserve[oslot_free_pick] = 1'b1;
    if (read_start) rd_start[decoder_pick] = 1'b1;
    for (int d = 0; d < 2; d++)
      if (rd_finish[d] && rd_result[d] != 2'd0) oslot_unreserve[rd_oslot[d]] = 1'b1;
  end

  assign rd_start_oslot = oslot_free_pick;

  // Granules of the record being allocated
  always_ff @(posedge clk) begin
    if (alloc_taken && !rst) wr_ptr[op_engine][alloc_index] <= alloc_granule;
  end

  // FINISH SOURCES
  assign fin_oslot[0] = oslot_free_pick;

  assign late_en[1]     = map_write_seen != 2'b00;
  assign late_status[1] = ST_OK;
  assign late_data[1]   = 1'b0;
  assign late_oslot[1]  = '0;

  assign fin_hot[0] = op_hot;
  assign fin_hot[1] = map_write_hot;
  assign fin_hot[2] = rd_hot[0];
  assign fin_hot[3] = rd_hot[1];

  for (genvar f = 1; f < 4; f++) begin : late_finish
    assign fin_en[f]     = late_en[f];
    assign fin_status[f] = late_status[f];
    assign fin_data[f]   = late_data[f];
    assign fin_oslot[f]  = late_oslot[f];
  end

  // STORAGE UNIT
  cmx_core_store #(
    .MAP_SECTORS(MAP_SECTORS), .STACK_RECORDS(STACK_RECORDS), .CACHE_SETS(CACHE_SETS), .ENTRIES(ENTRIES)
  ) store (
    .clk, .rst, .rst_all,
    .read_pick, .read_pick_hot, .read_pick_priority, .refuse_pick, .refuse_pick_hot,
    .commit_pick, .commit_pick_hot, .commit_pick_priority,
    .commit_engine(!(hold_valid[0] && hold_idx[0] == commit_pick[4:0])), .oslot_available, .decoder_free, .decoder_pick,
    .op_idx, .op_hot, .op_engine, .op_priority, .op_sector_copy(ct_sector_copy[op_idx]), .op_payload(ct_payload[op_idx]),
    .read_started, .commit_queued, .refused,
    .finish_en(fin_en[0]), .finish_status(fin_status[0]), .finish_data(fin_data[0]),
    .info_en, .info_val, .map_write_seen, .map_write_hot,
    .read_taken, .commit_taken, .miss_wait, .miss_release, .miss_release_hot, .miss_waiters_hot,
    .wr_full, .wr_idx, .wr_hot, .wr_words,
    .hold_words, .hold_count, .hold_ptr,
    .wr_alloc_en, .wr_free_en, .hold_free_en, .wr_alloc_count,
    .alloc_taken, .alloc_index, .alloc_granule,
    .su_wbuf_we_q, .su_wbuf_addr_q, .su_wbuf_data_q,
    .read_start, .oslot_take, .reserve_zero, .rd_start_words, .rd_start_count, .rd_start_chan,
    .su_bank_ren, .su_bank, .su_bank_addr, .bank_rdata,
    .job_valid, .job_ready, .job, .done_valid, .done_ready, .done_id,
    .wr_done_inc, .rd_arrive,
    .init_done, .free_granules(stat_free_granules)
  );

endmodule
