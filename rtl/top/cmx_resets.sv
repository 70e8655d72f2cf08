// Reset generation for every domain, each released on its own clock.
module cmx_resets (
  input  logic clk_ref,
  input  logic rst_n,                    // board reset pin
  input  logic lock_a,
  input  logic lock_b,
  input  logic lock_c,
  input  logic clk_mgmt,
  input  logic clk_core,
  input  logic clk_mem,
  input  logic clk_rx,
  input  logic clk_tx,
  input  logic mgmt_reset_request,       // mgmt register, clears itself through rst_mgmt
  input  logic storage_reset_request,    // mgmt register, one mgmt cycle
  input  logic queue_hold_seen,          // command queue hold as seen in rx, back in core

  output logic rst_all_async,            // raw all reset for the link gearboxes
  output logic rst_ref,                  // power-on and board reset only
  output logic rst_mgmt,
  output logic rst_mgmt_all,
  output logic rst_core,
  output logic rst_core_all,
  output logic [4:0] rst_core_unit,      // rst_core copies: scheduler, compression 0 and 1, decompression 0 and 1
  output logic rst_core_all_sched,       // rst_core_all copy for the scheduler
  output logic queue_hold,               // core level: command queue closed toward rx
  output logic rst_mem,
  output logic rst_mem_all,
  output logic [1:0] rst_mem_channel,    // rst_mem copies for SDRAM controllers A and B
  output logic rst_rx_all,             // core crossings
  output logic rst_rx_all_mgmt,        // a copy for mgmt's crossings
  output logic rst_tx_all
);

  // POWER-ON
  // Configuration loads these flops with zero, which holds every domain in reset
  // for 16 reference cycles after the device wakes up.
  logic [4:0] power_on_count = '0;
  logic       power_on;

  always_ff @(posedge clk_ref) begin
    if (!power_on_count[4]) power_on_count <= power_on_count + 1'b1;
  end

  assign power_on = !power_on_count[4];

  // CAUSES
  // A PLL B or C unlock is an all reset. The clock can run short cycles before its lock
  // falls and leave a crossing pointer half updated, and only the all reset clears the
  // pointers on both sides. Stored data is lost either way.
  logic board_async;
  logic mgmt_async;

  assign board_async   = power_on || !rst_n;
  assign rst_all_async = board_async || !lock_a || !lock_b || !lock_c;
  assign mgmt_async    = rst_all_async || mgmt_reset_request;

  // SYNCHRONIZERS
  cmx_reset_sync sync_ref      (.clk(clk_ref),  .rst_async(board_async),   .rst(rst_ref));
  cmx_reset_sync sync_mgmt     (.clk(clk_mgmt), .rst_async(mgmt_async),    .rst(rst_mgmt));
  cmx_reset_sync sync_mgmt_all (.clk(clk_mgmt), .rst_async(rst_all_async), .rst(rst_mgmt_all));
  cmx_reset_sync sync_tx_all   (.clk(clk_tx),   .rst_async(rst_all_async), .rst(rst_tx_all));

  // RX ALL RESET
  // The last stage is built once for the core's crossings and once for mgmt's, on the same
  // input and asynchronous set, so that neither net has to reach across the device.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] chain_rx = 2'b11;
  logic [1:0] rx_copy  = 2'b11;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_rx or posedge rst_all_async) begin
    if (rst_all_async) chain_rx <= 2'b11;
    else               chain_rx <= {chain_rx[0], 1'b0};
  end

  for (genvar u = 0; u < 2; u++) begin : chain_rx_unit
    (* keep *)
    always_ff @(posedge clk_rx or posedge rst_all_async) begin
      if (rst_all_async) rx_copy[u] <= 1'b1;
      else               rx_copy[u] <= chain_rx[1];
    end
  end

  assign rst_rx_all      = rx_copy[0];
  assign rst_rx_all_mgmt = rx_copy[1];

  // MEM RESETS
  // The mem domain has no reset of its own. Its last stage is built for the crossing pointers,
  // for the dispatchers and for each SDRAM controller, each copy a kept flip-flop on the same
  // input and asynchronous set, so that all leave reset on the same edge and no reset net
  // spans both controllers. Synthesis had merged two whole synchronizers into one net.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] chain_mem = 2'b11;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] mem_copy;                  // crossings, dispatchers, controller A, controller B

  always_ff @(posedge clk_mem or posedge rst_all_async) begin
    if (rst_all_async) chain_mem <= 2'b11;
    else               chain_mem <= {chain_mem[0], 1'b0};
  end

  for (genvar u = 0; u < 4; u++) begin : chain_mem_unit
    /* verilator lint_off PROCASSINIT */
    logic copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clk_mem or posedge rst_all_async) begin
      if (rst_all_async) copy <= 1'b1;
      else               copy <= chain_mem[1];
    end

    assign mem_copy[u] = copy;
  end

  assign rst_mem_all     = mem_copy[0];
  assign rst_mem         = mem_copy[1];
  assign rst_mem_channel = mem_copy[3:2];

  // CORE ALL RESET
  // The last stage is built once for the crossings and once for the scheduler, each copy
  // a kept flip-flop on the same input and the same asynchronous set, so that they leave
  // reset on exactly the same edge. The scheduler fills the free slot list from its first
  // cycle and the list takes a slot from its third, so the scheduler must not leave the
  // reset later than that.
  // Every stage starts from its configuration value, which holds the core in reset.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] chain_core = 2'b11;

  always_ff @(posedge clk_core or posedge rst_all_async) begin
    if (rst_all_async) chain_core <= 2'b11;
    else               chain_core <= {chain_core[0], 1'b0};
  end

  logic chain_core_all = 1'b1;
  logic chain_core_sched = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always_ff @(posedge clk_core or posedge rst_all_async) begin
    if (rst_all_async) chain_core_all <= 1'b1;
    else               chain_core_all <= chain_core[1];
  end

  (* keep *)
  always_ff @(posedge clk_core or posedge rst_all_async) begin
    if (rst_all_async) chain_core_sched <= 1'b1;
    else               chain_core_sched <= chain_core[1];
  end

  assign rst_core_all       = chain_core_all;
  assign rst_core_all_sched = chain_core_sched;

  // STORAGE RESET
  // The core reset starts only once rx has acknowledged the command queue's hold, so rx
  // takes no command in any cycle of it. A new request first waits for the acknowledgement
  // of the previous hold to fall, so that it never starts on a stale one. The reset is
  // applied synchronously, so the state it keeps never sees a clear inside a setup window.
  // Requests are at least two mgmt cycles apart, more than the three core cycles that the
  // pulse crossing needs.
  typedef enum logic [1:0] {S_IDLE, S_HOLD, S_RESET, S_RELEASE} storage_state_t;

  storage_state_t storage_state, storage_state_next;
  logic           storage_pulse;
  logic           storage_pending;
  logic [1:0]     storage_count;
  logic           storage_next;

  cmx_pulse_sync storage_crossing (
    .src_clk(clk_mgmt), .src_rst(rst_mgmt_all), .src_pulse(storage_reset_request),
    .dst_clk(clk_core), .dst_rst(rst_core_all), .dst_pulse(storage_pulse)
  );

  always_comb begin
    storage_state_next = storage_state;
    case (storage_state)
      S_IDLE:    if ((storage_pulse || storage_pending) && !queue_hold_seen) storage_state_next = S_HOLD;
      S_HOLD:    if (queue_hold_seen) storage_state_next = S_RESET;
      S_RESET:   if (storage_count == 2'd0 && !storage_pulse) storage_state_next = S_RELEASE;
      default:   storage_state_next = S_IDLE;
    endcase
  end

  // A request in the reset lengthens it, as the count restarts.
  assign storage_next = !rst_core_all && (storage_state == S_HOLD && queue_hold_seen
                                          || storage_state == S_RESET && (storage_count != 2'd0 || storage_pulse));

  always_ff @(posedge clk_core) begin
    if (rst_core_all) begin
      storage_state   <= S_RELEASE;
      storage_pending <= 1'b0;
      storage_count   <= '0;
      queue_hold      <= 1'b1;
    end else begin
      storage_state <= storage_state_next;
      queue_hold    <= storage_state_next != S_IDLE;

      if (storage_state_next == S_HOLD)                                storage_pending <= 1'b0;
      else if (storage_pulse && (storage_state == S_IDLE || storage_state == S_RELEASE)) storage_pending <= 1'b1;

      if (storage_next && (storage_state == S_HOLD || storage_pulse)) storage_count <= 2'd3;
      else if (storage_count != 2'd0)                                storage_count <= storage_count - 2'd1;
    end
  end

  // STORAGE RESET COPIES
  // Each copy registers the OR of the all reset and the storage reset from their inputs,
  // so a unit's reset leaves a flip-flop on the same edge as the OR of the two registers
  // it replaces. Copy 0 is rst_core for the crossings.
  logic [5:0] core_copy;

  for (genvar u = 0; u < 6; u++) begin : chain_unit
    /* verilator lint_off PROCASSINIT */
    logic copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clk_core or posedge rst_all_async) begin
      if (rst_all_async) copy <= 1'b1;
      else               copy <= chain_core[1] || storage_next;
    end

    assign core_copy[u] = copy;
  end

  assign rst_core      = core_copy[0];
  assign rst_core_unit = core_copy[5:1];

`ifndef SYNTHESIS
  // Every copy must match the OR of the single registers that it replaces, in every cycle.
  logic storage_reset;

  always_ff @(posedge clk_core) begin
    storage_reset <= storage_next;
  end

  always @(posedge clk_core) begin
    if (core_copy != {6{rst_core_all || storage_reset}} || rst_core_all_sched != rst_core_all)
      $error("cmx_resets: core reset copies out of step, storage copies %b, all %b and %b, storage %b",
             core_copy, rst_core_all, rst_core_all_sched, storage_reset);
  end
`endif

endmodule
