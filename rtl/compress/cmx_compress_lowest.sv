// Lowest set index of a 512-bit match vector held inverted, over four pipeline stages.
module cmx_compress_lowest (
  input  logic         clk,
  input  logic [511:0] vector_clear,
  input  logic [15:0]  group_clear,  // no bit set in each 32-bit group of the vector
  output logic [8:0]   index
);

  // FIRST GROUP
  // The group results come from the run test, so only the vector is kept
  // for the select, as a one-hot choice of its lowest nonempty group. Each
  // choice is an AND of inverted groups and quads of four groups, to avoid
  // the chain through 16 groups that the mapper made of the plain priority.
  logic [511:0] vector_q;
  logic [15:0]  group_any, first_group, first_group_q;
  (* keep *) logic [3:0] quad_any;

  assign group_any = ~group_clear;

  for (genvar q = 0; q < 4; q++) begin : quad
    assign quad_any[q] = !(&group_clear[4*q +: 4]);
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      first_group[g] = group_any[g];
      for (int k = 4*(g/4); k < g; k++)
        first_group[g] = first_group[g] & ~group_any[k];
      for (int q = 0; q < g/4; q++)
        first_group[g] = first_group[g] & ~quad_any[q];
    end
  end

  always_ff @(posedge clk) begin
    vector_q      <= vector_clear;
    first_group_q <= first_group;
  end

  // GROUP SELECT
  // The word of the chosen group is an AND-OR of the kept vector with the
  // one-hot choice, registered. The choice is registered first, because it
  // is too slow to reach the select in the cycle that forms it.
  logic [31:0]  word;
  logic [3:0]   group_number, group_number_q;

  // Written as a plain OR of ANDs, so that synthesis keeps the select in
  // logic and does not make a flip-flop set or reset of any term.
  logic [31:0] word_next;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      logic [15:0] column;
      for (int g = 0; g < 16; g++)
        column[g] = !vector_q[32*g + b];
      word_next[b] = |(column & first_group_q);
    end
  end

  always_ff @(posedge clk)
    word <= word_next;

  always_comb begin
    group_number = '0;
    for (int g = 0; g < 16; g++)
      if (first_group_q[g]) group_number = group_number | 4'(g);
  end

  always_ff @(posedge clk)
    group_number_q <= group_number;

  // NIBBLES OF THE WORD
  logic [7:0]      nibble_any, nibble_any_q;
  logic [7:0][1:0] nibble_low, nibble_low_q;
  logic [3:0]      group_number_qq;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      nibble_any[n] = |word[4*n +: 4];
      nibble_low[n] = '0;
      for (int k = 3; k >= 0; k--)
        if (word[4*n + k]) nibble_low[n] = 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    nibble_any_q    <= nibble_any;
    nibble_low_q    <= nibble_low;
    group_number_qq <= group_number_q;
  end

  // INDEX
  logic [4:0] word_low;

  always_comb begin
    word_low = '0;
    for (int n = 7; n >= 0; n--)
      if (nibble_any_q[n]) word_low = {3'(n), nibble_low_q[n]};
  end

  always_ff @(posedge clk)
    index <= {group_number_qq, word_low};

endmodule
