// Top-level testbench shell: clocks, bit-level host lanes, SDRAM and flash models.
`timescale 1ps/1ps
module tb_top #(
  parameter int MAP_SECTORS = 262144,
  parameter int STACK_RECORDS = 118784
);

  // HOOKS INTO THE C++ BENCH
  import "DPI-C" function int  bench_ref_half_ps();
  import "DPI-C" function int  bench_host_half_ps();
  import "DPI-C" function int  bench_host_word();
  import "DPI-C" function int  bench_lane_skew_ps(input int lane);
  import "DPI-C" function int  bench_lane_fault(input int lane);
  import "DPI-C" function void bench_host_bits(input int bits);
  import "DPI-C" function int  bench_rx_sample_ps();
  import "DPI-C" function void bench_sdram_edge(input int channel, input int control,
                                                input int address, input int dq_in,
                                                input int dq_driven, output int dq_out,
                                                output int dq_drive);
  import "DPI-C" function int  bench_board_reset();
  import "DPI-C" function void bench_flash_status(input int golden, input int partial,
                                                  input int busy, input int programs,
                                                  input int erases);
  import "DPI-C" function int  bench_pll_unlock();
  import "DPI-C" function void bench_reset_levels(input int levels);
  import "DPI-C" function void bench_port_error(input int port);
  import "DPI-C" function void bench_initial_state(input int ones, input int bits);
  import "DPI-C" function void bench_map_sectors(input int sectors);
  import "DPI-C" function void bench_init_mark(input int mark);

  // BOARD
  logic clk_ref = 1'b0;
  logic rst_n;

  initial begin
    forever begin
      #(bench_ref_half_ps());
      clk_ref = ~clk_ref;
    end
  end

  always @(posedge clk_ref) rst_n <= bench_board_reset() == 0;

  // HOST TO EXPANDER LANES
  // The forwarded clock and the lanes change together, edge aligned, one bit per clock edge.
  logic        link_rx_clk = 1'b0;
  logic [7:0]  link_rx_data;
  logic [7:0]  lane_bit;
  logic [15:0] lane_line [8];
  logic [31:0] host_word;
  int          bit_index = 0;
  int          half;

  initial begin
    link_rx_data = '0;
    lane_bit = '0;
    host_word = '0;
    forever begin
      half = bench_host_half_ps();
      if (half <= 0) begin
        #1000;
      end else begin
        #(half);
        if (bit_index == 0) host_word = bench_host_word();
        for (int lane = 0; lane < 8; lane++) begin
          lane_bit[lane] = host_word[4 * lane + bit_index];
          lane_line[lane] = {lane_line[lane][14:0], lane_bit[lane]};
        end
        link_rx_clk = ~link_rx_clk;
        bit_index = (bit_index + 1) % 4;
      end
    end
  end

  // Lane skew is a whole number of bits from a delay line plus a fraction of a bit
  // applied after each edge, so that no lane ever has two changes in flight. The
  // DELAYF model carries only the step count, so its 25 ps a step is added here.
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    int skew;
    int fault;
    logic value;
    always @(link_rx_clk) begin
      skew = bench_lane_skew_ps(lane) + 25 * int'(dut.link_rx.g_lane[lane].delay.step);
      fault = bench_lane_fault(lane);
      value = lane_line[lane][skew / 1667];
      #(skew % 1667);
      case (fault)
        1:       link_rx_data[lane] = 1'b0;
        2:       link_rx_data[lane] = ~value;
        default: link_rx_data[lane] = value;
      endcase
    end
  end

  // EXPANDER TO HOST LANES
  // The host samples each bit a set time after the forwarded clock edge that launched it.
  wire        link_tx_clk;
  wire [7:0]  link_tx_data;

  always @(link_tx_clk) begin
    #(bench_rx_sample_ps());
    bench_host_bits({24'b0, link_tx_data});
  end

  // SDRAM
  // The controller's drive enable is read from its I/O cells, so that the model can
  // tell bus contention from a turnaround.
  wire        sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n;
  wire [1:0]  sda_ba;
  wire [12:0] sda_a;
  wire [3:0]  sda_dqm;
  wire [31:0] sda_dq;
  wire        sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n;
  wire [1:0]  sdb_ba;
  wire [12:0] sdb_a;
  wire [3:0]  sdb_dqm;
  wire [31:0] sdb_dq;

  logic [31:0] sda_drive_value = '0, sdb_drive_value = '0;
  logic        sda_drive = 1'b0, sdb_drive = 1'b0;
  int          sda_out, sda_out_drive, sdb_out, sdb_out_drive;

  assign sda_dq = sda_drive ? sda_drive_value : 32'bz;
  assign sdb_dq = sdb_drive ? sdb_drive_value : 32'bz;

  always @(posedge sda_clk) begin
    bench_sdram_edge(0, {26'b0, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n, 1'b0},
                     {11'b0, sda_dqm, sda_ba, sda_a}, sda_dq, ~dut.sdram_a.pads.off_q,
                     sda_out, sda_out_drive);
    sda_drive_value <= #1 sda_out;
    sda_drive <= #1 sda_out_drive != 0;
  end

  always @(posedge sdb_clk) begin
    bench_sdram_edge(1, {26'b0, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n, 1'b0},
                     {11'b0, sdb_dqm, sdb_ba, sdb_a}, sdb_dq, ~dut.sdram_b.pads.off_q,
                     sdb_out, sdb_out_drive);
    sdb_drive_value <= #1 sdb_out;
    sdb_drive <= #1 sdb_out_drive != 0;
  end

  // FLASH
  wire flash_cs_n, flash_mosi, flash_miso;
  wire flash_sck = dut.mgmt.flash.configuration_clock.cclk;

  spi_flash_model flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  always @(posedge clk_ref) begin
    bench_flash_status(flash.golden_commands, flash.partial_commands, flash.busy_violations,
                       flash.programs, flash.erases);
  end

`ifndef FLAT_NETLIST
  // READ WAITS
  // The core cycles each READ is ready for its lookup and not picked, handed to the
  // bench when the READ pick takes it.
  import "DPI-C" function void bench_read_wait(input int cycles);

  int read_ready_cycles [32];

  always @(posedge dut.clk_core) begin
    for (int e = 0; e < 32; e++) begin
      if (dut.core.sched.read_taken && dut.core.sched.op_hot[e]) bench_read_wait(read_ready_cycles[e]);
      if (dut.rst_core || !dut.core.sched.read_ready_vec[e]) read_ready_cycles[e] <= 0;
      else                                                  read_ready_cycles[e] <= read_ready_cycles[e] + 1;
    end
  end
