// Match vector of one stream, held ANDed with the next equality vector, and its run test.
module cmx_compress_match (
  input  logic         clk,

  input  logic [511:0] equal_ahead,  // equality vector of the next step
  output logic [511:0] match_clear,  // inverted match vector ANDed with the equality vector of this step
  output logic [15:0]  group_clear,  // no bit of the vector set in each group of 32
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

  // RUN TEST
  // The vector register holds the match vector ANDed with this step's
  // equality vector, so the run test of this step is its OR. Each copy keeps
  // its own register of the 16 group results and drives the 64 vector bits
  // beside it, and one more copy serves the token logic and the encoder.
  logic [COPIES-1:0]             run_on;
  logic [COPIES:0][GROUPS-1:0]   clear_q;
  logic [GROUPS-1:0]             group_done;

  for (genvar c = 0; c <= COPIES; c++) begin : copy
    (* keep *)
    always_ff @(posedge clk)
      clear_q[c] <= group_done;
  end

  for (genvar c = 0; c < COPIES; c++) begin : run
    assign run_on[c] = !(&clear_q[c]);
  end

  assign group_clear = clear_q[COPIES];
  assign match_any   = !(&group_clear);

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
        .A0   (match_clear[I]),     .B0 (equal[I]),     .C0 (equal_next[I]),     .D0 (run_on[I/64]),
        .A1   (match_clear[I + 1]), .B1 (equal[I + 1]), .C1 (equal_next[I + 1]), .D1 (run_on[I/64]),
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
