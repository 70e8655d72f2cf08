// Snapshot crossing testbench, with all resets that stop the source clock.
`timescale 1ps/1ps

module tb_snapshot;

  localparam int WIDTH = 20;
  localparam int ROUNDS = 120;
  localparam int LAG_LIMIT = 24;         // source cycles from a capture to its hand-over, with margin

  int seed = 1;
  int errors = 0, stale = 0, late = 0;

  function automatic int unsigned below(input int unsigned n);
    return $unsigned($random(seed)) % n;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 6) $display("%0t ps FAIL: %s", $time, text);
  endtask

  // CLOCKS
  // The source runs at the core clock and the destination at the mgmt clock. The source
  // clock can be stopped, as it is when its PLL loses lock.
  logic src_clk = 1'b0, dst_clk = 1'b0, src_run = 1'b1;

  always #5556 if (src_run || src_clk) src_clk = ~src_clk;
  initial begin
    #3;
    forever #10000 dst_clk = ~dst_clk;
  end

  // SOURCE VALUE
  // The top bits count all resets, so a value from before a reset is recognised. The value
  // register has a synchronous reset, as the core's count has, so it keeps its old value
  // while the clock is stopped.
  logic             src_rst = 1'b1, dst_rst = 1'b1;
  logic [3:0]       epoch = '0;
  logic [WIDTH-1:0] src_value;
  logic [WIDTH-1:0] dst_value;

  always @(posedge src_clk) begin
    if (src_rst) src_value <= {epoch, 16'd0};
    else         src_value <= {epoch, src_value[15:0] + 16'd1};
  end

  cmx_snapshot #(.WIDTH(WIDTH)) dut (.*);

  // CHECKS
  // Out of its reset the destination shows the reset value or a value of the current
  // epoch, never one from before the last all reset, and with the source running a new
  // value is at most LAG_LIMIT source cycles old.
  int               updates = 0;
  logic [WIDTH-1:0] shown = '0;

  always @(posedge dst_clk) begin
    if (!dst_rst && dst_value !== shown) begin
      updates++;
      if (dst_value !== '0 && dst_value[WIDTH-1 -: 4] !== epoch) begin
        stale++;
        fail($sformatf("value %h from epoch %0d shown in epoch %0d", dst_value, dst_value[WIDTH-1 -: 4], epoch));
      end else if (src_run && !src_rst && dst_value !== '0 &&
                   src_value[15:0] - dst_value[15:0] > LAG_LIMIT) begin
        late++;
        fail($sformatf("value %h shown with the source at %h", dst_value, src_value));
      end
    end
    shown = dst_value;
  end

  // RESETS
  // An all reset asserts both resets at once, at an odd picosecond, and each side leaves it
  // on the third edge of its own clock. In half the rounds the source clock stops before
  // the reset and starts again 20 to 200 destination cycles after the destination has left
  // it. Some rounds reset the destination alone, as a mgmt reset does.
  int stopped_rounds = 0, running_rounds = 0, destination_rounds = 0;

  task automatic all_reset(input bit stop_clock);
    if (stop_clock) begin
      #(1 + 2 * below(5556));
      src_run = 1'b0;
    end
    #(1 + 2 * below(20000));
    epoch   = epoch + 4'd1;
    src_rst = 1'b1;
    dst_rst = 1'b1;
    fork
      begin
        repeat (3) @(posedge dst_clk);
        dst_rst <= 1'b0;
      end
      begin
        if (stop_clock) begin
          repeat (3 + 20 + below(180)) @(posedge dst_clk);
          #1;
          src_run = 1'b1;
        end
        repeat (3) @(posedge src_clk);
        src_rst <= 1'b0;
      end
    join
  endtask

  task automatic destination_reset();
    @(posedge dst_clk);
    dst_rst <= 1'b1;
    repeat (2 + below(4)) @(posedge dst_clk);
    dst_rst <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    repeat (4) @(posedge dst_clk);
    fork
      begin
        repeat (3) @(posedge src_clk);
        src_rst <= 1'b0;
      end
      begin
        repeat (3) @(posedge dst_clk);
        dst_rst <= 1'b0;
      end
    join

    for (int round = 0; round < ROUNDS; round++) begin
      repeat (5 + below(200)) @(posedge dst_clk);
      case (below(5))
        0, 1: begin all_reset(1'b1); stopped_rounds++; end
        2, 3: begin all_reset(1'b0); running_rounds++; end
        default: begin destination_reset(); destination_rounds++; end
      endcase
    end
    repeat (50) @(posedge dst_clk);

    $display("tb_snapshot: %0d rounds, all resets with the source clock stopped %0d, running %0d, destination alone %0d, %0d values shown",
             ROUNDS, stopped_rounds, running_rounds, destination_rounds, updates);
    $display("tb_snapshot errors: stale %0d, late %0d", stale, late);
    if (updates < 1000) fail($sformatf("only %0d values shown", updates));
    if (errors == 0) $display("tb_snapshot: PASS");
    else             $display("tb_snapshot: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
