// Sector core with its crossings to the link receive, link transmit and memory domains.
module cmx_core
  import cmx_pkg::*;
#(
  parameter int MAP_SECTORS   = SECTORS,
  parameter int STACK_RECORDS = GRANULES_PER_STACK,
  parameter int CACHE_SETS    = 768
) (
  // CLOCKS AND RESETS
  input  logic        clk,              // core
  input  logic        rst,              // storage reset, includes the all reset
  input  logic        rst_all,
  input  logic [4:0]  rst_unit,         // rst copies: scheduler, compression 0 and 1, decompression 0 and 1
  input  logic        rst_all_sched,    // rst_all copy for the scheduler
  input  logic        queue_hold,       // command queue closed toward rx, ahead of a storage reset
  output logic        queue_hold_seen,  // the hold as seen in rx
  input  logic        clk_rx,
  input  logic        rst_rx_all,
  input  logic        clk_tx,
  input  logic        rst_tx_all,
  input  logic        clk_mem,
  input  logic        rst_mem,
  input  logic        rst_mem_all,

  // RX SIDE
  input  logic        stg_we,
  input  logic [11:0] stg_waddr,
  input  logic [31:0] stg_wdata,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  command_t    cmd,
  output logic        slot_valid,
  input  logic        slot_ready,
  output logic [3:0]  slot,
  output logic        rx_core_busy,
  output logic        rx_core_reset,

  // TX SIDE
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output completion_t cpl,
  input  logic [9:0]  osl_raddr,
  output logic [31:0] osl_rdata,
  input  logic        osl_free_valid,
  input  logic [1:0]  osl_free_slot,
  output logic [7:0]  tx_credit_write,
  output logic [7:0]  tx_credit_cmd,
  output logic        tx_core_busy,
  output logic        tx_core_reset,

  // CHANNEL A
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

  // CHANNEL B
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

  // COUNTERS
  output logic        stat_write,
  output logic        stat_read,
  output logic        stat_trim,
  output logic        stat_crc_error,
  output logic        stat_no_space,
  output logic        stat_map_ready,
  output logic [19:0] stat_free_granules
);

  // Unused counts and ready flags of the queues are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // STAGING SLOTS
  logic        stg_ren;
  logic [11:0] stg_raddr;
  logic [31:0] stg_rdata;

  cmx_dpram #(.WIDTH(32), .DEPTH_LOG2(12)) staging (
    .wr_clk(clk_rx), .wr_en(stg_we), .wr_addr(stg_waddr), .wr_data(stg_wdata),
    .rd_clk(clk), .rd_en(stg_ren), .rd_addr(stg_raddr), .rd_data(stg_rdata)
  );

  // COMMAND QUEUE
  logic     core_cmd_valid, core_cmd_ready;
  command_t core_cmd;

  logic       queue_valid, rx_live;
  logic [5:0] queue_used;
  logic       queue_ready, queue_hold_rx;

  // The reset logic closes the queue's write side before it asserts a storage reset and
  // waits for this rx register to be seen back in the core, so rx takes no command in
  // any cycle of that reset. The FIFO's own hold would let two rx edges pass.
  cmx_sync_level #(.RESET_VALUE(1'b1), .ASYNC_RESET(1'b1)) queue_hold_to_rx (
    .clk(clk_rx), .rst(rst_rx_all), .d(queue_hold), .q(queue_hold_rx)
  );

  cmx_sync_level #(.RESET_VALUE(1'b1)) queue_hold_to_core (
    .clk(clk), .rst(rst_all), .d(queue_hold_rx), .q(queue_hold_seen)
  );

  assign cmd_ready = queue_ready && !queue_hold_rx;

  cmx_async_fifo #(.WIDTH($bits(command_t)), .DEPTH_LOG2(5)) command_queue (
    .wr_clk(clk_rx), .wr_rst(rst_rx_all), .wr_hold(rst),
    .wr_valid(cmd_valid && !queue_hold_rx), .wr_ready(queue_ready), .wr_data(cmd), .wr_used(),
    .rd_clk(clk), .rd_rst(rst_all),
    .rd_valid(queue_valid), .rd_ready(core_cmd_ready && rx_live), .rd_data(core_cmd),
    .rd_used(queue_used)
  );

  // With the forwarded clock stopped, rx clears its write pointer only when the
  // clock returns, so the queue reads as empty until the release of the rx all
  // reset has crossed.
  // The synchronizer takes the rx reset register itself; it reads as in reset through the core's.
  logic rx_in_reset;

  cmx_sync_level #(.RESET_VALUE(1'b1)) rx_released (.clk(clk), .rst(rst_all), .d(rst_rx_all), .q(rx_in_reset));
  assign rx_live = !rx_in_reset;

  assign core_cmd_valid = queue_valid && rx_live;

  // FREE SLOT LIST
  logic       core_slot_valid, core_slot_ready;
  logic [3:0] core_slot;

  // The rx and tx retrain resets do not reach these queues: their entries simply wait,
  // because a retrain keeps every crossing and its contents.
  cmx_async_fifo #(.WIDTH(4), .DEPTH_LOG2(4)) free_slots (
    .wr_clk(clk), .wr_rst(rst_all), .wr_hold(1'b0),
    .wr_valid(core_slot_valid), .wr_ready(core_slot_ready), .wr_data(core_slot), .wr_used(),
    .rd_clk(clk_rx), .rd_rst(rst_rx_all),
    .rd_valid(slot_valid), .rd_ready(slot_ready), .rd_data(slot), .rd_used()
  );

  // COMPLETION QUEUE
  logic        core_cpl_valid, core_cpl_ready;
  completion_t core_cpl;

  logic [6:0] cpl_used;
  logic       cpl_room, cpl_queue_ready;

  // The scheduler pushes on a registered room flag rather than on the queue's ready.
  // The flag is set while two places are free, so it is never a cycle late. It also
  // waits for the queue's ready after the all reset, which comes two cycles after the
  // release.
  always_ff @(posedge clk) begin
    if (rst_all) cpl_room <= 1'b0;
    else         cpl_room <= cpl_used < 7'd63 && cpl_queue_ready;
  end

  assign core_cpl_ready = cpl_room;

  cmx_async_fifo #(.WIDTH($bits(completion_t)), .DEPTH_LOG2(6)) completions (
    .wr_clk(clk), .wr_rst(rst_all), .wr_hold(1'b0),
    .wr_valid(core_cpl_valid && cpl_room), .wr_ready(cpl_queue_ready), .wr_data(core_cpl), .wr_used(cpl_used),
    .rd_clk(clk_tx), .rd_rst(rst_tx_all),
    .rd_valid(cpl_valid), .rd_ready(cpl_ready), .rd_data(cpl), .rd_used()
  );

  // OUTPUT SLOT RELEASE
  // Never held: the slot ownership it updates survives a storage reset, so a release
  // sent while the core is in reset waits in the queue rather than being lost.
  logic       core_osl_free_valid, core_osl_free_ready;
  logic [1:0] core_osl_free_slot;

  cmx_async_fifo #(.WIDTH(2), .DEPTH_LOG2(2)) output_release (
    .wr_clk(clk_tx), .wr_rst(rst_tx_all), .wr_hold(1'b0),
    .wr_valid(osl_free_valid), .wr_ready(), .wr_data(osl_free_slot), .wr_used(),
    .rd_clk(clk), .rd_rst(rst_all),
    .rd_valid(core_osl_free_valid), .rd_ready(core_osl_free_ready), .rd_data(core_osl_free_slot), .rd_used()
  );

  // OUTPUT SLOTS
  logic [3:0]       osl_we;
  logic [3:0][7:0]  osl_waddr;
  logic [3:0][31:0] osl_wdata;
  logic [3:0]       osl_zero;
  logic [3:0][31:0] osl_slot_data;
  logic [1:0]       osl_slot_q [2];
  logic             osl_zero_q [2];

  // Each slot is read through the block RAM's output register, two tx cycles from address to
  // data, so that the link's replay buffer takes the word from a register.
  for (genvar s = 0; s < 4; s++) begin : output_slot
    cmx_dpram_reg #(.WIDTH(32), .DEPTH_LOG2(8)) ram (
      .wr_clk(clk), .wr_en(osl_we[s]), .wr_addr(osl_waddr[s]), .wr_data(osl_wdata[s]),
      .rd_clk(clk_tx), .rd_en(1'b1), .rd_addr(osl_raddr[7:0]), .rd_data(osl_slot_data[s])
    );
  end

  // The zero flag of a slot is written before its completion crosses to tx and
  // is stable while tx reads the slot, so it is sampled without a synchronizer.
  always_ff @(posedge clk_tx) begin
    osl_slot_q[0] <= osl_raddr[9:8];
    osl_zero_q[0] <= osl_zero[osl_raddr[9:8]];
    osl_slot_q[1] <= osl_slot_q[0];
    osl_zero_q[1] <= osl_zero_q[0];
  end

  assign osl_rdata = osl_zero_q[1] ? 32'd0 : osl_slot_data[osl_slot_q[1]];

  // CREDITS AND LEVELS
  logic [7:0] credit_write, credit_cmd;
  logic       core_busy, core_not_ready;

  cmx_gray_sync #(.WIDTH(8), .REGISTERED(1'b1)) write_credits (
    .src_clk(clk), .src_rst(rst_all), .src_count(credit_write),
    .dst_clk(clk_tx), .dst_rst(rst_tx_all), .dst_count(tx_credit_write)
  );

  cmx_gray_sync #(.WIDTH(8), .REGISTERED(1'b1)) command_credits (
    .src_clk(clk), .src_rst(rst_all), .src_count(credit_cmd),
    .dst_clk(clk_tx), .dst_rst(rst_tx_all), .dst_count(tx_credit_cmd)
  );

  cmx_sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) rx_levels (
    .clk(clk_rx), .rst(rst_rx_all), .d({core_busy, core_not_ready}), .q({rx_core_busy, rx_core_reset})
  );

  cmx_sync_level #(.WIDTH(2), .RESET_VALUE(2'b11)) tx_levels (
    .clk(clk_tx), .rst(rst_tx_all), .d({core_busy, core_not_ready}), .q({tx_core_busy, tx_core_reset})
  );

  // SDRAM JOBS
  logic [1:0]       job_valid, job_ready;
  logic [38:0]      job;
  logic [1:0]       done_valid, done_ready;
  logic [1:0][7:0]  done_id;
  logic [1:0]       mem_job_valid, mem_job_ready;
  logic [1:0][38:0] mem_job;
  logic [1:0]       mem_done_valid, mem_done_ready;
  logic [1:0][7:0]  mem_done_id;

  for (genvar c = 0; c < 2; c++) begin : channel
    cmx_async_fifo #(.WIDTH(39), .DEPTH_LOG2(4)) jobs (
      .wr_clk(clk), .wr_rst(rst_all), .wr_hold(rst_mem),
      .wr_valid(job_valid[c]), .wr_ready(job_ready[c]), .wr_data(job), .wr_used(),
      .rd_clk(clk_mem), .rd_rst(rst_mem_all),
      .rd_valid(mem_job_valid[c]), .rd_ready(mem_job_ready[c]), .rd_data(mem_job[c]), .rd_used()
    );

    // Done events are never held back: the core discards stale ones behind its fence.
    cmx_async_fifo #(.WIDTH(8), .DEPTH_LOG2(5)) done (
      .wr_clk(clk_mem), .wr_rst(rst_mem_all), .wr_hold(1'b0),
      .wr_valid(mem_done_valid[c]), .wr_ready(mem_done_ready[c]), .wr_data(mem_done_id[c]), .wr_used(),
      .rd_clk(clk), .rd_rst(rst_all),
      .rd_valid(done_valid[c]), .rd_ready(done_ready[c]), .rd_data(done_id[c]), .rd_used()
    );
  end

  // RECORD BUFFERS TO MEM, one copy a channel of each compression engine's buffer
  logic [1:0]       wbuf_we;
  logic [1:0][8:0]  wbuf_waddr;
  logic [1:0][31:0] wbuf_wdata;
  logic [1:0]       mem_wbuf_en;
  logic [1:0][8:0]  mem_wbuf_addr;
  logic [1:0][1:0][31:0] mem_wbuf_data;   // [channel][engine]

  for (genvar c = 0; c < 2; c++) begin : write_copy
    for (genvar e = 0; e < 2; e++) begin : engine
      cmx_dpram #(.WIDTH(32), .DEPTH_LOG2(9)) ram (
        .wr_clk(clk), .wr_en(wbuf_we[e]), .wr_addr(wbuf_waddr[e]), .wr_data(wbuf_wdata[e]),
        .rd_clk(clk_mem), .rd_en(mem_wbuf_en[c]), .rd_addr(mem_wbuf_addr[c]), .rd_data(mem_wbuf_data[c][e])
      );
    end
  end

  // RECORD BANKS FROM MEM, even and odd words of each channel
  logic [1:0]       bank_ren;
  logic [1:0][8:0]  bank_raddr;
  logic [1:0][63:0] bank_rdata;
  logic [1:0]       mem_bank_we_even, mem_bank_we_odd;
  logic [1:0][8:0]  mem_bank_addr;
  logic [1:0][31:0] mem_bank_data;

  for (genvar c = 0; c < 2; c++) begin : read_bank
    cmx_dpram #(.WIDTH(32), .DEPTH_LOG2(9)) even (
      .wr_clk(clk_mem), .wr_en(mem_bank_we_even[c]), .wr_addr(mem_bank_addr[c]), .wr_data(mem_bank_data[c]),
      .rd_clk(clk), .rd_en(bank_ren[c]), .rd_addr(bank_raddr[c]), .rd_data(bank_rdata[c][31:0])
    );
    cmx_dpram #(.WIDTH(32), .DEPTH_LOG2(9)) odd (
      .wr_clk(clk_mem), .wr_en(mem_bank_we_odd[c]), .wr_addr(mem_bank_addr[c]), .wr_data(mem_bank_data[c]),
      .rd_clk(clk), .rd_en(bank_ren[c]), .rd_addr(bank_raddr[c]), .rd_data(bank_rdata[c][63:32])
    );
  end

  // MEM-SIDE DISPATCHERS
  cmx_core_mem dispatch_a (
    .clk(clk_mem), .rst(rst_mem), .init_done(sda_init_done),
    .job_valid(mem_job_valid[0]), .job_ready(mem_job_ready[0]), .job(mem_job[0]),
    .done_valid(mem_done_valid[0]), .done_ready(mem_done_ready[0]), .done_id(mem_done_id[0]),
    .wbuf_en(mem_wbuf_en[0]), .wbuf_addr(mem_wbuf_addr[0]),
    .wbuf_data0(mem_wbuf_data[0][0]), .wbuf_data1(mem_wbuf_data[0][1]),
    .bank_we_even(mem_bank_we_even[0]), .bank_we_odd(mem_bank_we_odd[0]),
    .bank_addr(mem_bank_addr[0]), .bank_data(mem_bank_data[0]),
    .req_valid(sda_req_valid), .req_ready(sda_req_ready), .req_write(sda_req_write),
    .req_addr(sda_req_addr), .req_len(sda_req_len), .req_id(sda_req_id),
    .wdata_req(sda_wdata_req), .wdata_id(sda_wdata_id), .wdata_word(sda_wdata_word), .wdata_last(sda_wdata_last), .wdata(sda_wdata),
    .rdata_valid(sda_rdata_valid), .rdata_id(sda_rdata_id), .rdata_word(sda_rdata_word), .rdata_last(sda_rdata_last), .rdata(sda_rdata)
  );

  cmx_core_mem dispatch_b (
    .clk(clk_mem), .rst(rst_mem), .init_done(sdb_init_done),
    .job_valid(mem_job_valid[1]), .job_ready(mem_job_ready[1]), .job(mem_job[1]),
    .done_valid(mem_done_valid[1]), .done_ready(mem_done_ready[1]), .done_id(mem_done_id[1]),
    .wbuf_en(mem_wbuf_en[1]), .wbuf_addr(mem_wbuf_addr[1]),
    .wbuf_data0(mem_wbuf_data[1][0]), .wbuf_data1(mem_wbuf_data[1][1]),
    .bank_we_even(mem_bank_we_even[1]), .bank_we_odd(mem_bank_we_odd[1]),
    .bank_addr(mem_bank_addr[1]), .bank_data(mem_bank_data[1]),
    .req_valid(sdb_req_valid), .req_ready(sdb_req_ready), .req_write(sdb_req_write),
    .req_addr(sdb_req_addr), .req_len(sdb_req_len), .req_id(sdb_req_id),
    .wdata_req(sdb_wdata_req), .wdata_id(sdb_wdata_id), .wdata_word(sdb_wdata_word), .wdata_last(sdb_wdata_last), .wdata(sdb_wdata),
    .rdata_valid(sdb_rdata_valid), .rdata_id(sdb_rdata_id), .rdata_word(sdb_rdata_word), .rdata_last(sdb_rdata_last), .rdata(sdb_rdata)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // SCHEDULER
  cmx_core_sched #(
    .MAP_SECTORS(MAP_SECTORS), .STACK_RECORDS(STACK_RECORDS), .CACHE_SETS(CACHE_SETS)
  ) sched (
    .clk, .rst(rst_unit[0]), .rst_all(rst_all_sched),
    .rst_compress(rst_unit[2:1]), .rst_decompress(rst_unit[4:3]),
    .queue_valid(core_cmd_valid), .queue_ready(core_cmd_ready), .queue_cmd(core_cmd), .queue_used,
    .slot_valid(core_slot_valid), .slot_ready(core_slot_ready), .slot(core_slot),
    .stg_ren, .stg_raddr, .stg_rdata,
    .cpl_valid(core_cpl_valid), .cpl_ready(core_cpl_ready), .cpl(core_cpl),
    .osl_free_valid(core_osl_free_valid), .osl_free_ready(core_osl_free_ready), .osl_free_slot(core_osl_free_slot),
    .osl_we, .osl_waddr, .osl_wdata, .osl_zero,
    .wbuf_we, .wbuf_waddr, .wbuf_wdata,
    .bank_ren, .bank_raddr, .bank_rdata,
    .job_valid, .job_ready, .job,
    .done_valid, .done_ready, .done_id,
    .credit_write, .credit_cmd,
    .busy(core_busy), .not_ready(core_not_ready),
    .stat_write, .stat_read, .stat_trim, .stat_crc_error, .stat_no_space, .stat_map_ready, .stat_free_granules
  );

endmodule
