`timescale 1ns / 1ps

module zrr_cfg_sync_tb;

  localparam real FABRIC_PERIOD = 2.5;
  localparam real CORE_PERIOD = 1.176;
  localparam int PHASES = 24;         // core clock phases over one fabric period
  localparam int RESET_OFFSETS = 16;  // fabric cycles from the CONTROL write to the reset
  localparam logic [6:0] CONTROL_RESET = 7'h02;  // {arprot, arcache}
  localparam logic [6:0] VALUE_A = 7'h55;
  localparam logic [6:0] VALUE_B = 7'h2A;

  // CLOCKS
  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  realtime core_stretch = 0;
  realtime core_next_rise = 0.37;

  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  // The low phase of core_clk can be stretched once to set its phase against
  // fabric_clk. A longer cycle is harmless, so the design sees no fast edge.
  initial begin
    #(core_next_rise);
    forever begin
      core_clk = 1'b1;
      core_next_rise = $realtime + CORE_PERIOD;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
      if (core_stretch > 0) begin
        #(core_stretch);
        core_stretch = 0;
      end
    end
  end

  // DUT
  logic       ahb_hresetn = 1'b0;
  logic       core_reset = 1'b1;
  logic [6:0] control;
  logic [6:0] write_value = '0;
  logic       control_written = 1'b0;
  logic       core_in_reset;
  logic       config_pending;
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

  // CONTROL as the register side keeps it
  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      control <= CONTROL_RESET;
    end else if (control_written) begin
      control <= write_value;
    end
  end

  zrr_cfg_sync #(
    .COMMAND_EVENTS(4)
  ) u_cfg_sync (
    .fabric_clk          (fabric_clk),
    .ahb_hresetn         (ahb_hresetn),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (1'b0),
    .control_arcache     (control[3:0]),
    .control_arprot      (control[6:4]),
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

  logic [6:0] held;
  assign held = {u_cfg_sync.held_arprot, u_cfg_sync.held_arcache};

  int failures = 0;
  string trial = "power-on";
  int window_loads = 0;
  int held_changes = 0;
  bit written [128];

  task automatic fail(string message);
    failures++;
    if (failures <= 100) $display("FAIL at %0.3f ns (%s): %s", $realtime, trial, message);
  endtask

  // HELD WORD FROM REQUEST CAPTURE TO SHADOW LOAD
  bit         window_open = 1'b0;
  logic [6:0] window_word;
  realtime    window_start;

  always @(posedge core_clk) begin
    if (core_reset) begin
      window_open = 1'b0;
    end else begin
      if (u_cfg_sync.config_request_core && !u_cfg_sync.config_acknowledge) begin
        if (window_open && held != window_word) begin
          fail($sformatf("shadow loads held word %02h, which was %02h when the request was captured at %0.3f ns",
                         held, window_word, window_start));
        end
        window_open = 1'b0;
        window_loads++;
      end
      if (u_cfg_sync.config_request && !u_cfg_sync.u_config_request_sync.first_stage) begin
        window_open = 1'b1;
        window_word = held;
        window_start = $realtime;
      end
    end
  end

  always @(held) begin
    if (window_open) begin
      fail($sformatf("held word changes to %02h between the request's capture at %0.3f ns and the shadow's load",
                     held, window_start));
    end
  end

  // HELD WORD CHANGES ONLY WHILE REQUEST AND ACKNOWLEDGE ARE LOW
  always @(posedge fabric_clk) begin
    logic [6:0] previous;
    logic request;
    logic acknowledge;
    previous = held;
    request = u_cfg_sync.config_request;
    acknowledge = u_cfg_sync.config_acknowledge;
    #(0.05);
    if (held != previous) begin
      held_changes++;
      if (request || acknowledge) begin
        fail($sformatf("held word changes from %02h to %02h with config_request %0d and config_acknowledge %0d (ahb_hresetn %0d)",
                       previous, held, request, acknowledge, ahb_hresetn));
      end
    end
  end

  // SHADOW HOLDS ONLY WRITTEN VALUES
  always @(shadow_arcache or shadow_arprot) begin
    if (!core_reset && !written[{shadow_arprot, shadow_arcache}]) begin
      fail($sformatf("shadow holds %02h, which was never written", {shadow_arprot, shadow_arcache}));
    end
  end

  // STEPS
  task automatic core_phase(realtime offset);
    realtime target;
    target = $realtime + offset;
    while (target < core_next_rise) target = target + CORE_PERIOD;
    core_stretch = target - core_next_rise;
  endtask

  task automatic write_control(logic [6:0] value);
    written[value] = 1'b1;
    @(posedge fabric_clk);
    #(0.1);
    write_value = value;
    control_written = 1'b1;
    @(posedge fabric_clk);
    #(0.1);
    control_written = 1'b0;
  endtask

  task automatic wait_settled(string name);
    int cycles;
    cycles = 0;
    while (config_pending || core_in_reset) begin
      @(posedge fabric_clk);
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("config_pending stays high (%s)", name));
        return;
      end
    end
    repeat (12) @(posedge fabric_clk);
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge fabric_clk);
    #(0.1);
    ahb_hresetn = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    #(0.1);
    ahb_hresetn = 1'b1;
  endtask

  // A fabric reset of the minimum length, in each fabric cycle of a CONTROL transfer.
  task automatic reset_in_transfer(int phase, int offset, logic [6:0] value);
    trial = $sformatf("phase %0d, reset %0d cycles after the write", phase, offset);
    @(posedge fabric_clk);
    core_phase((real'(phase) + 0.5) * FABRIC_PERIOD / PHASES);
    write_control(value);
    repeat (offset) @(posedge fabric_clk);
    fabric_reset(4);
    wait_settled("transfer");
    if ({shadow_arprot, shadow_arcache} != CONTROL_RESET) begin
      fail($sformatf("shadow %02h after the fabric reset", {shadow_arprot, shadow_arcache}));
    end
  endtask

  // Both resets together, released in either order, then one BAD completion.
  task automatic first_event_after_resets(bit fabric_first);
    bit seen;
    trial = fabric_first ? "ahb_hresetn released first" : "core reset released first";
    @(posedge fabric_clk);
    #(0.1);
    ahb_hresetn = 1'b0;
    @(posedge core_clk);
    #(0.1);
    core_reset = 1'b1;
    repeat (24) @(posedge core_clk);
    if (fabric_first) begin
      @(posedge fabric_clk);
      #(0.1);
      ahb_hresetn = 1'b1;
      repeat (2) @(posedge core_clk);
      #(0.1);
      core_reset = 1'b0;
    end else begin
      #(0.1);
      core_reset = 1'b0;
      repeat (2) @(posedge core_clk);
      @(posedge fabric_clk);
      #(0.1);
      ahb_hresetn = 1'b1;
    end
    repeat (200) @(posedge core_clk);

    #(0.1);
    command_error_events = 4'b0001;
    @(posedge core_clk);
    #(0.1);
    command_error_events = '0;
    seen = 1'b0;
    repeat (32) begin
      @(posedge fabric_clk);
      if (irq_events[2]) seen = 1'b1;
    end
    if (!seen) fail("the first BAD completion after both resets sets no irq_events bit");
    if (command_errors != 32'd1) fail($sformatf("command_errors %0d after one BAD completion", command_errors));
    wait_settled("events");
  endtask

  // SEQUENCE
  initial begin
    foreach (written[value]) written[value] = 1'b0;
    written[CONTROL_RESET] = 1'b1;
    repeat (6) @(posedge fabric_clk);
    #(0.1);
    ahb_hresetn = 1'b1;
    repeat (20) @(posedge core_clk);
    #(0.1);
    core_reset = 1'b0;
    wait_settled("power-on");

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int offset = 0; offset < RESET_OFFSETS; offset++) begin
        reset_in_transfer(phase, offset, offset % 2 ? VALUE_B : VALUE_A);
      end
    end
    if (window_loads < PHASES * RESET_OFFSETS || held_changes < PHASES * RESET_OFFSETS) begin
      fail($sformatf("%0d shadow loads and %0d held word changes in %0d trials", window_loads, held_changes,
                     PHASES * RESET_OFFSETS));
    end

    first_event_after_resets(1'b0);
    first_event_after_resets(1'b1);

    $display("%0d trials, %0d shadow loads, %0d held word changes", PHASES * RESET_OFFSETS, window_loads, held_changes);
    if (failures == 0) begin
      $display("RESULT zrr_cfg_sync_tb PASS");
    end else begin
      $display("RESULT zrr_cfg_sync_tb FAIL %0d", failures);
    end
    $finish;
  end

  initial begin
    #(200000);
    $display("RESULT zrr_cfg_sync_tb FAIL watchdog");
    $finish;
  end

endmodule
