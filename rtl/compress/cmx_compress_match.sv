// Match vector of one stream, held ANDed with the next equality vector, and its run test.
module cmx_compress_match (
  input  logic         clk,

  input  logic [511:0] equal_ahead,  // equality vector of the next step
  output logic [511:0] match_ahead,  // match vector ANDed with the equality vector of this step
  output logic [15:0]  match_group,  // OR of each group of the vector
  output logic [3:0]   match_quad,   // OR of each four groups
  output logic         match_any     // run goes on at this step
);

  localparam int GROUPS = 16;        // 32 indices each
  localparam int COPIES = 8;         // 64 indices each

  // EQUALITY VECTORS
  // The comparators' hit registers give the vector of the next step, and one
  // register beside the matcher keeps the vector of this step.
  logic [511:0] equal_next, equal;

  assign equal_next = equal_ahead;

  always_ff @(posedge clk)
    equal <= equal_next;

  // GROUP RESULTS FOR THE NEXT STEP
  // The vector register holds the match vector ANDed with this step's
  // equality vector, so the run test of this step is its OR. Both outcomes of
  // the next test are reduced per group, and then per four groups, before
  // they are registered. Each tree starts from kept leaves of two index
  // pairs, one LUT4 each, because the mapper of the flattened engine built
  // these trees from up to twice as many LUT4s. The group and quad results
  // are kept too, so that the quads are one LUT4 each and the mapper cannot
  // chain the run test or the encoder's choice through all 16 groups.
  (* keep *) logic [GROUPS-1:0] carry_on, restart;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    (* keep *) logic [15:0] carry_leaf, restart_leaf;

    for (genvar j = 0; j < 16; j++) begin : leaf
      localparam int I = 32*g + 2*j;
      assign carry_leaf[j]   = |(match_ahead[I +: 2] & equal_next[I +: 2]);
      assign restart_leaf[j] = |(equal[I +: 2] & equal_next[I +: 2]);
    end

    assign carry_on[g] = |carry_leaf;
    assign restart[g]  = |restart_leaf;
  end

  (* keep *) logic [3:0] carry_quad, restart_quad;

  for (genvar q = 0; q < 4; q++) begin : quad
    assign carry_quad[q]   = |carry_on[4*q +: 4];
    assign restart_quad[q] = |restart[4*q +: 4];
  end

  // RUN TEST
  // Each copy keeps the four quad results of both outcomes and its own run
  // flag, so the one-cycle loop is two LUT levels from nine registers, and
  // each copy drives 64 vector bits nearby. The stream OR is not taken before
  // the register, because the other edge of the two-cycle loop starts at the
  // distant comparators and was then the longest path.
  logic [COPIES-1:0] run_on;

  for (genvar c = 0; c < COPIES; c++) begin : copy
    logic [3:0] carry_quad_q, restart_quad_q;
    logic       run_on_q;

    (* keep *)
    always_ff @(posedge clk) begin
      carry_quad_q   <= carry_quad;
      restart_quad_q <= restart_quad;
      run_on_q       <= run_on[c];
    end

    assign run_on[c] = run_on_q ? |carry_quad_q : |restart_quad_q;
  end

  // TOKEN COPY
  // One more copy serves the token logic and the lowest-index encoder, so
  // that no copy is pulled away from its bits. Only this copy keeps the 16
  // group results.
  logic [GROUPS-1:0] carry_on_q, restart_q;
  logic [3:0]        token_carry_q, token_restart_q;
  logic              token_on_q;

  (* keep *)
  always_ff @(posedge clk) begin
    carry_on_q      <= carry_on;
    restart_q       <= restart;
    token_carry_q   <= carry_quad;
    token_restart_q <= restart_quad;
    token_on_q      <= match_any;
  end

  assign match_group = token_on_q ? carry_on_q : restart_q;
  assign match_quad  = token_on_q ? token_carry_q : token_restart_q;
  assign match_any   = |match_quad;

  // VECTOR UPDATE
  // Left without reset. The equality vector of step 0 is empty, so the
  // vector is clear before every sector's step 0 and the run flag is low.
  always_ff @(posedge clk)
    for (int i = 0; i < 512; i++)
      match_ahead[i] <= (run_on[i/64] ? match_ahead[i] : equal[i]) & equal_next[i];

endmodule
