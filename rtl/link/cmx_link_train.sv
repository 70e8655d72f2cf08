// Receive training state machine: eye sweep, centring, alignment, deskew and the restart handshake.
module cmx_link_train
  import cmx_link_pkg::*;
(
  input  logic             clk,
  input  logic             rst,            // all reset, rx domain
  input  logic             clock_lost,     // synchronized
  input  logic             error_limit,
  input  logic             silent,         // a LINK frame or a resent DATA frame is overdue
  input  logic             peer_training,  // marker seen at a frame boundary
  input  logic             ack_error,      // the peer acknowledged a frame never sent

  // LANES
  output logic             link_rst,
  output logic [7:0]       delay_loadn,
  output logic [7:0]       delay_move,
  output logic             watch_start,
  output logic             watch,
  output logic             acquire,
  input  logic [7:0]       eye_good,
  input  logic [7:0][1:0]  eye_slip,
  input  logic [7:0]       acquired,
  input  logic [7:0]       marker,
  output logic [7:0][1:0]  deskew,

  // TRAINING SEQUENCES
  output logic             ts_resync,
  input  logic [2:0]       ts_phase,
  input  logic             ts_done,
  input  logic             ts_good,
  input  logic [15:0]      ts_epoch,
  input  ts_flags_t        ts_flags,
  input  logic             late_ones,      // the deskewed word of the cycle before is 0xFFFFFFFF

  // STATE
  output ts_flags_t        flags,          // sent in our TS
  output logic             link_go,
  output logic             up,
  output logic             frame_start,    // the word of the cycle before was the first frame word
  output logic             restart,
  output logic             restart_toggle,
  output logic [15:0]      peer_epoch,
  output logic [15:0]      retrain_count
);

  typedef enum logic [2:0] {
    S_RESET, S_SWEEP, S_CENTRE, S_ACQUIRE, S_DESKEW, S_VERIFY, S_LOCKED, S_UP
  } state_t;

  localparam int MIN_EYE = 16;

  state_t      state;
  logic [8:0]  count;
  logic [6:0]  tap;
  logic        started;
  logic        peer_started;
  logic        peer_ready;
  logic        epoch_valid;
  logic [1:0]  bad_run;
  logic [2:0]  good_run;
  logic        first_done;
  logic        ready;

  // EYE RUNS
  logic [7:0][6:0] run_start, best_start, target;
  logic [7:0][7:0] run_length, best_length;
  logic [7:0][1:0] run_slip;
  logic [7:0][6:0] next_start, candidate_start;
  logic [7:0][7:0] next_length, candidate_length;
  logic [7:0]      good_step, better;
  logic [7:0]      extend;         // the step continues the lane's run
  logic [7:0][7:0] run_longer;     // run_length + 1
  logic [7:0]      wide_after;     // the best run will be at least MIN_EYE after this step
  logic            tap_last;
  logic            score_capture, score_candidate, score_compare, score_apply, sweep_move;
  logic            moves_load, stepping, move_turn;
  logic [7:0]      moving;         // moves_left is not zero
  logic            retrain_due;    // a retrain trigger in UP, acted on a cycle later
  logic            retrain_hit;    // a retrain from UP, counted a cycle later
  logic [7:0][6:0] moves_left;
  logic            verify_armed;
  logic            verify_armed_next, first_done_next;
  logic            verify_open;    // verify_armed and not first_done
  logic            all_acquired;
  logic            fields_due, start_seen, epoch_seen;
  ts_flags_t       held_flags;
  logic [15:0]     held_epoch;
  logic [7:0][1:0] slip_step;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      next_start[l]  = extend[l] ? run_start[l] : tap;
      next_length[l] = extend[l] ? run_longer[l] : 8'd1;
    end
  end

  // DESKEW ARITHMETIC
  logic [2:0]              cycle;
  logic [7:0][2:0]         mark;
  logic [7:0]              marked;
  logic [2:0]              biased [8];        // offset from lane 0 plus 4, so 0 to 7
  logic [2:0]              biased_late [8], biased_last [8];
  logic [7:0]              above_any, above_all;  // bit k: some or every lane is at least k
  logic [2:0]              top;               // the latest lane's biased offset
  logic                    all_marked;
  logic                    spread_near;       // the latest lane is at most 3 cycles after the earliest
  logic                    spread_fits;
  logic [7:0][1:0]         spread_short;

  // The latest and earliest lanes follow from a thermometer code of each lane's offset, whose OR
  // over the lanes gives the latest and whose AND gives the earliest. The stages run on every
  // cycle, and DESKEW reads them at count 29, long after its marks have settled.
  logic [7:0] above_any_now, above_all_now;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      above_any_now[k] = 1'b0;
      above_all_now[k] = 1'b1;
      for (int l = 0; l < 8; l++) begin
        if (biased[l] >= 3'(k)) above_any_now[k] = 1'b1;
        else                    above_all_now[k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 8; l++) begin
        biased[l]      <= '0;
        biased_late[l] <= '0;
        biased_last[l] <= '0;
      end
      above_any   <= '0;
      above_all   <= '0;
      top         <= '0;
      spread_near <= 1'b0;
    end else begin
      for (int l = 0; l < 8; l++) biased[l] <= (mark[l] - mark[0]) ^ 3'b100;

      above_any <= above_any_now;
      above_all <= above_all_now;
      for (int l = 0; l < 8; l++) biased_late[l] <= biased[l];

      top <= '0;
      for (int k = 1; k < 8; k++) if (above_any[k]) top <= 3'(k);
      spread_near <= 1'b1;
      for (int k = 4; k < 8; k++) if (above_any[k] && !above_all[k - 3]) spread_near <= 1'b0;
      for (int l = 0; l < 8; l++) biased_last[l] <= biased_late[l];
    end
  end

  assign up          = state == S_UP;
  // The checker runs a cycle behind the words, so phase 7 there means that word is the first of a TS.
  // That word's ones test arrives a cycle later with it, and only the last AND waits for it.
  logic frame_due;

  always_ff @(posedge clk) begin
    if (rst) frame_due <= 1'b0;
    else     frame_due <= state == S_LOCKED && link_go && ts_phase == 3'd7 && !clock_lost;
  end

  assign frame_start = frame_due && !late_ones;

  // Ready and link_go lag the handshake by a cycle, which only delays the frames.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready   <= 1'b0;
      link_go <= 1'b0;
    end else begin
      ready   <= (state == S_LOCKED || state == S_UP) && !started && !peer_started;
      link_go <= (state == S_LOCKED || state == S_UP) && !started && !peer_started && peer_ready;
    end
  end
  assign flags = {ready, state != S_LOCKED && state != S_UP, peer_started, started};

  // STEP COUNT
  // The count restarts at every transition, and each count the state machine acts on is decoded a
  // cycle early. The restart is only registered, and the count reads as zero in the cycle after it
  // whatever the register holds, so neither the count nor its flags wait on the transition logic.
  state_t next_state;
  logic   count_clear;
  logic   restarted;
  logic   step_0, step_6, step_8, step_9, step_10;
  logic   step_29, step_30, step_49, step_256;
  logic   count_0, count_6, count_8, count_9, count_10;
  logic   count_29, count_30, count_49, count_256;
  logic   reset_end, centre_fail, centre_end, acquire_end, deskew_end, verify_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= S_RESET;
      restarted <= 1'b1;
      count     <= '0;
      step_0    <= 1'b0;
      step_6    <= 1'b0;
      step_8    <= 1'b0;
      step_9    <= 1'b0;
      step_10   <= 1'b0;
      step_29   <= 1'b0;
      step_30   <= 1'b0;
      step_49   <= 1'b0;
      step_256  <= 1'b0;
      reset_end   <= 1'b0;
      centre_fail <= 1'b0;
      centre_end  <= 1'b0;
      acquire_end <= 1'b0;
      deskew_end  <= 1'b0;
      verify_end  <= 1'b0;
    end else begin
      state     <= next_state;
      restarted <= count_clear;
      count     <= restarted ? 9'd1 : count + 9'd1;
      step_0    <= !restarted && count == 9'd511;
      step_6    <= !restarted && count == 9'd5;
      step_8    <= !restarted && count == 9'd7;
      step_9    <= !restarted && count == 9'd8;
      step_10   <= !restarted && count == 9'd9;
      step_29   <= !restarted && count == 9'd28;
      step_30   <= !restarted && count == 9'd29;
      step_49   <= !restarted && count == 9'd48;
      step_256  <= !restarted && count == 9'd255;

      // The exits on a count are decoded with their state a cycle early. Each is also gated by every
      // other way out of its state in that cycle, so that it is set only if state and count hold.
      reset_end   <= state == S_RESET && !restarted && count == 9'd62 && !clock_lost;
      centre_fail <= state == S_SWEEP && score_apply && tap_last && !(&wide_after) && !clock_lost;
      centre_end  <= state == S_CENTRE && !restarted && count == 9'd255 && !clock_lost;
      acquire_end <= state == S_ACQUIRE && !restarted && count == 9'd47 && !clock_lost &&
                     !(all_acquired && acquire);
      deskew_end  <= state == S_DESKEW && !restarted && count == 9'd29 && !clock_lost;
      verify_end  <= state == S_VERIFY && !restarted && count == 9'd119 && !clock_lost &&
                     !(ts_done && verify_open && (!ts_good || good_run == 3'd3));
    end
  end

  assign count_0   = restarted || step_0;
  assign count_6   = !restarted && step_6;
  assign count_8   = !restarted && step_8;
  assign count_9   = !restarted && step_9;
  assign count_10  = !restarted && step_10;
  assign count_29  = !restarted && step_29;
  assign count_30  = !restarted && step_30;
  assign count_49  = !restarted && step_49;
  assign count_256 = !restarted && step_256;

  // TRANSITIONS
  always_comb begin
    next_state  = state;
    count_clear = 1'b0;
    case (state)
      S_RESET: begin
        if (reset_end) begin
          next_state  = S_SWEEP;
          count_clear = 1'b1;
        end
      end

      S_SWEEP: begin
        if (score_apply) begin
          count_clear = 1'b1;
          if (tap_last) next_state = S_CENTRE;
        end
      end

      S_CENTRE: begin
        if (centre_fail) begin
          next_state  = S_RESET;
          count_clear = 1'b1;
        end else if (centre_end) begin
          next_state  = S_ACQUIRE;
          count_clear = 1'b1;
        end
      end

      S_ACQUIRE: begin
        if (all_acquired && acquire) begin
          next_state  = S_DESKEW;
          count_clear = 1'b1;
        end else if (acquire_end) begin
          next_state  = S_RESET;
          count_clear = 1'b1;
        end
      end

      S_DESKEW: begin
        if (deskew_end) begin
          if (spread_fits) next_state = S_VERIFY;
          else             next_state = S_RESET;
          count_clear = 1'b1;
        end
      end

      S_VERIFY: begin
        if (ts_done && verify_open) begin
          if (!ts_good) begin
            next_state  = S_RESET;
            count_clear = 1'b1;
          end else if (good_run == 3'd3) begin
            next_state = S_LOCKED;
          end
        end
        if (verify_end) begin
          next_state  = S_RESET;
          count_clear = 1'b1;
        end
      end

      // A frame start wins over four bad TS, but the count is still cleared.
      S_LOCKED: begin
        if (ts_done && !ts_good && bad_run == 2'd3) begin
          next_state  = S_RESET;
          count_clear = 1'b1;
        end
        if (frame_start) next_state = S_UP;
      end

      default: begin
        if (retrain_due) begin
          next_state  = S_RESET;
          count_clear = 1'b1;
        end
      end
    endcase

    if (clock_lost) begin
      next_state  = S_RESET;
      count_clear = 1'b1;
    end
  end

  // VERIFY FLAGS
  // Results of sequences that ended before the resync are still in the checker, so they are skipped.
  // A sequence that ends in the cycle of the resync clears first_done all the same.
  always_comb begin
    verify_armed_next = verify_armed;
    first_done_next   = first_done;
    if (state == S_VERIFY) begin
      if (count_6) begin
        verify_armed_next = 1'b0;
        first_done_next   = 1'b1;
      end
      if (count_10) verify_armed_next = 1'b1;
      if (ts_done && verify_armed) first_done_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      verify_armed <= 1'b0;
      first_done   <= 1'b0;
      verify_open  <= 1'b0;
    end else begin
      verify_armed <= verify_armed_next;
      first_done   <= first_done_next;
      verify_open  <= verify_armed_next && !first_done_next;
    end
  end

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (rst) begin
      tap            <= '0;
      link_rst       <= 1'b1;
      delay_loadn    <= '0;
      delay_move     <= '0;
      watch_start    <= 1'b0;
      watch          <= 1'b0;
      acquire        <= 1'b0;
      ts_resync      <= 1'b0;
      deskew         <= '0;
      run_start      <= '0;
      run_length     <= '0;
      run_slip       <= '0;
      best_start     <= '0;
      best_length    <= '0;
      candidate_start  <= '0;
      candidate_length <= '0;
      good_step      <= '0;
      extend         <= '0;
      run_longer     <= '0;
      wide_after     <= '0;
      tap_last       <= 1'b0;
      score_capture   <= 1'b0;
      score_candidate <= 1'b0;
      score_compare   <= 1'b0;
      score_apply     <= 1'b0;
      sweep_move      <= 1'b0;
      moves_load      <= 1'b0;
      stepping        <= 1'b0;
      move_turn       <= 1'b0;
      moving          <= '0;
      retrain_due     <= 1'b0;
      retrain_hit     <= 1'b0;
      moves_left      <= '0;
      all_acquired    <= 1'b0;
      fields_due      <= 1'b0;
      start_seen      <= 1'b0;
      epoch_seen      <= 1'b0;
      held_flags      <= '0;
      held_epoch      <= '0;
      slip_step      <= '0;
      better         <= '0;
      target         <= '0;
      mark           <= '0;
      marked         <= '0;
      all_marked     <= 1'b0;
      spread_fits    <= 1'b0;
      spread_short   <= '0;
      cycle          <= '0;
      bad_run        <= '0;
      good_run       <= '0;
      started        <= 1'b1;
      peer_started   <= 1'b0;
      peer_ready     <= 1'b0;
      epoch_valid    <= 1'b0;
      peer_epoch     <= '0;
      restart        <= 1'b0;
      restart_toggle <= 1'b0;
      retrain_count  <= '0;
    end else begin
      cycle       <= cycle + 3'd1;
      all_marked  <= &marked;
      tap_last    <= tap == 7'd127;

      // Scoring strobes for the sweep, registered so that no enable waits on the count decode. Every
      // step after the first starts with a move, in the cycle after the score is applied.
      sweep_move      <= state == S_SWEEP && score_apply && !tap_last && !clock_lost;
      score_capture   <= state == S_SWEEP && count_49;
      score_candidate <= score_capture;
      score_compare   <= score_candidate;
      score_apply     <= score_compare;
      retrain_due     <= state == S_UP && (error_limit || silent || peer_training || ack_error);
      retrain_hit     <= state == S_UP && (retrain_due || clock_lost);
      if (retrain_hit) retrain_count <= retrain_count + 16'd1;

      // Centring loads the moves at count 1 and then moves on the odd counts from 3 to 255, each lane
      // until its count is used up. A move turn is registered only when the state stays in CENTRE.
      moves_load <= state == S_CENTRE && count_0;
      stepping   <= state == S_CENTRE && !count_256 && (stepping || moves_load);
      move_turn  <= state == S_CENTRE && !count_256 && !clock_lost && (stepping || moves_load) && !count[0];
      for (int l = 0; l < 8; l++) begin
        if (moves_load) begin
          moves_left[l] <= target[l];
          moving[l]     <= target[l] != 7'd0;
        end else if (move_turn && moving[l]) begin
          moves_left[l] <= moves_left[l] - 7'd1;
          moving[l]     <= moves_left[l] != 7'd1;
        end
      end
      all_acquired    <= &acquired;
      delay_loadn <= '1;
      delay_move  <= {8{sweep_move}} | ({8{move_turn}} & moving);
      watch_start <= 1'b0;
      ts_resync   <= 1'b0;
      restart     <= 1'b0;
      link_rst    <= 1'b0;

      case (state)
        S_RESET: begin
          link_rst    <= 1'b1;
          delay_loadn <= '0;
          acquire     <= 1'b0;
          watch       <= 1'b0;
          peer_ready  <= 1'b0;
          tap         <= '0;
          run_length  <= '0;
          best_length <= '0;
        end

        // One DELAYF step every 54 cycles: move, settle 8, watch 40, then score over four cycles.
        S_SWEEP: begin
          if (count_8) watch_start <= 1'b1;
          if (count_9) watch <= 1'b1;
          if (count_49) watch <= 1'b0;
          // The run test and its length are ready a cycle before the candidate is formed.
          if (score_capture) begin
            good_step <= eye_good;
            slip_step <= eye_slip;
            for (int l = 0; l < 8; l++) begin
              extend[l]     <= run_length[l] != 8'd0 && eye_slip[l] == run_slip[l];
              run_longer[l] <= run_length[l] + 8'd1;
            end
          end
          if (score_candidate) begin
            for (int l = 0; l < 8; l++) begin
              candidate_start[l]  <= next_start[l];
              candidate_length[l] <= good_step[l] ? next_length[l] : 8'd0;
              run_start[l]        <= next_start[l];
              run_length[l]       <= good_step[l] ? next_length[l] : 8'd0;
              run_slip[l]         <= slip_step[l];
            end
          end
          // The kept run is the longer of the two, so its width is known before it is applied.
          if (score_compare) begin
            for (int l = 0; l < 8; l++) begin
              better[l]     <= candidate_length[l] > best_length[l];
              wide_after[l] <= candidate_length[l] >= 8'(MIN_EYE) || best_length[l] >= 8'(MIN_EYE);
            end
          end
          if (score_apply) begin
            for (int l = 0; l < 8; l++) begin
              if (better[l]) begin
                best_start[l]  <= candidate_start[l];
                best_length[l] <= candidate_length[l];
              end
            end
            tap <= tap + 7'd1;
          end
        end

        // Load step 0, then pulse MOVE every other cycle until each lane reaches its target.
        S_CENTRE: begin
          if (count_0) begin
            delay_loadn <= '0;
            for (int l = 0; l < 8; l++) target[l] <= best_start[l] + 7'(best_length[l] >> 1);
          end
        end

        S_ACQUIRE: begin
          if (count_8) acquire <= 1'b1;
          if (all_acquired && acquire) marked <= '0;
        end

        S_DESKEW: begin
          for (int l = 0; l < 8; l++) begin
            if (marker[l]) begin
              mark[l]   <= cycle;
              marked[l] <= 1'b1;
            end
          end
          if (count_29) begin
            spread_fits <= all_marked && spread_near;
            for (int l = 0; l < 8; l++) spread_short[l] <= 2'(top - biased_last[l]);
          end
          if (count_30 && spread_fits) deskew <= spread_short;
        end

        S_VERIFY: begin
          if (count_6) begin
            ts_resync <= 1'b1;
            good_run  <= '0;
          end
          if (ts_done && verify_open && ts_good) begin
            if (good_run == 3'd3) bad_run  <= '0;
            else                  good_run <= good_run + 3'd1;
          end
        end

        S_LOCKED: begin
          // Fields are compared in one cycle and applied in the next.
          fields_due <= ts_done && ts_good;
          if (ts_done) begin
            held_flags <= ts_flags;
            held_epoch <= ts_epoch;
            start_seen <= ts_flags.started && !peer_started;
            epoch_seen <= ts_epoch != 16'd0 && (!epoch_valid || ts_epoch != peer_epoch);
          end
          if (fields_due) begin
            peer_started <= held_flags.started;
            peer_ready   <= held_flags.ready && !held_flags.request;
            if (held_flags.ack) started <= 1'b0;
            if (held_epoch != 16'd0) begin
              peer_epoch  <= held_epoch;
              epoch_valid <= 1'b1;
            end
            if (start_seen || epoch_seen) begin
              restart        <= 1'b1;
              restart_toggle <= ~restart_toggle;
            end
          end
          if (ts_done) begin
            if (ts_good)               bad_run <= '0;
            else if (bad_run != 2'd3)  bad_run <= bad_run + 2'd1;
          end
        end

        default: ;
      endcase

      if (clock_lost) link_rst <= 1'b1;
    end
  end

endmodule
