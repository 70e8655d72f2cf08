// Register slice of a valid/ready stream, two words deep, one word a cycle.
module cmx_reg_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // A word that arrives while the output is held waits in the spare register, so
  // both ready and valid leave from registers.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_valid && !out_ready) begin
      if (in_valid && in_ready) spare_valid <= 1'b1;
    end else if (spare_valid) begin
      out_valid   <= 1'b1;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid && !out_ready) begin
      if (in_valid && in_ready) spare_data <= in_data;
    end else if (spare_valid) begin
      out_data <= spare_data;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
