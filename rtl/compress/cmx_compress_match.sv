// Match vector of one stream, held ANDed with the next equality vector, and its run test.
module cmx_compress_match (
  input  logic         clk,

  input  logic [511:0] equal_ahead,  // equality vector of the next step
  output logic [511:0] match_clear,  // inverted match vector ANDed with the equality vector of this step
  output logic [15:0]  group_clear,  // no bit of the vector set in each group of 32
  output logic         match_any     // run goes on at this step
);

  localparam int GROUPS = 16;        // 32 indices each

  // EQUALITY VECTORS
  // The comparators' hit registers give the vector of the next step, and one
  // register beside the matcher keeps the vector of this step.
  logic [511:0] equal_next, equal;

  assign equal_next = equal_ahead;

  always_ff @(posedge clk)
    equal <= equal_next;

  // RUN TEST
  // The vector register holds the match vector ANDed with this step's
  // equality vector, so the run test of this step is its OR. The test closes
  // a one-cycle loop from every group back to every group. The group results
  // are joined in fours once, and each group registers its own copy of the
  // four and forms the test beside the chain that it drives, so that the one
  // long route of the loop is the gathering of the results.
  logic [GROUPS-1:0]      group_done, run_on;
  logic [GROUPS-1:0][3:0] quad_q;
  (* keep *) logic [3:0]  quad_done;

  for (genvar q = 0; q < 4; q++) begin : quad
    assign quad_done[q] = &group_done[4*q +: 4];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : test
    (* keep *)
    always_ff @(posedge clk)
      quad_q[g] <= quad_done;

    assign run_on[g] = !(&quad_q[g]);
  end

  // One more copy serves the token logic and the encoder.
  always_ff @(posedge clk) begin
    group_clear <= group_done;
    match_any   <= !(&quad_done);
  end

  // VECTOR UPDATE
  // Each bit is one half of a carry chain, its LUT the inverted update
  // (run ? vector : equal) & equal_next and its sum the register input. The
  // halves pass the carry on only where the new bit is clear, so each group
  // of 32 is one chain of 16 CCU2C whose carry out says that no bit of the
  // group is set. The chain starts from a constant, through the feed-in
  // cell that nextpnr adds, and its carry out leaves through a feed-out.
  // The vector is left without reset. The equality vector of step 0 is
  // empty, so the vector is clear before every sector's step 0.
  function automatic logic [15:0] update_init();
    logic [15:0] init;
    for (int index = 0; index < 16; index++) begin
      logic clear, this_equal, next_equal, run;
      {run, next_equal, this_equal, clear} = 4'(index);
      init[index] = !((run ? !clear : this_equal) && next_equal);
    end
    return init;
  endfunction

  localparam logic [15:0] UPDATE = update_init();

  logic [511:0] update;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [16:0] carry;

    assign carry[0] = 1'b1;

    for (genvar j = 0; j < 16; j++) begin : link
      localparam int I = 32*g + 2*j;

      CCU2C #(
        .INIT0     (UPDATE),
        .INIT1     (UPDATE),
        .INJECT1_0 ("YES"),
        .INJECT1_1 ("YES")
      ) ccu (
        .CIN  (carry[j]),
        .A0   (match_clear[I]),     .B0 (equal[I]),     .C0 (equal_next[I]),     .D0 (run_on[g]),
        .A1   (match_clear[I + 1]), .B1 (equal[I + 1]), .C1 (equal_next[I + 1]), .D1 (run_on[g]),
        .S0   (update[I]),
        .S1   (update[I + 1]),
        .COUT (carry[j + 1])
      );
    end

    assign group_done[g] = carry[16];
  end

  always_ff @(posedge clk)
    match_clear <= update;

endmodule
