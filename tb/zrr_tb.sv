module zrr_tb;

  localparam int P = 1;
  localparam int TUSER_BITS = 12;

  // DESIGN PORTS
  `include "zrr_tb_ports.svh"

  zrr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_op         (cmd_op),
    .cmd_zone       (cmd_zone),
    .cmd_offset     (cmd_offset),
    .cmd_count      (cmd_count),
    .cmd_buffer     (cmd_buffer),
    .cmd_stripe     (cmd_stripe),
    .cmd_tag        (cmd_tag),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_tag        (cpl_tag),
    .cpl_status     (cpl_status),
    .cpl_offset     (cpl_offset),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_tag       (miss_tag),
    .miss_hit_first (miss_hit_first),
    .miss_hit_end   (miss_hit_end),
    .miss_error     (miss_error),
    .hit_tvalid     (hit_tvalid),
    .hit_tready     (hit_tready),
    .hit_tdata      (hit_tdata),
    .hit_tlast      (hit_tlast),
    .hit_tuser      (hit_tuser),
    .sb_arvalid     (sb_arvalid),
    .sb_arready     (sb_arready),
    .sb_araddr      (sb_araddr),
    .sb_arlen       (sb_arlen),
    .sb_arsize      (sb_arsize),
    .sb_arburst     (sb_arburst),
    .sb_arcache     (sb_arcache),
    .sb_arprot      (sb_arprot),
    .sb_rvalid      (sb_rvalid),
    .sb_rready      (sb_rready),
    .sb_rdata       (sb_rdata),
    .sb_rresp       (sb_rresp),
    .sb_rlast       (sb_rlast),
    .sb_ruser       (sb_ruser),
    .sb_done_valid  (sb_done_valid),
    .sb_done_ready  (sb_done_ready),
    .sb_done_stripe (sb_done_stripe),
    .sb_free_valid  (sb_free_valid),
    .sb_free_ready  (sb_free_ready),
    .sb_free_stripe (sb_free_stripe),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq)
  );

  // CLOCKS, STIMULUS AND CHECKS
  zrr_tb_env #(.P (P)) u_env (.*);

endmodule
