// One receive lane: bit slip, marker search and eye check.
module cmx_link_lane
  import cmx_link_pkg::*;
(
  input  logic       clk,
  input  logic       rst,           // rx reset
  input  logic [3:0] raw,           // IDDRX2F nibble, bit 0 earliest

  input  logic       watch_start,
  input  logic       watch,
  output logic       eye_good,
  output logic [1:0] eye_slip,

  input  logic       acquire,
  output logic       acquired,
  output logic [3:0] nibble,        // aligned
  output logic       nibble_ones,
  output logic       marker         // nibble is TS3 of this lane
);

  logic [19:0] history;             // last five nibbles, oldest bit in bit 0
  logic [3:0]  hit;                 // marker ends here at slip s
  logic        hit_any;
  logic        hit_expected;        // at eye_slip, and at no other slip
  logic        after_expected;      // TS2 to TS5 end here at eye_slip
  logic [1:0]  slip;

  function automatic logic [1:0] first_set(input logic [3:0] v);
    for (int s = 0; s < 4; s++) if (v[s]) return 2'(s);
    return 2'd0;
  endfunction

  // MARKER SEARCH
  // The window compares are made on the history of the next cycle, so that match and after_match
  // describe history itself. The eye check's tests at eye_slip are made with the slip of the cycle
  // before, which is safe because eye_slip is set only by the first marker of a watch and the tests
  // are read from two cycles later.
  logic [19:0] history_next;
  logic [3:0]  match, after_match;

  assign history_next = {raw, history[19:4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= '0;
      match   <= '0;
      after_match <= '0;
      hit     <= '0;
      hit_any <= 1'b0;
      hit_expected   <= 1'b0;
      after_expected <= 1'b0;
      nibble  <= '0;
      nibble_ones <= 1'b0;
    end else begin
      history <= history_next;
      for (int s = 0; s < 4; s++) begin
        match[s]       <= history_next[s +: 16] == LANE_MARKER;
        after_match[s] <= history_next[s +: 16] == LANE_AFTER;
      end
      hit     <= match;
      hit_any <= match != 4'd0;
      hit_expected   <= match == 4'd1 << eye_slip;
      after_expected <= after_match[eye_slip];
      nibble      <= history[{3'd0, slip} + 5'd12 +: 4];
      nibble_ones <= history[{3'd0, slip} + 5'd12 +: 4] == 4'hF;
    end
  end

  // ALIGNMENT
  always_ff @(posedge clk) begin
    if (rst) begin
      slip     <= '0;
      acquired <= 1'b0;
    end else if (acquire && !acquired && hit_any) begin
      slip     <= first_set(hit);
      acquired <= 1'b1;
    end
  end

  assign marker = acquired && hit[slip];

  // EYE CHECK
  // The two counts of since that the check acts on are kept as flags, decoded a cycle early.
  logic       seen;
  logic       bad;
  logic [2:0] count;
  logic [3:0] since;
  logic       since_1, since_7;

  always_ff @(posedge clk) begin
    if (rst || watch_start) begin
      seen     <= 1'b0;
      bad      <= 1'b0;
      count    <= '0;
      since    <= '0;
      since_1  <= 1'b0;
      since_7  <= 1'b0;
      eye_slip <= '0;
    end else if (watch) begin
      if (!seen) begin
        if (hit_any) begin
          seen     <= 1'b1;
          eye_slip <= first_set(hit);
          count    <= 3'd1;
          since    <= '0;
        end
      end else begin
        since   <= since + 4'd1;
        since_1 <= since == 4'd0;
        since_7 <= since == 4'd6;
        if (hit_any) begin
          if (since_7 && hit_expected) begin
            since   <= '0;
            since_1 <= 1'b0;
            if (count != 3'd7) count <= count + 3'd1;
          end else begin
            bad <= 1'b1;
          end
        end else if (since_7) begin
          bad <= 1'b1;
        end
        if (since_1 && !after_expected) bad <= 1'b1;
      end
    end
  end

  assign eye_good = seen && !bad && count >= 3'd4;

endmodule
