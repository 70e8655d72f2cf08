// Shared 512-byte history and the registered equality vectors of the four streams.
module cmx_compress_history (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 step_valid,
  input  logic                 step_first,
  input  logic [3:0][7:0]      step_byte,

  output logic [3:0][7:0]      byte_q,     // step bytes, one cycle later
  output logic [3:0][511:0]    equal
);

  // BYTE REPLICAS
  // Eight copies of each stream byte, so that no register drives more than
  // 64 comparators. The keep stops synthesis from merging the copies.
  logic [3:0][7:0][7:0] replica;

  for (genvar s = 0; s < 4; s++) begin : stream
    for (genvar k = 0; k < 8; k++) begin : copy
      (* keep *)
      always_ff @(posedge clk)
        replica[s][k] <= step_byte[s];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : tap
    assign byte_q[s] = replica[s][0];
  end

  // VALID STEPS
  // A set bit marks a group of four indices that holds no byte of this sector.
  logic [127:0] empty;

  always_ff @(posedge clk) begin
    if (rst || !step_valid || step_first) empty <= '1;
    else empty <= {empty[126:0], 1'b0};
  end

  // HISTORY SHIFT
  // The history shifts every cycle. Steps of a sector are contiguous, and
  // whatever enters between sectors is masked by the valid steps.
  logic [4095:0] history;

  always_ff @(posedge clk)
    history <= {history[4063:0], replica[3][0], replica[2][0], replica[1][0], replica[0][0]};

  // COMPARATORS
  // Each comparator is built from four kept two-bit tests and their AND with
  // the valid step, because the mapper of the flattened engine built many of
  // them from seven or eight LUT4s. The valid step is a LUT input and not a
  // flip-flop reset. Every flip-flop of a logic tile shares one LSR net, and
  // 128 reset nets of 16 flip-flops each kept the placer from legalising the
  // engine.
  for (genvar s = 0; s < 4; s++) begin : compare
    logic [511:0] hit;

    for (genvar i = 0; i < 512; i++) begin : index
      (* keep *) logic [3:0] pair_equal;

      for (genvar p = 0; p < 4; p++) begin : pair
        assign pair_equal[p] = history[8*i + 2*p +: 2] == replica[s][i/64][2*p +: 2];
      end

      always_ff @(posedge clk)
        hit[i] <= !empty[i/4] && &pair_equal;
    end

    assign equal[s] = hit;
  end

endmodule
