// ECP5 two-bit carry cell, each half a LUT4 with its carry mux, for simulation.
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter INJECT1_0 = "YES",
  parameter INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0,
  input  logic A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);

  // A LUT as a tree of selects, so that an unknown input the function does
  // not depend on leaves the output known in a four-state run.
  function automatic logic lut(input logic [15:0] init, input logic a, b, c, d);
    logic [7:0] by_d;
    logic [3:0] by_c;
    logic [1:0] by_b;
    by_d = d ? init[15:8] : init[7:0];
    by_c = c ? by_d[7:4] : by_d[3:0];
    by_b = b ? by_c[3:2] : by_c[1:0];
    lut = a ? by_b[1] : by_b[0];
  endfunction

  // With INJECT1 "YES" a half passes its carry on only where its LUT is high,
  // and its sum is the LUT alone. With "NO" a low LUT generates the value of
  // the same LUT at C and D low, and the sum is the LUT XOR the carry in.
  logic propagate0, propagate1, generate0, generate1, carry0;

  assign propagate0 = lut(INIT0, A0, B0, C0, D0);
  assign propagate1 = lut(INIT1, A1, B1, C1, D1);
  assign generate0  = INJECT1_0 == "YES" ? 1'b0 : lut(INIT0, A0, B0, 1'b0, 1'b0);
  assign generate1  = INJECT1_1 == "YES" ? 1'b0 : lut(INIT1, A1, B1, 1'b0, 1'b0);

  assign carry0 = propagate0 ? CIN : generate0;
  assign COUT   = propagate1 ? carry0 : generate1;

  assign S0 = INJECT1_0 == "YES" ? propagate0 : propagate0 ^ CIN;
  assign S1 = INJECT1_1 == "YES" ? propagate1 : propagate1 ^ carry0;

endmodule
