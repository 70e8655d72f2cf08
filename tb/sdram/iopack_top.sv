// Both SDRAM channels on their planned pins, fed by a free-running request pattern, for the I/O register check.
module sdram_iopack_top (
  input  logic        clk,
  input  logic        clk_shifted,
  input  logic        rst_n,
  output logic        probe,

  output logic        sda_clk,
  output logic        sda_cke,
  output logic        sda_cs_n,
  output logic        sda_ras_n,
  output logic        sda_cas_n,
  output logic        sda_we_n,
  output logic [1:0]  sda_ba,
  output logic [12:0] sda_a,
  output logic [3:0]  sda_dqm,
  inout  wire  [31:0] sda_dq,

  output logic        sdb_clk,
  output logic        sdb_cke,
  output logic        sdb_cs_n,
  output logic        sdb_ras_n,
  output logic        sdb_cas_n,
  output logic        sdb_we_n,
  output logic [1:0]  sdb_ba,
  output logic [12:0] sdb_a,
  output logic [3:0]  sdb_dqm,
  inout  wire  [31:0] sdb_dq
);

  logic rst;

  cmx_reset_sync reset_sync (.clk(clk), .rst_async(!rst_n), .rst(rst));

  // REQUEST PATTERN
  logic [31:0] pattern;
  logic [7:0]  id;
  logic [1:0]  ready, init_done, wdata_req, rdata_valid, wdata_last, rdata_last;
  logic [7:0]  wdata_id [2];
  logic [4:0]  wdata_word [2];
  logic [7:0]  rdata_id [2];
  logic [4:0]  rdata_word [2];
  logic [31:0] rdata [2];
  logic [31:0] wdata [2];
  logic [1:0]  cal_failed, cal_fall;
  logic [6:0]  cal_tap [2];
  logic [8:0]  cal_eye [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pattern <= 32'h1;
      id      <= '0;
    end else if (ready != 2'b00) begin
      pattern <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      id      <= id + 8'd1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_data
    always_ff @(posedge clk) wdata[c] <= {pattern[15:0], 3'(c), wdata_word[c], wdata_id[c]};
  end

  always_ff @(posedge clk) begin
    probe <= ^{rdata[0], rdata[1], rdata_id[0], rdata_id[1], rdata_word[0], rdata_word[1],
               rdata_valid, wdata_req, wdata_last, rdata_last, init_done, cal_failed, cal_fall, cal_tap[0], cal_tap[1],
               cal_eye[0], cal_eye[1]};
  end

  // CHANNELS
  cmx_sdram_ctrl #(.EXTRA_STAGE(1'b0)) channel_a (
    .clk(clk), .rst(rst), .clk_shifted(clk_shifted), .init_done(init_done[0]),
    .req_valid(1'b1), .req_ready(ready[0]), .req_write(pattern[0]),
    .req_addr({pattern[23:5], 5'd0}), .req_len({1'b0, pattern[28:24]} + 6'd1), .req_id(id),
    .wdata_req(wdata_req[0]), .wdata_id(wdata_id[0]), .wdata_word(wdata_word[0]), .wdata_last(wdata_last[0]), .wdata(wdata[0]),
    .rdata_valid(rdata_valid[0]), .rdata_id(rdata_id[0]), .rdata_word(rdata_word[0]), .rdata_last(rdata_last[0]), .rdata(rdata[0]),
    .cal_failed(cal_failed[0]), .cal_fall(cal_fall[0]), .cal_tap(cal_tap[0]), .cal_eye(cal_eye[0]),
    .sd_clk(sda_clk), .sd_cke(sda_cke), .sd_cs_n(sda_cs_n), .sd_ras_n(sda_ras_n), .sd_cas_n(sda_cas_n),
    .sd_we_n(sda_we_n), .sd_ba(sda_ba), .sd_a(sda_a), .sd_dqm(sda_dqm), .sd_dq(sda_dq)
  );

  cmx_sdram_ctrl #(.EXTRA_STAGE(1'b1)) channel_b (
    .clk(clk), .rst(rst), .clk_shifted(clk_shifted), .init_done(init_done[1]),
    .req_valid(1'b1), .req_ready(ready[1]), .req_write(pattern[1]),
    .req_addr({pattern[31:13], 5'd0}), .req_len({1'b0, pattern[8:4]} + 6'd1), .req_id(id),
    .wdata_req(wdata_req[1]), .wdata_id(wdata_id[1]), .wdata_word(wdata_word[1]), .wdata_last(wdata_last[1]), .wdata(wdata[1]),
    .rdata_valid(rdata_valid[1]), .rdata_id(rdata_id[1]), .rdata_word(rdata_word[1]), .rdata_last(rdata_last[1]), .rdata(rdata[1]),
    .cal_failed(cal_failed[1]), .cal_fall(cal_fall[1]), .cal_tap(cal_tap[1]), .cal_eye(cal_eye[1]),
    .sd_clk(sdb_clk), .sd_cke(sdb_cke), .sd_cs_n(sdb_cs_n), .sd_ras_n(sdb_ras_n), .sd_cas_n(sdb_cas_n),
    .sd_we_n(sdb_we_n), .sd_ba(sdb_ba), .sd_a(sdb_a), .sd_dqm(sdb_dqm), .sd_dq(sdb_dq)
  );

endmodule
