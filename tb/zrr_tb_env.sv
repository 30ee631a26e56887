module zrr_tb_env #(
  parameter int P = 1,
  localparam int TUSER_BITS = (P > 1) ? 14 : 12
) (
  // CLOCKS AND RESETS
  output logic                  core_clk,
  output logic                  core_rst_n,
  output logic                  fabric_clk,
  output logic                  ahb_hresetn,

  // COMMAND LANES
  output logic [P-1:0]          cmd_valid,
  input  logic [P-1:0]          cmd_ready,
  output logic [2*P-1:0]        cmd_op,
  output logic [7*P-1:0]        cmd_zone,
  output logic [16*P-1:0]       cmd_offset,
  output logic [8*P-1:0]        cmd_count,
  output logic [24*P-1:0]       cmd_buffer,
  output logic [8*P-1:0]        cmd_stripe,
  output logic [8*P-1:0]        cmd_tag,

  // COMPLETIONS AND MISS DESCRIPTORS
  input  logic [P-1:0]          cpl_valid,
  output logic [P-1:0]          cpl_ready,
  input  logic [8*P-1:0]        cpl_tag,
  input  logic [3*P-1:0]        cpl_status,
  input  logic [16*P-1:0]       cpl_offset,
  input  logic [P-1:0]          miss_valid,
  output logic [P-1:0]          miss_ready,
  input  logic [8*P-1:0]        miss_tag,
  input  logic [4*P-1:0]        miss_hit_first,
  input  logic [4*P-1:0]        miss_hit_end,
  input  logic [P-1:0]          miss_error,

  // HIT STREAM
  input  logic                  hit_tvalid,
  output logic                  hit_tready,
  input  logic [255:0]          hit_tdata,
  input  logic                  hit_tlast,
  input  logic [TUSER_BITS-1:0] hit_tuser,

  // STRIPE-BUFFER PORT
  input  logic                  sb_arvalid,
  output logic                  sb_arready,
  input  logic [35:0]           sb_araddr,
  input  logic [7:0]            sb_arlen,
  input  logic [2:0]            sb_arsize,
  input  logic [1:0]            sb_arburst,
  input  logic [3:0]            sb_arcache,
  input  logic [2:0]            sb_arprot,
  output logic                  sb_rvalid,
  input  logic                  sb_rready,
  output logic [255:0]          sb_rdata,
  output logic [1:0]            sb_rresp,
  output logic                  sb_rlast,
  output logic [31:0]           sb_ruser,
  output logic                  sb_done_valid,
  input  logic                  sb_done_ready,
  output logic [7:0]            sb_done_stripe,
  input  logic                  sb_free_valid,
  output logic                  sb_free_ready,
  input  logic [7:0]            sb_free_stripe,

  // AHB-LITE
  output logic                  ahb_hsel,
  output logic                  ahb_hready,
  output logic [11:0]           ahb_haddr,
  output logic [1:0]            ahb_htrans,
  output logic                  ahb_hwrite,
  output logic [2:0]            ahb_hsize,
  output logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hreadyout,
  input  logic                  ahb_hresp,
  input  logic [31:0]           ahb_hrdata,
  input  logic                  ahb_irq
);

  import zrr_tb_pkg::*;

  // CLOCK PERIODS
  real core_period;
  real fabric_period;

  // BENCH KNOBS
  int gap;
  int hit_percent;
  int hit_stretch;
  int hit_pattern;
  int cpl_percent;
  int miss_percent;
  int ar_percent;
  int r_latency;
  int r_percent;
  int free_percent;
  int done_gap;
  int back_stretch;
  int back_pattern;
  int unsigned seed;

  logic [32*P-1:0] index;
  logic ar_ready;
  int core_resets_active;
  int fabric_resets_active;
  int core_resets_started;
  int core_flushes;
  realtime core_fall_time;
  int free_target [256];
  int ahb_transfers;
  int reset_reads;
  string test_name;

  // The bench is the only AHB-Lite master and this the only slave.
  assign ahb_hready = ahb_hreadyout;

  // COMMAND LANES
  zrr_tb_lane #(.LANES (P)) u_lane (
    .clk (core_clk), .gap_percent (gap), .seed (seed ^ 32'h1111_0001), .ready (cmd_ready),
    .valid (cmd_valid), .op (cmd_op), .zone (cmd_zone), .offset (cmd_offset), .count (cmd_count),
    .buffer (cmd_buffer), .stripe (cmd_stripe), .tag (cmd_tag), .index (index)
  );

  // OUTPUT SINKS
  for (genvar lane = 0; lane < P; lane++) begin : gen_lane
    zrr_tb_ready u_cpl_ready (.clk (core_clk), .ready_percent (cpl_percent), .stretch (back_stretch),
                              .pattern (back_pattern), .seed (seed ^ 32'h3333_0003 ^ (32'h0101_0000 * lane)),
                              .ready (cpl_ready[lane]));
    zrr_tb_ready u_miss_ready (.clk (core_clk), .ready_percent (miss_percent), .stretch (back_stretch),
                               .pattern (back_pattern), .seed (seed ^ 32'h5555_0005 ^ (32'h0101_0000 * lane)),
                               .ready (miss_ready[lane]));
  end
  zrr_tb_ready u_hit_ready (.clk (core_clk), .ready_percent (hit_percent), .stretch (hit_stretch),
                            .pattern (hit_pattern), .seed (seed ^ 32'h7777_0007), .ready (hit_tready));
  zrr_tb_ready u_free_ready (.clk (core_clk), .ready_percent (free_percent), .stretch (back_stretch),
                             .pattern (back_pattern), .seed (seed ^ 32'h8888_0008), .ready (sb_free_ready));
  zrr_tb_ready u_ar_ready (.clk (core_clk), .ready_percent (ar_percent), .stretch (back_stretch),
                           .pattern (back_pattern), .seed (seed ^ 32'h4444_0004), .ready (ar_ready));

  // WRITE-BUFFER CONTROLLER
  zrr_tb_buffer u_buffer (
    .clk (core_clk), .rst_n (core_rst_n), .ar_ready (ar_ready), .r_latency (r_latency),
    .r_percent (r_percent), .seed (seed ^ 32'h9999_0009),
    .sb_arvalid (sb_arvalid), .sb_arready (sb_arready), .sb_araddr (sb_araddr),
    .sb_rvalid (sb_rvalid), .sb_rready (sb_rready), .sb_rdata (sb_rdata), .sb_rresp (sb_rresp),
    .sb_rlast (sb_rlast), .sb_ruser (sb_ruser)
  );

  // AHB-LITE MASTER
  zrr_tb_ahb u_ahb (
    .clk (fabric_clk), .hresetn (ahb_hresetn), .seed (seed ^ 32'hAAAA_000A),
    .hsel (ahb_hsel), .haddr (ahb_haddr), .htrans (ahb_htrans), .hwrite (ahb_hwrite), .hsize (ahb_hsize),
    .hwdata (ahb_hwdata), .hreadyout (ahb_hreadyout), .hresp (ahb_hresp), .hrdata (ahb_hrdata)
  );

  // SCOREBOARD
  zrr_tb_scoreboard #(.LANES (P)) u_scoreboard (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .ahb_hresetn (ahb_hresetn), .done_gap (done_gap),
    .seed (seed ^ 32'hBBBB_000B),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_index (index),
    .cpl_valid (cpl_valid), .cpl_ready (cpl_ready), .cpl_tag (cpl_tag), .cpl_status (cpl_status),
    .cpl_offset (cpl_offset),
    .miss_valid (miss_valid), .miss_ready (miss_ready), .miss_tag (miss_tag),
    .miss_hit_first (miss_hit_first), .miss_hit_end (miss_hit_end), .miss_error (miss_error),
    .hit_tvalid (hit_tvalid), .hit_tready (hit_tready), .hit_tdata (hit_tdata), .hit_tlast (hit_tlast),
    .hit_tuser (hit_tuser),
    .sb_arvalid (sb_arvalid), .sb_arready (sb_arready), .sb_araddr (sb_araddr), .sb_arlen (sb_arlen),
    .sb_arsize (sb_arsize), .sb_arburst (sb_arburst), .sb_arcache (sb_arcache), .sb_arprot (sb_arprot),
    .sb_rvalid (sb_rvalid), .sb_rready (sb_rready),
    .sb_done_valid (sb_done_valid), .sb_done_ready (sb_done_ready), .sb_done_stripe (sb_done_stripe),
    .sb_free_valid (sb_free_valid), .sb_free_ready (sb_free_ready), .sb_free_stripe (sb_free_stripe)
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.176;
    if (!$value$plusargs("fabric_ns=%f", fabric_period)) fabric_period = 2.5;
    core_clk = 1'b0;
    #(0.37ns);
    forever #(core_period * 0.5ns) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #(1.13ns);
    forever #(fabric_period * 0.5ns) fabric_clk = ~fabric_clk;
  end

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1us);
    $error("watchdog: the run did not finish in %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // RESET PULSES
  task automatic core_pulse(int delay, int length, int phase);
    realtime offset;
    offset = (real'(phase) + 0.5) / 10.0 * core_period * 1ns;
    repeat (delay) @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    core_fall_time = $realtime;
    repeat (length) @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b1;
    core_resets_active = core_resets_active - 1;
  endtask

  task automatic fabric_pulse(int delay, int length);
    @(posedge fabric_clk);
    repeat (delay) @(posedge fabric_clk);
    #(0.1ns);
    ahb_hresetn = 1'b0;
    u_scoreboard.fabric_reset();
    repeat (length) @(posedge fabric_clk);
    #(0.1ns);
    ahb_hresetn = 1'b1;
    fabric_resets_active = fabric_resets_active - 1;
  endtask

  task automatic start_reset(int which, int delay, int length, int phase);
    if (which == RESET_CORE) begin
      core_resets_active = core_resets_active + 1;
      core_resets_started = core_resets_started + 1;
      fork
        core_pulse(delay, length, phase);
      join_none
    end else begin
      fabric_resets_active = fabric_resets_active + 1;
      fork
        fabric_pulse(delay, length);
      join_none
    end
  endtask

  // Commands queued before a core reset are dropped at its third edge.
  always @(negedge core_rst_n) begin
    repeat (3) @(posedge core_clk);
    u_lane.flush();
    core_flushes = core_flushes + 1;
  end

  // WAITS
  function automatic bit issued();
    for (int lane = 0; lane < P; lane++) begin
      if (u_lane.pending(lane) != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic timeout(string what);
    $error("timeout waiting for %s", what);
    $display("pending: results %0d, drained %0d, lane 0 %0d", u_scoreboard.results_done(),
             u_scoreboard.drained(), u_lane.pending(0));
    $display("BENCH FAIL");
    $finish;
  endtask

  // AHB ACCESSES
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] data, output logic [31:0] read_data, output bit error);
    realtime start;
    int waits;
    bit two_cycle;
    bit in_reset;
    wait (fabric_resets_active == 0);
    start = $realtime;
    u_ahb.transfer(write, address, size, data, read_data, error, waits, two_cycle);
    ahb_transfers = ahb_transfers + 1;
    if (error) u_scoreboard.expect_true(two_cycle, $sformatf("AHB: ERROR to 0x%03h is not a two-cycle response", address));
    // a read wholly inside a core reset, after its state has crossed
    in_reset = !core_rst_n && start >= core_fall_time + 4 * core_period * 1ns + 4 * fabric_period * 1ns;
    if (in_reset && !write && size == 3'd2) begin
      reset_reads = reset_reads + 1;
      u_scoreboard.expect_true(waits == 0 && !error, $sformatf("AHB: read of 0x%03h in core reset takes %0d waits", address, waits));
      case ({address[11:2], 2'b00})
        REG_STATUS: u_scoreboard.expect_true(read_data == 32'h3, $sformatf("AHB: STATUS 0x%08h in core reset", read_data));
        REG_CRC_ERRORS, REG_AXI_ERRORS, REG_COMMAND_ERRORS, REG_HIT_BLOCKS:
          u_scoreboard.expect_true(read_data == 0, $sformatf("AHB: counter 0x%03h reads 0x%08h in core reset", address, read_data));
        default: ;
      endcase
    end
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask);
    logic [31:0] read_data;
    bit error;
    ahb_access(1'b0, address, 3'd2, 32'd0, read_data, error);
    u_scoreboard.expect_true(!error && (read_data & mask) == (expected & mask),
                             $sformatf("AHB: 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, read_data, expected, mask));
  endtask

  task automatic ahb_settle();
    logic [31:0] read_data;
    bit error;
    int polls;
    repeat (40) @(posedge fabric_clk);
    polls = 0;
    do begin
      ahb_access(1'b0, REG_STATUS, 3'd2, 32'd0, read_data, error);
      polls = polls + 1;
      if (polls > 200) begin
        $error("AHB: STATUS stays 0x%08h", read_data);
        break;
      end
    end while (read_data[1:0] != 2'b00);
    u_scoreboard.control_settle();
  endtask

  task automatic ahb_check();
    logic [2:0] irq;
    ahb_expect(REG_CRC_ERRORS, u_scoreboard.crc_count, 32'hFFFF_FFFF);
    ahb_expect(REG_AXI_ERRORS, u_scoreboard.axi_count, 32'hFFFF_FFFF);
    ahb_expect(REG_COMMAND_ERRORS, u_scoreboard.command_count, 32'hFFFF_FFFF);
    ahb_expect(REG_HIT_BLOCKS, u_scoreboard.hit_count, 32'hFFFF_FFFF);
    ahb_expect(REG_IRQ, {29'd0, u_scoreboard.irq_expected}, 32'hFFFF_FFFF);
    ahb_expect(REG_CONTROL, u_scoreboard.control_expected, 32'hFFFF_FFFF);
    ahb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF);
    irq = u_scoreboard.irq_expected & u_scoreboard.control_expected[2:0];
    repeat (2) @(posedge fabric_clk);
    u_scoreboard.expect_true(ahb_irq == (irq != 0),
                             $sformatf("ahb_irq %0d with IRQ_STATUS %03b and enables %03b", ahb_irq,
                                       u_scoreboard.irq_expected, u_scoreboard.control_expected[2:0]));
  endtask

  task automatic ahb_record(logic [127:0] record);
    int op;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [2:0] size;
    logic [31:0] read_data;
    bit error;
    op = int'(record[123:120]);
    address = record[119:108];
    data = record[107:76];
    mask = record[75:44];
    size = record[42:40];
    case (op)
      AHB_WRITE: begin
        ahb_access(1'b1, address, 3'd2, data, read_data, error);
        u_scoreboard.expect_true(!error, $sformatf("AHB: write of 0x%03h gets ERROR", address));
        if ({address[11:2], 2'b00} == REG_CONTROL) u_scoreboard.control_written(data & CONTROL_MASK);
        if ({address[11:2], 2'b00} == REG_IRQ) u_scoreboard.irq_clear(data[2:0]);
      end
      AHB_READ: ahb_expect(address, data, mask);
      AHB_CHECK: ahb_check();
      AHB_WRITE_SIZE, AHB_READ_SIZE: begin
        ahb_access(op == AHB_WRITE_SIZE, address, size, data, read_data, error);
        u_scoreboard.expect_true(error, $sformatf("AHB: access of size %0d to 0x%03h is not refused", size, address));
      end
      AHB_SETTLE: ahb_settle();
      AHB_READ_IDLE: begin
        ahb_access(1'b0, address, 3'd2, 32'd0, read_data, error);
        u_scoreboard.expect_true(!error, $sformatf("AHB: read of 0x%03h gets ERROR", address));
      end
      default: $error("bench: unknown AHB record %0d", op);
    endcase
  endtask

  // KNOBS
  task automatic set_knob(int knob, int value);
    case (knob)
      CFG_GAP: gap = value;
      CFG_HIT_READY: hit_percent = value;
      CFG_HIT_STRETCH: hit_stretch = value;
      CFG_HIT_PATTERN: hit_pattern = value;
      CFG_CPL_READY: cpl_percent = value;
      CFG_MISS_READY: miss_percent = value;
      CFG_AR_READY: ar_percent = value;
      CFG_R_LATENCY: r_latency = value;
      CFG_R_READY: r_percent = value;
      CFG_FREE_READY: free_percent = value;
      CFG_DONE_GAP: done_gap = value;
      CFG_BACK_STRETCH: back_stretch = value;
      CFG_BACK_PATTERN: back_pattern = value;
      default: $error("bench: unknown knob %0d", knob);
    endcase
  endtask

  // CASE SEQUENCER
  initial begin
    int position;
    int cycles;
    logic [127:0] record;
    int kind;
    int tag;
    int limit;

    if (!$value$plusargs("seed=%d", seed)) seed = 32'h5EED_0001;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    gap = 0;
    hit_percent = 100;
    hit_stretch = 0;
    hit_pattern = PATTERN_RANDOM;
    cpl_percent = 100;
    miss_percent = 100;
    ar_percent = 100;
    r_latency = 2;
    r_percent = 100;
    free_percent = 100;
    done_gap = 0;
    back_stretch = 0;
    back_pattern = PATTERN_RANDOM;
    core_resets_active = 1;
    fabric_resets_active = 1;
    core_resets_started = 1;
    core_flushes = 0;
    core_fall_time = 0;
    ahb_transfers = 0;
    reset_reads = 0;
    for (int stripe = 0; stripe < 256; stripe++) free_target[stripe] = 0;

    // power-on reset of both domains, each at its minimum length
    fork
      begin
        repeat (4) @(posedge fabric_clk);
        #(0.1ns);
        ahb_hresetn = 1'b1;
        fabric_resets_active = fabric_resets_active - 1;
      end
      begin
        repeat (3) @(posedge core_clk);
        core_flushes = 1;
        repeat (13) @(posedge core_clk);
        #(core_period * 0.3ns);
        core_rst_n = 1'b1;
        core_resets_active = core_resets_active - 1;
      end
    join_none

    $display("test %s, core period %0.3f ns, fabric period %0.3f ns", test_name, core_period, fabric_period);
    position = 0;
    forever begin
      record = u_scoreboard.case_mem[position];
      kind = int'(record[127:124]);
      if (kind == K_END) break;
      case (kind)
        K_CMD: begin
          while (u_lane.pending(int'(record[123:120]) % P) >= 64) @(posedge core_clk);
          u_lane.push(position, record);
          position = position + int'(record[7:4]);
        end
        K_GAP: u_lane.push(position, record);
        K_HIT: $error("bench: case record %0d: hit record without a read", position);
        K_DONE: begin
          tag = int'(record[119:112]);
          if (record[123:120] == 0) begin
            while (!issued()) @(posedge core_clk);
          end
          free_target[tag] = u_scoreboard.tag_instance[tag] + 1;
          u_scoreboard.done_push(tag, int'(record[111:80]) - 1, record[76]);
        end
        K_WAIT: begin
          tag = int'(record[119:112]);
          limit = int'(record[111:80]);
          cycles = 0;
          case (int'(record[123:120]))
            W_DRAIN: begin
              while (!(issued() && u_scoreboard.drained())) begin
                @(posedge core_clk);
                cycles = cycles + 1;
                if (cycles > 300000) timeout($sformatf("the outputs of case record %0d", position));
              end
            end
            W_RESULTS: begin
              while (!(issued() && u_scoreboard.results_done())) begin
                @(posedge core_clk);
                cycles = cycles + 1;
                if (cycles > 100000) timeout($sformatf("the results of case record %0d", position));
              end
            end
            W_FREE: begin
              while (u_scoreboard.tag_instance[tag] < free_target[tag]) begin
                @(posedge core_clk);
                cycles = cycles + 1;
                if (cycles > limit) timeout($sformatf("sb_free of stripe %0d (case record %0d)", tag, position));
              end
            end
            W_CORE_CYCLES: repeat (limit) @(posedge core_clk);
            W_FABRIC_CYCLES: repeat (limit) @(posedge fabric_clk);
            W_RESET_END: wait (core_resets_active == 0 && fabric_resets_active == 0);
            W_ISSUED: while (!issued()) @(posedge core_clk);
            W_ALL_RETURNED: begin
              while (!u_scoreboard.all_returned()) begin
                @(posedge core_clk);
                cycles = cycles + 1;
                if (cycles > limit) timeout("the stripes repeated after a core reset");
              end
            end
            W_IN_RESET: wait (core_flushes >= core_resets_started);
            W_ALIGN: while ((u_scoreboard.cycle - u_scoreboard.rise_cycle) % limit != 0) @(posedge core_clk);
            default: $error("bench: unknown wait %0d", record[123:120]);
          endcase
        end
        K_CONFIG: set_knob(int'(record[123:120]), int'(record[119:88]));
        K_AHB: ahb_record(record);
        K_RESET: start_reset(int'(record[123:120]), int'(record[119:88]), int'(record[87:56]), int'(record[51:48]));
        K_MARK: begin
          // A stretch ends when its last command is taken, except one in which
          // the lanes take no command: that one ends with its commands still offered.
          if (record[123:120] != MARK_SPACING_END || record[111:104] != 0) begin
            while (!issued()) @(posedge core_clk);
          end
          u_scoreboard.mark(int'(record[123:120]), int'(record[119:112]), int'(record[111:104]));
        end
        K_REDONE: u_scoreboard.redone();
        default: begin
          $error("bench: case record %0d of kind %0d in %s", position, kind, u_scoreboard.case_file);
          break;
        end
      endcase
      position = position + 1;
    end

    // the run must have checked something of every kind it drove
    repeat (10) @(posedge core_clk);
    u_scoreboard.report();
    $display("AHB: %0d transfers, %0d in core reset", ahb_transfers, reset_reads);
    u_scoreboard.expect_true(u_scoreboard.commands_accepted > 0 && u_scoreboard.checks > 100
                             && u_scoreboard.window_checks > 0 && ahb_transfers > 0,
                             "bench: the run checked too little");
    u_scoreboard.expect_true(u_scoreboard.drained() && issued(), "bench: results missing at the end");
    u_scoreboard.empty_all_returned();
    if (u_scoreboard.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
