// Configuration and status crossings between the fabric and core clocks.
module zrr_cfg_sync #(
  parameter int COMMAND_EVENTS = 4
) (
  input  logic                      fabric_clk,
  input  logic                      ahb_hresetn,
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  // FABRIC SIDE
  input  logic [3:0]                control_arcache,
  input  logic [2:0]                control_arprot,
  input  logic                      control_written,
  output logic                      core_in_reset,
  output logic                      config_pending,
  output logic [31:0]               crc_errors,
  output logic [31:0]               axi_errors,
  output logic [31:0]               command_errors,
  output logic [31:0]               hit_blocks,
  output logic [2:0]                irq_events,

  // CORE SIDE
  output logic [3:0]                shadow_arcache,
  output logic [2:0]                shadow_arprot,
  input  logic                      crc_error_event,
  input  logic                      axi_error_event,
  input  logic                      hit_block_event,
  input  logic [COMMAND_EVENTS-1:0] command_error_events
);

  localparam int EVENT_COUNT_BITS = $clog2(COMMAND_EVENTS + 1);

  // Both handshakes are four-phase: request and acknowledge are levels, and the
  // held word under a request changes only while request and acknowledge are low.
  logic config_request;          // fabric
  logic config_acknowledge;      // core
  logic status_request;          // core
  logic status_acknowledge;      // fabric

  logic config_request_core;
  logic config_acknowledge_fabric;
  logic status_request_fabric;
  logic status_acknowledge_core;
  logic fabric_reset_core;
  logic hresetn_core;

  // SYNCHRONIZERS
  zrr_sync u_core_reset_sync (
    .clk     (fabric_clk),
    .data_in (core_reset),
    .data_out(core_in_reset)
  );

  zrr_sync u_config_acknowledge_sync (
    .clk     (fabric_clk),
    .data_in (config_acknowledge),
    .data_out(config_acknowledge_fabric)
  );

  zrr_sync u_status_request_sync (
    .clk     (fabric_clk),
    .data_in (status_request),
    .data_out(status_request_fabric)
  );

  zrr_sync u_fabric_reset_sync (
    .clk     (core_clk),
    .data_in (ahb_hresetn),
    .data_out(hresetn_core)
  );

  zrr_sync u_config_request_sync (
    .clk     (core_clk),
    .data_in (config_request),
    .data_out(config_request_core)
  );

  zrr_sync u_status_acknowledge_sync (
    .clk     (core_clk),
    .data_in (status_acknowledge),
    .data_out(status_acknowledge_core)
  );

  assign fabric_reset_core = !hresetn_core;

  // CONFIGURATION, FABRIC HALF
  logic       config_dirty;
  logic       config_start;
  logic [3:0] held_arcache;
  logic [2:0] held_arprot;

  // A core reset marks the configuration dirty, so the core takes it again
  // once the fabric sees the reset end. No transfer starts during a fabric
  // reset, because the core may still sample the request that the reset cut
  // short, and the held word must not change under it.
  assign config_start = ahb_hresetn && config_dirty && !config_request && !config_acknowledge_fabric && !core_in_reset;
  assign config_pending = config_dirty || config_request;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      config_dirty <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_dirty <= control_written || core_in_reset || (config_dirty && !config_start);

      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_fabric) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (config_start) begin
      held_arcache <= control_arcache;
      held_arprot <= control_arprot;
    end
  end

  // CONFIGURATION, CORE HALF
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_acknowledge <= 1'b0;
      shadow_arcache <= 4'd2;
      shadow_arprot <= 3'd0;
    end else begin
      config_acknowledge <= config_request_core;

      if (config_request_core && !config_acknowledge) begin
        shadow_arcache <= held_arcache;
        shadow_arprot <= held_arprot;
      end
    end
  end

  // COUNTERS
  logic [EVENT_COUNT_BITS-1:0] command_error_count;
  logic [31:0]                 crc_count;
  logic [31:0]                 axi_count;
  logic [31:0]                 command_count;
  logic [31:0]                 hit_count;

  always_comb begin
    command_error_count = '0;
    for (int i = 0; i < COMMAND_EVENTS; i++) begin
      command_error_count = command_error_count + EVENT_COUNT_BITS'(command_error_events[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      crc_count <= 32'd0;
      axi_count <= 32'd0;
      command_count <= 32'd0;
      hit_count <= 32'd0;
    end else begin
      crc_count <= crc_count + 32'(crc_error_event);
      axi_count <= axi_count + 32'(axi_error_event);
      command_count <= command_count + 32'(command_error_count);
      hit_count <= hit_count + 32'(hit_block_event);
    end
  end

  // STATUS, CORE HALF
  logic [2:0]   new_events;
  logic         any_event;
  logic [2:0]   pending_events;
  logic         status_dirty;
  logic         status_load;
  logic [127:0] held_counts;
  logic [2:0]   held_events;

  assign new_events = {command_error_count != '0, axi_error_event, crc_error_event};
  assign any_event = (|new_events) || hit_block_event;

  // While the fabric side is in reset its events are dropped, and one empty
  // snapshot is sent so that the first capture after its reset carries nothing
  // counted before.
  assign status_load = status_dirty && !status_request && !status_acknowledge_core;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_request <= 1'b0;
      status_dirty <= 1'b0;
      pending_events <= 3'd0;
    end else begin
      if (status_load) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_core) begin
        status_request <= 1'b0;
      end

      if (status_load) begin
        status_dirty <= any_event || fabric_reset_core;
      end else begin
        status_dirty <= status_dirty || any_event || fabric_reset_core;
      end

      if (fabric_reset_core) begin
        pending_events <= 3'd0;
      end else if (status_load) begin
        pending_events <= new_events;
      end else begin
        pending_events <= pending_events | new_events;
      end
    end
  end

  logic held_clk;

  zrr_clock_gate u_held_gate (
    .clk        (core_clk),
    .enable     (status_load),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_counts <= {hit_count, command_count, axi_count, crc_count};
    held_events <= fabric_reset_core ? 3'd0 : pending_events;
  end

  // STATUS, FABRIC HALF
  logic status_capture;
  logic skip_events;
  logic copies_enable;

  assign status_capture = status_request_fabric && !status_acknowledge && !core_in_reset;
  assign copies_enable = status_capture || core_in_reset;

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      status_acknowledge <= 1'b0;
      skip_events <= 1'b1;
      irq_events <= 3'd0;
    end else begin
      if (status_capture) begin
        status_acknowledge <= 1'b1;
      end else if (!status_request_fabric) begin
        status_acknowledge <= 1'b0;
      end

      // A core reset clears every status transfer, so after resets of both
      // sides no stale capture is left to skip and no empty one will come.
      if (status_capture || core_in_reset) begin
        skip_events <= 1'b0;
      end

      irq_events <= (status_capture && !skip_events) ? held_events : 3'd0;
    end
  end

  logic copies_clk;

  zrr_clock_gate u_copies_gate (
    .clk        (fabric_clk),
    .enable     (copies_enable),
    .test_enable(scan_en),
    .gated_clk  (copies_clk)
  );

  // Counters read 0 while the core is in reset.
  always_ff @(posedge copies_clk) begin
    if (core_in_reset) begin
      crc_errors <= 32'd0;
      axi_errors <= 32'd0;
      command_errors <= 32'd0;
      hit_blocks <= 32'd0;
    end else begin
      crc_errors <= held_counts[31:0];
      axi_errors <= held_counts[63:32];
      command_errors <= held_counts[95:64];
      hit_blocks <= held_counts[127:96];
    end
  end

endmodule
