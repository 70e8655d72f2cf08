// Testbench stand-in for the decompression engine, decoding through the reference model.
module cmx_decompress_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        out_we,
  output logic [7:0]  out_addr,
  output logic [31:0] out_data,
  output logic        done,
  output logic [1:0]  done_status
);

  import "DPI-C" function void tb_decompress_put(input int index, input int unsigned word);
  import "DPI-C" function int tb_decompress_run(input int words);
  import "DPI-C" function int unsigned tb_decompress_get(input int index);

  typedef enum logic [1:0] {COLLECT, WRITE, FINISH} state_t;

  state_t      state;
  logic [8:0]  word;
  logic [31:0] sector [256];
  logic [31:0] record [260];
  logic [1:0]  status;
  int          status_run;

  assign in_ready = !rst && state == COLLECT;

  always_ff @(posedge clk) begin
    out_we <= 1'b0;
    done   <= 1'b0;
    if (rst) begin
      state <= COLLECT;
      word  <= '0;
    end else begin
      case (state)
        COLLECT: if (in_valid) begin
          record[word]        = in_data[31:0];
          record[word + 9'd1] = in_data[63:32];
          word <= word + 9'd2;
          // A wrong format version ends the stand-in at its first beat, the earliest stop the
          // specification allows a decoder, so the scheduler's wait for the rest of the record
          // is exercised. The real engine finishes only after its last beat.
          if (word == 9'd0 && in_data[7:0] != 8'h01) begin
            status <= 2'd2;
            word   <= '0;
            state  <= FINISH;
          // The model is called only once the whole record is here, so the two instances never interleave.
          end else if (in_last) begin
            for (int i = 0; i < 260; i++) tb_decompress_put(i, record[i]);
            status_run = tb_decompress_run(int'(word) + 2);
            status <= 2'(status_run);
            for (int i = 0; i < 256; i++) sector[i] <= tb_decompress_get(i);
            word  <= '0;
            state <= status_run == 2 ? FINISH : WRITE;
          end
        end
        WRITE: begin
          out_we   <= 1'b1;
          out_addr <= word[7:0];
          out_data <= sector[word[7:0]];
          word     <= word + 9'd1;
          if (word == 9'd255) state <= FINISH;
        end
        FINISH: begin
          done        <= 1'b1;
          done_status <= status;
          word        <= '0;
          state       <= COLLECT;
        end
        default: state <= COLLECT;
      endcase
    end
  end

endmodule
