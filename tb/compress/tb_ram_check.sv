// Read-during-write check of the engine RAM: a clean read and write, then one collision.
module tb_ram_check;

  logic       clk = 1'b0;
  logic       wr_en = 1'b0, rd_en = 1'b0;
  logic [8:0] wr_addr = '0, rd_addr = '0;
  logic [7:0] wr_data = '0;
  logic [7:0] rd_data;

  cmx_compress_ram #(.WIDTH(8), .DEPTH_LOG2(9)) ram (.*);

  always #5 clk = !clk;

  initial begin
    @(negedge clk);
    {wr_en, wr_addr, wr_data, rd_en, rd_addr} = {1'b1, 9'd3, 8'h5A, 1'b1, 9'd4};
    @(negedge clk);
    {wr_en, rd_en, rd_addr} = {1'b0, 1'b1, 9'd3};
    @(negedge clk);
    if (rd_data !== 8'h5A) $display("tb_ram_check: FAIL, read %h", rd_data);
    $display("tb_ram_check: collision next");
    {wr_en, wr_addr, rd_en, rd_addr} = {1'b1, 9'd7, 1'b1, 9'd7};
    @(negedge clk);
    $finish;
  end

endmodule
