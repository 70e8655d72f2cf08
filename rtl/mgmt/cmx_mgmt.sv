// Management domain: register file, event counters, clock monitor and flash loader.
module cmx_mgmt
  import cmx_pkg::*;
#(
  parameter logic [23:0] GOLDEN_START = 24'h800000
) (
  input  logic          clk,             // 50 MHz from PLL A
  input  logic          rst,
  input  logic          rst_all,
  input  logic          clk_ref,
  input  logic          rst_ref,

  // RECEIVE DOMAIN
  input  logic          clk_rx,
  input  logic          rst_rx_all,
  input  logic          reg_req_valid,
  output logic          reg_req_ready,
  input  reg_request_t  reg_req,
  input  logic [15:0]   rx_link_errors,  // running counts of the link
  input  logic [15:0]   rx_retrains,
  input  logic          rx_link_up,
  input  logic [15:0]   rx_peer_epoch,

  // TRANSMIT DOMAIN
  input  logic          clk_tx,
  input  logic          rst_tx_all,
  input  logic          tx_reset,        // link transmit reset level
  input  logic [15:0]   tx_local_epoch,
  output logic          reg_resp_valid,
  input  logic          reg_resp_ready,
  output reg_response_t reg_resp,
  output logic [7:0]    reg_credit,      // cumulative register credits

  // CORE DOMAIN
  input  logic          clk_core,
  input  logic          rst_core_all,
  input  logic          stat_write,
  input  logic          stat_read,
  input  logic          stat_trim,
  input  logic          stat_crc_error,
  input  logic          stat_no_space,
  input  logic          stat_map_ready,
  input  logic [19:0]   stat_free_granules,

  // PLL LOCKS
  input  logic          lock_a,
  input  logic          lock_b,
  input  logic          lock_c,

  // CONTROL OUTPUTS, mgmt domain
  output logic          rx_clock_lost,
  output logic          mgmt_reset_request,
  output logic          storage_reset_request,

  // FLASH PINS
  output logic          flash_cs_n,
  output logic          flash_mosi,
  input  logic          flash_miso
);

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0001;
  localparam logic [15:0] REG_STATUS        = 16'h0002;
  localparam logic [15:0] REG_FREE_GRANULES = 16'h0003;
  localparam logic [15:0] REG_SCRATCH       = 16'h0004;
  localparam logic [15:0] REG_CONTROL       = 16'h0005;
  localparam logic [15:0] REG_LOCAL_EPOCH   = 16'h0006;
  localparam logic [15:0] REG_PEER_EPOCH    = 16'h0007;
  localparam logic [15:0] REG_WRITES        = 16'h0010;
  localparam logic [15:0] REG_READS         = 16'h0011;
  localparam logic [15:0] REG_TRIMS         = 16'h0012;
  localparam logic [15:0] REG_CRC_ERRORS    = 16'h0013;
  localparam logic [15:0] REG_NO_SPACE      = 16'h0014;
  localparam logic [15:0] REG_RETRAINS      = 16'h0015;
  localparam logic [15:0] REG_LINK_ERRORS   = 16'h0016;
  localparam logic [15:0] REG_FLASH_ADDRESS = 16'h0020;
  localparam logic [15:0] REG_FLASH_DATA    = 16'h0021;
  localparam logic [15:0] REG_FLASH_COMMAND = 16'h0022;
  localparam logic [15:0] REG_FLASH_STATUS  = 16'h0023;

  localparam logic [31:0] DEVICE_ID = 32'h434D5845;   // "CMXE"
  localparam logic [31:0] VERSION   = {8'd1, 8'd0, 8'h00, RECORD_VERSION};

  localparam logic [1:0] FLASH_PROGRAM = 2'd1;
  localparam logic [1:0] FLASH_ERASE   = 2'd2;

  // REQUEST AND RESPONSE CROSSINGS
  logic          request_valid;
  logic          request_pop;
  reg_request_t  request;
  logic          response_ready;
  logic          response_push;
  reg_response_t response;

  cmx_async_fifo #(.WIDTH($bits(reg_request_t)), .DEPTH_LOG2(2)) request_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx_all), .wr_hold(rst),
    .wr_valid(reg_req_valid), .wr_ready(reg_req_ready), .wr_data(reg_req), .wr_used(),
    .rd_clk(clk), .rd_rst(rst_all),
    .rd_valid(request_valid), .rd_ready(request_pop), .rd_data(request), .rd_used()
  );

  cmx_async_fifo #(.WIDTH($bits(reg_response_t)), .DEPTH_LOG2(2)) response_fifo (
    .wr_clk(clk), .wr_rst(rst_all), .wr_hold(tx_reset),
    .wr_valid(response_push), .wr_ready(response_ready), .wr_data(response), .wr_used(),
    .rd_clk(clk_tx), .rd_rst(rst_tx_all),
    .rd_valid(reg_resp_valid), .rd_ready(reg_resp_ready), .rd_data(reg_resp), .rd_used()
  );

  // REGISTER CREDITS
  // Credits count responses pushed, from zero, and survive a mgmt reset, because the host
  // keeps its own count. The link adds the pool size and compares the count with the
  // requests it passed on to tell when every request has been answered.
  logic [7:0] taken;
  logic [7:0] taken_tx;

  always_ff @(posedge clk) begin
    if (rst_all)                            taken <= '0;
    else if (response_push && response_ready) taken <= taken + 1'b1;
  end

  cmx_gray_sync #(.WIDTH(8)) credit_crossing (
    .src_clk(clk), .src_rst(rst_all), .src_count(taken),
    .dst_clk(clk_tx), .dst_rst(rst_tx_all), .dst_count(taken_tx)
  );

  assign reg_credit = taken_tx;

  // EVENT COUNTERS
  logic [31:0] count_writes, count_reads, count_trims, count_crc_errors;
  logic [31:0] count_no_space, count_retrains, count_link_errors;

  cmx_event_counter writes_counter (
    .src_clk(clk_core), .src_rst(rst_core_all), .src_event(stat_write),
    .src_total('0), .clk(clk), .rst(rst), .rst_all(rst_all), .total(count_writes));
  cmx_event_counter reads_counter (
    .src_clk(clk_core), .src_rst(rst_core_all), .src_event(stat_read),
    .src_total('0), .clk(clk), .rst(rst), .rst_all(rst_all), .total(count_reads));
  cmx_event_counter trims_counter (
    .src_clk(clk_core), .src_rst(rst_core_all), .src_event(stat_trim),
    .src_total('0), .clk(clk), .rst(rst), .rst_all(rst_all), .total(count_trims));
  cmx_event_counter crc_errors_counter (
    .src_clk(clk_core), .src_rst(rst_core_all), .src_event(stat_crc_error),
    .src_total('0), .clk(clk), .rst(rst), .rst_all(rst_all), .total(count_crc_errors));
  cmx_event_counter no_space_counter (
    .src_clk(clk_core), .src_rst(rst_core_all), .src_event(stat_no_space),
    .src_total('0), .clk(clk), .rst(rst), .rst_all(rst_all), .total(count_no_space));
  cmx_event_counter #(.WIDTH(16), .COUNT_INPUT(1'b1)) retrains_counter (
    .src_clk(clk_rx), .src_rst(rst_rx_all), .src_event(1'b0), .src_total(rx_retrains),
    .clk(clk), .rst(rst), .rst_all(rst_all), .total(count_retrains));
  cmx_event_counter #(.WIDTH(16), .COUNT_INPUT(1'b1)) link_errors_counter (
    .src_clk(clk_rx), .src_rst(rst_rx_all), .src_event(1'b0), .src_total(rx_link_errors),
    .clk(clk), .rst(rst), .rst_all(rst_all), .total(count_link_errors));

  // CLOCK MONITOR
  // Reset by the all reset only, so that a mgmt reset never looks like a lost clock.
  cmx_clock_monitor rx_monitor (
    .mon_clk(clk_rx), .mon_rst(rst_rx_all), .clk(clk), .rst(rst_all), .lost(rx_clock_lost)
  );

  // STATUS INPUTS
  // Multi-bit values are taken only after two equal samples, so a value caught in
  // the middle of a change is never shown.
  logic [2:0]  locks;
  logic        map_ready;
  logic        link_up_sync;
  logic [31:0] values_sync, values_previous, values;

  cmx_sync_level #(.WIDTH(5)) level_sync (
    .clk(clk), .rst(rst), .d({lock_c, lock_b, lock_a, stat_map_ready, rx_link_up}),
    .q({locks, map_ready, link_up_sync})
  );

  // The free-granule count can change every core cycle, so it crosses as a snapshot.
  logic [19:0] free_granules_mgmt;

  cmx_snapshot #(.WIDTH(20)) free_granules_crossing (
    .src_clk(clk_core), .src_rst(rst_core_all), .src_value(stat_free_granules),
    .dst_clk(clk), .dst_rst(rst), .dst_value(free_granules_mgmt)
  );

  // The snapshot's output is a register of this domain already, so only the epochs pass the
  // synchronizer.
  cmx_sync_level #(.WIDTH(32)) value_sync (
    .clk(clk), .rst(rst), .d({tx_local_epoch, rx_peer_epoch}), .q(values_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      values_previous <= '0;
      values          <= '0;
    end else begin
      values_previous <= values_sync;
      if (values_sync == values_previous) values <= values_sync;
    end
  end

  // FLASH LOADER
  logic        flash_start;
  logic [1:0]  flash_op;
  logic [6:0]  flash_words;
  logic        flash_pending;
  logic        flash_refused;
  logic        flash_overrun;
  logic [23:0] flash_address;
  logic [5:0]  buffer_pointer;
  logic        engine_busy, engine_busy_sync;
  logic        engine_refused, engine_refused_sync;
  logic [7:0]  engine_status, engine_status_sync;
  logic [5:0]  program_addr;
  logic [31:0] program_data;
  logic        read_we;
  logic [5:0]  read_addr;
  logic [31:0] read_word;
  logic [31:0] read_data;
  logic        flash_busy;
  logic        program_we;

  cmx_dpram #(.WIDTH(32), .DEPTH_LOG2(6)) program_buffer (
    .wr_clk(clk), .wr_en(program_we), .wr_addr(buffer_pointer), .wr_data(request.data),
    .rd_clk(clk_ref), .rd_en(1'b1), .rd_addr(program_addr), .rd_data(program_data)
  );

  cmx_dpram #(.WIDTH(32), .DEPTH_LOG2(6)) read_buffer (
    .wr_clk(clk_ref), .wr_en(read_we), .wr_addr(read_addr), .wr_data(read_word),
    .rd_clk(clk), .rd_en(1'b1), .rd_addr(buffer_pointer), .rd_data(read_data)
  );

  cmx_flash_spi #(.GOLDEN_START(GOLDEN_START)) flash (
    .clk(clk_ref), .rst(rst_ref),
    .mgmt_clk(clk), .mgmt_rst(rst), .mgmt_rst_all(rst_all),
    .command_valid(flash_start), .op(flash_op), .address(flash_address), .words(flash_words),
    .busy(engine_busy), .refused(engine_refused), .flash_status(engine_status),
    .program_addr(program_addr), .program_data(program_data),
    .read_we(read_we), .read_addr(read_addr), .read_data(read_word),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso)
  );

  // The sequencer's levels are synchronized under the all reset only, because a mgmt reset
  // does not stop a command that the sequencer has taken.
  cmx_sync_level #(.WIDTH(10)) engine_sync (
    .clk(clk), .rst(rst_all), .d({engine_busy, engine_refused, engine_status}),
    .q({engine_busy_sync, engine_refused_sync, engine_status_sync})
  );

  // A mgmt reset clears the pending flag while a command written just before it may still be
  // on its way to the sequencer. The loader reads busy until that command's busy level has
  // had time to come back: two ref cycles to the sequencer and two mgmt cycles back.
  logic [4:0] reset_settle;

  always_ff @(posedge clk) begin
    if (rst)
      reset_settle <= '1;
    else if (reset_settle != '0)
      reset_settle <= reset_settle - 1'b1;
  end

  assign flash_busy = flash_pending || engine_busy_sync || reset_settle != '0;

  // REQUEST DECODE
  // A request is taken every other cycle at most, so that a FLASH_DATA read sees the
  // registered buffer output of the pointer left by the request before.
  logic        settle;
  logic        known;
  logic [31:0] read_value;
  logic [31:0] scratch;
  logic        write_request;

  // The request queue is read only once the release of rx's all reset has reached mgmt,
  // because a stopped rx clock keeps the old write pointer until it returns.
  logic rx_live;

  logic rx_in_reset;

  cmx_sync_level #(.RESET_VALUE(1'b1)) rx_released (.clk(clk), .rst(rst_all), .d(rst_rx_all), .q(rx_in_reset));
  assign rx_live = !rx_in_reset;

  assign request_pop   = request_valid && rx_live && response_ready && !settle && !rst;
  assign response_push = request_pop;
  assign write_request = request_pop && request.write;
  assign program_we    = write_request && request.addr == REG_FLASH_DATA && !flash_busy;

  always_comb begin
    known      = 1'b1;
    read_value = '0;
    case (request.addr)
      REG_ID:            read_value = DEVICE_ID;
      REG_VERSION:       read_value = VERSION;
      REG_STATUS:        read_value = {25'd0, flash_busy, rx_clock_lost, locks, link_up_sync, map_ready};
      REG_FREE_GRANULES: read_value = {12'd0, free_granules_mgmt};
      REG_SCRATCH:       read_value = scratch;
      REG_CONTROL:       read_value = '0;
      REG_LOCAL_EPOCH:   read_value = {16'd0, values[31:16]};
      REG_PEER_EPOCH:    read_value = {16'd0, values[15:0]};
      REG_WRITES:        read_value = count_writes;
      REG_READS:         read_value = count_reads;
      REG_TRIMS:         read_value = count_trims;
      REG_CRC_ERRORS:    read_value = count_crc_errors;
      REG_NO_SPACE:      read_value = count_no_space;
      REG_RETRAINS:      read_value = count_retrains;
      REG_LINK_ERRORS:   read_value = count_link_errors;
      REG_FLASH_ADDRESS: read_value = {8'd0, flash_address};
      REG_FLASH_DATA:    read_value = read_data;
      REG_FLASH_COMMAND: read_value = '0;
      REG_FLASH_STATUS:  read_value = {16'd0, engine_status_sync, 5'd0, flash_overrun,
                                       flash_refused || engine_refused_sync, flash_busy};
      default: begin
        known      = 1'b0;
        read_value = '0;
      end
    endcase
  end

  always_comb begin
    response.tag    = request.tag;
    response.addr   = request.addr;
    response.status = known ? ST_OK : ST_BAD_REQUEST;
    response.data   = request.write && known ? request.data : read_value;
  end

  // REGISTER UPDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      settle                <= 1'b0;
      scratch               <= '0;
      mgmt_reset_request    <= 1'b0;
      storage_reset_request <= 1'b0;
      flash_pending         <= 1'b0;
      flash_refused         <= 1'b0;
      flash_overrun         <= 1'b0;
      buffer_pointer        <= '0;
    end else begin
      settle                <= request_pop;
      storage_reset_request <= 1'b0;
      if (engine_busy_sync) flash_pending <= 1'b0;

      if (request_pop && request.addr == REG_FLASH_DATA && !flash_busy)
        buffer_pointer <= buffer_pointer + 1'b1;

      if (write_request) begin
        case (request.addr)
          REG_SCRATCH: scratch <= request.data;
          REG_CONTROL: begin
            storage_reset_request <= request.data[0];
            mgmt_reset_request    <= request.data[1];
          end
          REG_FLASH_ADDRESS: if (!flash_busy) buffer_pointer <= '0;
          REG_FLASH_COMMAND: begin
            buffer_pointer <= '0;
            if (flash_busy) begin
              flash_overrun <= 1'b1;
            end else if ((request.data[1:0] == FLASH_PROGRAM || request.data[1:0] == FLASH_ERASE)
                         && flash_address >= GOLDEN_START) begin
              flash_refused <= 1'b1;
            end else begin
              flash_refused <= 1'b0;
              flash_overrun <= 1'b0;
              flash_pending <= 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // FLASH COMMAND
  assign flash_start = write_request && request.addr == REG_FLASH_COMMAND && !flash_busy
                       && !((request.data[1:0] == FLASH_PROGRAM || request.data[1:0] == FLASH_ERASE)
                            && flash_address >= GOLDEN_START);
  assign flash_op    = request.data[1:0];
  assign flash_words = (request.data[14:8] == 7'd0 || request.data[14:8] > 7'd64) ? 7'd64 : request.data[14:8];

  always_ff @(posedge clk) begin
    if (rst)
      flash_address <= '0;
    else if (write_request && request.addr == REG_FLASH_ADDRESS && !flash_busy)
      flash_address <= request.data[23:0];
  end

endmodule
