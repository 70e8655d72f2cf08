// Link testbench top: expander receiver and transmitter with their crossings wired, core ports open to C++.
module tb_link_top
  import cmx_pkg::*;
(
  input  logic          rst_async,
  input  logic          rx_clk_pad,
  input  logic [7:0]    rx_data_pad,
  input  logic          tx_eclk_in,
  output logic          tx_clk_pad,
  output logic [7:0]    tx_data_pad,
  input  logic          clock_lost,
  output logic          rx_clk,
  output logic          tx_clk,

  // RX CORE PORTS
  output logic          stg_we,
  output logic [11:0]   stg_waddr,
  output logic [31:0]   stg_wdata,
  output logic          cmd_valid,
  input  logic          cmd_ready,
  output logic [34:0]   cmd,
  input  logic          slot_valid,
  output logic          slot_ready,
  input  logic [3:0]    slot,
  output logic          reg_req_valid,
  input  logic          reg_req_ready,
  output logic [56:0]   reg_req,

  // TX CORE PORTS
  input  logic          cpl_valid,
  output logic          cpl_ready,
  input  logic [41:0]   cpl,
  output logic [9:0]    osl_raddr,
  input  logic [31:0]   osl_rdata,
  output logic          osl_free_valid,
  output logic [1:0]    osl_free_slot,
  input  logic [7:0]    tx_credit_write,
  input  logic [7:0]    tx_credit_cmd,
  input  logic          tx_core_busy,
  input  logic          reg_rsp_valid,
  output logic          reg_rsp_ready,
  input  logic [59:0]   reg_rsp,
  input  logic [7:0]    reg_credit,

  // STATUS
  output logic          link_up,
  output logic [15:0]   link_errors,
  output logic [15:0]   retrain_count,
  output logic [15:0]   peer_epoch,
  output logic [15:0]   local_epoch,

  // PROBES
  output logic [55:0]   delay_steps,
  output logic          framer_building,
  output logic          framer_slotted,
  output logic [8:0]    framer_index,
  output logic [63:0]   replay_state,
  output logic          restart_pulse
);

  logic          rx_rst, tx_rst;
  logic [10:0]   taken_count;
  logic [7:0]    nak_count, dup_count, reg_count, cmd_count;
  logic          ack_error_toggle;
  logic          ack_valid, ack_ready;
  logic [11:0]   ack_data;
  logic          restart;
  logic [5:0]    state;
  logic          drained_toggle;
  command_t      cmd_out;
  reg_request_t  reg_req_out;

  assign cmd     = cmd_out;
  assign reg_req = reg_req_out;

  cmx_link_rx rx (
    .rst_async(rst_async), .rx_clk_pad(rx_clk_pad), .rx_data_pad(rx_data_pad),
    .rx_clk(rx_clk), .rx_rst(rx_rst),
    .stg_we(stg_we), .stg_waddr(stg_waddr), .stg_wdata(stg_wdata),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd(cmd_out),
    .slot_valid(slot_valid), .slot_ready(slot_ready), .slot(slot),
    .rx_core_busy(1'b0), .rx_core_reset(1'b0),
    .reg_req_valid(reg_req_valid), .reg_req_ready(reg_req_ready), .reg_req(reg_req_out),
    .clock_lost(clock_lost), .link_up(link_up), .link_errors(link_errors),
    .retrain_count(retrain_count), .peer_epoch(peer_epoch),
    .lnk_taken_count(taken_count), .lnk_nak_count(nak_count), .lnk_dup_count(dup_count),
    .lnk_reg_count(reg_count), .lnk_ack_valid(ack_valid), .lnk_ack_ready(ack_ready),
    .lnk_ack_data(ack_data), .lnk_restart(restart), .lnk_state(state),
    .lnk_drained_toggle(drained_toggle), .lnk_ack_error_toggle(ack_error_toggle),
    .lnk_cmd_count(cmd_count)
  );

  cmx_link_tx tx (
    .rst_async(rst_async), .tx_eclk_in(tx_eclk_in), .tx_clk(tx_clk), .tx_rst(tx_rst),
    .tx_clk_pad(tx_clk_pad), .tx_data_pad(tx_data_pad),
    .cpl_valid(cpl_valid), .cpl_ready(cpl_ready), .cpl(cpl),
    .osl_raddr(osl_raddr), .osl_rdata(osl_rdata),
    .osl_free_valid(osl_free_valid), .osl_free_slot(osl_free_slot),
    .tx_credit_write(tx_credit_write), .tx_credit_cmd(tx_credit_cmd),
    .tx_core_busy(tx_core_busy), .tx_core_reset(1'b0),
    .reg_rsp_valid(reg_rsp_valid), .reg_rsp_ready(reg_rsp_ready), .reg_rsp(reg_rsp),
    .reg_credit(reg_credit), .clock_lost(clock_lost), .local_epoch(local_epoch),
    .rx_clk(rx_clk), .rx_rst(rx_rst),
    .lnk_taken_count(taken_count), .lnk_nak_count(nak_count), .lnk_dup_count(dup_count),
    .lnk_reg_count(reg_count), .lnk_ack_valid(ack_valid), .lnk_ack_ready(ack_ready),
    .lnk_ack_data(ack_data), .lnk_restart(restart), .lnk_state(state),
    .lnk_retrain_count(retrain_count), .lnk_peer_epoch(peer_epoch),
    .lnk_drained_toggle(drained_toggle), .lnk_ack_error_toggle(ack_error_toggle),
    .lnk_cmd_count(cmd_count)
  );

  // PROBES
  for (genvar l = 0; l < 8; l++) begin : g_probe
    assign delay_steps[7*l +: 7] = rx.g_lane[l].delay.step;
  end

  assign restart_pulse   = restart;
  assign framer_building = tx.core.replay.selecting;
  assign framer_slotted  = tx.core.replay.slotted;
  assign framer_index    = tx.core.replay.index;
  assign replay_state    = {tx.core.replay.tail, tx.core.replay.head, tx.core.replay.acked,
                            tx.core.replay.next_seq, tx.core.replay.room, tx.core.replay.replay_due,
                            tx.core.replay.ack_stage, tx.core.replay.busy, tx.core.frames,
                            tx.core.drain, tx.core.src_valid, 9'd0};

endmodule
