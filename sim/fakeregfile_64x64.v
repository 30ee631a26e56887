module fakeregfile_64x64 (
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:63];
  reg [8*8-1:0] fill_mode;
  reg [63:0] fill_word;
  integer word;

  // A read on the edge of a write to the same word returns the old contents;
  // with ren_in low the output keeps its last value.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // POWER-UP CONTENTS
  initial begin
    if ($value$plusargs("fill_memories=%s", fill_mode)) begin
      for (word = 0; word < 64; word = word + 1) begin
        fill_word[31:0] = (fill_mode == "ones") ? 32'hffffffff : $urandom;
        fill_word[63:32] = (fill_mode == "ones") ? 32'hffffffff : $urandom;
        if (fill_mode == "ones" || fill_mode == "random")
          memory[word] = fill_word;
      end
    end
  end

endmodule
