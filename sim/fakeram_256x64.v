module fakeram_256x64 (
  output reg [63:0]    rd_out,
  input      [7:0]     addr_in,
  input                we_in,
  input      [63:0]    wd_in,
  input                clk,
  input                ce_in
);

  reg [63:0] memory [0:255];
  reg [8*8-1:0] fill_mode;
  reg [63:0] fill_word;
  integer word;
  integer part;

  // Read before write; with ce_in low the output keeps its last value.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

  // POWER-UP CONTENTS
  initial begin
    if ($value$plusargs("fill_memories=%s", fill_mode)) begin
      for (word = 0; word < 256; word = word + 1) begin
        for (part = 0; part < 2; part = part + 1)
          fill_word[32*part +: 32] = (fill_mode == "ones") ? 32'hffffffff : $urandom;
        if (fill_mode == "ones" || fill_mode == "random")
          memory[word] = fill_word;
      end
    end
  end

endmodule
