// Unit testbench of the register side and its crossings, with both resets.
`timescale 1ns / 1ps

module zrr_ahb_regs_tb;

  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic core_rst_n = 1'b0;

  always #1.25 fabric_clk = !fabric_clk;
  always #0.588 core_clk = !core_clk;

  // DUT
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  logic        core_reset;
  logic [3:0]  control_arcache;
  logic [2:0]  control_arprot;
  logic        control_written;
  logic        core_in_reset;
  logic        config_pending;
  logic [31:0] crc_errors;
  logic [31:0] axi_errors;
  logic [31:0] command_errors;
  logic [31:0] hit_blocks;
  logic [2:0]  irq_events;
  logic [3:0]  shadow_arcache;
  logic [2:0]  shadow_arprot;
  logic        crc_error_event = 1'b0;
  logic        axi_error_event = 1'b0;
  logic        hit_block_event = 1'b0;
  logic [3:0]  command_error_events = '0;

  zrr_reset_sync u_reset_sync (
    .clk       (core_clk),
    .reset_n   (core_rst_n),
    .core_reset(core_reset)
  );

  zrr_ahb_regs #(
    .LOOKUP_PIPES(2)
  ) u_regs (
    .clk            (fabric_clk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_hready     (ahb_hreadyout),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .control_arcache(control_arcache),
    .control_arprot (control_arprot),
    .control_written(control_written),
    .core_in_reset  (core_in_reset),
    .config_pending (config_pending),
    .crc_errors     (crc_errors),
    .axi_errors     (axi_errors),
    .command_errors (command_errors),
    .hit_blocks     (hit_blocks),
    .irq_events     (irq_events)
  );

  zrr_cfg_sync #(
    .COMMAND_EVENTS(4)
  ) u_sync (
    .fabric_clk          (fabric_clk),
    .ahb_hresetn         (ahb_hresetn),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .control_arcache     (control_arcache),
    .control_arprot      (control_arprot),
    .control_written     (control_written),
    .core_in_reset       (core_in_reset),
    .config_pending      (config_pending),
    .crc_errors          (crc_errors),
    .axi_errors          (axi_errors),
    .command_errors      (command_errors),
    .hit_blocks          (hit_blocks),
    .irq_events          (irq_events),
    .shadow_arcache      (shadow_arcache),
    .shadow_arprot       (shadow_arprot),
    .crc_error_event     (crc_error_event),
    .axi_error_event     (axi_error_event),
    .hit_block_event     (hit_block_event),
    .command_error_events(command_error_events)
  );

  int failures = 0;

  task automatic fail(string message);
    if (failures < 20) begin
      $display("FAIL %0t: %s", $time, message);
    end
    failures++;
  endtask

  // AHB MASTER
  // Signals change on the falling edge; the data phase ends at the rising edge
  // after a falling edge that sees HREADYOUT high.
  task automatic ahb_access(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error, output int wait_cycles);
    @(negedge fabric_clk);
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(negedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwdata <= write_data;
    wait_cycles = 0;
    #0.01;
    while (!ahb_hreadyout) begin
      if (!ahb_hresp) begin
        wait_cycles++;
      end
      @(negedge fabric_clk);
      #0.01;
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    logic error;
    int wait_cycles;
    ahb_access(1'b1, address, 3'd2, value, unused, error, wait_cycles);
    if (error || wait_cycles != 0) begin
      fail($sformatf("write %03x: error %0d, %0d wait cycles", address, error, wait_cycles));
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    int wait_cycles;
    ahb_access(1'b0, address, 3'd2, 32'd0, value, error, wait_cycles);
    if (error || wait_cycles != 0) begin
      fail($sformatf("read %03x: error %0d, %0d wait cycles", address, error, wait_cycles));
    end
  endtask

  task automatic expect_read(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %03x gave %08x, expected %08x", name, address, value, expected));
    end
  endtask

  // CORE EVENT MODEL
  int crc_count = 0;
  int axi_count = 0;
  int command_count = 0;
  int hit_count = 0;
  bit events_on = 1'b0;
  int event_percent = 20;

  always @(negedge core_clk) begin
    crc_error_event <= 1'b0;
    axi_error_event <= 1'b0;
    hit_block_event <= 1'b0;
    command_error_events <= '0;
    if (core_reset) begin
      crc_count = 0;
      axi_count = 0;
      command_count = 0;
      hit_count = 0;
    end else if (events_on && $urandom_range(99) < event_percent) begin
      logic [3:0] commands;
      logic [2:0] kinds;
      kinds = 3'($urandom);
      commands = 4'($urandom);
      crc_error_event <= kinds[0];
      axi_error_event <= kinds[1];
      hit_block_event <= kinds[2];
      command_error_events <= commands;
      crc_count += kinds[0];
      axi_count += kinds[1];
      hit_count += kinds[2];
      command_count += $countones(commands);
    end
  end

  task automatic check_counters(string name);
    // Counters reach the register side within 32 fabric cycles.
    repeat (32) @(negedge fabric_clk);
    expect_read({name, " CRC_ERRORS"}, 12'h010, 32'(crc_count));
    expect_read({name, " AXI_ERRORS"}, 12'h014, 32'(axi_count));
    expect_read({name, " COMMAND_ERRORS"}, 12'h018, 32'(command_count));
    expect_read({name, " HIT_BLOCKS"}, 12'h01C, 32'(hit_count));
  endtask

  task automatic settle_configuration(string name, logic [31:0] control);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(12'h008, status);
      polls++;
    end while (status[1] && polls < 40);
    if (status !== 32'd0) begin
      fail($sformatf("%s: STATUS %08x after %0d reads", name, status, polls));
    end
    if (shadow_arcache !== control[7:4] || shadow_arprot !== control[10:8]) begin
      fail($sformatf("%s: core shadow %x/%x, CONTROL %08x", name, shadow_arcache, shadow_arprot, control));
    end
  endtask

  // RESETS
  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    #($urandom_range(1000) / 1000.0);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    #($urandom_range(1000) / 1000.0);
    core_rst_n <= 1'b1;
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] control;
    logic error;
    int wait_cycles;

    // POWER-UP
    repeat (20) @(negedge core_clk);
    #0.3;
    core_rst_n <= 1'b1;
    repeat (4) @(negedge fabric_clk);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("HREADYOUT low or HRESP high in reset");
    end

    // First address phase right after the fabric reset ends
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_haddr <= 12'h004;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    ahb_hresetn <= 1'b1;
    @(negedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwdata <= 32'h0000_0361;
    @(negedge fabric_clk);
    expect_read("write in the first cycle after reset", 12'h004, 32'h0000_0361);
    settle_configuration("power-up", 32'h0000_0361);

    // REGISTER MAP
    expect_read("ID", 12'h000, 32'h5A52_0102);
    ahb_write(12'h004, 32'hFFFF_FFFF);
    expect_read("CONTROL field mask", 12'h004, 32'h0000_07F7);
    ahb_write(12'h004, 32'h0000_0020);
    expect_read("CONTROL", 12'h004, 32'h0000_0020);
    settle_configuration("CONTROL write", 32'h0000_0020);
    expect_read("unmapped", 12'h040, 32'd0);
    ahb_write(12'h040, 32'hFFFF_FFFF);
    expect_read("unmapped after write", 12'h040, 32'd0);
    expect_read("ID ignores address bits 1:0", 12'h003, 32'h5A52_0102);
    ahb_write(12'h000, 32'd0);
    expect_read("ID read-only", 12'h000, 32'h5A52_0102);

    // Two-cycle ERROR for other sizes, nothing changes
    ahb_access(1'b1, 12'h004, 3'd1, 32'h0000_0557, value, error, wait_cycles);
    if (!error || wait_cycles != 0) begin
      fail($sformatf("halfword write: error %0d wait %0d", error, wait_cycles));
    end
    ahb_access(1'b0, 12'h000, 3'd0, 32'd0, value, error, wait_cycles);
    if (!error) begin
      fail("byte read without ERROR");
    end
    expect_read("CONTROL after refused write", 12'h004, 32'h0000_0020);

    // COUNTERS AND INTERRUPTS
    events_on = 1'b1;
    repeat (400) @(negedge fabric_clk);
    events_on = 1'b0;
    check_counters("events");
    expect_read("IRQ_STATUS", 12'h00C, 32'h0000_0007);
    if (ahb_irq) begin
      fail("interrupt with enables clear");
    end
    ahb_write(12'h004, 32'h0000_0022);
    @(negedge fabric_clk);
    if (!ahb_irq) begin
      fail("interrupt missing with axi_irq_enable");
    end
    ahb_write(12'h00C, 32'h0000_0002);
    expect_read("IRQ_STATUS after clear", 12'h00C, 32'h0000_0005);
    @(negedge fabric_clk);
    if (ahb_irq) begin
      fail("interrupt after clear");
    end

    // CORE RESET ALONE, MID-TRAFFIC
    control = 32'h0000_05A7;
    ahb_write(12'h004, control);
    settle_configuration("before core reset", control);
    events_on = 1'b1;
    repeat (50) @(negedge fabric_clk);
    fork
      core_reset_pulse(48);
      begin
        repeat (8) @(negedge fabric_clk);
        expect_read("core reset STATUS", 12'h008, 32'h0000_0003);
        expect_read("core reset HIT_BLOCKS", 12'h01C, 32'd0);
        expect_read("core reset CONTROL", 12'h004, control);
      end
    join
    events_on = 1'b0;
    settle_configuration("after core reset", control);
    check_counters("after core reset");

    // FABRIC RESET ALONE, MID-TRAFFIC
    ahb_write(12'h00C, 32'h0000_0007);
    events_on = 1'b1;
    repeat (30) @(negedge fabric_clk);
    ahb_hresetn <= 1'b0;
    repeat (4) @(negedge fabric_clk);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("HREADYOUT low in fabric reset");
    end
    events_on = 1'b0;
    repeat (2) @(negedge fabric_clk);
    ahb_hresetn <= 1'b1;
    expect_read("CONTROL after fabric reset", 12'h004, 32'h0000_0020);
    settle_configuration("after fabric reset", 32'h0000_0020);
    expect_read("IRQ_STATUS after fabric reset", 12'h00C, 32'd0);
    check_counters("after fabric reset");

    // RESETS FROM RANDOM STARTS
    for (int round = 0; round < 40; round++) begin
      control = {21'd0, 3'($urandom), 4'($urandom), 1'b0, 3'($urandom)};
      events_on = 1'b1;
      fork
        ahb_write(12'h004, control);
        begin
          repeat ($urandom_range(6)) @(negedge fabric_clk);
          if (round % 3 == 0) begin
            @(negedge fabric_clk);
            ahb_hresetn <= 1'b0;
            control = 32'h0000_0020;
            repeat (4) @(negedge fabric_clk);
            ahb_hresetn <= 1'b1;
          end else if (round % 3 == 1) begin
            core_reset_pulse(16);
          end else begin
            fork
              core_reset_pulse(16);
              begin
                #($urandom_range(8000) / 1000.0);
                @(negedge fabric_clk);
                ahb_hresetn <= 1'b0;
                control = 32'h0000_0020;
                repeat (4) @(negedge fabric_clk);
                ahb_hresetn <= 1'b1;
              end
            join
          end
        end
      join
      events_on = 1'b0;
      expect_read($sformatf("round %0d CONTROL", round), 12'h004, control);
      settle_configuration($sformatf("round %0d", round), control);
      check_counters($sformatf("round %0d", round));
    end

    if (failures == 0) begin
      $display("RESULT zrr_ahb_regs_tb PASS");
    end else begin
      $display("RESULT zrr_ahb_regs_tb FAIL %0d", failures);
    end
    $finish;
  end

endmodule
