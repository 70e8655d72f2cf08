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
  // A set bit marks a group of four indices that holds bytes of this sector.
  logic [127:0] filled;

  always_ff @(posedge clk) begin
    if (rst || !step_valid || step_first) filled <= '0;
    else filled <= {filled[126:0], 1'b1};
  end

  // HISTORY SHIFT
  // The history shifts every cycle. Steps of a sector are contiguous, and
  // whatever enters between sectors is masked by the valid steps.
  logic [4095:0] history;

  always_ff @(posedge clk)
    history <= {history[4063:0], replica[3][0], replica[2][0], replica[1][0], replica[0][0]};

  // COMPARATORS
  // Sixteen comparators of one stream share a carry chain of 40 CCU2C. A
  // pair half tests two bits against the stream byte and passes the carry
  // on only if they are equal. A restart half has B, C and D tied high, so
  // its LUT is low: its sum is the carry in, the result of the comparator
  // before it, and its carry out is the generate term of A alone, the valid
  // step of the comparator after it. The chain takes its first valid step
  // and gives its last result through the feed-in and feed-out cells that
  // nextpnr adds at the ends of every chain.
  localparam int CHAIN = 16;
  localparam int CELLS = 5*CHAIN/2;

  localparam logic [15:0] PAIR_EQUAL = 16'h8421;  // (A == C) && (B == D)
  localparam logic [15:0] RESTART    = 16'h000A;  // low with C high, generate A
  localparam logic [15:0] PASS       = 16'hFFFF;

  function automatic logic [15:0] half_init(input int h);
    if (h == 5*CHAIN - 1) return PASS;
    if (h % 5 == 4) return RESTART;
    return PAIR_EQUAL;
  endfunction

  for (genvar s = 0; s < 4; s++) begin : compare
    logic [511:0] hit;

    for (genvar c = 0; c < 512/CHAIN; c++) begin : chain
      logic [2*CELLS-1:0] a, b, c_in, d;
      // Only the sums of the restart halves are used.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [2*CELLS-1:0] sum;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [CELLS:0]     carry;

      assign carry[0] = filled[CHAIN*c/4];

      for (genvar h = 0; h < 2*CELLS; h++) begin : half
        localparam int K = h / 5;             // comparator in the chain
        localparam int P = h % 5;             // bit pair, 4 for a restart half
        localparam int I = CHAIN*c + K;       // history index

        if (h == 2*CELLS - 1) begin : spare
          assign {a[h], b[h], c_in[h], d[h]} = '1;
        end else if (P == 4) begin : restart
          assign a[h] = filled[(I + 1)/4];
          assign {b[h], c_in[h], d[h]} = '1;
        end else begin : pair
          assign a[h]    = history[8*I + 2*P];
          assign b[h]    = history[8*I + 2*P + 1];
          assign c_in[h] = replica[s][I/64][2*P];
          assign d[h]    = replica[s][I/64][2*P + 1];
        end
      end

      for (genvar j = 0; j < CELLS; j++) begin : link
        CCU2C #(
          .INIT0     (half_init(2*j)),
          .INIT1     (half_init(2*j + 1)),
          .INJECT1_0 (half_init(2*j) == RESTART ? "NO" : "YES"),
          .INJECT1_1 (half_init(2*j + 1) == RESTART ? "NO" : "YES")
        ) ccu (
          .CIN  (carry[j]),
          .A0   (a[2*j]),     .B0 (b[2*j]),     .C0 (c_in[2*j]),     .D0 (d[2*j]),
          .A1   (a[2*j + 1]), .B1 (b[2*j + 1]), .C1 (c_in[2*j + 1]), .D1 (d[2*j + 1]),
          .S0   (sum[2*j]),
          .S1   (sum[2*j + 1]),
          .COUT (carry[j + 1])
        );
      end

      for (genvar k = 0; k < CHAIN; k++) begin : result
        always_ff @(posedge clk)
          hit[CHAIN*c + k] <= k == CHAIN - 1 ? carry[CELLS] : sum[5*k + 4];
      end
    end

    assign equal[s] = hit;
  end

endmodule
