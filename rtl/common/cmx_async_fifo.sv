// Dual-clock show-ahead FIFO with Gray-coded pointers, distributed RAM and a registered head word.
module cmx_async_fifo #(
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
  // stopped is cleared together with the other. The synchronized hold resets to held,
  // so the writer sees not-ready through the reset and until the hold itself has crossed.
  cmx_sync_level #(
    .WIDTH(DEPTH_LOG2 + 2), .RESET_VALUE({(DEPTH_LOG2 + 1)'(0), 1'b1}), .ASYNC_RESET(1'b1)
  ) sync_to_wr (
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
  // The FIFO is full when the write pointer equals the read pointer with its top bit
  // inverted, which in Gray code inverts the top two bits. After this cycle the write
  // pointer is wr_gray, or wr_gray_inc on a write, so both are compared with the
  // synchronized Gray pointer as it arrives. No decode or carry chain sits on the way,
  // and the handshake only picks one of the two results.
  logic                room;
  logic [DEPTH_LOG2:0] wr_gray_inc, rd_gray_full;

  assign rd_gray_full = rd_gray_w ^ ((DEPTH_LOG2 + 1)'(3) << (DEPTH_LOG2 - 1));

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst)                    room <= 1'b1;
    else if (wr_valid && wr_ready) room <= wr_gray_inc != rd_gray_full;
    else                           room <= wr_gray != rd_gray_full;
  end

  assign wr_used  = wr_bin - rd_bin_w;
  assign wr_ready = !hold_w && room;

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_bin      <= '0;
      wr_gray     <= '0;
      wr_gray_inc <= to_gray((DEPTH_LOG2 + 1)'(1));
    end else if (wr_valid && wr_ready) begin
      wr_bin      <= wr_bin + 1'b1;
      wr_gray     <= to_gray(wr_bin + 1'b1);
      wr_gray_inc <= to_gray(wr_bin + (DEPTH_LOG2 + 1)'(2));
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
  // The fetch pointer has a Gray copy, and the test for a word to move compares it with
  // the synchronized Gray pointer. Gray coding is one to one, so the two are unequal
  // exactly when the binary pointers are, and no decode sits in front of the load.
  logic [DEPTH_LOG2:0] fetch_bin, fetch_gray;
  logic                load;
  (* keep *) logic [WIDTH-1:0] head;

  assign wr_bin_r = to_bin(wr_gray_r);
  assign load     = (wr_gray_r != fetch_gray) && (!rd_valid || rd_ready);
  assign rd_data  = head;

  always_ff @(posedge rd_clk) begin
    if (load) head <= mem[fetch_bin[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_valid   <= 1'b0;
      fetch_bin  <= '0;
      fetch_gray <= '0;
    end else if (load) begin
      rd_valid   <= 1'b1;
      fetch_bin  <= fetch_bin + 1'b1;
      fetch_gray <= to_gray(fetch_bin + 1'b1);
    end else if (rd_ready) begin
      rd_valid   <= 1'b0;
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
