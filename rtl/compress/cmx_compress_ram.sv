// Single-clock simple dual-port RAM with a registered read, for the block RAMs of the compression engine.
module cmx_compress_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  clk,
  input  logic                  wr_en,
  input  logic [DEPTH_LOG2-1:0] wr_addr,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic                  rd_en,
  input  logic [DEPTH_LOG2-1:0] rd_addr,
  output logic [WIDTH-1:0]      rd_data
);

  // The engine never reads a word in the cycle it is written, because a slot
  // is written only while no reader is on it, so Yosys is told to leave out
  // its read-during-write bypass (a LUT and a flip-flop per read bit).
  (* no_rw_check *) logic [WIDTH-1:0] mem [1 << DEPTH_LOG2];

  always_ff @(posedge clk) begin
    if (wr_en) mem[wr_addr] <= wr_data;
    if (rd_en) rd_data <= mem[rd_addr];
  end

`ifndef SYNTHESIS
  // Simulation stops where the missing bypass would be seen.
  always_ff @(posedge clk)
    if (wr_en && rd_en && wr_addr == rd_addr)
      $error("cmx_compress_ram: word %0d read in the cycle it is written", wr_addr);
`endif

endmodule
