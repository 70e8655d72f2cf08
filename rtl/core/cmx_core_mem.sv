// Mem-side dispatcher of one SDRAM channel: jobs to requests, record buffers to and from the controller.
module cmx_core_mem (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_done,

  // JOBS FROM THE CORE
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [38:0] job,           // {write, addr, len, id}

  // JOB DONE TO THE CORE
  output logic        done_valid,
  input  logic        done_ready,
  output logic [7:0]  done_id,

  // WRITE BUFFER READ PORT
  output logic        wbuf_en,
  output logic [8:0]  wbuf_addr,
  input  logic [31:0] wbuf_data0,
  input  logic [31:0] wbuf_data1,

  // READ BANK WRITE PORT
  output logic        bank_we_even,
  output logic        bank_we_odd,
  output logic [8:0]  bank_addr,
  output logic [31:0] bank_data,

  // CONTROLLER
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [23:0] req_addr,
  output logic [5:0]  req_len,
  output logic [7:0]  req_id,
  input  logic        wdata_req,
  input  logic [7:0]  wdata_id,
  input  logic [4:0]  wdata_word,
  input  logic        wdata_last,
  output logic [31:0] wdata,
  input  logic        rdata_valid,
  input  logic [7:0]  rdata_id,
  input  logic [4:0]  rdata_word,
  input  logic        rdata_last,
  input  logic [31:0] rdata
);

  localparam logic [2:0] KIND_ZERO  = 3'd3;
  localparam logic [2:0] KIND_FENCE = 3'd7;

  logic [5:0] outstanding;
  logic       job_fence;
  logic       accept;
  logic       fence_done;
  logic       write_last, read_last;
  logic [7:0] write_last_id;
  logic       write_pending, read_pending, fence_pending;
  logic [7:0] write_pending_id, read_pending_id, fence_pending_id;
  logic       zero_q, ram_q;

  // REQUESTS
  // Each job is held in a register before it is offered, which keeps the queue's
  // read side off the controller's handshake at the cost of one idle cycle a request.
  logic        held;
  logic [38:0] held_job;

  assign job_fence = held_job[7:5] == KIND_FENCE;
  assign req_valid = held && !job_fence && init_done && outstanding != 6'd63;
  assign accept    = req_valid && req_ready;
  assign req_write = held_job[38];
  assign req_addr  = held_job[37:14];
  assign req_len   = held_job[13:8];
  assign req_id    = held_job[7:0];
  assign job_ready = !held;

  // A fence retires once every earlier request on this channel has finished.
  assign fence_done = held && job_fence && outstanding == 0 && !fence_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else if (!held) begin
      held     <= job_valid;
      held_job <= job;
    end else if (accept || fence_done) begin
      held <= 1'b0;
    end
  end

  // WRITE DATA
  // The controller's pull address is valid in every cycle and its pull flag comes late, so the
  // buffers are read in every cycle and the word is taken only where a pull was made.
  assign wbuf_en   = 1'b1;
  assign wbuf_addr = {wdata_id[3:0], wdata_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      zero_q <= 1'b0;
      ram_q  <= 1'b0;
    end else begin
      zero_q <= wdata_id[7:5] == KIND_ZERO;
      ram_q  <= wdata_id[4];
    end
  end

  assign wdata = zero_q ? 32'd0 : (ram_q ? wbuf_data1 : wbuf_data0);

  // READ DATA
  assign bank_we_even = rdata_valid && !rdata_word[0];
  assign bank_we_odd  = rdata_valid && rdata_word[0];
  assign bank_addr    = {rdata_id[4:0], rdata_word[4:1]};
  assign bank_data    = rdata;

  // DONE EVENTS
  // The controller marks each request's last word. The pull of the last write word is
  // registered here before it counts, because the pull flag waits for the head's selection.
  always_ff @(posedge clk) begin
    if (rst) write_last <= 1'b0;
    else     write_last <= wdata_req && wdata_last;
    write_last_id <= wdata_id;
  end

  assign read_last = rdata_valid && rdata_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding   <= '0;
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
      fence_pending <= 1'b0;
    end else begin
      outstanding <= outstanding + {5'd0, accept} - {5'd0, write_last} - {5'd0, read_last};

      if (write_last) begin
        write_pending    <= 1'b1;
        write_pending_id <= write_last_id;
      end else if (done_ready && write_pending) begin
        write_pending <= 1'b0;
      end

      if (read_last) begin
        read_pending    <= 1'b1;
        read_pending_id <= rdata_id;
      end else if (done_ready && read_pending && !write_pending) begin
        read_pending <= 1'b0;
      end

      if (fence_done) begin
        fence_pending    <= 1'b1;
        fence_pending_id <= held_job[7:0];
      end else if (done_ready && fence_pending && !write_pending && !read_pending) begin
        fence_pending <= 1'b0;
      end
    end
  end

  assign done_valid = write_pending || read_pending || fence_pending;
  assign done_id    = write_pending ? write_pending_id :
                      read_pending  ? read_pending_id  : fence_pending_id;

`ifndef SYNTHESIS
  // Data phases of one kind finish at least eight cycles apart, so a pending event is never overwritten.
  always @(posedge clk) begin
    if (!rst && write_last && write_pending && !done_ready)
      $error("cmx_core_mem: write done event overrun");
    if (!rst && read_last && read_pending && !(done_ready && !write_pending))
      $error("cmx_core_mem: read done event overrun");
  end
`endif

endmodule
