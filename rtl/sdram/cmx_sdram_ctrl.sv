// SDR SDRAM controller for one 32-bit channel with close-page, bank-interleaved scheduling.
module cmx_sdram_ctrl #(
  parameter bit FULL_PAGE   = 1'b1,    // full-page bursts ended by a terminate, else chained BL8
  parameter bit EXTRA_STAGE = 1'b0,    // one more register on command, address and write data
  parameter int T_RCD = 2,             // clocks at 133.33 MHz
  parameter int T_RP  = 2,
  parameter int T_RAS = 6,
  parameter int T_RC  = 8,
  parameter int T_WR  = 2,
  parameter int T_RRD = 2,
  parameter int T_RFC = 10,
  parameter int T_MRD = 2,
  parameter int REFRESH_INTERVAL = 960,
  parameter int POWER_UP = 26700,
  parameter int INIT_REFRESHES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clk_shifted,
  output logic        init_done,       // initialized and calibrated, requests taken

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [23:0] req_addr,
  input  logic [5:0]  req_len,
  input  logic [7:0]  req_id,

  output logic        wdata_req,       // pull of one write word, a clock before its column
  output logic [7:0]  wdata_id,
  output logic [4:0]  wdata_word,
  output logic        wdata_last,      // the pull is the request's last word
  input  logic [31:0] wdata,           // the word of the pull at the last edge

  output logic        rdata_valid,
  output logic [7:0]  rdata_id,
  output logic [4:0]  rdata_word,
  output logic        rdata_last,      // the request's last word
  output logic [31:0] rdata,

  output logic        cal_failed,      // no read setting passed, init_done stays low
  output logic        cal_fall,        // read data taken from the falling-edge sample
  output logic [6:0]  cal_tap,         // DQ delay step, 25 ps each
  output logic [8:0]  cal_eye,         // passing settings found, in delay steps

  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  localparam int CAS_LATENCY = 3;
  localparam int QUEUE_DEPTH = 4;

  // The command reaches its pad register two clocks after it is chosen, one more with the extra
  // stage. The input register samples a read word at the first rising edge after the part's
  // edge that presents it, or half a cycle later, and hands both samples on at the next edge.
  localparam int READ_DELAY = CAS_LATENCY + 4 + (EXTRA_STAGE ? 1 : 0);

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_MRS   = 4'b0000;
  localparam logic [3:0] CMD_REF   = 4'b0001;
  localparam logic [3:0] CMD_PRE   = 4'b0010;
  localparam logic [3:0] CMD_ACT   = 4'b0011;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_READ  = 4'b0101;
  localparam logic [3:0] CMD_BST   = 4'b0110;
  localparam logic [3:0] CMD_NOP   = 4'b0111;

  // burst write, CL3, sequential, full page or 8
  localparam logic [12:0] MODE_REGISTER = {6'b000000, 3'b011, 1'b0, FULL_PAGE ? 3'b111 : 3'b011};

  typedef struct packed {
    logic        write;
    logic [1:0]  bank;
    logic [12:0] row;
    logic [8:0]  col;
    logic [5:0]  len;
    logic [5:0]  hold;                 // clocks from the column command to a legal precharge, writes
    logic [7:0]  id;
  } request_t;

  // Fixed waits are kept as thermometer codes, bit i set while more than i clocks remain, so
  // that counting down is a shift and a load is a constant.
  localparam int WAIT_BITS = 16;
  typedef logic [WAIT_BITS-1:0] wait_t;

  function automatic wait_t clocks(input int count);
    return wait_t'((32'd1 << count) - 1);
  endfunction

  // REQUEST QUEUE
  // Entries stay in their slot from push to pop, so that the lookups kept for each slot never
  // depend on this cycle's pop. The head and the entry behind it are picked by one-hot pointers.
  request_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0] head_select, next_select, tail_select;
  logic [2:0] queue_count;
  logic       push, pop;
  request_t   incoming;
  request_t   head, next;
  logic [1:0] next_bank;
  logic [12:0] next_row;

  // Until the read capture is calibrated, the calibration owns the queue.
  logic        queue_room;
  logic        cal_req_valid, cal_req_write;
  logic [23:0] cal_req_addr, in_addr;
  logic [5:0]  cal_req_len, in_len;

  assign queue_room = (queue_count != 3'(QUEUE_DEPTH));
  assign req_ready  = init_done && queue_room;
  assign push       = init_done ? req_valid && queue_room : cal_req_valid && queue_room;
  assign in_addr    = init_done ? req_addr : cal_req_addr;
  assign in_len     = init_done ? req_len : cal_req_len;

  assign incoming.write = init_done ? req_write : cal_req_write;
  assign incoming.bank  = in_addr[10:9];
  assign incoming.row   = in_addr[23:11];
  assign incoming.col   = in_addr[8:0];
  assign incoming.len   = in_len;
  assign incoming.hold  = in_len + 6'(T_WR - 2);
  assign incoming.id    = init_done ? req_id : 8'd0;

  always_comb begin
    head = '0;
    next = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head = head | ({$bits(request_t){head_select[i]}} & queue[i]);
      next = next | ({$bits(request_t){next_select[i]}} & queue[i]);
    end
  end

  assign next_bank  = next.bank;
  assign next_row   = next.row;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      head_select <= 4'b0001;
      next_select <= 4'b0010;
      tail_select <= 4'b0001;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      if (pop) begin
        head_select <= next_select;
        next_select <= {next_select[QUEUE_DEPTH-2:0], next_select[QUEUE_DEPTH-1]};
      end
      if (push) tail_select <= {tail_select[QUEUE_DEPTH-2:0], tail_select[QUEUE_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && tail_select[i]) queue[i] <= incoming;
    end
  end

  // BANK STATE
  logic [3:0]  bank_open;
  logic [12:0] bank_row [4];
  logic [3:0]  pre_pending;            // used by a column command, to be closed
  wait_t       act_wait [4];           // tRC after activate, tRP after precharge
  wait_t       rcd_wait [4];
  wait_t       ras_wait [4];
  logic [5:0]  wr_wait  [4];           // tWR after the last write word, a binary count
  wait_t       rrd_wait;
  wait_t       rfc_wait;
  wait_t       turn_wait;              // write data may follow read data after a gap

  // The scheduler decides from registered flags. Each is a timer test or bank lookup worked out
  // a cycle ahead from the state of that cycle.
  logic [3:0]  pre_ok;
  logic [3:0]  act_ok;
  logic        rrd_ok, rfc_ok, turn_ok;

  // BURST STATE
  // The slot registers describe the word whose column the part is at in this cycle.
  logic        slot_valid;
  logic        slot_write;
  logic [7:0]  slot_id;
  logic [4:0]  slot_word;
  logic [4:0]  slot_left;
  logic [1:0]  slot_bank;
  logic [8:0]  slot_col;
  logic        slot_wraps;             // BL8 burst started off an 8-word boundary
  logic        slot_last;              // no word after this one
  logic        slot_continue;          // BL8 burst needs its next command now
  logic        slot_terminate;         // burst must be cut after this word

  // INITIALIZATION AND REFRESH
  typedef enum logic [2:0] {INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_END, RUN} init_state_t;
  init_state_t init_state;
  logic [14:0] init_count;
  logic        init_fire;              // init_count has reached zero
  logic        init_do_pre, init_do_ref, init_do_mode;
  logic [3:0]  init_refreshes;
  logic        part_ready;             // power-up sequence done, the scheduler runs
  logic [10:0] refresh_count;
  logic        refresh_pending;

  // COMMAND CHOICE
  // Burst continuations and terminates go out at the cycle they are due. Bank commands
  // (activate, precharge, refresh) are chosen a cycle ahead into a proposal, and go out ahead of
  // a column command except in the last cycle of a burst, where the next column keeps the bus
  // busy. Two bank commands are at least three clocks apart, so that every proposal is made
  // from state that the previous bank command has already changed.
  typedef enum logic [1:0] {KIND_ACT, KIND_PRE, KIND_PREALL, KIND_REF} kind_t;

  // per queue slot
  logic [QUEUE_DEPTH-1:0] slot_full;
  logic [QUEUE_DEPTH-1:0] slot_seen;   // entry was in its slot a cycle ago
  logic [QUEUE_DEPTH-1:0] slot_known;  // entry was in its slot two cycles ago
  logic [QUEUE_DEPTH-1:0] slot_hit;    // its row is open
  logic [QUEUE_DEPTH-1:0] slot_col_ready, slot_act_ready;
  logic [QUEUE_DEPTH-1:0] slot_same_bank;  // same bank as the entry ahead of it

  logic        prop_valid;
  kind_t       prop_kind;
  logic [1:0]  prop_bank;
  logic [12:0] prop_row;
  logic        low_last;               // a bank command went out at the last edge

  logic [3:0]  cmd;
  logic [1:0]  cmd_ba;
  logic [12:0] cmd_a;

  logic        head_ready, head_ready_q, column_free;
  logic        sel_cont, sel_head, sel_bst, sel_low;
  logic        issue_act, issue_pre, issue_preall, issue_ref, issue_read;
  logic [3:0]  act_onehot, pre_onehot, write_onehot;

  always_comb begin
    head_ready  = |(head_select & slot_known & slot_col_ready) && (!head.write || turn_ok) && !refresh_pending;
    column_free = !slot_valid || slot_last;

    sel_cont = part_ready && slot_continue;
    sel_low  = prop_valid && !slot_continue && !slot_last;
    sel_head = part_ready && !slot_continue && !sel_low && column_free && head_ready_q;
    sel_bst  = part_ready && !slot_continue && !sel_head && slot_terminate;

    issue_act    = sel_low && prop_kind == KIND_ACT;
    issue_pre    = sel_low && prop_kind == KIND_PRE;
    issue_preall = (sel_low && prop_kind == KIND_PREALL) || init_do_pre;
    issue_ref    = (sel_low && prop_kind == KIND_REF) || init_do_ref;
    issue_read   = (sel_cont && !slot_write) || (sel_head && !head.write);

    for (int b = 0; b < 4; b++) begin
      act_onehot[b]   = issue_act && prop_bank == 2'(b);
      pre_onehot[b]   = (issue_pre && prop_bank == 2'(b)) || issue_preall;
      write_onehot[b] = sel_head && head.write && head.bank == 2'(b);
    end

    // The selects are exclusive, so the command is an OR of the chosen terms.
    cmd    = CMD_NOP;
    cmd_ba = '0;
    cmd_a  = '0;
    if (init_do_pre) begin
      cmd       = CMD_PRE;
      cmd_a[10] = 1'b1;
    end
    if (init_do_ref) cmd = CMD_REF;
    if (init_do_mode) begin
      cmd   = CMD_MRS;
      cmd_a = MODE_REGISTER;
    end
    if (sel_low) begin
      case (prop_kind)
        KIND_ACT:    cmd = CMD_ACT;
        KIND_PRE:    cmd = CMD_PRE;
        KIND_PREALL: cmd = CMD_PRE;
        default:     cmd = CMD_REF;
      endcase
    end
    if (sel_bst)  cmd = CMD_BST;
    if (sel_cont) cmd = slot_write ? CMD_WRITE : CMD_READ;
    if (sel_head) cmd = head.write ? CMD_WRITE : CMD_READ;

    cmd_ba = ({2{sel_low}} & prop_bank) | ({2{sel_cont}} & slot_bank) | ({2{sel_head}} & head.bank);
    cmd_a  = cmd_a
           | ({13{sel_low && prop_kind == KIND_ACT}} & prop_row)
           | ({13{sel_low && prop_kind == KIND_PREALL}} & 13'h400)
           | ({13{sel_cont}} & {4'd0, slot_col + 9'd1})
           | ({13{sel_head}} & {4'd0, head.col});
  end

  assign pop = sel_head;

  // BANK COMMAND PROPOSAL
  logic [3:0]  pre_candidate, keep_open;
  logic        act_head, act_next, all_closed, all_pre_ok, all_act_ok;

  // Banks that the head or next entry hits, or may hit while its lookup is pending. Each bank
  // is an OR over the entries, written out so that synthesis does not build the chain of
  // indexed writes that a loop over the entries gives (eight LUT levels in the routed image).
  logic [QUEUE_DEPTH-1:0] protects;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      protects[i] = (head_select[i] || next_select[i]) && slot_full[i] && (!slot_known[i] || slot_hit[i]);
    for (int b = 0; b < 4; b++) begin
      keep_open[b] = 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++)
        keep_open[b] = keep_open[b] | (protects[i] && queue[i].bank == 2'(b));
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pre_candidate[b] = bank_open[b] && pre_pending[b] && pre_ok[b]
                      && !(slot_valid && slot_bank == 2'(b))
                      && !keep_open[b];
    end
    act_head   = |(head_select & slot_known & slot_act_ready);
    act_next   = |(next_select & slot_known & slot_act_ready & ~slot_same_bank);
    all_closed = (bank_open == 4'b0000);
    all_pre_ok = &(pre_ok | ~bank_open);
    all_act_ok = &act_ok;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prop_valid <= 1'b0;
      prop_kind  <= KIND_ACT;
      prop_bank  <= '0;
      prop_row   <= '0;
      low_last   <= 1'b0;
    end else begin
      // A proposal made in the cycle of a bank command or the one after is dropped, which keeps
      // bank commands three clocks apart. A precharge all or refresh is not proposed in a cycle
      // that starts a burst, so it can never cut one.
      low_last   <= sel_low;
      prop_valid <= 1'b0;
      prop_row   <= act_head ? head.row : next_row;
      if (refresh_pending) begin
        prop_kind  <= kind_t'(all_closed ? KIND_REF : KIND_PREALL);
        prop_valid <= part_ready && !sel_low && !low_last && !slot_valid && !pop
                   && (all_closed ? (all_act_ok && rfc_ok) : all_pre_ok);
      end else if (pre_candidate != 4'b0000) begin
        prop_kind  <= KIND_PRE;
        prop_valid <= part_ready && !sel_low && !low_last;
        prop_bank  <= pre_candidate[0] ? 2'd0 : pre_candidate[1] ? 2'd1 : pre_candidate[2] ? 2'd2 : 2'd3;
      end else begin
        prop_kind  <= KIND_ACT;
        prop_valid <= part_ready && !sel_low && !low_last && (act_head || act_next) && rrd_ok && rfc_ok;
        prop_bank  <= act_head ? head.bank : next_bank;
      end
    end
  end

  // BANK TIMERS
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_open   <= '0;
      pre_pending <= '0;
      rrd_wait    <= '0;
      rfc_wait    <= '0;
      turn_wait   <= '0;
      for (int b = 0; b < 4; b++) begin
        act_wait[b] <= '0;
        rcd_wait[b] <= '0;
        ras_wait[b] <= '0;
        wr_wait[b]  <= '0;
        bank_row[b] <= '0;
      end
    end else begin
      rrd_wait  <= issue_act ? clocks(T_RRD - 1) : rrd_wait >> 1;
      rfc_wait  <= issue_ref ? clocks(T_RFC - 1) : rfc_wait >> 1;

      // A read word in the slot is on the bus three clocks later, and the first
      // write word may follow it two clocks after that.
      turn_wait <= (issue_read || (slot_valid && !slot_write && slot_left != 0)) ? clocks(4) : turn_wait >> 1;

      for (int b = 0; b < 4; b++) begin
        act_wait[b] <= act_wait[b] >> 1;
        rcd_wait[b] <= rcd_wait[b] >> 1;
        ras_wait[b] <= ras_wait[b] >> 1;
        wr_wait[b]  <= write_onehot[b] ? head.hold : (wr_wait[b] == 0) ? 6'd0 : wr_wait[b] - 6'd1;

        if (act_onehot[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b]  <= prop_row;
          act_wait[b]  <= clocks(T_RC - 1);
          rcd_wait[b]  <= clocks(T_RCD - 1);
          ras_wait[b]  <= clocks(T_RAS - 1);
        end

        if (pre_onehot[b]) begin
          bank_open[b]   <= 1'b0;
          pre_pending[b] <= 1'b0;
          act_wait[b]    <= (act_wait[b] >> 1) | clocks(T_RP - 1);
        end

        if (sel_head && head.bank == 2'(b)) pre_pending[b] <= 1'b1;
      end
    end
  end

  // SCHEDULER FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      pre_ok     <= '0;
      act_ok     <= '0;
      rrd_ok     <= 1'b0;
      rfc_ok     <= 1'b0;
      turn_ok    <= 1'b0;
      slot_full  <= '0;
      slot_seen  <= '0;
      slot_known <= '0;
    end else begin
      // The bank flags are read only by proposals, which are never made in the cycle after a
      // bank command, and a precharge is never proposed for the bank of the burst in flight,
      // so these need not see this cycle's command. The bus turn flag is read by the head.
      for (int b = 0; b < 4; b++) begin
        pre_ok[b] <= !ras_wait[b][1] && wr_wait[b] <= 6'd1;
        act_ok[b] <= !act_wait[b][1];
      end
      rrd_ok  <= !rrd_wait[1];
      rfc_ok  <= !rfc_wait[1];
      turn_ok <= !(issue_read || (slot_valid && !slot_write && slot_left != 0)) && !turn_wait[1];

      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        slot_full[i]  <= (slot_full[i] || (push && tail_select[i])) && !(pop && head_select[i]);
        slot_seen[i]  <= slot_full[i] && !(pop && head_select[i]);
        slot_known[i] <= slot_seen[i] && !(pop && head_select[i]);
      end
    end
  end

  // Bank commands are three clocks apart, so a lookup one cycle old is stale only in the cycle
  // after a bank command, when no proposal can go out. A precharge is never proposed for a bank
  // that the head or next entry hits or may hit, and an entry is looked up only once it has
  // been in its slot for two cycles, so no stale hit can send a column command to a closed bank.
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      slot_hit[i]       <= bank_open[queue[i].bank] && bank_row[queue[i].bank] == queue[i].row;
      slot_col_ready[i] <= bank_open[queue[i].bank] && bank_row[queue[i].bank] == queue[i].row
                           && !rcd_wait[queue[i].bank][1];
      slot_act_ready[i] <= !bank_open[queue[i].bank] && !act_wait[queue[i].bank][1];
      slot_same_bank[i] <= queue[i].bank == queue[(i + QUEUE_DEPTH - 1) % QUEUE_DEPTH].bank;
    end
  end

  // The head's readiness is registered, so a column command waits one cycle more after the
  // head changes or its bank is activated. A burst of two words or more still hides this.
  always_ff @(posedge clk) begin
    if (rst) head_ready_q <= 1'b0;
    else     head_ready_q <= head_ready && !pop;
  end

  // BURST SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid     <= 1'b0;
      slot_write     <= 1'b0;
      slot_id        <= '0;
      slot_word      <= '0;
      slot_left      <= '0;
      slot_bank      <= '0;
      slot_col       <= '0;
      slot_wraps     <= 1'b0;
      slot_last      <= 1'b0;
      slot_continue  <= 1'b0;
      slot_terminate <= 1'b0;
    end else if (sel_head) begin
      slot_valid     <= 1'b1;
      slot_write     <= head.write;
      slot_id        <= head.id;
      slot_word      <= '0;
      slot_left      <= 5'(head.len - 6'd1);
      slot_bank      <= head.bank;
      slot_col       <= head.col;
      slot_wraps     <= (head.col[2:0] != 3'd0);
      slot_last      <= (head.len == 6'd1);
      slot_continue  <= !FULL_PAGE && (head.len != 6'd1) && (head.col[2:0] == 3'd7);
      slot_terminate <= (head.len == 6'd1);
    end else if (slot_valid && slot_left != 0) begin
      slot_word      <= slot_word + 5'd1;
      slot_left      <= slot_left - 5'd1;
      slot_col       <= slot_col + 9'd1;
      slot_wraps     <= slot_wraps && !slot_continue;
      slot_last      <= (slot_left == 5'd1);
      slot_continue  <= !FULL_PAGE && (slot_left != 5'd1) && (slot_col[2:0] == 3'd6);
      slot_terminate <= (slot_left == 5'd1)
                     && (FULL_PAGE || slot_col[2:0] != 3'd6 || (slot_wraps && !slot_continue));
    end else begin
      slot_valid     <= 1'b0;
      slot_last      <= 1'b0;
      slot_continue  <= 1'b0;
      slot_terminate <= 1'b0;
    end
  end

  // INITIALIZATION
  always_ff @(posedge clk) begin
    if (rst) begin
      init_state     <= INIT_WAIT;
      init_count     <= 15'(POWER_UP - 1);
      init_fire      <= 1'b0;
      init_do_pre    <= 1'b0;
      init_do_ref    <= 1'b0;
      init_do_mode   <= 1'b0;
      init_refreshes <= '0;
      part_ready     <= 1'b0;
    end else if (init_state != RUN) begin
      init_do_pre  <= 1'b0;
      init_do_ref  <= 1'b0;
      init_do_mode <= 1'b0;
      if (!init_fire) begin
        init_count <= init_count - 15'd1;
        if (init_count <= 15'd1) begin
          init_fire    <= 1'b1;
          init_do_pre  <= (init_state == INIT_PRECHARGE);
          init_do_ref  <= (init_state == INIT_REFRESH);
          init_do_mode <= (init_state == INIT_MODE);
        end
      end else begin
        init_fire <= 1'b0;
        case (init_state)
          INIT_WAIT: begin
            init_state  <= INIT_PRECHARGE;
            init_fire   <= 1'b1;
            init_do_pre <= 1'b1;
          end
          INIT_PRECHARGE: begin
            init_state <= INIT_REFRESH;
            init_count <= 15'(T_RP - 1);
          end
          INIT_REFRESH: begin
            init_count     <= 15'(T_RFC - 1);
            init_refreshes <= init_refreshes + 4'd1;
            if (init_refreshes == 4'(INIT_REFRESHES - 1)) init_state <= INIT_MODE;
          end
          INIT_MODE: begin
            init_state <= INIT_END;
            init_count <= 15'(T_MRD - 1);
          end
          default: begin
            init_state <= RUN;
            part_ready <= 1'b1;
          end
        endcase
      end
    end
  end

  // REFRESH TIMER
  // The interval is kept below the specification's 7.8 us by more than the longest burst,
  // because a refresh that falls due waits for the burst in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      refresh_count   <= '0;
      refresh_pending <= 1'b0;
    end else if (part_ready) begin
      if (refresh_count == 11'(REFRESH_INTERVAL - 1)) begin
        refresh_count   <= '0;
        refresh_pending <= 1'b1;
      end else begin
        refresh_count <= refresh_count + 11'd1;
        if (issue_ref) refresh_pending <= 1'b0;
      end
    end
  end

  // COMMAND PIPELINE
  // CKE stays high through a reset, so that a mem reset starts the part's power-up wait again
  // without a power-down entry, and DQM is high so that a write burst cut by the reset writes
  // nothing more.
  logic [3:0]  cmd_q [2];
  logic [1:0]  ba_q  [2];
  logic [12:0] a_q   [2];
  logic        cke_q [2];
  logic        dqm_q [2];
  logic        drive_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 2; i++) begin
        cmd_q[i] <= CMD_NOP;
        ba_q[i]  <= '0;
        a_q[i]   <= '0;
        cke_q[i] <= 1'b1;
        dqm_q[i] <= 1'b1;
      end
      drive_q <= 1'b0;
    end else begin
      cmd_q[0] <= cmd;
      ba_q[0]  <= cmd_ba;
      a_q[0]   <= cmd_a;
      cke_q[0] <= 1'b1;
      dqm_q[0] <= !part_ready;
      cmd_q[1] <= cmd_q[0];
      ba_q[1]  <= ba_q[0];
      a_q[1]   <= a_q[0];
      cke_q[1] <= cke_q[0];
      dqm_q[1] <= dqm_q[0];
      drive_q  <= slot_valid && slot_write;
    end
  end

  // EXTRA STAGE
  logic [3:0]  pad_cmd;
  logic [1:0]  pad_ba;
  logic [12:0] pad_a;
  logic        pad_cke, pad_dqm, pad_drive;
  logic [31:0] pad_data, write_data, cal_wdata;

  // The pulled word passes this register before the pad register, so that the buffer read and
  // the path to the pads each have a clock of their own.
  logic [31:0] wdata_q;

  always_ff @(posedge clk) wdata_q <= init_done ? wdata : cal_wdata;

  assign write_data = wdata_q;

  if (EXTRA_STAGE) begin : g_extra
    always_ff @(posedge clk) begin
      if (rst) begin
        pad_cmd   <= CMD_NOP;
        pad_ba    <= '0;
        pad_a     <= '0;
        pad_cke   <= 1'b1;
        pad_dqm   <= 1'b1;
        pad_drive <= 1'b0;
      end else begin
        pad_cmd   <= cmd_q[1];
        pad_ba    <= ba_q[1];
        pad_a     <= a_q[1];
        pad_cke   <= cke_q[1];
        pad_dqm   <= dqm_q[1];
        pad_drive <= drive_q;
      end
    end

    always_ff @(posedge clk) pad_data <= write_data;
  end else begin : g_direct
    assign pad_cmd   = cmd_q[1];
    assign pad_ba    = ba_q[1];
    assign pad_a     = a_q[1];
    assign pad_cke   = cke_q[1];
    assign pad_dqm   = dqm_q[1];
    assign pad_drive = drive_q;
    assign pad_data  = write_data;
  end

  // PADS
  logic [31:0] dq_rise, dq_fall;
  logic        delay_loadn, delay_move;

  cmx_sdram_io pads (
    .clk         (clk),
    .clk_shifted (clk_shifted),
    .cke         (pad_cke),
    .cmd         (pad_cmd),
    .ba          (pad_ba),
    .a           (pad_a),
    .dqm         ({4{pad_dqm}}),
    .dq_drive    (pad_drive),
    .dq_out      (pad_data),
    .delay_loadn (delay_loadn),
    .delay_move  (delay_move),
    .dq_rise     (dq_rise),
    .dq_fall     (dq_fall),
    .sd_clk      (sd_clk),
    .sd_cke      (sd_cke),
    .sd_cs_n     (sd_cs_n),
    .sd_ras_n    (sd_ras_n),
    .sd_cas_n    (sd_cas_n),
    .sd_we_n     (sd_we_n),
    .sd_ba       (sd_ba),
    .sd_a        (sd_a),
    .sd_dqm      (sd_dqm),
    .sd_dq       (sd_dq)
  );

  // WRITE DATA PULL
  // A write word is pulled a clock before its column is in the slot registers: word 0 in the
  // cycle that picks the head, each later word from the slot word ahead of it. Its data comes
  // back a clock after the pull and passes wdata_q, so that it meets the column at the pads.
  // The address follows column_free, a register test, and only the pull itself waits for the
  // head's selection. Pulls and read words of the calibration stay inside.
  logic       pull, pull_last;
  logic [7:0] pull_id;
  logic [4:0] pull_word;

  assign pull      = (sel_head && head.write) || (slot_valid && slot_write && !slot_last);
  assign pull_id   = column_free ? head.id : slot_id;
  assign pull_word = column_free ? 5'd0 : slot_word + 5'd1;
  assign pull_last = column_free ? (head.len == 6'd1) : (slot_left == 5'd1);

  assign wdata_req  = pull && init_done;
  assign wdata_id   = pull_id;
  assign wdata_word = pull_word;
  assign wdata_last = pull_last;

  // READ DATA
  logic [READ_DELAY-1:0] tag_valid;
  logic [7:0]            tag_id   [READ_DELAY];
  logic [4:0]            tag_word [READ_DELAY];
  logic [READ_DELAY-1:0] tag_last;
  logic                  read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid   <= '0;
      read_valid  <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin
      tag_valid   <= {tag_valid[READ_DELAY-2:0], slot_valid && !slot_write};
      read_valid  <= tag_valid[READ_DELAY-1];
      rdata_valid <= tag_valid[READ_DELAY-1] && init_done;
    end
  end

  always_ff @(posedge clk) begin
    tag_id[0]   <= slot_id;
    tag_word[0] <= slot_word;
    tag_last    <= {tag_last[READ_DELAY-2:0], slot_last};
    for (int i = 1; i < READ_DELAY; i++) begin
      tag_id[i]   <= tag_id[i - 1];
      tag_word[i] <= tag_word[i - 1];
    end
    rdata_id   <= tag_id[READ_DELAY-1];
    rdata_word <= tag_word[READ_DELAY-1];
    rdata_last <= tag_last[READ_DELAY-1];
    rdata      <= cal_fall ? dq_fall : dq_rise;
  end

  // CALIBRATION
  logic cal_done;

  cmx_sdram_cal calibration (
    .clk          (clk),
    .rst          (rst),
    .start        (part_ready),
    .done         (cal_done),
    .failed       (cal_failed),
    .req_valid    (cal_req_valid),
    .req_ready    (queue_room),
    .req_write    (cal_req_write),
    .req_addr     (cal_req_addr),
    .req_len      (cal_req_len),
    .wdata_word   (pull_word[1:0]),
    .wdata        (cal_wdata),
    .rdata_valid  (read_valid),
    .rdata_word   (rdata_word[1:0]),
    .rdata        (rdata),
    .delay_loadn  (delay_loadn),
    .delay_move   (delay_move),
    .capture_fall (cal_fall),
    .tap          (cal_tap),
    .eye          (cal_eye)
  );

  assign init_done = cal_done;

endmodule