`endif

`ifndef FLAT_NETLIST
  // INITIAL STATE
  // Registers without an initial value and FIFO words, sampled before the first clock edge.
  logic [71:0] initial_sample;

  initial begin
    initial_sample = {dut.link_rx.core.link_errors, dut.link_rx.core.retrain_count,
                      dut.link_tx.core.epoch_counter, dut.link_tx.core.ack_fifo.mem[0],
                      dut.link_tx.core.ack_fifo.mem[1]};
    bench_initial_state($countones(initial_sample), $bits(initial_sample));
  end

  // INITIALIZATION MARKS
  initial bench_map_sectors(MAP_SECTORS);

  always @(negedge dut.rst_all_async) if ($time > 0) bench_init_mark(0);
  always @(negedge dut.rst_core)      if ($time > 0) bench_init_mark(1);
  always @(posedge dut.sda_init_done) if ($time > 0) bench_init_mark(2);
  always @(posedge dut.sdb_init_done) if ($time > 0) bench_init_mark(3);
  always @(posedge dut.stat_map_ready) if ($time > 0) bench_init_mark(4);

  // PLL LOCK
  // Bits 0 to 2 of the bench's request drop the lock of PLL A, B and C.
  int unlock_request;

  always @(posedge clk_ref) begin
    unlock_request = bench_pll_unlock();
    dut.clocks.pll_a.unlock = unlock_request[0];
    dut.clocks.pll_b.unlock = unlock_request[1];
    dut.clocks.pll_c.unlock = unlock_request[2];
  end

  // RESET LEVELS
  // A retrain resets the receive lanes and deframer with link_rst and the framer while
  // frames are off, so those count as rx and tx resets here.
  logic       rx_in_reset, tx_in_reset;
  logic [8:0] reset_levels;

  assign rx_in_reset  = dut.rx_rst || dut.link_rx.core.link_rst;
  assign tx_in_reset  = dut.tx_rst || !dut.link_tx.core.frames;
  assign reset_levels = {dut.lock_c, dut.lock_b, dut.lock_a, tx_in_reset, rx_in_reset,
                         dut.rst_mem, dut.rst_core, dut.rst_mgmt, dut.rst_all_async};

  always @(reset_levels) bench_reset_levels(int'(reset_levels));

  // PORT CHECKS
  // No port may take a transfer while the logic behind it is in reset. A writer learns of
  // the far side's reset through a two-flop level, so it is held to the rule from the
  // third of its own cycles after that reset rises. The command queue is closed toward rx
  // before the core reset asserts, so rx is held to the rule at every edge of that reset.
  // The credit counts are checked where they are made, because a credit released in the
  // core's last cycle before a reset reaches tx through the Gray count about 32 ns later,
  // after tx has seen the reset for four of its cycles.
  logic [2:0] mgmt_reset_rx = '0;
  logic       tx_draining;

  // The edges that --x-initial-edge makes at time 0 from random start values are not clock
  // edges of the device, so the checks begin after them.
  logic       checking = 1'b0;

  initial #1 checking = 1'b1;

  // The drain after a restart discards completions and register responses on purpose,
  // with frames off.
  assign tx_draining = dut.link_tx.core.drain;

  always @(posedge dut.clk_rx) begin
    if (checking && dut.cmd_valid && dut.cmd_ready && rx_in_reset)         bench_port_error(1);
    if (checking && dut.cmd_valid && dut.cmd_ready && dut.rst_core)        bench_port_error(2);
    if (checking && dut.stg_we && rx_in_reset)                             bench_port_error(3);
    if (checking && dut.reg_req_valid && dut.reg_req_ready && rx_in_reset) bench_port_error(4);
    if (checking && dut.reg_req_valid && dut.reg_req_ready && &mgmt_reset_rx) bench_port_error(5);
    mgmt_reset_rx <= {mgmt_reset_rx[1:0], dut.rst_mgmt};
  end

  always @(posedge dut.clk_core) begin
    if (checking && dut.core.command_queue.rd_valid && dut.core.command_queue.rd_ready && dut.rst_core)
      bench_port_error(6);
  end

  // A credit count may change only by the logic of a cycle out of the storage reset, or
  // by the all reset that clears it.
  logic       core_reset_core = 1'b0, core_all_core = 1'b0;
  logic [7:0] credit_cmd_core, credit_write_core;

  always @(posedge dut.clk_core) begin
    if (checking && core_reset_core && !core_all_core &&
        (dut.core.sched.credit_cmd != credit_cmd_core || dut.core.sched.credit_write != credit_write_core))
      bench_port_error(11);
    core_reset_core   <= dut.rst_core;
    core_all_core     <= dut.core.sched.rst_all;
    credit_cmd_core   <= dut.core.sched.credit_cmd;
    credit_write_core <= dut.core.sched.credit_write;
  end

  always @(posedge dut.clk_mgmt) begin
    if (checking && dut.mgmt.request_valid && dut.mgmt.request_pop && dut.rst_mgmt)      bench_port_error(7);
    if (checking && dut.mgmt.response_push && dut.mgmt.response_ready && dut.rst_mgmt)  bench_port_error(8);
  end

  always @(posedge dut.clk_tx) begin
    if (checking && dut.cpl_valid && dut.cpl_ready && tx_in_reset && !tx_draining)           bench_port_error(9);
    if (checking && dut.reg_resp_valid && dut.reg_resp_ready && tx_in_reset && !tx_draining) bench_port_error(10);
  end

  always @(posedge dut.clk_mem) begin
    if (checking && dut.sda_req_valid && dut.sda_req_ready && dut.rst_mem) bench_port_error(12);
    if (checking && dut.sdb_req_valid && dut.sdb_req_ready && dut.rst_mem) bench_port_error(13);
  end
`endif

  // DEVICE
  cmx_top #(.MAP_SECTORS(MAP_SECTORS), .STACK_RECORDS(STACK_RECORDS)) dut (
    .clk_ref(clk_ref),
    .rst_n(rst_n),
    .link_rx_clk(link_rx_clk),
    .link_rx_data(link_rx_data),
    .link_tx_clk(link_tx_clk),
    .link_tx_data(link_tx_data),
    .sda_clk(sda_clk), .sda_cke(sda_cke), .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n),
    .sda_cas_n(sda_cas_n), .sda_we_n(sda_we_n), .sda_ba(sda_ba), .sda_a(sda_a),
    .sda_dqm(sda_dqm), .sda_dq(sda_dq),
    .sdb_clk(sdb_clk), .sdb_cke(sdb_cke), .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n),
    .sdb_cas_n(sdb_cas_n), .sdb_we_n(sdb_we_n), .sdb_ba(sdb_ba), .sdb_a(sdb_a),
    .sdb_dqm(sdb_dqm), .sdb_dq(sdb_dq),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

endmodule
