// Transmit fabric of the host link: training sequences, sources, credits, drain and the crossings from rx.
module cmx_link_tx_core
  import cmx_pkg::*;
  import cmx_link_pkg::*;
(
  input  logic            clk,
  input  logic            rst,              // all reset, tx domain
  output logic [7:0][3:0] lanes,

  // CORE
  input  logic            cpl_valid,
  output logic            cpl_ready,
  input  completion_t     cpl,
  output logic [9:0]      osl_raddr,
  input  logic [31:0]     osl_rdata,
  output logic            osl_free_valid,
  output logic [1:0]      osl_free_slot,
  input  logic [7:0]      tx_credit_write,
  input  logic [7:0]      tx_credit_cmd,
  input  logic            tx_core_busy,
  input  logic            tx_core_reset,

  // MANAGEMENT
  input  logic            reg_rsp_valid,
  output logic            reg_rsp_ready,
  input  reg_response_t   reg_rsp,
  input  logic [7:0]      reg_credit,
  input  logic            clock_lost,       // mgmt domain
  output logic [15:0]     local_epoch,

  // FROM RX
  input  logic            rx_clk,
  input  logic            rx_rst,
  input  logic [10:0]     lnk_taken_count,
  input  logic [7:0]      lnk_nak_count,
  input  logic [7:0]      lnk_dup_count,
  input  logic [7:0]      lnk_reg_count,
  input  logic [7:0]      lnk_cmd_count,
  input  logic            lnk_ack_valid,
  output logic            lnk_ack_ready,
  input  logic [11:0]     lnk_ack_data,
  input  logic            lnk_restart,
  input  logic [5:0]      lnk_state,
  input  logic [15:0]     lnk_retrain_count,
  input  logic [15:0]     lnk_peer_epoch,
  output logic            lnk_drained_toggle,
  output logic            lnk_ack_error_toggle
);

  // CROSSINGS FROM RX
  logic [10:0] taken_sync, taken_count;
  logic [7:0]  nak_sync, dup_sync, reg_sync, cmd_sync;
  logic [7:0]  nak_count, dup_count, reg_count, cmd_count;
  logic [7:0]  reg_released;     // reg_credit a cycle later
  logic [15:0] retrain_count, peer_epoch;
  logic [5:0]  state_sync, state_last, state;
  logic        restart_sync, restart, clock_lost_tx;
  logic        ack_valid, ack_ready;
  logic [11:0] ack_data;

  cmx_gray_sync #(.WIDTH(11)) sync_taken (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_count(lnk_taken_count),
    .dst_clk(clk), .dst_rst(rst), .dst_count(taken_sync));
  cmx_gray_sync #(.WIDTH(8)) sync_nak (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_count(lnk_nak_count),
    .dst_clk(clk), .dst_rst(rst), .dst_count(nak_sync));
  cmx_gray_sync #(.WIDTH(8)) sync_dup (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_count(lnk_dup_count),
    .dst_clk(clk), .dst_rst(rst), .dst_count(dup_sync));
  cmx_gray_sync #(.WIDTH(8)) sync_reg (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_count(lnk_reg_count),
    .dst_clk(clk), .dst_rst(rst), .dst_count(reg_sync));
  cmx_gray_sync #(.WIDTH(8)) sync_cmd (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_count(lnk_cmd_count),
    .dst_clk(clk), .dst_rst(rst), .dst_count(cmd_sync));
  cmx_gray_sync #(.WIDTH(16)) sync_retrain (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_count(lnk_retrain_count),
    .dst_clk(clk), .dst_rst(rst), .dst_count(retrain_count));

  cmx_async_fifo #(.WIDTH(12), .DEPTH_LOG2(2)) ack_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_hold(rst), .wr_valid(lnk_ack_valid),
    .wr_ready(lnk_ack_ready), .wr_data(lnk_ack_data), .wr_used(),
    .rd_clk(clk), .rd_rst(rst), .rd_valid(ack_valid), .rd_ready(ack_ready), .rd_data(ack_data), .rd_used());

  cmx_pulse_sync sync_restart (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(lnk_restart),
    .dst_clk(clk), .dst_rst(rst), .dst_pulse(restart_sync));

  cmx_sync_level #(.WIDTH(6)) sync_state (.clk(clk), .rst(rst), .d(lnk_state), .q(state_sync));
  cmx_sync_level #(.WIDTH(16)) sync_epoch (.clk(clk), .rst(rst), .d(lnk_peer_epoch), .q(peer_epoch));
  cmx_sync_level sync_clock_lost (.clk(clk), .rst(rst), .d(clock_lost), .q(clock_lost_tx));

  // The restart pulse is registered once more, because it fans out to the whole transmitter.
  (* keep *)
  always_ff @(posedge clk)
    if (rst) restart <= 1'b0;
    else     restart <= restart_sync;

  // The state bits change together, so a value is used only once two samples agree.
  // The register credits are decoded from Gray code in the mgmt unit's crossing, so they are
  // registered here before the grant subtract, which only makes them a cycle older.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_last  <= '0;
      state       <= '0;
      taken_count <= '0;
      nak_count   <= '0;
      dup_count   <= '0;
      reg_count   <= '0;
      cmd_count   <= '0;
      reg_released <= '0;
    end else begin
      state_last  <= state_sync;
      if (state_sync == state_last) state <= state_sync;
      taken_count <= taken_sync;
      nak_count   <= nak_sync;
      dup_count   <= dup_sync;
      reg_count   <= reg_sync;
      cmd_count   <= cmd_sync;
      reg_released <= reg_credit;
    end
  end

  logic      link_go, rx_locked;
  ts_flags_t flags;

  assign rx_locked = state[5];
  assign link_go  = state[4];
  assign flags    = {state[3], !state[2], state[1], !state[0]};

  // EPOCH
  logic [15:0] epoch_counter;
  logic        drawn;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_counter <= '0;
      drawn         <= 1'b0;
      local_epoch   <= '0;
    end else begin
      epoch_counter <= epoch_counter + 16'd1;
      if (!drawn && (rx_locked || epoch_counter == 16'hFFFF)) begin
        drawn       <= 1'b1;
        local_epoch <= epoch_counter == 16'd0 ? 16'd1 : epoch_counter;
      end
    end
  end

  // TRAINING SEQUENCES AND MODE
  logic        frames;
  logic [2:0]  ts_index;
  logic [2:0]  ready_sent;
  logic        frames_due;          // the TS being sent may be the last one
  logic        frames_begin;        // first cycle of frames
  ts_flags_t   ts_flags;
  logic [15:0] ts_epoch;
  logic [31:0] field_a, field_b, ts_word;
  logic        go;
  logic        been_up, restarted;
  logic        retrain_pending, epoch_pending;
  logic [15:0] retrain_info;
  logic        event_held;          // an EVENT completion kept through a drain
  logic [3:0]  held_code;
  logic [19:0] held_info;

  assign go = link_go && !clock_lost_tx;

  always_comb begin
    case (ts_index)
      3'd0, 3'd1: ts_word = TS_ONES;
      3'd2, 3'd3: ts_word = TS_ZEROS;
      3'd4:       ts_word = TS_EDGES_A;
      3'd5:       ts_word = TS_EDGES_B;
      3'd6:       ts_word = field_a;
      default:    ts_word = field_b;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames     <= 1'b0;
      ts_index   <= '0;
      ready_sent <= '0;
      frames_due <= 1'b0;
      frames_begin <= 1'b0;
      ts_flags   <= '0;
      ts_epoch   <= '0;
      field_a    <= '0;
      field_b    <= '0;
    end else begin
      frames_begin <= !frames && go && ts_index == 3'd7 && frames_due;
      if (frames) begin
        ts_index <= '0;
        if (!go) frames <= 1'b0;
      end else begin
        ts_index <= ts_index + 3'd1;
        // Started and ready go out only with a drawn epoch. The peer then sees the flag rise with
        // the epoch in one TS and handles the restart once, not again when the epoch follows.
        if (ts_index == 3'd0) begin
          ts_flags <= {flags.ready && drawn, flags.request, flags.ack, flags.started && drawn};
          ts_epoch <= drawn ? local_epoch : 16'd0;
        end
        if (ts_index == 3'd1) begin
          field_a <= field_word(ts_epoch);
          field_b <= field_word({crc8_fast({4'd0, ts_flags, ts_epoch}), 4'd0, ts_flags});
        end
        if (ts_index == 3'd6) frames_due <= ts_flags.ready && ready_sent >= 3'd3;
        if (ts_index == 3'd7) begin
          if (!ts_flags.ready)        ready_sent <= '0;
          else if (ready_sent != 3'd7) ready_sent <= ready_sent + 3'd1;
          if (go && frames_due) frames <= 1'b1;
        end
      end
    end
  end

  // RESTART AND DRAIN
  logic        drain;
  logic        restart_toggle;
  logic [4:0]  quiet;
  logic        idle_now;
  logic [7:0]  write_base, cmd_base, reg_base;
  logic [7:0]  grant_write, grant_cmd, grant_reg;

  // Every command pushed has released its credit only when the queue and the core are empty.
  assign idle_now = !tx_core_busy && !tx_core_reset && !cpl_valid && !reg_rsp_valid &&
                    reg_count == reg_released && cmd_count == tx_credit_cmd;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain              <= 1'b0;
      restart_toggle     <= 1'b0;
      quiet              <= '0;
      write_base         <= '0;
      cmd_base           <= '0;
      reg_base           <= '0;
      grant_write        <= '0;
      grant_cmd          <= '0;
      grant_reg          <= '0;
    end else begin
      if (restart) begin
        drain          <= 1'b1;
        restart_toggle <= ~restart_toggle;
        quiet          <= '0;
      end else if (drain) begin
        quiet <= idle_now ? quiet + 5'd1 : 5'd0;
        // The sources and their counts cross separately, so the queues must stay idle for 16 cycles.
        if (quiet == 5'd16) begin
          drain              <= 1'b0;
          write_base         <= tx_credit_write;
          cmd_base           <= tx_credit_cmd;
          reg_base           <= reg_released;
        end
      end
      grant_write <= drain ? 8'd0 : 8'(WRITE_SLOTS) + tx_credit_write - write_base;
      grant_cmd   <= drain ? 8'd0 : 8'(COMMAND_SLOTS) + tx_credit_cmd - cmd_base;
      grant_reg   <= drain ? 8'd0 : 8'(REG_SLOTS) + reg_released - reg_base;
    end
  end

  // Toggles to rx clear asynchronously, because the tx clock stops while the all reset holds its divider.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                     lnk_drained_toggle <= 1'b0;
    else if (!restart && drain && quiet == 5'd16) lnk_drained_toggle <= restart_toggle;
  end

  // ACKNOWLEDGEMENT STATE
  logic [10:0] taken_base, last_taken, sent_ack;
  logic [7:0]  nak_seen, dup_seen;
  logic [23:0] sent_grants, grants;
  logic [12:0] since_link;
  logic        nak_pending, dup_pending, changed, spaced, stale, owed;
  logic        link_due, link_start;
  // The bookkeeping of a LINK frame follows a cycle later from copies of what it carried.
  logic        link_started;
  logic [10:0] last_taken_sent;
  logic [23:0] grants_sent;
  logic [7:0]  nak_count_sent, dup_count_sent;
  logic [31:0] link_word0, link_word1;

  assign grants     = {grant_reg, grant_cmd, grant_write};
  assign link_word0 = {nak_pending ? 2'b01 : 2'b00, 19'd0, last_taken};
  assign link_word1 = {8'd0, grants};

  // Every term of link_due is a register, and a LINK frame clears it for a cycle while the terms catch up.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_taken  <= '1;
      nak_pending <= 1'b0;
      dup_pending <= 1'b0;
      changed     <= 1'b0;
      spaced      <= 1'b0;
      stale       <= 1'b0;
      owed        <= 1'b1;
      link_due    <= 1'b0;
    end else begin
      last_taken  <= taken_count - taken_base - 11'd1;
      nak_pending <= nak_count != nak_seen;
      dup_pending <= dup_count != dup_seen;
      changed     <= last_taken != sent_ack || grants != sent_grants;
      spaced      <= since_link >= 13'(LINK_SPACING);
      stale       <= since_link >= 13'(LINK_REFRESH - 1);
      // A LINK frame is owed from training until one is sent, so it leads every retrained link.
      if (!frames)         owed <= 1'b1;
      else if (link_started) owed <= 1'b0;
      link_due    <= !link_started && !restart &&
                     (owed || nak_pending || dup_pending || (changed && spaced) || stale);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_base  <= '0;
      sent_ack    <= '1;
      nak_seen    <= '0;
      dup_seen    <= '0;
      sent_grants <= '0;
      since_link  <= '0;
      link_started    <= 1'b0;
      last_taken_sent <= '1;
      grants_sent     <= '0;
      nak_count_sent  <= '0;
      dup_count_sent  <= '0;
    end else begin
      if (since_link != 13'h1FFF) since_link <= since_link + 13'd1;
      link_started    <= link_start;
      last_taken_sent <= last_taken;
      grants_sent     <= grants;
      nak_count_sent  <= nak_count;
      dup_count_sent  <= dup_count;
      if (link_started) begin
        sent_ack    <= last_taken_sent;
        sent_grants <= grants_sent;
        nak_seen    <= nak_count_sent;
        dup_seen    <= dup_count_sent;
        since_link  <= '0;
      end
      if (restart) begin
        taken_base <= taken_count;
        nak_seen   <= nak_count;
        dup_seen   <= dup_count;
      end
    end
  end

  // FRAME SOURCES
  typedef enum logic [1:0] {K_LOCAL, K_REGISTER, K_COMPLETION} kind_t;
  typedef enum logic [1:0] {L_EPOCH, L_HELD, L_RETRAIN} local_t;

  logic        next_valid, next_slotted;
  logic [8:0]  next_length;
  logic [31:0] next_word0, next_word1;
  kind_t       next_kind;
  local_t      next_local;
  logic        src_valid, src_slotted, src_start, src_commit, local_commit;
  logic [8:0]  src_length;
  logic [31:0] src_word0, src_word1;
  logic [1:0]  src_oslot;
  kind_t       src_kind, framing_kind;
  local_t      src_local, framing_local;
  logic        framing_read;
  logic [1:0]  framing_oslot;

  // The drain only gates the valid, so that it stays off the select path of the words.
  always_comb begin
    next_valid   = !drain && (epoch_pending || event_held || retrain_pending || reg_rsp_valid || cpl_valid);
    next_kind    = K_LOCAL;
    next_length  = 9'd2;
    next_word0   = '0;
    next_word1   = '0;
    next_slotted = 1'b0;
    next_local   = L_EPOCH;
    if (epoch_pending) begin
      next_word0 = {OP_EVENT, 8'd0, EV_EPOCH, 16'd0};
      next_word1 = {16'd0, peer_epoch};
    end else if (event_held) begin
      next_local = L_HELD;
      next_word0 = {OP_EVENT, 8'd0, held_code, 16'd0};
      next_word1 = {12'd0, held_info};
    end else if (retrain_pending) begin
      next_local = L_RETRAIN;
      next_word0 = {OP_EVENT, 8'd0, EV_RETRAIN, 16'd0};
      next_word1 = {16'd0, retrain_info};
    end else if (reg_rsp_valid) begin
      next_kind  = K_REGISTER;
      next_word0 = {OP_REG_RESP, reg_rsp.tag, reg_rsp.status, reg_rsp.addr};
      next_word1 = reg_rsp.data;
    end else begin
      next_kind  = K_COMPLETION;
      next_word1 = {12'd0, cpl.info};
      case (cpl.op)
        OP_READ_DATA: begin
          next_word0   = {OP_READ_DATA, cpl.tag, cpl.status, 16'd0};
          next_length  = 9'd257;
          next_slotted = 1'b1;
        end
        OP_EVENT: next_word0 = {OP_EVENT, 8'd0, cpl.status, 16'd0};
        default:  next_word0 = {OP_COMPLETE, cpl.tag, cpl.status, cpl.cmd_op, 12'd0};
      endcase
    end
  end

  // The source is chosen a cycle ahead. A start, a commit or a restart hides it for a cycle, because
  // the pending flags and queue heads that it was chosen from move then. It is also hidden until the
  // cycle after the first frame cycle, so that a RETRAIN event is chosen ahead of any completion.
  always_ff @(posedge clk) begin
    if (rst) begin
      src_valid   <= 1'b0;
      src_kind    <= K_LOCAL;
      src_local   <= L_EPOCH;
      src_length  <= '0;
      src_word0   <= '0;
      src_word1   <= '0;
      src_slotted <= 1'b0;
      src_oslot   <= '0;
    end else begin
      src_valid   <= next_valid && frames && !frames_begin && !src_start && !src_commit && !local_commit &&
                     !restart;
      src_kind    <= next_kind;
      src_local   <= next_local;
      src_length  <= next_length;
      src_word0   <= next_word0;
      src_word1   <= next_word1;
      src_slotted <= next_slotted;
      src_oslot   <= cpl.oslot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      framing_kind    <= K_LOCAL;
      framing_local   <= L_EPOCH;
      local_commit    <= 1'b0;
      framing_read    <= 1'b0;
      framing_oslot   <= '0;
      been_up         <= 1'b0;
      restarted       <= 1'b0;
      retrain_pending <= 1'b0;
      epoch_pending   <= 1'b0;
      retrain_info    <= '0;
      event_held      <= 1'b0;
      held_code       <= '0;
      held_info       <= '0;
    end else begin
      if (src_start) begin
        framing_kind  <= src_kind;
        framing_local <= src_local;
        framing_read  <= src_slotted;
        framing_oslot <= src_oslot;
      end
      // A local event leaves its flag a cycle after the commit, and src_valid is held low meanwhile.
      // A commit in the cycle of a restart went to a buffer that the restart empties, so it keeps the flag.
      local_commit <= src_commit && framing_kind == K_LOCAL && !restart;
      if (local_commit) begin
        case (framing_local)
          L_EPOCH: epoch_pending   <= 1'b0;
          L_HELD:  event_held      <= 1'b0;
          default: retrain_pending <= 1'b0;
        endcase
      end

      // A storage reset must still reach a restarted host, so its event outlives the drain.
      // A second event in the same drain replaces the first, because both say the same.
      if (drain && cpl_valid && cpl.op == OP_EVENT) begin
        event_held <= 1'b1;
        held_code  <= cpl.status;
        held_info  <= cpl.info;
      end
      if (frames_begin) begin
        been_up   <= 1'b1;
        restarted <= 1'b0;
        if (been_up && !restarted) begin
          retrain_pending <= 1'b1;
          retrain_info    <= retrain_count;
        end
      end
      if (restart) begin
        restarted       <= 1'b1;
        epoch_pending   <= 1'b1;
        retrain_pending <= 1'b0;
      end
    end
  end

  assign cpl_ready      = drain ? cpl_valid : src_commit && framing_kind == K_COMPLETION;
  assign reg_rsp_ready  = drain ? reg_rsp_valid : src_commit && framing_kind == K_REGISTER;
  assign osl_free_valid = drain ? cpl_valid && cpl.op == OP_READ_DATA
                                : src_commit && framing_kind == K_COMPLETION && framing_read;
  assign osl_free_slot  = drain ? cpl.oslot : framing_oslot;

  // FRAMER AND REPLAY
  logic [31:0] frame_word;
  logic        ack_error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)            lnk_ack_error_toggle <= 1'b0;
    else if (ack_error) lnk_ack_error_toggle <= ~lnk_ack_error_toggle;
  end

  // REPLAY CLEAR COPIES
  // The replay scheduler is cleared from its own copies of the restart pulse and the frame mode, so
  // that its clear starts from registers placed beside it. The keep stops synthesis from merging
  // the two restart registers.
  logic restart_replay, frames_replay;

  (* keep *)
  always_ff @(posedge clk)
    if (rst) restart_replay <= 1'b0;
    else     restart_replay <= restart_sync;

  (* keep *)
  always_ff @(posedge clk)
    if (rst)                                                  frames_replay <= 1'b0;
    else if (frames && !go)                                   frames_replay <= 1'b0;
    else if (!frames && ts_index == 3'd7 && go && frames_due) frames_replay <= 1'b1;

  cmx_link_replay replay (
    .clk(clk), .rst(rst), .link_rst(!frames_replay), .clear(restart_replay),
    .src_valid(src_valid), .src_length(src_length), .src_word0(src_word0), .src_word1(src_word1),
    .src_slotted(src_slotted), .src_oslot(src_oslot), .src_start(src_start), .src_commit(src_commit),
    .osl_raddr(osl_raddr), .osl_rdata(osl_rdata),
    .link_due(link_due), .link_word0(link_word0), .link_word1(link_word1), .link_start(link_start),
    .ack_valid(ack_valid), .ack_data(ack_data), .ack_ready(ack_ready), .ack_error(ack_error),
    .out_word(frame_word)
  );

  // GEARBOX WORDS
  always_ff @(posedge clk) begin
    if (rst) begin
      lanes <= '0;
    end else begin
      for (int l = 0; l < 8; l++) lanes[l] <= frames ? frame_word[4*l +: 4] : ts_word[4*l +: 4];
    end
  end

endmodule
