module zrr_lanes_tb #(
  parameter int P = 2
);

  localparam int TUSER_BITS = (P > 1) ? 14 : 12;

  // DESIGN PORTS
  `include "zrr_tb_ports.svh"
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in = '0;

  zrr #(.LOOKUP_PIPES (P)) dut (.*);

  // CLOCKS, STIMULUS AND CHECKS
  zrr_tb_env #(.P (P)) u_env (.*);

endmodule
