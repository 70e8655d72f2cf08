// Expander top level: pads, clocks, resets and the unit instances.
module cmx_top
  import cmx_pkg::*;
#(
  parameter int SDRAM_CLOCK_SHIFT = 18,  // 162 degrees, from the SDRAM timing budget
  parameter int MAP_SECTORS = SECTORS,     // smaller only in simulation, to shorten initialization
  parameter int STACK_RECORDS = GRANULES_PER_STACK
) (
  input  logic        clk_ref,
  input  logic        rst_n,

  // HOST LINK, P side of each LVDS pair
  input  logic        link_rx_clk,
  input  logic [7:0]  link_rx_data,
  output logic        link_tx_clk,
  output logic [7:0]  link_tx_data,

  // SDRAM CHANNEL A
  output logic        sda_clk,
  output logic        sda_cke,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_a,
  output logic [3:0]  sda_dqm,
  inout  wire  [31:0] sda_dq,

  // SDRAM CHANNEL B
  output logic        sdb_clk,
  output logic        sdb_cke,
  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic [1:0]  sdb_ba,
  output logic [12:0] sdb_a,
  output logic [3:0]  sdb_dqm,
  inout  wire  [31:0] sdb_dq,

  // SPI FLASH, clock through USRMCLK
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // CLOCKS
  logic clk_link_fast, clk_mgmt, clk_core, clk_mem, clk_mem_shifted;
  logic clk_rx, clk_tx;
  logic lock_a, lock_b, lock_c;

  cmx_clocks #(.SDRAM_CLOCK_SHIFT(SDRAM_CLOCK_SHIFT)) clocks (
    .clk_ref(clk_ref),
    .clk_link_fast(clk_link_fast),
    .clk_mgmt(clk_mgmt),
    .clk_core(clk_core),
    .clk_mem(clk_mem),
    .clk_mem_shifted(clk_mem_shifted),
    .lock_a(lock_a),
    .lock_b(lock_b),
    .lock_c(lock_c)
  );

  // RESETS
  logic rst_all_async, rst_ref;
  logic rst_mgmt, rst_mgmt_all, rst_core, rst_core_all, rst_mem, rst_mem_all;
  logic [1:0] rst_mem_channel;
  logic [4:0] rst_core_unit;
  logic rst_core_all_sched;
  logic rst_rx_all, rst_rx_all_mgmt, rst_tx_all;
  logic mgmt_reset_request, storage_reset_request;
  logic queue_hold, queue_hold_seen;

  cmx_resets resets (
    .clk_ref(clk_ref),
    .rst_n(rst_n),
    .lock_a(lock_a),
    .lock_b(lock_b),
    .lock_c(lock_c),
    .clk_mgmt(clk_mgmt),
    .clk_core(clk_core),
    .clk_mem(clk_mem),
    .clk_rx(clk_rx),
    .clk_tx(clk_tx),
    .mgmt_reset_request(mgmt_reset_request),
    .storage_reset_request(storage_reset_request),
    .queue_hold_seen(queue_hold_seen),
    .rst_all_async(rst_all_async),
    .rst_ref(rst_ref),
    .rst_mgmt(rst_mgmt),
    .rst_mgmt_all(rst_mgmt_all),
    .rst_core(rst_core),
    .rst_core_all(rst_core_all),
    .rst_core_unit(rst_core_unit),
    .rst_core_all_sched(rst_core_all_sched),
    .queue_hold(queue_hold),
    .rst_mem(rst_mem),
    .rst_mem_all(rst_mem_all),
    .rst_mem_channel(rst_mem_channel),
    .rst_rx_all(rst_rx_all),
    .rst_rx_all_mgmt(rst_rx_all_mgmt),
    .rst_tx_all(rst_tx_all)
  );

  // LINK TO CORE, rx domain
  logic        stg_we;
  logic [11:0] stg_waddr;
  logic [31:0] stg_wdata;
  logic        cmd_valid, cmd_ready;
  command_t    cmd;
  logic        slot_valid, slot_ready;
  logic [3:0]  slot;
  logic        rx_core_busy, rx_core_reset;

  // CORE TO LINK, tx domain
  logic        cpl_valid, cpl_ready;
  completion_t cpl;
  logic [9:0]  osl_raddr;
  logic [31:0] osl_rdata;
  logic        osl_free_valid;
  logic [1:0]  osl_free_slot;
  logic [7:0]  tx_credit_write, tx_credit_cmd;
  logic        tx_core_busy, tx_core_reset;

  // REGISTER ACCESS
  logic          reg_req_valid, reg_req_ready;
  reg_request_t  reg_req;
  logic          reg_resp_valid, reg_resp_ready;
  reg_response_t reg_resp;
  logic [7:0]    reg_credit;
  logic          rx_clock_lost;

  // LINK STATUS
  logic        rx_rst, tx_rst;
  logic        link_up;
  logic [15:0] link_errors, retrain_count, peer_epoch, local_epoch;

  // BETWEEN THE LINK DIRECTIONS
  logic [10:0] lnk_taken_count;
  logic [7:0]  lnk_nak_count, lnk_dup_count, lnk_reg_count, lnk_cmd_count;
  logic        lnk_ack_valid, lnk_ack_ready;
  logic [11:0] lnk_ack_data;
  logic        lnk_restart;
  logic [5:0]  lnk_state;
  logic        lnk_drained_toggle, lnk_ack_error_toggle;

  // HOST LINK
  cmx_link_rx link_rx (
    .rst_async(rst_all_async),
    .rx_clk_pad(link_rx_clk),
    .rx_data_pad(link_rx_data),
    .rx_clk(clk_rx),
    .rx_rst(rx_rst),
    .stg_we(stg_we),
    .stg_waddr(stg_waddr),
    .stg_wdata(stg_wdata),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd(cmd),
    .slot_valid(slot_valid),
    .slot_ready(slot_ready),
    .slot(slot),
    .rx_core_busy(rx_core_busy),
    .rx_core_reset(rx_core_reset),
    .reg_req_valid(reg_req_valid),
    .reg_req_ready(reg_req_ready),
    .reg_req(reg_req),
    .clock_lost(rx_clock_lost),
    .link_up(link_up),
    .link_errors(link_errors),
    .retrain_count(retrain_count),
    .peer_epoch(peer_epoch),
    .lnk_taken_count(lnk_taken_count),
    .lnk_nak_count(lnk_nak_count),
    .lnk_dup_count(lnk_dup_count),
    .lnk_reg_count(lnk_reg_count),
    .lnk_cmd_count(lnk_cmd_count),
    .lnk_ack_valid(lnk_ack_valid),
    .lnk_ack_ready(lnk_ack_ready),
    .lnk_ack_data(lnk_ack_data),
    .lnk_restart(lnk_restart),
    .lnk_state(lnk_state),
    .lnk_drained_toggle(lnk_drained_toggle),
    .lnk_ack_error_toggle(lnk_ack_error_toggle)
  );

  cmx_link_tx link_tx (
    .rst_async(rst_all_async),
    .tx_eclk_in(clk_link_fast),
    .tx_clk(clk_tx),
    .tx_rst(tx_rst),
    .tx_clk_pad(link_tx_clk),
    .tx_data_pad(link_tx_data),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl(cpl),
    .osl_raddr(osl_raddr),
    .osl_rdata(osl_rdata),
    .osl_free_valid(osl_free_valid),
    .osl_free_slot(osl_free_slot),
    .tx_credit_write(tx_credit_write),
    .tx_credit_cmd(tx_credit_cmd),
    .tx_core_busy(tx_core_busy),
    .tx_core_reset(tx_core_reset),
    .reg_rsp_valid(reg_resp_valid),
    .reg_rsp_ready(reg_resp_ready),
    .reg_rsp(reg_resp),
    .reg_credit(reg_credit),
    .clock_lost(rx_clock_lost),
    .local_epoch(local_epoch),
    .rx_clk(clk_rx),
    .rx_rst(rx_rst),
    .lnk_taken_count(lnk_taken_count),
    .lnk_nak_count(lnk_nak_count),
    .lnk_dup_count(lnk_dup_count),
    .lnk_reg_count(lnk_reg_count),
    .lnk_cmd_count(lnk_cmd_count),
    .lnk_ack_valid(lnk_ack_valid),
    .lnk_ack_ready(lnk_ack_ready),
    .lnk_ack_data(lnk_ack_data),
    .lnk_restart(lnk_restart),
    .lnk_state(lnk_state),
    .lnk_retrain_count(retrain_count),
    .lnk_peer_epoch(peer_epoch),
    .lnk_drained_toggle(lnk_drained_toggle),
    .lnk_ack_error_toggle(lnk_ack_error_toggle)
  );

  // MEMORY REQUESTS, mem domain
  logic        sda_init_done, sdb_init_done;
  logic        sda_req_valid, sda_req_ready, sda_req_write;
  logic        sdb_req_valid, sdb_req_ready, sdb_req_write;
  logic [23:0] sda_req_addr, sdb_req_addr;
  logic [5:0]  sda_req_len, sdb_req_len;
  logic [7:0]  sda_req_id, sdb_req_id;
  logic        sda_wdata_req, sdb_wdata_req;
  logic [7:0]  sda_wdata_id, sdb_wdata_id;
  logic [4:0]  sda_wdata_word, sdb_wdata_word;
  logic        sda_wdata_last, sdb_wdata_last;
  logic [31:0] sda_wdata, sdb_wdata;
  logic        sda_rdata_valid, sdb_rdata_valid;
  logic [7:0]  sda_rdata_id, sdb_rdata_id;
  logic [4:0]  sda_rdata_word, sdb_rdata_word;
  logic        sda_rdata_last, sdb_rdata_last;
  logic [31:0] sda_rdata, sdb_rdata;

  // CORE STATISTICS
  logic        stat_write, stat_read, stat_trim, stat_crc_error, stat_no_space;
  logic        stat_map_ready;
  logic [19:0] stat_free_granules;

  // CORE
  cmx_core #(.MAP_SECTORS(MAP_SECTORS), .STACK_RECORDS(STACK_RECORDS)) core (
    .clk(clk_core),
    .rst(rst_core),
    .rst_all(rst_core_all),
    .rst_unit(rst_core_unit),
    .rst_all_sched(rst_core_all_sched),
    .queue_hold(queue_hold),
    .queue_hold_seen(queue_hold_seen),
    .clk_rx(clk_rx),
    .rst_rx_all(rst_rx_all),
    .clk_tx(clk_tx),
    .rst_tx_all(rst_tx_all),
    .clk_mem(clk_mem),
    .rst_mem(rst_mem),
    .rst_mem_all(rst_mem_all),
    .stg_we(stg_we),
    .stg_waddr(stg_waddr),
    .stg_wdata(stg_wdata),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd(cmd),
    .slot_valid(slot_valid),
    .slot_ready(slot_ready),
    .slot(slot),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl(cpl),
    .osl_raddr(osl_raddr),
    .osl_rdata(osl_rdata),
    .osl_free_valid(osl_free_valid),
    .osl_free_slot(osl_free_slot),
    .tx_credit_write(tx_credit_write),
    .tx_credit_cmd(tx_credit_cmd),
    .rx_core_busy(rx_core_busy),
    .tx_core_busy(tx_core_busy),
    .rx_core_reset(rx_core_reset),
    .tx_core_reset(tx_core_reset),
    .sda_init_done(sda_init_done),
    .sda_req_valid(sda_req_valid),
    .sda_req_ready(sda_req_ready),
    .sda_req_write(sda_req_write),
    .sda_req_addr(sda_req_addr),
    .sda_req_len(sda_req_len),
    .sda_req_id(sda_req_id),
    .sda_wdata_req(sda_wdata_req),
    .sda_wdata_id(sda_wdata_id),
    .sda_wdata_word(sda_wdata_word),
    .sda_wdata_last(sda_wdata_last),
    .sda_wdata(sda_wdata),
    .sda_rdata_valid(sda_rdata_valid),
    .sda_rdata_id(sda_rdata_id),
    .sda_rdata_word(sda_rdata_word),
    .sda_rdata_last(sda_rdata_last),
    .sda_rdata(sda_rdata),
    .sdb_init_done(sdb_init_done),
    .sdb_req_valid(sdb_req_valid),
    .sdb_req_ready(sdb_req_ready),
    .sdb_req_write(sdb_req_write),
    .sdb_req_addr(sdb_req_addr),
    .sdb_req_len(sdb_req_len),
    .sdb_req_id(sdb_req_id),
    .sdb_wdata_req(sdb_wdata_req),
    .sdb_wdata_id(sdb_wdata_id),
    .sdb_wdata_word(sdb_wdata_word),
    .sdb_wdata_last(sdb_wdata_last),
    .sdb_wdata(sdb_wdata),
    .sdb_rdata_valid(sdb_rdata_valid),
    .sdb_rdata_id(sdb_rdata_id),
    .sdb_rdata_word(sdb_rdata_word),
    .sdb_rdata_last(sdb_rdata_last),
    .sdb_rdata(sdb_rdata),
    .stat_write(stat_write),
    .stat_read(stat_read),
    .stat_trim(stat_trim),
    .stat_crc_error(stat_crc_error),
    .stat_no_space(stat_no_space),
    .stat_map_ready(stat_map_ready),
    .stat_free_granules(stat_free_granules)
  );

  // SDRAM CONTROLLERS
  cmx_sdram_ctrl #(.EXTRA_STAGE(1'b0)) sdram_a (
    .clk(clk_mem),
    .rst(rst_mem_channel[0]),
    .clk_shifted(clk_mem_shifted),
    .init_done(sda_init_done),
    .req_valid(sda_req_valid),
    .req_ready(sda_req_ready),
    .req_write(sda_req_write),
    .req_addr(sda_req_addr),
    .req_len(sda_req_len),
    .req_id(sda_req_id),
    .wdata_req(sda_wdata_req),
    .wdata_id(sda_wdata_id),
    .wdata_word(sda_wdata_word),
    .wdata_last(sda_wdata_last),
    .wdata(sda_wdata),
    .rdata_valid(sda_rdata_valid),
    .rdata_id(sda_rdata_id),
    .rdata_word(sda_rdata_word),
    .rdata_last(sda_rdata_last),
    .rdata(sda_rdata),
    .cal_failed(),
    .cal_fall(),
    .cal_tap(),
    .cal_eye(),
    .sd_clk(sda_clk),
    .sd_cke(sda_cke),
    .sd_cs_n(sda_cs_n),
    .sd_ras_n(sda_ras_n),
    .sd_cas_n(sda_cas_n),
    .sd_we_n(sda_we_n),
    .sd_ba(sda_ba),
    .sd_a(sda_a),
    .sd_dqm(sda_dqm),
    .sd_dq(sda_dq)
  );

  // Channel B's command pins are on the bottom edge, far from its data on the top,
  // so its controller adds a command register stage and delays write data to match.
  cmx_sdram_ctrl #(.EXTRA_STAGE(1'b1)) sdram_b (
    .clk(clk_mem),
    .rst(rst_mem_channel[1]),
    .clk_shifted(clk_mem_shifted),
    .init_done(sdb_init_done),
    .req_valid(sdb_req_valid),
    .req_ready(sdb_req_ready),
    .req_write(sdb_req_write),
    .req_addr(sdb_req_addr),
    .req_len(sdb_req_len),
    .req_id(sdb_req_id),
    .wdata_req(sdb_wdata_req),
    .wdata_id(sdb_wdata_id),
    .wdata_word(sdb_wdata_word),
    .wdata_last(sdb_wdata_last),
    .wdata(sdb_wdata),
    .rdata_valid(sdb_rdata_valid),
    .rdata_id(sdb_rdata_id),
    .rdata_word(sdb_rdata_word),
    .rdata_last(sdb_rdata_last),
    .rdata(sdb_rdata),
    .cal_failed(),
    .cal_fall(),
    .cal_tap(),
    .cal_eye(),
    .sd_clk(sdb_clk),
    .sd_cke(sdb_cke),
    .sd_cs_n(sdb_cs_n),
    .sd_ras_n(sdb_ras_n),
    .sd_cas_n(sdb_cas_n),
    .sd_we_n(sdb_we_n),
    .sd_ba(sdb_ba),
    .sd_a(sdb_a),
    .sd_dqm(sdb_dqm),
    .sd_dq(sdb_dq)
  );

  // MANAGEMENT
  cmx_mgmt mgmt (
    .clk(clk_mgmt),
    .rst(rst_mgmt),
    .rst_all(rst_mgmt_all),
    .clk_ref(clk_ref),
    .rst_ref(rst_ref),
    .clk_rx(clk_rx),
    .rst_rx_all(rst_rx_all_mgmt),
    .reg_req_valid(reg_req_valid),
    .reg_req_ready(reg_req_ready),
    .reg_req(reg_req),
    .rx_link_errors(link_errors),
    .rx_retrains(retrain_count),
    .rx_link_up(link_up),
    .rx_peer_epoch(peer_epoch),
    .clk_tx(clk_tx),
    .rst_tx_all(rst_tx_all),
    .tx_reset(tx_rst),
    .tx_local_epoch(local_epoch),
    .reg_resp_valid(reg_resp_valid),
    .reg_resp_ready(reg_resp_ready),
    .reg_resp(reg_resp),
    .reg_credit(reg_credit),
    .clk_core(clk_core),
    .rst_core_all(rst_core_all),
    .stat_write(stat_write),
    .stat_read(stat_read),
    .stat_trim(stat_trim),
    .stat_crc_error(stat_crc_error),
    .stat_no_space(stat_no_space),
    .stat_map_ready(stat_map_ready),
    .stat_free_granules(stat_free_granules),
    .lock_a(lock_a),
    .lock_b(lock_b),
    .lock_c(lock_c),
    .rx_clock_lost(rx_clock_lost),
    .mgmt_reset_request(mgmt_reset_request),
    .storage_reset_request(storage_reset_request),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

endmodule
