// Testbench wrapper of the core that also brings out the allocator events.
module tb_core_top
  import cmx_pkg::*;
#(
  parameter int MAP_SECTORS   = 4096,
  parameter int STACK_RECORDS = 128,
  parameter int CACHE_SETS    = 768
) (
  input  logic        clk, rst, rst_all,
  input  logic        queue_hold,
  output logic        queue_hold_seen,
  input  logic        clk_rx, rst_rx_all,
  input  logic        clk_tx, rst_tx_all,
  input  logic        clk_mem, rst_mem, rst_mem_all,

  input  logic        stg_we,
  input  logic [11:0] stg_waddr,
  input  logic [31:0] stg_wdata,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [3:0]  cmd_op,
  input  logic [7:0]  cmd_tag,
  input  logic [17:0] cmd_sector,
  input  logic [3:0]  cmd_slot,
  input  logic        cmd_zero,
  output logic        slot_valid,
  input  logic        slot_ready,
  output logic [3:0]  slot,
  output logic        rx_core_busy,
  output logic        rx_core_reset,

  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [3:0]  cpl_op,
  output logic [3:0]  cpl_cmd_op,
  output logic [7:0]  cpl_tag,
  output logic [3:0]  cpl_status,
  output logic [19:0] cpl_info,
  output logic [1:0]  cpl_oslot,
  input  logic [9:0]  osl_raddr,
  output logic [31:0] osl_rdata,
  input  logic        osl_free_valid,
  input  logic [1:0]  osl_free_slot,
  output logic [7:0]  tx_credit_write,
  output logic [7:0]  tx_credit_cmd,
  output logic        tx_core_busy,
  output logic        tx_core_reset,

  input  logic        sda_init_done,
  output logic        sda_req_valid,
  input  logic        sda_req_ready,
  output logic        sda_req_write,
  output logic [23:0] sda_req_addr,
  output logic [5:0]  sda_req_len,
  output logic [7:0]  sda_req_id,
  input  logic        sda_wdata_req,
  input  logic [7:0]  sda_wdata_id,
  input  logic [4:0]  sda_wdata_word,
  input  logic        sda_wdata_last,
  output logic [31:0] sda_wdata,
  input  logic        sda_rdata_valid,
  input  logic [7:0]  sda_rdata_id,
  input  logic [4:0]  sda_rdata_word,
  input  logic        sda_rdata_last,
  input  logic [31:0] sda_rdata,

  input  logic        sdb_init_done,
  output logic        sdb_req_valid,
  input  logic        sdb_req_ready,
  output logic        sdb_req_write,
  output logic [23:0] sdb_req_addr,
  output logic [5:0]  sdb_req_len,
  output logic [7:0]  sdb_req_id,
  input  logic        sdb_wdata_req,
  input  logic [7:0]  sdb_wdata_id,
  input  logic [4:0]  sdb_wdata_word,
  input  logic        sdb_wdata_last,
  output logic [31:0] sdb_wdata,
  input  logic        sdb_rdata_valid,
  input  logic [7:0]  sdb_rdata_id,
  input  logic [4:0]  sdb_rdata_word,
  input  logic        sdb_rdata_last,
  input  logic [31:0] sdb_rdata,

  output logic        stat_write, stat_read, stat_trim, stat_crc_error, stat_no_space, stat_map_ready,
  output logic [19:0] stat_free_granules,

  output logic        mon_alloc,
  output logic [19:0] mon_alloc_granule,
  output logic        mon_free,
  output logic [19:0] mon_free_granule,
  output logic        mon_stack_full,
  output logic        mon_spill_from_free,
  output logic [3:0]  mon_finish,          // storage unit, map write, decoder 0, decoder 1
  output logic [3:0]  mon_finish_error,
  output logic        mon_queue,
  output logic [2:0]  mon_intake,          // command register, chain register, entering the table
  output logic [1:0]  mon_room_wait,
  output logic [2:0]  mon_room_wait_kind,
  output logic [4:0]  mon_inflight_a,
  output logic [4:0]  mon_inflight_b,
  output logic        mon_miss_issue,      // map read of a missed lookup issued
  output logic        mon_miss_join,       // lookup joined the fill of its sector
  output logic        mon_miss_release,    // fill written into the cache and released
  output logic [2:0]  mon_misses_out,
  output logic [2:0]  mon_misses_landed,
  output logic        mon_fill_twice,      // two fills of one sector in the list
  input  logic        mon_read_restart,    // the READs ready now start their counts again
  output logic [5:0]  mon_read_passed,     // most READ picks taken while one READ was ready
  output logic [19:0] mon_read_ready,      // longest time one READ has been ready, in core cycles
  output logic        mon_read_taken,      // READ or commit taken by its pick, not resumed
  output logic        mon_commit_taken,
  output logic        mon_read_priority,   // READ taken by its priority mark
  output logic [4:0]  mon_read_entry,      // entry taken
  output logic [4:0]  mon_enter_entry,     // entry of the command entering the table
  output logic [7:0]  mon_enter_tag,
  output logic [31:0] mon_release_waiters, // waiters of the fill being released
  output logic [6:0]  mon_commit_passed,   // most commit picks taken while one commit was ready
  output logic [8:0]  mon_commit_reads     // most READ picks taken while one commit was ready
);

  command_t    cmd;
  completion_t cpl;

  assign cmd = '{op: cmd_op, tag: cmd_tag, sector: cmd_sector, slot: cmd_slot, zero: cmd_zero};
  assign {cpl_op, cpl_cmd_op, cpl_tag, cpl_status, cpl_info, cpl_oslot} = cpl;

  cmx_core #(.MAP_SECTORS(MAP_SECTORS), .STACK_RECORDS(STACK_RECORDS), .CACHE_SETS(CACHE_SETS)) dut (
    .clk, .rst, .rst_all, .rst_unit({5{rst}}), .rst_all_sched(rst_all),
    .queue_hold, .queue_hold_seen, .clk_rx, .rst_rx_all, .clk_tx, .rst_tx_all, .clk_mem, .rst_mem, .rst_mem_all,
    .stg_we, .stg_waddr, .stg_wdata, .cmd_valid, .cmd_ready, .cmd, .slot_valid, .slot_ready, .slot,
    .rx_core_busy, .rx_core_reset,
    .cpl_valid, .cpl_ready, .cpl, .osl_raddr, .osl_rdata, .osl_free_valid, .osl_free_slot,
    .tx_credit_write, .tx_credit_cmd, .tx_core_busy, .tx_core_reset,
    .sda_init_done, .sda_req_valid, .sda_req_ready, .sda_req_write, .sda_req_addr, .sda_req_len, .sda_req_id,
    .sda_wdata_req, .sda_wdata_id, .sda_wdata_word, .sda_wdata_last, .sda_wdata, .sda_rdata_valid, .sda_rdata_id, .sda_rdata_word, .sda_rdata_last, .sda_rdata,
    .sdb_init_done, .sdb_req_valid, .sdb_req_ready, .sdb_req_write, .sdb_req_addr, .sdb_req_len, .sdb_req_id,
    .sdb_wdata_req, .sdb_wdata_id, .sdb_wdata_word, .sdb_wdata_last, .sdb_wdata, .sdb_rdata_valid, .sdb_rdata_id, .sdb_rdata_word, .sdb_rdata_last, .sdb_rdata,
    .stat_write, .stat_read, .stat_trim, .stat_crc_error, .stat_no_space, .stat_map_ready, .stat_free_granules
  );

  assign mon_alloc         = dut.sched.store.alloc_taken;
  assign mon_alloc_granule = dut.sched.store.alloc_granule;
  assign mon_free          = dut.sched.store.free_pushed;
  assign mon_free_granule  = dut.sched.store.free_granule;
  assign mon_spill_from_free = dut.sched.store.spill_from_free;

  // FINISH SOURCES AND INTAKE
  assign mon_finish = dut.sched.fin_en;
  for (genvar f = 0; f < 4; f++) begin : finish_error
    assign mon_finish_error[f] = dut.sched.fin_status[f] != 4'd0;
  end
  assign mon_queue  = dut.core_cmd_valid;
  assign mon_intake = {dut.sched.new_en, dut.sched.i2_valid, dut.sched.cmd_valid};

  // REQUEST ROOM
  // In a job state the storage unit drives its job and channel whether or not the
  // channel has room, so a job held back with the job register empty is waiting
  // for room on that channel.
  logic job_waiting;

  assign job_waiting    = dut.sched.store.job_next != '0 && !dut.sched.store.job_held && !dut.sched.store.job_want;
  assign mon_room_wait  = {job_waiting && dut.sched.store.job_channel, job_waiting && !dut.sched.store.job_channel};
  assign mon_room_wait_kind = dut.sched.store.job_next[7:5];
  assign mon_inflight_a = dut.sched.store.inflight[0];
  assign mon_inflight_b = dut.sched.store.inflight[1];

  // SLOT FILL AFTER THE ALL RESET
  // The scheduler counts the slots of its first fill, and the free slot list must have
  // taken each of them exactly once. A scheduler that leaves the all reset more than
  // two cycles after the list breaks this (slot 0 taken twice).
  always @(posedge clk) begin
    if (!rst_all && dut.sched.initial_fill != 0 && dut.free_slots.wr_bin != 5'(WRITE_SLOTS - dut.sched.initial_fill))
      $error("tb_core_top: free slot list holds %0d initial slots, scheduler counts %0d",
             dut.free_slots.wr_bin, WRITE_SLOTS - dut.sched.initial_fill);
  end

  // FILL LIST
  assign mon_miss_issue   = dut.sched.store.miss_wait && dut.sched.store.job_accept;
  assign mon_miss_join    = dut.sched.store.miss_wait && !dut.sched.store.job_accept;
  assign mon_miss_release = dut.sched.store.miss_release;

  always_comb begin
    mon_misses_out    = '0;
    mon_misses_landed = '0;
    mon_fill_twice    = 1'b0;
    for (int s = 0; s < 4; s++) begin
      mon_misses_out    = mon_misses_out + 3'(dut.sched.store.miss_valid[s]);
      mon_misses_landed = mon_misses_landed + 3'(dut.sched.store.miss_valid[s] && dut.sched.store.miss_landed[s]);
      for (int t = s + 1; t < 4; t++)
        if (dut.sched.store.miss_valid[s] && dut.sched.store.miss_valid[t] &&
            dut.sched.store.miss_sector[s] == dut.sched.store.miss_sector[t])
          mon_fill_twice = 1'b1;
    end
  end

  // READ PICK BOUND
  // Every READ counts the READ picks taken while it is ready and the cycles it has
  // been ready, from the moment it becomes ready until it is picked.
  logic [5:0]  read_passed [32];
  logic [19:0] read_ready_cycles [32];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (rst || mon_read_restart || !dut.sched.read_ready_vec[e]) begin
        read_passed[e]       <= '0;
        read_ready_cycles[e] <= '0;
      end else begin
        read_ready_cycles[e] <= read_ready_cycles[e] + 20'd1;
        if (dut.sched.read_taken && !dut.sched.op_priority && !dut.sched.op_hot[e] && read_passed[e] != '1)
          read_passed[e] <= read_passed[e] + 6'd1;
      end
    end
  end

  always_comb begin
    mon_read_passed = '0;
    mon_read_ready  = '0;
    for (int e = 0; e < 32; e++) begin
      if (read_passed[e] > mon_read_passed) mon_read_passed = read_passed[e];
      if (read_ready_cycles[e] > mon_read_ready) mon_read_ready = read_ready_cycles[e];
    end
  end

  assign mon_read_taken    = dut.sched.read_taken;
  assign mon_commit_taken  = dut.sched.commit_taken;
  assign mon_read_priority = dut.sched.read_taken && dut.sched.op_priority;
  assign mon_read_entry    = dut.sched.op_idx;
  assign mon_enter_entry   = dut.sched.new_idx;
  assign mon_enter_tag     = 8'(dut.sched.cmd.tag);
  assign mon_release_waiters = dut.sched.store.miss_waiters_hot;

  // COMMIT PICK BOUND
  // The same count for commits, with the READ picks taken while a commit is ready.
  logic [6:0] commit_passed [32];
  logic [8:0] commit_reads  [32];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (rst || !dut.sched.commit_kind[e]) begin
        commit_passed[e] <= '0;
        commit_reads[e]  <= '0;
      end else begin
        if (dut.sched.commit_taken && !dut.sched.op_priority && !dut.sched.op_hot[e] && commit_passed[e] != '1)
          commit_passed[e] <= commit_passed[e] + 7'd1;
        if (dut.sched.read_taken && commit_reads[e] != '1) commit_reads[e] <= commit_reads[e] + 9'd1;
      end
    end
  end

  always_comb begin
    mon_commit_passed = '0;
    mon_commit_reads  = '0;
    for (int e = 0; e < 32; e++) begin
      if (commit_passed[e] > mon_commit_passed) mon_commit_passed = commit_passed[e];
      if (commit_reads[e] > mon_commit_reads) mon_commit_reads = commit_reads[e];
    end
  end

  always_comb begin
    mon_stack_full = 1'b0;
    for (int s = 0; s < 8; s++) if (dut.sched.store.stk_count[s] == 7'd64) mon_stack_full = 1'b1;
  end

endmodule
