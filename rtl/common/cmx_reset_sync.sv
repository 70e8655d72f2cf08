// Reset synchronizer, asserted asynchronously and released on the third edge.
module cmx_reset_sync (
  input  logic clk,
  input  logic rst_async,
  output logic rst
);

  logic [2:0] chain = 3'b111;  // held in reset from configuration

  // Kept, so that two synchronizers of one clock and cause stay two nets, each placed by its
  // own users, rather than being merged into one that spans the device.
  (* keep *)
  always_ff @(posedge clk or posedge rst_async) begin
    if (rst_async) chain <= 3'b111;
    else           chain <= {chain[1:0], 1'b0};
  end

  assign rst = chain[2];

endmodule
