// Miss descriptor queue of one lane, eight entries with a registered output.
module zrr_miss_queue (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       scan_en,
  input  logic       push,
  input  logic [7:0] push_tag,
  input  logic [3:0] push_hit_first,
  input  logic [3:0] push_hit_end,
  input  logic       push_error,
  output logic [3:0] free_count,
  output logic       miss_valid,
  input  logic       miss_ready,
  output logic [7:0] miss_tag,
  output logic [3:0] miss_hit_first,
  output logic [3:0] miss_hit_end,
  output logic       miss_error
);

  zrr_fifo #(
    .WIDTH(17),
    .DEPTH(8),
    .GATED(1'b0)
  ) u_fifo (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_tag, push_hit_first, push_hit_end, push_error}),
    .out_valid (miss_valid),
    .out_ready (miss_ready),
    .out_data  ({miss_tag, miss_hit_first, miss_hit_end, miss_error}),
    .free_count(free_count)
  );

endmodule
