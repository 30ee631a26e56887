// Four-state power-up and reset of both domains at their minimum lengths, with every input idle.
`timescale 1ps / 1ps

module reset_four_state_tb;

  localparam int CORE_PERIOD = 1176;     // 850 MHz
  localparam int FABRIC_PERIOD = 2500;   // 400 MHz
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int CYCLES_AFTER = 48;
  localparam int CORE_CONTROLS = 8;
  localparam int FABRIC_CONTROLS = 3;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // The fabric clock starts out of phase, since the clocks are asynchronous.
  initial begin
    #700;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // RESETS
  logic core_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;

  // OUTPUTS UNDER CHECK
  wire       cmd_ready;
  wire       cpl_valid;
  wire       miss_valid;
  wire       hit_tvalid;
  wire       sb_arvalid;
  wire       sb_rready;
  wire       sb_done_ready;
  wire       sb_free_valid;
  wire       ahb_hreadyout;
  wire       ahb_hresp;
  wire       ahb_irq;

  wire [CORE_CONTROLS-1:0] core_controls = {cmd_ready, cpl_valid, miss_valid, hit_tvalid, sb_arvalid,
                                            sb_rready, sb_done_ready, sb_free_valid};
  wire [FABRIC_CONTROLS-1:0] fabric_controls = {ahb_hreadyout, ahb_hresp, ahb_irq};

  // DESIGN
  // Valids low, readies high, AHB-Lite idle (HTRANS IDLE, HREADY high) and
  // data at 0, so that no unknown comes from outside.
  zrr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'b0),
    .scan_out       (),
    .cmd_valid      (1'b0),
    .cmd_ready      (cmd_ready),
    .cmd_op         (2'b0),
    .cmd_zone       (7'b0),
    .cmd_offset     (16'b0),
    .cmd_count      (8'b0),
    .cmd_buffer     (24'b0),
    .cmd_stripe     (8'b0),
    .cmd_tag        (8'b0),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (1'b1),
    .cpl_tag        (),
    .cpl_status     (),
    .cpl_offset     (),
    .miss_valid     (miss_valid),
    .miss_ready     (1'b1),
    .miss_tag       (),
    .miss_hit_first (),
    .miss_hit_end   (),
    .miss_error     (),
    .hit_tvalid     (hit_tvalid),
    .hit_tready     (1'b1),
    .hit_tdata      (),
    .hit_tlast      (),
    .hit_tuser      (),
    .sb_arvalid     (sb_arvalid),
    .sb_arready     (1'b1),
    .sb_araddr      (),
    .sb_arlen       (),
    .sb_arsize      (),
    .sb_arburst     (),
    .sb_arcache     (),
    .sb_arprot      (),
    .sb_rvalid      (1'b0),
    .sb_rready      (sb_rready),
    .sb_rdata       (256'b0),
    .sb_rresp       (2'b0),
    .sb_rlast       (1'b0),
    .sb_ruser       (32'b0),
    .sb_done_valid  (1'b0),
    .sb_done_ready  (sb_done_ready),
    .sb_done_stripe (8'b0),
    .sb_free_valid  (sb_free_valid),
    .sb_free_ready  (1'b1),
    .sb_free_stripe (),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (1'b0),
    .ahb_hready     (1'b1),
    .ahb_haddr      (12'b0),
    .ahb_htrans     (2'b0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (32'b0),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (),
    .ahb_irq        (ahb_irq)
  );

  // NAMES
  function automatic string core_name(int bit_index);
    case (bit_index)
      7: return "cmd_ready";
      6: return "cpl_valid";
      5: return "miss_valid";
      4: return "hit_tvalid";
      3: return "sb_arvalid";
      2: return "sb_rready";
      1: return "sb_done_ready";
      default: return "sb_free_valid";
    endcase
  endfunction

  function automatic string fabric_name(int bit_index);
    case (bit_index)
      2: return "ahb_hreadyout";
      1: return "ahb_hresp";
      default: return "ahb_irq";
    endcase
  endfunction

  // SEQUENCE
  // core_rst_n falls between edges and stays low for exactly 16 core_clk
  // periods. ahb_hresetn is synchronous, so it changes just after a
  // fabric_clk edge and is sampled low by exactly four edges.
  time core_fall_time = 0;
  time core_rise_time = 0;
  time fabric_fall_time = 0;
  time fabric_rise_time = 0;
  bit  core_fallen = 1'b0;
  bit  fabric_fallen = 1'b0;
  bit  finished = 1'b0;

  initial begin
    #(2 * CORE_PERIOD + 300);
    core_rst_n = 1'b0;
    core_fall_time = $time;
    core_fallen = 1'b1;
  end

  initial begin
    wait (core_fallen);
    @(posedge fabric_clk);
    #100;
    ahb_hresetn = 1'b0;
    fabric_fall_time = $time;
    fabric_fallen = 1'b1;
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    #100;
    ahb_hresetn = 1'b1;
    fabric_rise_time = $time;
  end

  initial begin
    wait (core_fallen);
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
    core_rise_time = $time;
    repeat (CYCLES_AFTER) @(posedge core_clk);
    #1;
    finished = 1'b1;
  end

  // WHEN EACH OUTPUT MUST BE KNOWN
  // The core's handshake outputs are held low from the third core_clk edge
  // after core_rst_n falls. ahb_hreadyout and ahb_hresp are defined from the
  // first fabric_clk edge that samples ahb_hresetn low, ahb_irq once the
  // fabric reset has ended.
  int  core_edges = 0;
  bit  core_checked = 1'b0;
  bit  fabric_sampled_low = 1'b0;
  time core_checked_time = 0;
  time fabric_checked_time = 0;

  always @(posedge core_clk) begin
    if (core_fallen) begin
      core_edges = core_edges + 1;
      if (core_edges == 3) begin
        #0;
        core_checked = 1'b1;
        core_checked_time = $time;
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_fallen && !ahb_hresetn && !fabric_sampled_low) begin
      #0;
      fabric_sampled_low = 1'b1;
      fabric_checked_time = $time;
    end
  end

  // SAMPLING
  // Every output is sampled at both edges of its clock. At a rising edge the
  // sample is the value of the cycle that ends there.
  int  core_unknown [CORE_CONTROLS];
  time core_first_unknown [CORE_CONTROLS];
  int  core_samples = 0;
  int  fabric_unknown [FABRIC_CONTROLS];
  time fabric_first_unknown [FABRIC_CONTROLS];
  int  fabric_samples = 0;

  task automatic sample_core();
    if (core_checked && !finished) begin
      core_samples = core_samples + 1;
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if ($isunknown(core_controls[i])) begin
          if (core_unknown[i] == 0)
            core_first_unknown[i] = $time;
          core_unknown[i] = core_unknown[i] + 1;
        end
      end
    end
  endtask

  task automatic sample_fabric();
    if (fabric_sampled_low && !finished) begin
      fabric_samples = fabric_samples + 1;
      for (int i = 0; i < FABRIC_CONTROLS; i++) begin
        if ($isunknown(fabric_controls[i]) && (i > 0 || (ahb_hresetn && fabric_rise_time > 0))) begin
          if (fabric_unknown[i] == 0)
            fabric_first_unknown[i] = $time;
          fabric_unknown[i] = fabric_unknown[i] + 1;
        end
      end
    end
  endtask

  always @(posedge core_clk or negedge core_clk)
    sample_core();

  always @(posedge fabric_clk or negedge fabric_clk)
    sample_fabric();

  // TRACE
  always @(posedge core_clk) begin
    if (!finished)
      $display("%9.3f ns  core_rst_n %b  ahb_hresetn %b  core %b  fabric %b", $realtime / 1000.0,
               core_rst_n, ahb_hresetn, core_controls, fabric_controls);
  end

  // VERDICT
  int    failures = 0;
  string first_unknown;

  initial begin
    $display("reset_four_state: core is {cmd_ready, cpl_valid, miss_valid, hit_tvalid,");
    $display("reset_four_state:   sb_arvalid, sb_rready, sb_done_ready, sb_free_valid}, fabric is");
    $display("reset_four_state:   {ahb_hreadyout, ahb_hresp, ahb_irq}, sampled at each core_clk rise");
    wait (finished);
    $display("");
    $display("reset_four_state: core_rst_n low from %0.3f to %0.3f ns, ahb_hresetn low from %0.3f to %0.3f ns",
             core_fall_time / 1000.0, core_rise_time / 1000.0, fabric_fall_time / 1000.0,
             fabric_rise_time / 1000.0);
    $display("reset_four_state: core outputs checked after %0.3f ns (%0d samples), fabric after %0.3f ns (%0d samples)",
             core_checked_time / 1000.0, core_samples, fabric_checked_time / 1000.0, fabric_samples);
    $display("");
    $display("output           clock       X/Z samples  first X/Z (ns)  final  result");
    for (int i = CORE_CONTROLS - 1; i >= 0; i--) begin
      first_unknown = "-";
      if (core_unknown[i] != 0)
        first_unknown = $sformatf("%0.3f", core_first_unknown[i] / 1000.0);
      $display("%-16s core_clk    %11d  %14s  %5b  %s", core_name(i), core_unknown[i], first_unknown,
               core_controls[i], core_unknown[i] ? "FAIL" : "PASS");
      if (core_unknown[i] != 0)
        failures = failures + 1;
    end
    for (int i = FABRIC_CONTROLS - 1; i >= 0; i--) begin
      first_unknown = "-";
      if (fabric_unknown[i] != 0)
        first_unknown = $sformatf("%0.3f", fabric_first_unknown[i] / 1000.0);
      $display("%-16s fabric_clk  %11d  %14s  %5b  %s", fabric_name(i), fabric_unknown[i], first_unknown,
               fabric_controls[i], fabric_unknown[i] ? "FAIL" : "PASS");
      if (fabric_unknown[i] != 0)
        failures = failures + 1;
    end
    $display("");
    $display("reset_four_state: data outputs are not checked: cpl_tag, cpl_status,");
    $display("reset_four_state:   cpl_offset, miss_tag, miss_hit_first, miss_hit_end, miss_error, hit_tdata,");
    $display("reset_four_state:   hit_tlast, hit_tuser, sb_araddr, sb_arlen, sb_arsize, sb_arburst,");
    $display("reset_four_state:   sb_arcache, sb_arprot, sb_free_stripe, ahb_hrdata, scan_out");
    if (core_samples == 0 || fabric_samples == 0)
      failures = failures + 1;
    $display("reset_four_state: %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
