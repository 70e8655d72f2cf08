// The crossing FIFO as of commit 5f187fb, kept as the reference of the equivalence check.
module cmx_async_fifo_previous #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,       // pointer clear, all reset only
  input  logic             wr_hold,      // read side in reset, held as not ready
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [DEPTH_LOG2:0] wr_used,

  input  logic             rd_clk,
  input  logic             rd_rst,       // pointer clear, all reset only
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic [DEPTH_LOG2:0] rd_used     // a cycle old
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

  logic [DEPTH_LOG2:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_LOG2:0] rd_gray_w, wr_gray_r, rd_bin_w, wr_bin_r;
  logic                hold_w;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] to_bin(input logic [DEPTH_LOG2:0] g);
    logic [DEPTH_LOG2:0] b;
    b[DEPTH_LOG2] = g[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // WRITE SIDE
  // Pointers clear asynchronously on the all reset, so that a side whose clock has
  // stopped is cleared together with the other.
  cmx_sync_level #(.WIDTH(DEPTH_LOG2 + 2), .ASYNC_RESET(1'b1)) sync_to_wr (
    .clk(wr_clk), .rst(wr_rst), .d({rd_gray, wr_hold}), .q({rd_gray_w, hold_w})
  );

  // The decoded far pointer is registered, so the fill level never waits on a Gray decode.
  // It lags by a cycle, which only makes the FIFO look fuller than it is.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) rd_bin_w <= '0;
    else        rd_bin_w <= to_bin(rd_gray_w);
  end

  // The room flag is the next cycle's fill test made a cycle early, so the writer's
  // ready leaves a register and no subtract sits between the FIFO and its writer.
  logic                room;
  logic [DEPTH_LOG2:0] wr_bin_next;

  assign wr_bin_next = wr_bin + {{DEPTH_LOG2{1'b0}}, wr_valid && wr_ready};

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) room <= 1'b1;
    else        room <= (wr_bin_next - to_bin(rd_gray_w)) != DEPTH[DEPTH_LOG2:0];
  end

  assign wr_used  = wr_bin - rd_bin_w;
  assign wr_ready = !hold_w && room;

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // READ SIDE
  cmx_sync_level #(.WIDTH(DEPTH_LOG2 + 1), .ASYNC_RESET(1'b1)) sync_to_rd (
    .clk(rd_clk), .rst(rd_rst), .d(wr_gray), .q(wr_gray_r)
  );

  // OUTPUT REGISTER
  // The head word is moved from the RAM into a register before the reader sees it, so
  // the only logic after the RAM on a crossing path is its read multiplexer. The move
  // is decided from the synchronized pointer itself, where a registered decode would
  // have been, so every word reaches the reader in the same cycle as without the
  // register. The read pointer still moves when the reader takes the word.
  // The register keeps its name through synthesis, because the crossing check finds
  // the end of every FIFO data path by it.
  logic [DEPTH_LOG2:0] fetch_bin;
  logic                load;
  (* keep *) logic [WIDTH-1:0] head;

  assign wr_bin_r = to_bin(wr_gray_r);
  assign load     = (wr_bin_r != fetch_bin) && (!rd_valid || rd_ready);
  assign rd_data  = head;

  always_ff @(posedge rd_clk) begin
    if (load) head <= mem[fetch_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_valid  <= 1'b0;
      fetch_bin <= '0;
    end else if (load) begin
      rd_valid  <= 1'b1;
      fetch_bin <= fetch_bin + 1'b1;
    end else if (rd_ready) begin
      rd_valid  <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) rd_used <= '0;
    else        rd_used <= wr_bin_r - rd_bin;
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_valid && rd_ready) begin
      rd_bin  <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

endmodule
