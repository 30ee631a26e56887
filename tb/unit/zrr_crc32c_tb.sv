// Unit testbench of the two-stage CRC-32C.
`timescale 1ns / 1ps

module zrr_crc32c_tb;

  logic         clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         data_valid = 1'b0;
  logic         data_first = 1'b0;
  logic [255:0] data = '0;
  logic         crc_valid;
  logic [31:0]  crc;

  logic [255:0] check_beat;
  logic [31:0]  block0_crc;
  logic [31:0]  block1_crc;
  int           failures = 0;
  int           crc_count = 0;
  logic [31:0]  last_crc;

  always #0.588 clk = !clk;

  zrr_crc32c u_dut (
    .clk       (clk),
    .core_reset(core_reset),
    .scan_en   (1'b0),
    .data_valid(data_valid),
    .data_first(data_first),
    .data      (data),
    .crc_valid (crc_valid),
    .crc       (crc)
  );

  function automatic logic [7:0] block_byte(int block, int index);
    return 8'((index * 37 + (index >> 8) * 11 + block * 101 + 5) & 255);
  endfunction

  always @(posedge clk) begin
    if (crc_valid) begin
      crc_count <= crc_count + 1;
      last_crc <= crc;
    end
  end

  // Inputs change on the falling edge, away from the sampling edge.
  task automatic send_beat(logic first, logic [255:0] value);
    data_valid <= 1'b1;
    data_first <= first;
    data <= value;
    @(negedge clk);
    data_valid <= 1'b0;
  endtask

  task automatic send_block(int block, bit gaps);
    logic [255:0] value;
    for (int beat = 0; beat < 128; beat++) begin
      for (int k = 0; k < 32; k++) begin
        value[8*k +: 8] = block_byte(block, 32 * beat + k);
      end
      send_beat(beat == 0, value);
      if (gaps && ($urandom_range(3) == 0)) begin
        repeat ($urandom_range(3)) @(negedge clk);
      end
    end
  endtask

  task automatic expect_crc(string name, logic [31:0] expected, int count);
    repeat (3) @(negedge clk);
    if (crc_count != count || last_crc !== expected) begin
      $display("FAIL %s: crc %08x after %0d results, expected %08x after %0d", name, last_crc, crc_count, expected, count);
      failures++;
    end else begin
      $display("PASS %s: crc %08x", name, last_crc);
    end
  endtask

  initial begin
    if (!$value$plusargs("check_beat=%h", check_beat)
        || !$value$plusargs("block0_crc=%h", block0_crc)
        || !$value$plusargs("block1_crc=%h", block1_crc)) begin
      $display("FAIL missing reference plusargs");
      $finish;
    end

    repeat (3) @(negedge clk);
    core_reset <= 1'b0;
    @(negedge clk);

    // CHECK VALUE
    send_beat(1'b1, check_beat);
    expect_crc("check value of 123456789", 32'hE3069283, 1);

    // 4 KIB BLOCKS
    send_block(0, 1'b1);
    expect_crc("block 0 with gaps", block0_crc, 129);
    send_block(1, 1'b0);
    send_block(0, 1'b0);
    expect_crc("blocks 1 and 0 back to back", block0_crc, 385);

    if (failures == 0) begin
      $display("RESULT zrr_crc32c_tb PASS");
    end else begin
      $display("RESULT zrr_crc32c_tb FAIL %0d", failures);
    end
    $finish;
  end

endmodule
