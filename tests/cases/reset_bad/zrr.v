module zrr (ahb_hready,
    ahb_hreadyout,
    ahb_hresetn,
    ahb_hresp,
    ahb_hsel,
    ahb_hwrite,
    ahb_irq,
    core_clk,
    core_rst_n,
    fabric_clk,
    hit_tlast,
    hit_tready,
    hit_tvalid,
    sb_arready,
    sb_arvalid,
    sb_done_ready,
    sb_done_valid,
    sb_free_ready,
    sb_free_valid,
    sb_rlast,
    sb_rready,
    sb_rvalid,
    scan_en,
    scan_mode,
    ahb_haddr,
    ahb_hrdata,
    ahb_hsize,
    ahb_htrans,
    ahb_hwdata,
    cmd_buffer,
    cmd_count,
    cmd_offset,
    cmd_op,
    cmd_ready,
    cmd_stripe,
    cmd_tag,
    cmd_valid,
    cmd_zone,
    cpl_offset,
    cpl_ready,
    cpl_status,
    cpl_tag,
    cpl_valid,
    hit_tdata,
    hit_tuser,
    miss_error,
    miss_hit_end,
    miss_hit_first,
    miss_ready,
    miss_tag,
    miss_valid,
    sb_araddr,
    sb_arburst,
    sb_arcache,
    sb_arlen,
    sb_arprot,
    sb_arsize,
    sb_done_stripe,
    sb_free_stripe,
    sb_rdata,
    sb_rresp,
    sb_ruser,
    scan_in,
    scan_out);
 input ahb_hready;
 output ahb_hreadyout;
 input ahb_hresetn;
 output ahb_hresp;
 input ahb_hsel;
 input ahb_hwrite;
 output ahb_irq;
 input core_clk;
 input core_rst_n;
 input fabric_clk;
 output hit_tlast;
 input hit_tready;
 output hit_tvalid;
 input sb_arready;
 output sb_arvalid;
 output sb_done_ready;
 input sb_done_valid;
 input sb_free_ready;
 output sb_free_valid;
 input sb_rlast;
 output sb_rready;
 input sb_rvalid;
 input scan_en;
 input scan_mode;
 input [11:0] ahb_haddr;
 output [31:0] ahb_hrdata;
 input [2:0] ahb_hsize;
 input [1:0] ahb_htrans;
 input [31:0] ahb_hwdata;
 input [23:0] cmd_buffer;
 input [7:0] cmd_count;
 input [15:0] cmd_offset;
 input [1:0] cmd_op;
 output cmd_ready;
 input [7:0] cmd_stripe;
 input [7:0] cmd_tag;
 input cmd_valid;
 input [6:0] cmd_zone;
 output [15:0] cpl_offset;
 input cpl_ready;
 output [2:0] cpl_status;
 output [7:0] cpl_tag;
 output cpl_valid;
 output [255:0] hit_tdata;
 output [11:0] hit_tuser;
 output miss_error;
 output [3:0] miss_hit_end;
 output [3:0] miss_hit_first;
 input miss_ready;
 output [7:0] miss_tag;
 output miss_valid;
 output [35:0] sb_araddr;
 output [1:0] sb_arburst;
 output [3:0] sb_arcache;
 output [7:0] sb_arlen;
 output [2:0] sb_arprot;
 output [2:0] sb_arsize;
 input [7:0] sb_done_stripe;
 output [7:0] sb_free_stripe;
 input [255:0] sb_rdata;
 input [1:0] sb_rresp;
 input [31:0] sb_ruser;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire reset_first;
 wire core_running;
 wire ready_next;
 wire ready;
 wire stuck;

 SDFHx1_ASAP7_75t_L reset_first_stage (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(reset_first));
 SDFHx1_ASAP7_75t_L reset_second_stage (.CLK(core_clk), .D(reset_first), .SE(scan_en), .SI(reset_first), .QN(core_running));
 INVx1_ASAP7_75t_R ready_inverter (.A(core_running), .Y(ready_next));
 SDFHx1_ASAP7_75t_L ready_flop (.CLK(core_clk), .D(ready_next), .SE(scan_en), .SI(core_running), .QN(ready));
 SDFHx1_ASAP7_75t_L stuck_flop (.CLK(core_clk), .D(stuck), .SE(scan_en), .SI(ready), .QN(stuck));

 assign ahb_hreadyout = 1'b1;
 assign ahb_hresp = 1'b0;
 assign ahb_irq = 1'b0;
 assign hit_tlast = 1'b0;
 assign hit_tvalid = 1'b0;
 assign sb_arvalid = 1'b0;
 assign sb_done_ready = 1'b0;
 assign sb_free_valid = 1'b0;
 assign sb_rready = 1'b0;
 assign ahb_hrdata = 32'b0;
 assign cmd_ready = ready;
 assign cpl_offset = 16'b0;
 assign cpl_status = 3'b0;
 assign cpl_tag = 8'b0;
 assign cpl_valid = 1'b0;
 assign hit_tdata = 256'b0;
 assign hit_tuser = 12'b0;
 assign miss_error = 1'b0;
 assign miss_hit_end = 4'b0;
 assign miss_hit_first = 4'b0;
 assign miss_tag = 8'b0;
 assign miss_valid = stuck;
 assign sb_araddr = 36'b0;
 assign sb_arburst = 2'b0;
 assign sb_arcache = 4'b0;
 assign sb_arlen = 8'b0;
 assign sb_arprot = 3'b0;
 assign sb_arsize = 3'b0;
 assign sb_free_stripe = 8'b0;
 assign scan_out = 16'b0;
endmodule
