// Counter crossing through Gray code; the source must step by at most one per source clock.
module cmx_gray_sync #(
  parameter int WIDTH = 8,
  parameter bit REGISTERED = 1'b0        // decoded count from a register, one cycle later
) (
  input  logic             src_clk,
  input  logic             src_rst,      // all reset from cmx_reset_sync, asserted asynchronously
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] dst_gray;

  // Cleared asynchronously, so that the far side never reads a count from before an all
  // reset that stopped the source clock.
  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_count ^ (src_count >> 1);
  end

  cmx_sync_level #(.WIDTH(WIDTH)) sync (
    .clk(dst_clk), .rst(dst_rst), .d(src_gray), .q(dst_gray)
  );

  // DECODE
  // Each binary bit is the XOR of the Gray bits from it upwards. Synthesis built that as a
  // chain of up to 15 LUTs, so the bits are XORed in runs of four first, kept apart, and each
  // binary bit is the XOR of every fourth run from it, two LUT levels up to 16 bits.
  (* keep *) logic [WIDTH-1:0] run;
  logic [WIDTH-1:0] decoded;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      run[i] = 1'b0;
      for (int k = i; k < i + 4 && k < WIDTH; k++) run[i] = run[i] ^ dst_gray[k];
    end
    for (int i = 0; i < WIDTH; i++) begin
      decoded[i] = 1'b0;
      for (int k = i; k < WIDTH; k += 4) decoded[i] = decoded[i] ^ run[k];
    end
  end

  // A count that feeds arithmetic in the far unit takes it from a register, which only
  // makes the count a cycle older.
  if (REGISTERED) begin : registered
    always_ff @(posedge dst_clk) begin
      if (dst_rst) dst_count <= '0;
      else         dst_count <= decoded;
    end
  end else begin : direct
    assign dst_count = decoded;
  end

endmodule
