// Receive fabric of the host link: lanes, deskew, training and deframing in the rx domain.
module cmx_link_rx_core
  import cmx_pkg::*;
  import cmx_link_pkg::*;
(
  input  logic            clk,
  input  logic            rst,             // all reset, rx domain

  // GEARBOX
  input  logic [7:0][3:0] raw,
  output logic [7:0]      delay_loadn,
  output logic [7:0]      delay_move,
  output logic            gear_rst,

  // CORE
  output logic            stg_we,
  output logic [11:0]     stg_waddr,
  output logic [31:0]     stg_wdata,
  output logic            cmd_valid,
  input  logic            cmd_ready,
  output command_t        cmd,
  input  logic            slot_valid,
  output logic            slot_ready,
  input  logic [3:0]      slot,
  input  logic            rx_core_busy,
  input  logic            rx_core_reset,
  output logic            reg_req_valid,
  input  logic            reg_req_ready,
  output reg_request_t    reg_req,

  // MANAGEMENT
  input  logic            clock_lost,      // mgmt domain
  output logic            link_up,
  output logic [15:0]     link_errors,
  output logic [15:0]     retrain_count,
  output logic [15:0]     peer_epoch,

  // TO AND FROM TX
  output logic [10:0]     lnk_taken_count,
  output logic [7:0]      lnk_nak_count,
  output logic [7:0]      lnk_dup_count,
  output logic [7:0]      lnk_reg_count,
  output logic [7:0]      lnk_cmd_count,
  output logic            lnk_ack_valid,
  input  logic            lnk_ack_ready,
  output logic [11:0]     lnk_ack_data,
  output logic            lnk_restart,
  output logic [5:0]      lnk_state,
  input  logic            lnk_drained_toggle,  // tx domain
  input  logic            lnk_ack_error_toggle // tx domain
);

  // Spare core status: the link needs neither level, because the drain watches the tx side.
  logic unused;
  assign unused = rx_core_busy ^ rx_core_reset;

  // CROSSINGS IN
  logic clock_lost_sync, clock_lost_rx;
  logic drained_toggle_rx;

  cmx_sync_level sync_clock_lost (.clk(clk), .rst(rst), .d(clock_lost), .q(clock_lost_sync));

  // The synchronizer is placed near the far side of its crossing, so the level takes one more
  // register on its way to the training state machine. It is cleared by the synchronizer's own
  // reset a cycle later, while the state machine is still held.
  always_ff @(posedge clk) clock_lost_rx <= clock_lost_sync;

  // TRAINING RESET COPY
  // The all reset net also spans the transmit side. The training state machine takes a kept
  // copy of its own, set with the reset and released a cycle after it, so that its registers
  // are reset from a register placed among them.
  logic train_rst;

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) train_rst <= 1'b1;
    else     train_rst <= 1'b0;
  cmx_sync_level sync_drained (.clk(clk), .rst(rst), .d(lnk_drained_toggle), .q(drained_toggle_rx));

  // The transmitter flips this toggle for an acknowledgement of a frame it never sent.
  logic ack_error_rx, ack_error_seen, ack_error;

  cmx_sync_level sync_ack_error (.clk(clk), .rst(rst), .d(lnk_ack_error_toggle), .q(ack_error_rx));

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_error_seen <= 1'b0;
      ack_error      <= 1'b0;
    end else begin
      ack_error_seen <= ack_error_rx;
      ack_error      <= ack_error_rx != ack_error_seen;
    end
  end

  // LANES
  logic            link_rst;
  logic            watch_start, watch, acquire;
  logic [7:0]      eye_good, acquired, marker;
  logic [7:0][1:0] eye_slip;
  logic [7:0][3:0] nibble;
  logic [7:0]      nibble_ones, lane_ones;
  logic [7:0][1:0] deskew;

  assign gear_rst = rst;

  // RETRAIN RESET COPIES
  // The retrain reset reaches these a cycle after the training state machine asserts it, and the
  // all reset sets them at once. Each group of registers gets its own copy, so that no reset net
  // spans the whole fabric or passes through a gate. The keep stops synthesis from merging them.
  logic [11:0] reset_copy;         // lanes 0 to 7, deskew halves, TS checker, deframer
  logic [7:0]  lane_rst;
  logic [1:0]  deskew_rst;
  logic        ts_rst, frame_rst;

  for (genvar k = 0; k < 12; k++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) reset_copy[k] <= 1'b1;
      else     reset_copy[k] <= link_rst;
  end

  assign lane_rst   = reset_copy[7:0];
  assign deskew_rst = reset_copy[9:8];
  assign ts_rst     = reset_copy[10];
  assign frame_rst  = reset_copy[11];

  for (genvar l = 0; l < 8; l++) begin : g_lane
    cmx_link_lane lane (
      .clk(clk), .rst(lane_rst[l]), .raw(raw[l]),
      .watch_start(watch_start), .watch(watch), .eye_good(eye_good[l]), .eye_slip(eye_slip[l]),
      .acquire(acquire), .acquired(acquired[l]), .nibble(nibble[l]), .nibble_ones(nibble_ones[l]),
      .marker(marker[l])
    );
  end

  // DESKEW
  // The ones flag of each lane is registered with the word, and their AND is ready with word_late.
  logic [31:0] word, word_next, word_late;
  logic [7:0]  word_lane_ones;
  logic        late_ones;          // word_late is 0xFFFFFFFF

  always_ff @(posedge clk) begin
    if (deskew_rst[0]) begin
      late_ones <= 1'b0;
      word_late <= '0;
    end else begin
      late_ones <= &word_lane_ones;
      word_late <= word;
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_deskew
    logic [3:0] late_1, late_2, late_3;
    logic       ones_1, ones_2, ones_3;

    always_ff @(posedge clk) begin
      if (deskew_rst[l / 4]) begin
        late_1 <= '0;
        late_2 <= '0;
        late_3 <= '0;
        ones_1 <= 1'b0;
        ones_2 <= 1'b0;
        ones_3 <= 1'b0;
        word[4*l +: 4]    <= '0;
        word_lane_ones[l] <= 1'b0;
      end else begin
        late_1 <= nibble[l];
        late_2 <= late_1;
        late_3 <= late_2;
        ones_1 <= nibble_ones[l];
        ones_2 <= ones_1;
        ones_3 <= ones_2;
        word[4*l +: 4]    <= word_next[4*l +: 4];
        word_lane_ones[l] <= lane_ones[l];
      end
    end

    always_comb begin
      case (deskew[l])
        2'd0:    word_next[4*l +: 4] = nibble[l];
        2'd1:    word_next[4*l +: 4] = late_1;
        2'd2:    word_next[4*l +: 4] = late_2;
        default: word_next[4*l +: 4] = late_3;
      endcase
      case (deskew[l])
        2'd0:    lane_ones[l] = nibble_ones[l];
        2'd1:    lane_ones[l] = ones_1;
        2'd2:    lane_ones[l] = ones_2;
        default: lane_ones[l] = ones_3;
      endcase
    end
  end

  // TRAINING
  logic        ts_resync, ts_done, ts_good;
  logic [2:0]  ts_phase;
  logic [15:0] ts_epoch;
  ts_flags_t   ts_flags;
  ts_flags_t   flags;
  logic        up, link_go, frame_start, restart, restart_toggle;
  logic        error, error_event, error_limit, peer_training;
  logic        link_passed, link_failed, data_lost, data_passed, silent;

  cmx_link_ts_check ts_check (
    .clk(clk), .rst(ts_rst), .resync(ts_resync), .word(word),
    .phase(ts_phase), .done(ts_done), .good(ts_good),
    .epoch(ts_epoch), .flags(ts_flags)
  );

  cmx_link_train train (
    .clk(clk), .rst(train_rst), .clock_lost(clock_lost_rx), .error_limit(error_limit),
    .silent(silent), .peer_training(peer_training), .ack_error(ack_error),
    .link_rst(link_rst), .delay_loadn(delay_loadn), .delay_move(delay_move),
    .watch_start(watch_start), .watch(watch), .acquire(acquire),
    .eye_good(eye_good), .eye_slip(eye_slip), .acquired(acquired), .marker(marker),
    .deskew(deskew),
    .ts_resync(ts_resync), .ts_phase(ts_phase), .ts_done(ts_done), .ts_good(ts_good),
    .ts_epoch(ts_epoch), .ts_flags(ts_flags), .late_ones(late_ones),
    .flags(flags), .link_go(link_go), .up(up),
    .frame_start(frame_start), .restart(restart), .restart_toggle(restart_toggle),
    .peer_epoch(peer_epoch), .retrain_count(retrain_count)
  );

  assign lnk_restart = restart;

  // The management unit synchronizes link_up, so it leaves a register of this domain and no
  // decode of the training state reaches the crossing.
  always_ff @(posedge clk) begin
    if (rst) link_up <= 1'b0;
    else     link_up <= up;
  end
  // Registered before the crossing, and coded so that an rx domain without a clock reads as started
  // and requesting training: {locked, link_go, ready, not request, ack, not started}. The all reset
  // clears it asynchronously, so that a forwarded clock stopped through that reset leaves no stale state.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) lnk_state <= '0;
    else     lnk_state <= {!flags.request, link_go, flags.ready, !flags.request, flags.ack, !flags.started};
  end

  // FRAMES
  logic draining;

  always_ff @(posedge clk) begin
    if (rst) draining <= 1'b0;
    else     draining <= restart_toggle != drained_toggle_rx;
  end

  cmx_link_deframer deframer (
    .clk(clk), .rst(rst), .frame_rst(frame_rst),
    .valid(up || frame_start), .word(word_late),
    .restart(restart), .draining(draining),
    .stg_we(stg_we), .stg_waddr(stg_waddr), .stg_wdata(stg_wdata),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd(cmd),
    .slot_valid(slot_valid), .slot_ready(slot_ready), .slot(slot),
    .reg_req_valid(reg_req_valid), .reg_req_ready(reg_req_ready), .reg_req(reg_req),
    .taken_count(lnk_taken_count), .nak_count(lnk_nak_count), .dup_count(lnk_dup_count),
    .reg_count(lnk_reg_count), .cmd_count(lnk_cmd_count),
    .ack_valid(lnk_ack_valid), .ack_ready(lnk_ack_ready), .ack_data(lnk_ack_data),
    .error(error), .error_event(error_event), .peer_training(peer_training),
    .link_passed(link_passed), .link_failed(link_failed), .data_lost(data_lost), .data_passed(data_passed)
  );

  // ERROR COUNTS
  logic [3:0]  leaky;
  logic [9:0]  leak_timer;

  assign error_limit = leaky >= 4'(ERROR_LIMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      leaky       <= '0;
      leak_timer  <= '0;
      link_errors <= '0;
    end else begin
      leak_timer <= leak_timer + 10'd1;
      if (error || ack_error) link_errors <= link_errors + 16'd1;
      if (!up) begin
        leaky <= '0;
      end else if (error_event && !error_limit) begin
        leaky <= leaky + 4'd1;
      end else if (leak_timer == 10'(ERROR_LEAK - 1) && leaky != 4'd0) begin
        leaky <= leaky - 4'd1;
      end
    end
  end

  // FRAME WATCHDOGS
  // A lane stuck low on lanes 5 to 7 leaves the IDLE word intact, so it shows only in frames and
  // may stay below the leak. The peer sends a LINK frame at least every 4,609 cycles and resends
  // a lost DATA frame within its replay timer, so silence beyond SILENCE_LIMIT means a broken lane.
  logic [13:0] link_quiet, data_wait;
  logic        link_failed_once, data_waiting;

  always_ff @(posedge clk) begin
    if (rst || !up) begin
      link_quiet       <= '0;
      link_failed_once <= 1'b0;
      data_wait        <= '0;
      data_waiting     <= 1'b0;
      silent           <= 1'b0;
    end else begin
      link_quiet <= link_passed ? 14'd0 : link_quiet + 14'd1;
      if (link_passed)      link_failed_once <= 1'b0;
      else if (link_failed) link_failed_once <= 1'b1;

      if (data_passed) begin
        data_waiting <= 1'b0;
        data_wait    <= '0;
      end else if (data_lost || data_waiting) begin
        data_waiting <= 1'b1;
        data_wait    <= data_wait + 14'd1;
      end

      silent <= link_quiet == 14'(SILENCE_LIMIT) || data_wait == 14'(SILENCE_LIMIT) ||
                (link_failed && link_failed_once);
    end
  end

endmodule
