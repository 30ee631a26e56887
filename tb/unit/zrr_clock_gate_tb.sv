module zrr_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic [15:0] source = '0;
  logic [15:0] gated_copy = '0;
  logic [15:0] return_copy = '0;
  logic [15:0] expected_gated = '0;
  logic [15:0] expected_return = '0;
  int errors = 0;
  int gated_edges = 0;

  always #5 clk = ~clk;

  zrr_clock_gate dut (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // FREE DOMAIN
  always_ff @(posedge clk) begin
    source <= source + 16'd1;
    enable <= 1'($urandom_range(0, 1));
    test_enable <= ($urandom_range(0, 7) == 0);
    return_copy <= gated_copy;
  end

  // GATED DOMAIN
  always_ff @(posedge gated_clk) begin
    gated_copy <= source;
    gated_edges <= gated_edges + 1;
  end

  // REFERENCE
  always_ff @(posedge clk) begin
    if (enable || test_enable)
      expected_gated <= source;
    expected_return <= expected_gated;
  end

  always @(negedge clk) begin
    if (gated_copy !== expected_gated || return_copy !== expected_return) begin
      errors++;
      if (errors < 5)
        $display("mismatch at %0t: gated %h expected %h, return %h expected %h",
                 $time, gated_copy, expected_gated, return_copy, expected_return);
    end
  end

  initial begin
    repeat (2000) @(posedge clk);
    $display("gated edges %0d of 2000, errors %0d", gated_edges, errors);
    if (errors == 0 && gated_edges > 500 && gated_edges < 1800)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
