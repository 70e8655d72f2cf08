// Four-state check that no control output of the SDRAM controller is unknown after reset.
`timescale 1ns/1ps
module tb_sdram_x;

  parameter int RESET_CLOCKS = 8;      // zero leaves the controller unreset, which must fail

  logic        clk = 1'b0;
  logic        clk_shifted = 1'b0;
  logic        rst = 1'b1;
  logic        init_done;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic        req_write = 1'b0;
  logic [23:0] req_addr = '0;
  logic [5:0]  req_len = 6'd1;
  logic [7:0]  req_id = '0;
  logic        wdata_req;
  logic [7:0]  wdata_id;
  logic [4:0]  wdata_word;
  logic        wdata_last;
  logic [31:0] wdata = '0;
  logic        rdata_valid;
  logic [7:0]  rdata_id;
  logic [4:0]  rdata_word;
  logic        rdata_last;
  logic [31:0] rdata;
  logic        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]  sd_ba;
  logic [12:0] sd_a;
  logic [3:0]  sd_dqm;
  wire  [31:0] sd_dq;

  logic        cal_failed, cal_fall;
  logic [6:0]  cal_tap;
  logic [8:0]  cal_eye;

  // The bus floats to a known value, so that read data is known when nobody drives it.
  assign (weak0, weak1) sd_dq = 32'h0;

  cmx_sdram_ctrl #(.POWER_UP(200)) dut (.*);

  // SDRAM STAND-IN
  // Enough of a part for the calibration to find its pattern: full-page bursts on a store of
  // 2,048 words indexed by bank and column, read words driven from the third edge after each
  // column, and words never written reading as zero.
  logic [31:0] store [2048];
  logic [10:0] column;
  logic        reading = 1'b0, writing = 1'b0;
  logic [2:0]  pipe_valid = '0;
  logic [10:0] pipe_column [3];
  logic [31:0] bus_value = '0;
  logic        bus_drive = 1'b0;

  initial for (int i = 0; i < 2048; i++) store[i] = '0;

  assign sd_dq = bus_drive ? bus_value : 32'bz;

  always @(posedge sd_clk) begin
    bus_drive <= #0.001 pipe_valid[2];
    bus_value <= #0.001 store[pipe_column[2]];

    if (!sd_cs_n && sd_ras_n && !sd_cas_n) begin
      reading = sd_we_n;
      writing = !sd_we_n;
      column  = {sd_ba, sd_a[8:0]};
    end else if (!sd_cs_n && sd_cas_n && !sd_we_n) begin
      reading = 1'b0;
      writing = 1'b0;
    end

    if (writing && sd_dqm == 4'h0) store[column] = sd_dq;
    pipe_valid     = {pipe_valid[1:0], reading};
    pipe_column[2] = pipe_column[1];
    pipe_column[1] = pipe_column[0];
    pipe_column[0] = column;
    if (reading || writing) column = column + 11'd1;
  end

  always #3.75 clk = ~clk;
  initial #3.375 forever #3.75 clk_shifted = ~clk_shifted;

  int unknown = 0;
  int cycles = 0;
  int read_words = 0;
  int expected_words = 0;

  // CHECK
  // A reduction XOR is unknown exactly when one of its bits is.
  logic [14:0] control;
  assign control = {init_done, req_ready, wdata_req, rdata_valid, sd_cke, sd_cs_n, sd_ras_n,
                    sd_cas_n, sd_we_n, sd_dqm, cal_failed, cal_fall};

  always @(negedge clk) begin
    if (cycles > RESET_CLOCKS + 4) begin
      if (^control === 1'bx) begin
        if (unknown < 5) $display("tb_sdram_x: unknown control output at cycle %0d: %b", cycles, control);
        unknown++;
      end
      if (wdata_req && ^{wdata_id, wdata_word, wdata_last} === 1'bx) unknown++;
      if (rdata_valid && ^{rdata_id, rdata_word, rdata_last, rdata} === 1'bx) unknown++;
      if (rdata_valid === 1'b1) read_words++;
      if (!sd_cs_n && ^{sd_ba, sd_a} === 1'bx) unknown++;
    end
  end

  // STIMULUS
  initial begin
    #100us;
    $fatal(1, "tb_sdram_x: timed out with %0d unknown outputs", unknown);
  end

  initial begin
    if (RESET_CLOCKS == 0) rst = 1'bx;
    repeat (RESET_CLOCKS) @(posedge clk);
    if (RESET_CLOCKS != 0) rst <= 1'b0;
    wait (init_done === 1'b1);
    for (int i = 0; i < 24; i++) begin
      @(posedge clk);
      while (!req_ready) @(posedge clk);
      req_valid <= 1'b1;
      req_write <= (i < 12);
      req_addr  <= 24'(i * 544);
      req_len   <= 6'(1 + i % 32);
      req_id    <= 8'(i);
      if (i >= 12) expected_words += 1 + i % 32;
      @(posedge clk);
      req_valid <= 1'b0;
    end
    repeat (400) @(posedge clk);
    $display("tb_sdram_x: %0d cycles, %0d words read, %0d unknown outputs, capture step %0d, %s", cycles,
             read_words, unknown, cal_tap, unknown == 0 && read_words == expected_words ? "PASS" : "FAIL");
    if (unknown != 0 || read_words != expected_words) $fatal(1, "tb_sdram_x: failed");
    $finish;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    wdata  <= {24'h5a5a00, 3'd0, wdata_word};
  end

endmodule
