// Crossing FIFO testbench, with the FIFO's previous version as the reference.
`timescale 1ps/1ps

module tb_fifo_bench #(
  parameter int DEPTH_LOG2 = 4
);

  localparam int WIDTH = 32;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int RATIOS = 9;
  localparam int BURSTS = 12;
  localparam int ERROR_LINES = 6;

  // ERROR KINDS
  localparam int ORDER = 0;
  localparam int STABLE = 1;
  localparam int OVERFLOW = 2;
  localparam int HOLD = 3;
  localparam int WR_USED = 4;
  localparam int RD_USED = 5;
  localparam int DRAIN = 6;
  localparam int COVER = 7;
  localparam int REFERENCE = 8;
  localparam int RESET = 9;

  int   seed;
  int   errors [10];
  int   failures = 0;
  logic finished = 1'b0;

  function automatic int unsigned below(input int unsigned n);
    return $unsigned($random(seed)) % n;
  endfunction

  task automatic fail(input int kind, input string text);
    errors[kind]++;
    failures++;
    if (failures <= ERROR_LINES) $display("%0t ps FAIL depth %0d: %s", $time, DEPTH, text);
  endtask

  // CLOCKS
  // Write edges fall on multiples of 4 ps, read edges 2 ps off them and every asynchronous
  // change on an odd picosecond. No two events of a bench then share a time step, so the
  // scoreboard never depends on the order in which the simulator runs its processes.
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  int   wr_half = 4000, rd_half = 4000;     // multiples of 4 ps
  int   wr_shift = 0, rd_shift = 0;         // one-off phase moves, multiples of 4 ps

  always begin
    #(wr_half + 4 * below(wr_half / 200 + 1) + wr_shift);
    wr_shift = 0;
    wr_clk = ~wr_clk;
  end

  initial begin
    #2;
    forever begin
      #(rd_half + 4 * below(rd_half / 200 + 1) + rd_shift);
      rd_shift = 0;
      rd_clk = ~rd_clk;
    end
  end

  // FIFOS
  logic             wr_rst = 1'b1, rd_rst = 1'b1, wr_hold = 1'b0;
  logic             wr_valid = 1'b0, rd_ready = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;

  logic                wr_ready, rd_valid;
  logic [WIDTH-1:0]    rd_data;
  logic [DEPTH_LOG2:0] wr_used, rd_used;

  logic                previous_wr_valid, previous_wr_ready, previous_rd_valid;
  logic [WIDTH-1:0]    previous_rd_data;
  logic [DEPTH_LOG2:0] previous_wr_used, previous_rd_used;

  cmx_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk, .wr_rst, .wr_hold, .wr_valid, .wr_ready, .wr_data, .wr_used,
    .rd_clk, .rd_rst, .rd_valid, .rd_ready, .rd_data, .rd_used
  );

  cmx_async_fifo_previous #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) previous (
    .wr_clk, .wr_rst, .wr_hold, .wr_valid(previous_wr_valid), .wr_ready(previous_wr_ready), .wr_data,
    .wr_used(previous_wr_used),
    .rd_clk, .rd_rst, .rd_valid(previous_rd_valid), .rd_ready, .rd_data(previous_rd_data),
    .rd_used(previous_rd_used)
  );

  // RESET WINDOW
  // The FIFO differs from its previous version on purpose in one place. Its wr_ready is
  // low on every write edge while wr_rst is asserted and on the first two write edges
  // after it, where the previous version showed room. In that window the previous
  // version is offered no word, so both keep the same contents, and wr_ready is checked
  // to be low instead of compared.
  // Icarus runs no reset event for a reset that is high from time 0, so the registers
  // are unknown until the first write edge, in both versions alike.
  int   released = 0;              // write edges out of reset, counted up to two
  logic started = 1'b0;
  logic reset_window;

  always @(posedge wr_clk) begin
    released <= wr_rst ? 0 : released < 2 ? released + 1 : released;
    started  <= 1'b1;
  end

  assign reset_window      = started && (wr_rst || released < 2);
  assign previous_wr_valid = wr_valid && !reset_window;

  // REFERENCE
  // Both edges of each clock, before the edge's own updates land.
  longint compared = 0;
  int     window_room = 0;         // write edges in the window at which the previous version showed room

  always @(wr_clk) begin
    compared++;
    if (reset_window) begin
      if (wr_clk && previous_wr_ready === 1'b1) window_room++;
      if (wr_ready !== 1'b0)
        fail(RESET, $sformatf("wr_ready %b with wr_rst %b, %0d write edges after it", wr_ready, wr_rst, released));
      if (wr_used !== previous_wr_used)
        fail(REFERENCE, $sformatf("write side wr_used %0d, previous %0d", wr_used, previous_wr_used));
    end else if (wr_ready !== previous_wr_ready || wr_used !== previous_wr_used) begin
      fail(REFERENCE, $sformatf("write side wr_ready %b wr_used %0d, previous %b %0d",
                                wr_ready, wr_used, previous_wr_ready, previous_wr_used));
    end
  end

  always @(rd_clk) begin
    compared++;
    if (rd_valid !== previous_rd_valid || rd_data !== previous_rd_data || rd_used !== previous_rd_used)
      fail(REFERENCE, $sformatf("read side rd_valid %b rd_data %h rd_used %0d, previous %b %h %0d",
                                rd_valid, rd_data, rd_used, previous_rd_valid, previous_rd_data,
                                previous_rd_used));
  end

  // SCOREBOARD
  logic [WIDTH-1:0] expected [$];
  int               write_rate = 0, read_rate = 0;   // eighths of the cycles
  longint           written = 0, taken = 0, dropped = 0;
  int               full_edges = 0;

  // WRITER
  // The writer offers a word in every cycle of its reset, and the reader is ready in
  // every cycle of its own, so the first cycle after each release carries an access.
  // A handshake inside the write side's reset must store nothing.
  int hold_edges = 0;

  always @(posedge wr_clk) begin
    if (!wr_rst) begin
      if (wr_used > DEPTH || wr_used < expected.size())
        fail(WR_USED, $sformatf("wr_used %0d with %0d words held", wr_used, expected.size()));

      // The hold passes a two-flop synchronizer, so ready may stay up for two edges.
      hold_edges = wr_hold ? hold_edges + 1 : 0;
      if (hold_edges >= 3 && wr_ready !== 1'b0)
        fail(HOLD, $sformatf("wr_ready %b after %0d edges of wr_hold", wr_ready, hold_edges));

      if (expected.size() >= DEPTH) begin
        full_edges++;
        if (wr_ready !== 1'b0) fail(OVERFLOW, $sformatf("wr_ready %b with %0d words held", wr_ready, expected.size()));
      end

      if (wr_valid && wr_ready) begin
        expected.push_back(wr_data);
        written++;
      end
    end else begin
      hold_edges = 0;
    end

    wr_valid <= wr_rst || below(8) < write_rate;
    wr_data  <= $random(seed);
  end

  // READER
  logic             stalled = 1'b0;
  logic [WIDTH-1:0] stalled_data;

  always @(posedge rd_clk) begin
    if (!rd_rst) begin
      if (stalled && (rd_valid !== 1'b1 || rd_data !== stalled_data))
        fail(STABLE, $sformatf("rd_valid %b rd_data %h while %h was held", rd_valid, rd_data, stalled_data));

      if (rd_used > DEPTH || rd_used > expected.size() + 1)
        fail(RD_USED, $sformatf("rd_used %0d with %0d words held", rd_used, expected.size()));

      if (rd_valid === 1'b1 && rd_ready) begin
        if (expected.size() == 0) begin
          fail(ORDER, $sformatf("%h read with no word held", rd_data));
        end else begin
          if (rd_data !== expected[0]) fail(ORDER, $sformatf("%h read, %h expected", rd_data, expected[0]));
          void'(expected.pop_front());
        end
        taken++;
      end
    end

    stalled      = !rd_rst && rd_valid === 1'b1 && !rd_ready;
    stalled_data = rd_data;
    rd_ready <= rd_rst || below(8) < read_rate;
  end

  // RESETS AND HOLDS
  // Both pointer resets rise together, as the all reset does, and each side leaves reset
  // on an edge of its own clock. With the hold, wr_hold follows the read side's reset.
  int resets = 0, holds = 0;

  task automatic release_resets();
    fork
      begin
        repeat (2 + below(4)) @(posedge wr_clk);
        wr_rst <= 1'b0;
      end
      begin
        repeat (2 + below(4)) @(posedge rd_clk);
        rd_rst  <= 1'b0;
        wr_hold <= 1'b0;
      end
    join
  endtask

  task automatic all_reset(input bit with_hold);
    #(1 + 2 * below(wr_half));
    dropped += expected.size();
    expected.delete();
    wr_rst = 1'b1;
    rd_rst = 1'b1;
    if (with_hold) wr_hold = 1'b1;
    release_resets();
    resets++;
  endtask

  task automatic hold_pulse();
    #(1 + 2 * below(wr_half));
    wr_hold = 1'b1;
    repeat (3 + below(24)) @(posedge wr_clk);
    #(1 + 2 * below(wr_half));
    wr_hold = 1'b0;
    holds++;
  endtask

  // DRAIN
  // The reader takes a word in every cycle, so a full FIFO is empty after DEPTH read
  // cycles and the synchronizer and head register latency.
  int drain_cycles = 0, worst_drain = 0;

  task automatic drain();
    write_rate = 0;
    read_rate  = 8;
    repeat (2) @(posedge wr_clk);

    drain_cycles = 0;
    while ((expected.size() != 0 || rd_valid) && drain_cycles <= DEPTH + 8) begin
      @(posedge rd_clk);
      #1;
      drain_cycles++;
    end
    if (drain_cycles > worst_drain) worst_drain = drain_cycles;
    if (expected.size() != 0 || rd_valid)
      fail(DRAIN, $sformatf("%0d words and rd_valid %b after %0d read cycles", expected.size(), rd_valid, drain_cycles));

    repeat (3) @(posedge rd_clk);
    repeat (6) @(posedge wr_clk);
    #1;
    if (rd_valid !== 1'b0 || rd_used !== '0 || wr_used !== '0)
      fail(DRAIN, $sformatf("drained FIFO shows rd_valid %b rd_used %0d wr_used %0d", rd_valid, rd_used, wr_used));
  endtask

  // CLOCK RATIOS
  // Half periods of the design's clocks: rx and tx 150 MHz, mem 133 MHz, core 90 MHz and
  // mgmt 50 MHz, then two nearly equal clocks and a 4.5 to 1 pair each way.
  task automatic pick_clocks(input int ratio);
    case (ratio)
      0: begin wr_half = 3332;  rd_half = 5556;  end
      1: begin wr_half = 5556;  rd_half = 3332;  end
      2: begin wr_half = 5556;  rd_half = 3752;  end
      3: begin wr_half = 3752;  rd_half = 5556;  end
      4: begin wr_half = 3332;  rd_half = 10000; end
      5: begin wr_half = 10000; rd_half = 3332;  end
      6: begin wr_half = 3752;  rd_half = 3748;  end
      7: begin wr_half = 2000;  rd_half = 9000;  end
      default: begin wr_half = 9000; rd_half = 2000; end
    endcase
    wr_shift = 4 * below(wr_half / 2);
    rd_shift = 4 * below(rd_half / 2);
  endtask

  function automatic int pick_rate();
    case (below(6))
      0: return 0;
      1: return 2;
      2: return 4;
      3: return 6;
      default: return 8;
    endcase
  endfunction

  // SEQUENCE
  // Each ratio starts with a fill and an empty, then runs random bursts with an all reset
  // or a hold every sixth burst, and drains. A ratio with a failure is the last one run.
  initial begin
    longint ratio_taken, ratio_dropped;
    int     ratio_full, ratio_resets, ratio_holds;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed = seed * 7919 + DEPTH_LOG2;

    release_resets();

    for (int ratio = 0; ratio < RATIOS; ratio++) begin
      ratio_taken   = taken;
      ratio_dropped = dropped;
      ratio_full    = full_edges;
      ratio_resets  = resets;
      ratio_holds   = holds;
      pick_clocks(ratio);

      for (int burst = 0; burst < BURSTS; burst++) begin
        write_rate = burst == 0 ? 8 : burst == 1 ? 0 : pick_rate();
        read_rate  = burst == 0 ? 0 : burst == 1 ? 8 : pick_rate();
        if (wr_half >= rd_half) repeat (2 * DEPTH + below(160)) @(posedge wr_clk);
        else                    repeat (2 * DEPTH + below(160)) @(posedge rd_clk);
        case (burst % 6)
          2: all_reset(burst % 12 == 2);
          5: hold_pulse();
          default: ;
        endcase
      end

      drain();
      if (full_edges == ratio_full) fail(COVER, "the FIFO was never full");
      $display("tb_fifo depth %0d, write %0d ps, read %0d ps: %0d words, %0d dropped by %0d all resets, %0d holds, full on %0d edges, drained in %0d read cycles",
               DEPTH, 2 * wr_half, 2 * rd_half, taken - ratio_taken, dropped - ratio_dropped,
               resets - ratio_resets, holds - ratio_holds, full_edges - ratio_full, drain_cycles);
      if (failures != 0) break;
    end

    finished = 1'b1;
  end

  task automatic report();
    $display("tb_fifo depth %0d: %0d written, %0d read, %0d dropped, %0d edges compared, worst drain %0d read cycles, previous ready on %0d write edges of the reset window",
             DEPTH, written, taken, dropped, compared, worst_drain, window_room);
    $display("tb_fifo depth %0d errors: order %0d, stable %0d, overflow %0d, hold %0d, wr_used %0d, rd_used %0d, drain %0d, cover %0d, reference %0d, reset %0d",
             DEPTH, errors[ORDER], errors[STABLE], errors[OVERFLOW], errors[HOLD], errors[WR_USED], errors[RD_USED],
             errors[DRAIN], errors[COVER], errors[REFERENCE], errors[RESET]);
  endtask

endmodule

module tb_fifo;

  // Every depth of the design's instances, at 32 bits.
  tb_fifo_bench #(.DEPTH_LOG2(2)) depth_4 ();
  tb_fifo_bench #(.DEPTH_LOG2(4)) depth_16 ();
  tb_fifo_bench #(.DEPTH_LOG2(5)) depth_32 ();
  tb_fifo_bench #(.DEPTH_LOG2(6)) depth_64 ();

  logic all_finished, stopped;
  int   failures;

  assign all_finished = depth_4.finished && depth_16.finished && depth_32.finished && depth_64.finished;
  assign stopped      = depth_4.finished && depth_4.failures != 0 || depth_16.finished && depth_16.failures != 0 ||
                        depth_32.finished && depth_32.failures != 0 || depth_64.finished && depth_64.failures != 0;
  assign failures     = depth_4.failures + depth_16.failures + depth_32.failures + depth_64.failures;

  // A run takes about 0.34 ms of simulated time, so a bench still running at 1 ms is hung.
  initial begin
    fork
      wait (all_finished || stopped);
      #1_000_000_000;
    join_any

    depth_4.report();
    depth_16.report();
    depth_32.report();
    depth_64.report();
    if (!all_finished && !stopped) $display("tb_fifo: FAIL, time limit at %0t ps", $time);
    else if (failures != 0)        $display("tb_fifo: FAIL, %0d errors", failures);
    else                           $display("tb_fifo: PASS");
    $finish;
  end

endmodule
