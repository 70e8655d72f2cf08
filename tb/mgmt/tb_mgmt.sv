// Management domain testbench with the real PLL, reset and flash paths.
`timescale 1ps/1ps
module tb_mgmt;
  import cmx_pkg::*;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_VERSION = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_FREE_GRANULES = 16'h0003;
  localparam logic [15:0] REG_SCRATCH = 16'h0004;
  localparam logic [15:0] REG_CONTROL = 16'h0005;
  localparam logic [15:0] REG_WRITES = 16'h0010;
  localparam logic [15:0] REG_LINK_ERRORS = 16'h0016;
  localparam logic [15:0] REG_FLASH_ADDRESS = 16'h0020;
  localparam logic [15:0] REG_FLASH_DATA = 16'h0021;
  localparam logic [15:0] REG_FLASH_COMMAND = 16'h0022;
  localparam logic [15:0] REG_FLASH_STATUS = 16'h0023;

  localparam logic [1:0] FLASH_READ = 2'd0;
  localparam logic [1:0] FLASH_PROGRAM = 2'd1;
  localparam logic [1:0] FLASH_ERASE = 2'd2;
  localparam logic [1:0] FLASH_STATUS = 2'd3;

  // CLOCKS
  logic clk_ref = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_tx = 1'b0;
  logic rx_running = 1'b1;
  logic rst_n = 1'b0;

  always #20000 clk_ref = !clk_ref;
  always #3333 if (rx_running) clk_rx = !clk_rx;
  always #3301 clk_tx = !clk_tx;

  // DUT
  logic clk_link_fast, clk_mgmt, clk_core, clk_mem, clk_mem_shifted;
  logic lock_a, lock_b, lock_c;
  logic rst_all_async, rst_ref, rst_mgmt, rst_mgmt_all, rst_core, rst_core_all;
  logic rst_mem, rst_mem_all, rst_rx_all, rst_tx_all;
  logic mgmt_reset_request, storage_reset_request;
  logic queue_hold, queue_hold_rx, queue_hold_seen;

  logic          reg_req_valid = 1'b0;
  logic          reg_req_ready;
  reg_request_t  reg_req;
  logic          reg_resp_valid;
  logic          reg_resp_ready = 1'b1;
  reg_response_t reg_resp;
  logic [7:0]    reg_credit;
  logic [15:0]   rx_link_errors = 16'd0;
  logic          stat_write = 1'b0;
  logic          rx_clock_lost;
  logic          flash_cs_n, flash_mosi;
  wire           flash_miso;

  cmx_clocks clocks (
    .clk_ref(clk_ref), .clk_link_fast(clk_link_fast), .clk_mgmt(clk_mgmt), .clk_core(clk_core),
    .clk_mem(clk_mem), .clk_mem_shifted(clk_mem_shifted), .lock_a(lock_a), .lock_b(lock_b), .lock_c(lock_c)
  );

  cmx_resets resets (
    .clk_ref(clk_ref), .rst_n(rst_n), .lock_a(lock_a), .lock_b(lock_b), .lock_c(lock_c),
    .clk_mgmt(clk_mgmt), .clk_core(clk_core), .clk_mem(clk_mem), .clk_rx(clk_rx), .clk_tx(clk_tx),
    .mgmt_reset_request(mgmt_reset_request), .storage_reset_request(storage_reset_request),
    .rst_all_async(rst_all_async), .rst_ref(rst_ref), .rst_mgmt(rst_mgmt), .rst_mgmt_all(rst_mgmt_all),
    .rst_core(rst_core), .rst_core_all(rst_core_all), .rst_mem(rst_mem), .rst_mem_all(rst_mem_all),
    .rst_rx_all(rst_rx_all), .rst_tx_all(rst_tx_all),
    .queue_hold(queue_hold), .queue_hold_seen(queue_hold_seen)
  );

  // The command queue's hold comes back through rx as it does in the core.
  cmx_sync_level #(.RESET_VALUE(1'b1), .ASYNC_RESET(1'b1)) hold_to_rx (
    .clk(clk_rx), .rst(rst_rx_all), .d(queue_hold), .q(queue_hold_rx)
  );

  cmx_sync_level #(.RESET_VALUE(1'b1)) hold_to_core (
    .clk(clk_core), .rst(rst_core_all), .d(queue_hold_rx), .q(queue_hold_seen)
  );

`ifndef LOADER_GOLDEN_START
`define LOADER_GOLDEN_START 24'h800000
`endif

  cmx_mgmt #(.GOLDEN_START(`LOADER_GOLDEN_START)) mgmt (
    .clk(clk_mgmt), .rst(rst_mgmt), .rst_all(rst_mgmt_all), .clk_ref(clk_ref), .rst_ref(rst_ref),
    .clk_rx(clk_rx), .rst_rx_all(rst_rx_all),
    .reg_req_valid(reg_req_valid), .reg_req_ready(reg_req_ready), .reg_req(reg_req),
    .rx_link_errors(rx_link_errors), .rx_retrains(16'd0), .rx_link_up(1'b1), .rx_peer_epoch(16'h5678),
    .clk_tx(clk_tx), .rst_tx_all(rst_tx_all), .tx_reset(1'b0), .tx_local_epoch(16'h1234),
    .reg_resp_valid(reg_resp_valid), .reg_resp_ready(reg_resp_ready), .reg_resp(reg_resp),
    .reg_credit(reg_credit),
    .clk_core(clk_core), .rst_core_all(rst_core_all),
    .stat_write(stat_write), .stat_read(1'b0), .stat_trim(1'b0), .stat_crc_error(1'b0),
    .stat_no_space(1'b0), .stat_map_ready(1'b1), .stat_free_granules(20'd950272),
    .lock_a(lock_a), .lock_b(lock_b), .lock_c(lock_c),
    .rx_clock_lost(rx_clock_lost), .mgmt_reset_request(mgmt_reset_request),
    .storage_reset_request(storage_reset_request),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
  );

  spi_flash_model flash (
    .sck(mgmt.flash.configuration_clock.cclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );

  // CHECKS
  int errors = 0;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("%t FAIL %s: got %08x, want %08x", $realtime, what, got, want);
    end
  endtask

  // REGISTER ACCESS
  logic [$bits(reg_response_t)-1:0] responses [$];
  int            sent = 0;
  logic [7:0]    tag = 8'd0;

  always @(posedge clk_tx) if (reg_resp_valid && reg_resp_ready) responses.push_back(reg_resp);

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                        output reg_response_t response);
    int waited = 0;
    while (8'(reg_credit + 8'(REG_SLOTS) - 8'(sent)) == 8'd0) @(posedge clk_tx);
    @(posedge clk_rx);
    reg_req.write <= write;
    reg_req.tag   <= tag;
    reg_req.addr  <= addr;
    reg_req.data  <= data;
    reg_req_valid <= 1'b1;
    do @(posedge clk_rx); while (!reg_req_ready);
    reg_req_valid <= 1'b0;
    sent++;
    while (responses.size() == 0 && waited < 100000) begin
      @(posedge clk_tx);
      waited++;
    end
    if (responses.size() == 0) begin
      errors++;
      $display("%t FAIL no response to %04x", $realtime, addr);
      response = '0;
    end else begin
      response = responses.pop_front();
      expect_equal("response tag", response.tag, tag);
      expect_equal("response address", response.addr, addr);
    end
    tag++;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] data);
    reg_response_t response;
    access(1'b1, addr, data, response);
    expect_equal($sformatf("write status %04x", addr), response.status, ST_OK);
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] data);
    reg_response_t response;
    access(1'b0, addr, 32'd0, response);
    expect_equal($sformatf("read status %04x", addr), response.status, ST_OK);
    data = response.data;
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] want);
    logic [31:0] value;
    read_reg(addr, value);
    expect_equal($sformatf("register %04x", addr), value, want);
  endtask

  // FLASH HELPERS
  task automatic flash_wait();
    logic [31:0] status;
    do read_reg(REG_FLASH_STATUS, status); while (status[0]);
  endtask

  task automatic flash_wait_ready();
    logic [31:0] status;
    do begin
      write_reg(REG_FLASH_COMMAND, {30'd0, FLASH_STATUS});
      flash_wait();
      read_reg(REG_FLASH_STATUS, status);
    end while (status[8]);
  endtask

  task automatic flash_program(input logic [23:0] address, input int words, input logic [31:0] seed);
    write_reg(REG_FLASH_ADDRESS, {8'd0, address});
    for (int k = 0; k < words; k++) write_reg(REG_FLASH_DATA, seed ^ (32'h01010101 * k));
    write_reg(REG_FLASH_COMMAND, {17'd0, 7'(words), 6'd0, FLASH_PROGRAM});
  endtask

  task automatic flash_check(input logic [23:0] address, input int words, input logic [31:0] seed);
    logic [31:0] value;
    write_reg(REG_FLASH_ADDRESS, {8'd0, address});
    write_reg(REG_FLASH_COMMAND, {17'd0, 7'(words), 6'd0, FLASH_READ});
    flash_wait();
    for (int k = 0; k < words; k++) begin
      read_reg(REG_FLASH_DATA, value);
      expect_equal($sformatf("flash word %0d at %06x", k, address), value, seed ^ (32'h01010101 * k));
    end
  endtask

  // RESET MONITORS
  // A storage reset must start and end on a core clock edge, the all reset at any time.
  int      all_resets = 0, mem_resets = 0, ref_resets = 0, core_reset_off_edge = 0;
  int      all_resets_before, mem_resets_before, ref_resets_before;
  realtime last_core_edge = 0;

  always @(posedge clk_core) last_core_edge = $realtime;
  always @(posedge rst_core_all) all_resets++;
  always @(posedge rst_mem) mem_resets++;
  always @(posedge rst_ref) ref_resets++;
  always @(rst_core) if (!rst_core_all && $realtime != last_core_edge) core_reset_off_edge++;

  // SEQUENCE
  logic [31:0] value;
  realtime     stopped_at;
  logic [15:0] unlisted_writes [4] = '{16'h00C6, 16'h0008, 16'h001F, 16'h0024};

  initial begin
    $timeformat(-9, 1, " ns", 12);
    #1us rst_n = 1'b1;
    wait (!rst_mgmt);
    repeat (10) @(posedge clk_mgmt);

    // Identification, scratch and decode
    check_reg(REG_ID, 32'h434D5845);
    check_reg(REG_VERSION, 32'h01000001);
    check_reg(REG_FREE_GRANULES, 32'd950272);
    check_reg(16'h0006, 32'h1234);
    check_reg(16'h0007, 32'h5678);
    write_reg(REG_SCRATCH, 32'hA5A5_0F0F);
    check_reg(REG_SCRATCH, 32'hA5A5_0F0F);
    begin
      reg_response_t response;
      access(1'b0, 16'h0FFF, 32'd0, response);
      expect_equal("unknown register status", response.status, ST_BAD_REQUEST);
      expect_equal("unknown register data", response.data, 32'd0);
      // A write outside the map is answered with BAD_REQUEST and zero data, and writes nothing.
      foreach (unlisted_writes[k]) begin
        access(1'b1, unlisted_writes[k], 32'h9E3E5489, response);
        expect_equal($sformatf("unlisted write %04x status", unlisted_writes[k]), response.status, ST_BAD_REQUEST);
        expect_equal($sformatf("unlisted write %04x data", unlisted_writes[k]), response.data, 32'd0);
      end
    end
    check_reg(REG_SCRATCH, 32'hA5A5_0F0F);
    check_reg(REG_FLASH_ADDRESS, 32'd0);
    read_reg(REG_STATUS, value);
    expect_equal("status locks and map", value[4:0], 5'b11111);
    repeat (10) @(posedge clk_tx);
    expect_equal("register credits", 8'(reg_credit + 8'(REG_SLOTS) - 8'(sent)), 8'd4);

    // Counters from the core and rx domains
    repeat (300) begin
      @(posedge clk_core) stat_write <= 1'b1;
      @(posedge clk_core) stat_write <= 1'b0;
    end
    repeat (300) @(posedge clk_rx) rx_link_errors <= rx_link_errors + 1'b1;
    #1us;
    check_reg(REG_WRITES, 32'd300);
    check_reg(REG_LINK_ERRORS, 32'd300);

    // Lost receive clock
    expect_equal("rx clock present", rx_clock_lost, 1'b0);
    rx_running = 1'b0;
    stopped_at = $realtime;
    wait (rx_clock_lost);
    if ($realtime - stopped_at > 5us) begin
      errors++;
      $display("%t FAIL lost clock took %t", $realtime, $realtime - stopped_at);
    end
    rx_running = 1'b1;
    #6us;
    expect_equal("rx clock back", rx_clock_lost, 1'b0);

    // Flash program, read, erase and status
    flash_program(24'h000100, 8, 32'hC0DE0000);
    flash_wait();
    flash_wait_ready();
    flash_check(24'h000100, 8, 32'hC0DE0000);
    write_reg(REG_FLASH_ADDRESS, 32'h0001_0000);
    write_reg(REG_FLASH_COMMAND, {30'd0, FLASH_ERASE});
    flash_wait();
    flash_wait_ready();
    expect_equal("flash erases", flash.erases, 1);

    // Golden region refused by the registers
    flash_program(24'h800100, 4, 32'hDEAD0000);
    read_reg(REG_FLASH_STATUS, value);
    expect_equal("golden program refused", value[1], 1'b1);
    write_reg(REG_FLASH_ADDRESS, 32'h00FF_0000);
    write_reg(REG_FLASH_COMMAND, {30'd0, FLASH_ERASE});
    read_reg(REG_FLASH_STATUS, value);
    expect_equal("golden erase refused", value[1], 1'b1);
    expect_equal("flash programs", flash.programs, 1);

    // Mgmt reset command: registers clear, the response still arrives, credits survive
    write_reg(REG_SCRATCH, 32'h1111_2222);
    write_reg(REG_CONTROL, 32'h2);
    wait (!rst_mgmt);
    repeat (10) @(posedge clk_mgmt);
    check_reg(REG_SCRATCH, 32'd0);
    check_reg(REG_WRITES, 32'd0);
    repeat (10) @(posedge clk_tx);
    expect_equal("credits after mgmt reset", 8'(reg_credit + 8'(REG_SLOTS) - 8'(sent)), 8'd4);

    // Storage reset command: the core alone, for four core cycles, on the core clock
    all_resets_before = all_resets;
    fork
      write_reg(REG_CONTROL, 32'h1);
      begin
        int cycles = 0;
        wait (rst_core);
        $display("%t core reset seen", $realtime);
        do begin
          @(posedge clk_core);
          if (rst_core) cycles++;
        end while (rst_core);
        expect_equal("core reset cycles of a storage reset", cycles, 4);
      end
    join
    expect_equal("all resets during the storage reset", all_resets - all_resets_before, 0);
    expect_equal("core resets off the core clock", core_reset_off_edge, 0);

    // PLL A loses lock in the middle of a 64-word page program
    all_resets_before = all_resets;
    ref_resets_before = ref_resets;
    $display("%t unlock test", $realtime);
    flash_program(24'h100000, 64, 32'h5EED0000);
    do @(posedge clk_ref); while (!(!flash_cs_n && flash.bytes_in.size() > 40 && flash.bytes_in[0] == 8'h02));
    clocks.pll_a.unlock = 1'b1;
    #3us;
    clocks.pll_a.unlock = 1'b0;
    $display("%t unlock released", $realtime);
    wait (!rst_mgmt);
    repeat (10) @(posedge clk_mgmt);
    expect_equal("mgmt was reset by the unlock", mgmt.scratch, 32'd0);
    expect_equal("all reset by the PLL A unlock", all_resets - all_resets_before, 1);
    expect_equal("reference domain kept by the PLL A unlock", ref_resets - ref_resets_before, 0);
    flash_wait();
    flash_wait_ready();
    flash_check(24'h100000, 64, 32'h5EED0000);

    // PLL B and C each lose lock in a page program: an all reset, the page still written whole
    for (int pll = 1; pll <= 2; pll++) begin
      logic [23:0] page;
      page = 24'h100000 + 24'(pll) * 24'h100;
      write_reg(REG_SCRATCH, 32'h3333_4444);
      all_resets_before = all_resets;
      mem_resets_before = mem_resets;
      ref_resets_before = ref_resets;
      $display("%t PLL %s unlock test", $realtime, pll == 1 ? "B" : "C");
      flash_program(page, 64, 32'h7A110000 + pll);
      do @(posedge clk_ref); while (!(!flash_cs_n && flash.bytes_in.size() > 40 && flash.bytes_in[0] == 8'h02));
      if (pll == 1) clocks.pll_b.unlock = 1'b1;
      else          clocks.pll_c.unlock = 1'b1;
      #3us;
      clocks.pll_b.unlock = 1'b0;
      clocks.pll_c.unlock = 1'b0;
      wait (!rst_mgmt && !rst_core && !rst_mem);
      repeat (10) @(posedge clk_mgmt);
      expect_equal("all reset by the unlock", all_resets - all_resets_before, 1);
      expect_equal("mem reset by the unlock", mem_resets - mem_resets_before, 1);
      expect_equal("reference domain kept", ref_resets - ref_resets_before, 0);
      expect_equal("mgmt reset by the unlock", mgmt.scratch, 32'd0);
      flash_wait();
      flash_wait_ready();
      flash_check(page, 64, 32'h7A110000 + pll);
    end

    // VERDICT
    expect_equal("golden commands", flash.golden_commands, 0);
    expect_equal("partial commands", flash.partial_commands, 0);
    expect_equal("busy violations", flash.busy_violations, 0);
    expect_equal("writes without enable", flash.unprotected_writes, 0);
    expect_equal("flash programs", flash.programs, 4);
    if (errors == 0) $display("tb_mgmt: PASS");
    else             $display("tb_mgmt: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("tb_mgmt: FAIL, time-out");
    $finish;
  end

endmodule
