// Completion queue of one lane, eight entries with a registered output.
module zrr_cpl_queue (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [7:0]  push_tag,
  input  logic [2:0]  push_status,
  input  logic [15:0] push_offset,
  output logic [3:0]  free_count,
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [7:0]  cpl_tag,
  output logic [2:0]  cpl_status,
  output logic [15:0] cpl_offset
);

  zrr_fifo #(
    .WIDTH(27),
    .DEPTH(8),
    .GATED(1'b0)
  ) u_fifo (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_tag, push_status, push_offset}),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  ({cpl_tag, cpl_status, cpl_offset}),
    .free_count(free_count)
  );

endmodule
