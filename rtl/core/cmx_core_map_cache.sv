// Two-way map cache rows with a set index of sector mod SETS.
module cmx_core_map_cache #(
  parameter int SETS = 768,
  parameter int SET_BITS = $clog2(SETS),
  parameter int ROW_BITS = 231
) (
  input  logic                clk,

  // SET INDEX, two cycles
  input  logic [17:0]         sector,
  output logic [SET_BITS-1:0] set_index,

  // ROWS
  input  logic                rd_en,
  input  logic [SET_BITS-1:0] rd_set,
  output logic [ROW_BITS-1:0] rd_row0,
  output logic [ROW_BITS-1:0] rd_row1,
  input  logic [1:0]          wr_en,
  input  logic [SET_BITS-1:0] wr_set,
  input  logic [ROW_BITS-1:0] wr_row
);

  // The quotient comes from a multiply by a rounded-up reciprocal. With SHIFT at
  // 18 plus the set bits it is exact for every 18-bit sector, whatever SETS is.
  localparam int SHIFT = 18 + SET_BITS;
  localparam longint RECIPROCAL = ((64'd1 << SHIFT) + 64'(SETS) - 64'd1) / 64'(SETS);
  localparam int RECIPROCAL_BITS = SHIFT - SET_BITS + 2;

  logic [17:0]                  sector_q;
  logic [18+RECIPROCAL_BITS-1:0] product;
  logic [17:0]                  quotient;
  logic [18+SET_BITS:0]         remainder;

  assign quotient  = 18'(product >> SHIFT);
  assign remainder = (18 + SET_BITS + 1)'(sector_q) - (18 + SET_BITS + 1)'(quotient) * (18 + SET_BITS + 1)'(SETS);

  always_ff @(posedge clk) begin
    sector_q  <= sector;
    product   <= (18 + RECIPROCAL_BITS)'(sector) * (18 + RECIPROCAL_BITS)'(RECIPROCAL);
    set_index <= SET_BITS'(remainder);
  end

  // WAYS
  // Each way is read through the EBR output register, so a row arrives two cycles
  // after its set and holds until the next read.
  cmx_dpram_reg #(.WIDTH(ROW_BITS), .DEPTH_LOG2(SET_BITS)) way0 (
    .wr_clk(clk), .wr_en(wr_en[0]), .wr_addr(wr_set), .wr_data(wr_row),
    .rd_clk(clk), .rd_en, .rd_addr(rd_set), .rd_data(rd_row0)
  );

  cmx_dpram_reg #(.WIDTH(ROW_BITS), .DEPTH_LOG2(SET_BITS)) way1 (
    .wr_clk(clk), .wr_en(wr_en[1]), .wr_addr(wr_set), .wr_data(wr_row),
    .rd_clk(clk), .rd_en, .rd_addr(rd_set), .rd_data(rd_row1)
  );

`ifndef SYNTHESIS
  // The check starts at the second edge, because sector_q and the product hold the
  // same sector only from the first.
  logic primed;

  initial primed = 1'b0;

  always @(posedge clk) begin
    if (primed && remainder != (18 + SET_BITS + 1)'(sector_q % SETS))
      $error("cmx_core_map_cache: set index %0d wrong for sector %0d", remainder, sector_q);
    primed <= 1'b1;
  end
`endif

endmodule
