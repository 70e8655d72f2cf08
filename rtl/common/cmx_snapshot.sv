// Multi-bit value crossing by request and acknowledge, for values that change every cycle.
module cmx_snapshot #(
  parameter int WIDTH = 20
) (
  input  logic             src_clk,
  input  logic             src_rst,      // all reset, asserted asynchronously
  input  logic [WIDTH-1:0] src_value,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value
);

  // The held copy changes only when a request arrives, and the destination reads it only
  // after the acknowledgement, at least two destination cycles later, so every bit has
  // settled. The destination asks again as soon as each answer is taken.
  logic             request, request_src, request_seen;
  logic             acknowledge, acknowledge_dst;
  logic [WIDTH-1:0] held;

  // SOURCE SIDE
  // The source side clears asynchronously, because its clock can stop through an all reset.
  // A held value and acknowledgement kept from before the reset would otherwise be taken
  // by the destination as soon as it leaves its own reset.
  cmx_sync_level #(.ASYNC_RESET(1'b1)) sync_request (.clk(src_clk), .rst(src_rst), .d(request), .q(request_src));

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
      held         <= '0;
    end else if (request_src != request_seen) begin
      request_seen <= request_src;
      acknowledge  <= request_src;
      held         <= src_value;
    end
  end

  // DESTINATION SIDE
  cmx_sync_level sync_acknowledge (.clk(dst_clk), .rst(dst_rst), .d(acknowledge), .q(acknowledge_dst));

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      request   <= 1'b0;
      dst_value <= '0;
    end else if (acknowledge_dst == request) begin
      dst_value <= held;
      request   <= ~request;
    end
  end

endmodule
