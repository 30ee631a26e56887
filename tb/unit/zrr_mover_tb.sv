// Unit testbench of the hit mover against a stripe-buffer model.
`timescale 1ns / 1ps

module zrr_mover_tb;

  localparam int P = 2;

  logic clk = 1'b0;
  logic core_reset = 1'b1;

  always #0.588 clk = !clk;

  // DUT PORTS
  logic [P-1:0]     hit_push = '0;
  logic [P*8-1:0]   hit_push_tag = '0;
  logic [P*4-1:0]   hit_push_first = '0;
  logic [P*4-1:0]   hit_push_blocks = '0;
  logic [P*192-1:0] hit_push_buffer = '0;
  logic [P*4-1:0]   hit_free;
  logic [P*8-1:0]   lane_pushed_blocks;
  logic [P*8-1:0]   lane_arrived_blocks;
  logic             crc_error_event;
  logic             axi_error_event;
  logic             hit_block_event;
  logic             sb_arvalid;
  logic             sb_arready = 1'b0;
  logic [35:0]      sb_araddr;
  logic [7:0]       sb_arlen;
  logic [2:0]       sb_arsize;
  logic [1:0]       sb_arburst;
  logic [3:0]       sb_arcache;
  logic [2:0]       sb_arprot;
  logic             sb_rvalid = 1'b0;
  logic             sb_rready;
  logic [255:0]     sb_rdata = '0;
  logic [1:0]       sb_rresp = '0;
  logic             sb_rlast = 1'b0;
  logic [31:0]      sb_ruser = '0;
  logic             hit_tvalid;
  logic             hit_tready = 1'b0;
  logic [255:0]     hit_tdata;
  logic             hit_tlast;
  logic [13:0]      hit_tuser;

  zrr_mover #(
    .LOOKUP_PIPES(P)
  ) u_dut (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (1'b0),
    .hit_push           (hit_push),
    .hit_push_tag       (hit_push_tag),
    .hit_push_first     (hit_push_first),
    .hit_push_blocks    (hit_push_blocks),
    .hit_push_buffer    (hit_push_buffer),
    .hit_free           (hit_free),
    .arcache            (4'd3),
    .arprot             (3'd2),
    .lane_pushed_blocks (lane_pushed_blocks),
    .lane_arrived_blocks(lane_arrived_blocks),
    .crc_error_event    (crc_error_event),
    .axi_error_event    (axi_error_event),
    .hit_block_event    (hit_block_event),
    .sb_arvalid         (sb_arvalid),
    .sb_arready         (sb_arready),
    .sb_araddr          (sb_araddr),
    .sb_arlen           (sb_arlen),
    .sb_arsize          (sb_arsize),
    .sb_arburst         (sb_arburst),
    .sb_arcache         (sb_arcache),
    .sb_arprot          (sb_arprot),
    .sb_rvalid          (sb_rvalid),
    .sb_rready          (sb_rready),
    .sb_rdata           (sb_rdata),
    .sb_rresp           (sb_rresp),
    .sb_rlast           (sb_rlast),
    .sb_ruser           (sb_ruser),
    .hit_tvalid         (hit_tvalid),
    .hit_tready         (hit_tready),
    .hit_tdata          (hit_tdata),
    .hit_tlast          (hit_tlast),
    .hit_tuser          (hit_tuser)
  );

  // BLOCK CONTENTS
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    return value ^ (value >> 16);
  endfunction

  function automatic logic [255:0] beat_data(logic [23:0] buffer, int beat);
    for (int word = 0; word < 8; word++) begin
      beat_data[32*word +: 32] = mix({8'(beat), buffer} ^ (32'(word) << 28));
    end
  endfunction

  function automatic logic [31:0] block_crc(logic [23:0] buffer);
    logic [31:0] state;
    logic [255:0] value;
    state = 32'hFFFFFFFF;
    for (int beat = 0; beat < 128; beat++) begin
      value = beat_data(buffer, beat);
      for (int k = 0; k < 32; k++) begin
        state = state ^ 32'(value[8*k +: 8]);
        for (int b = 0; b < 8; b++) begin
          state = state[0] ? ((state >> 1) ^ 32'h82F63B78) : (state >> 1);
        end
      end
    end
    return ~state;
  endfunction

  // Errors are injected by buffer address while errors_on is set.
  bit errors_on = 1'b0;

  function automatic bit crc_fault(logic [23:0] buffer);
    return errors_on && (buffer % 11 == 3);
  endfunction

  function automatic bit response_fault(logic [23:0] buffer);
    return errors_on && (buffer % 13 == 5);
  endfunction

  function automatic bit last_fault(logic [23:0] buffer);
    return errors_on && (buffer % 17 == 7);
  endfunction

  // SCOREBOARD
  typedef struct packed {
    logic [7:0]  tag;
    logic [2:0]  position;
    logic [23:0] buffer;
    logic        crc_bad;
    logic        axi_bad;
  } block_t;

  logic [36:0] expected_lane0 [$];
  logic [36:0] expected_lane1 [$];
  logic [23:0] bursts [$];
  int          failures = 0;
  int          pushed [P];
  int          blocks_sent = 0;
  int          addresses_taken = 0;
  int          crc_expected = 0;
  int          axi_expected = 0;
  int          crc_seen = 0;
  int          axi_seen = 0;
  int          hit_seen = 0;
  int          cycle = 0;
  int          first_beat_cycle [$];

  function automatic int expected_size(int lane);
    return (lane == 0) ? expected_lane0.size() : expected_lane1.size();
  endfunction

  task automatic expect_block(int lane, block_t block);
    if (lane == 0) begin
      expected_lane0.push_back(block);
    end else begin
      expected_lane1.push_back(block);
    end
  endtask

  task automatic next_block(int lane, output block_t block);
    if (lane == 0) begin
      block = block_t'(expected_lane0.pop_front());
    end else begin
      block = block_t'(expected_lane1.pop_front());
    end
  endtask

  task automatic fail(string message);
    if (failures < 10) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    failures++;
  endtask

  // HIT ENTRIES
  int   tag_counter = 0;
  int   entries_to_push = 0;
  int   push_blocks_each = 0;

  task automatic drive_pushes();
    hit_push <= '0;
    for (int lane = 0; lane < P; lane++) begin
      if (entries_to_push > 0 && hit_free[lane*4 +: 4] != 4'd0 && (push_blocks_each != 0 || $urandom_range(1) == 0)) begin
        int blocks;
        int first;
        logic [191:0] buffers;
        blocks = (push_blocks_each != 0) ? push_blocks_each : $urandom_range(8, 1);
        first = $urandom_range(8 - blocks, 0);
        buffers = '0;
        for (int k = 0; k < blocks; k++) begin
          block_t block;
          buffers[24*k +: 24] = 24'($urandom);
          block.tag = 8'(tag_counter);
          block.position = 3'(first + k);
          block.buffer = buffers[24*k +: 24];
          block.axi_bad = response_fault(block.buffer) || last_fault(block.buffer);
          block.crc_bad = !block.axi_bad && crc_fault(block.buffer);
          expect_block(lane, block);
        end
        hit_push[lane] <= 1'b1;
        hit_push_tag[lane*8 +: 8] <= 8'(tag_counter);
        hit_push_first[lane*4 +: 4] <= 4'(first);
        hit_push_blocks[lane*4 +: 4] <= 4'(blocks);
        hit_push_buffer[lane*192 +: 192] <= buffers;
        pushed[lane] += blocks;
        tag_counter++;
        entries_to_push--;
      end
    end
  endtask

  // Outputs as they were before the last rising edge, for the handshakes there.
  logic         prev_arvalid = 1'b0;
  logic [35:0]  prev_araddr;
  logic [7:0]   prev_arlen;
  logic [2:0]   prev_arsize;
  logic [1:0]   prev_arburst;
  logic [3:0]   prev_arcache;
  logic [2:0]   prev_arprot;
  logic         prev_rready = 1'b0;
  logic         prev_tvalid = 1'b0;
  logic [255:0] prev_tdata;
  logic         prev_tlast;
  logic [13:0]  prev_tuser;

  task automatic remember_outputs();
    prev_arvalid = sb_arvalid;
    prev_araddr = sb_araddr;
    prev_arlen = sb_arlen;
    prev_arsize = sb_arsize;
    prev_arburst = sb_arburst;
    prev_arcache = sb_arcache;
    prev_arprot = sb_arprot;
    prev_rready = sb_rready;
    prev_tvalid = hit_tvalid;
    prev_tdata = hit_tdata;
    prev_tlast = hit_tlast;
    prev_tuser = hit_tuser;
  endtask

  // STRIPE-BUFFER MODEL
  int          beat_index = 0;
  int          ready_percent = 100;
  int          valid_percent = 100;

  task automatic drive_buffer();
    if (prev_arvalid && sb_arready) begin
      if (prev_araddr[11:0] != 12'd0 || prev_arlen != 8'd127 || prev_arsize != 3'd5 || prev_arburst != 2'd1
          || prev_arcache != 4'd3 || prev_arprot != 3'd2) begin
        fail("address channel fields");
      end
      bursts.push_back(prev_araddr[35:12]);
      addresses_taken++;
      if (addresses_taken - blocks_sent > 8) begin
        fail("more than eight blocks read ahead of the stream");
      end
    end
    sb_arready <= ($urandom_range(99) < ready_percent);
  endtask

  task automatic drive_read_data();
    logic [23:0] buffer;
    if (sb_rvalid && prev_rready) begin
      beat_index++;
      if (beat_index == 128) begin
        beat_index = 0;
        void'(bursts.pop_front());
      end
      sb_rvalid <= 1'b0;
    end
    if ((!sb_rvalid || prev_rready) && bursts.size() != 0 && ($urandom_range(99) < valid_percent)) begin
      buffer = bursts[0];
      sb_rvalid <= 1'b1;
      sb_rdata <= beat_data(buffer, beat_index);
      sb_rresp <= (response_fault(buffer) && beat_index == 50) ? 2'd2 : 2'd0;
      sb_rlast <= last_fault(buffer) ? (beat_index == 100) : (beat_index == 127);
      sb_ruser <= (beat_index == 127) ? (block_crc(buffer) ^ (crc_fault(buffer) ? 32'd1 : 32'd0)) : 32'($urandom);
    end
  endtask

  // STREAM CHECKER
  int      tready_percent = 100;
  int      out_beat = 0;
  block_t  current;

  task automatic check_stream();
    if (prev_tvalid && hit_tready) begin
      logic [1:0] lane;
      lane = prev_tuser[12:11];
      if (out_beat == 0) begin
        first_beat_cycle.push_back(cycle);
        if (expected_size(lane) == 0) begin
          fail("block on a lane with nothing expected");
          current = '0;
        end else begin
          next_block(lane, current);
        end
      end
      if (prev_tuser[7:0] != current.tag || prev_tuser[10:8] != current.position) begin
        fail($sformatf("tag or position %0d/%0d, expected %0d/%0d", prev_tuser[7:0], prev_tuser[10:8], current.tag, current.position));
      end
      if (prev_tdata != beat_data(current.buffer, out_beat)) begin
        fail($sformatf("data of beat %0d of buffer %06x", out_beat, current.buffer));
      end
      if (prev_tlast != (out_beat == 127)) begin
        fail("tlast placement");
      end
      if (prev_tuser[13] != ((out_beat == 127) && (current.crc_bad || current.axi_bad))) begin
        fail($sformatf("error bit on beat %0d of buffer %06x", out_beat, current.buffer));
      end
      out_beat = (out_beat + 1) % 128;
      if (out_beat == 0) begin
        blocks_sent++;
        crc_expected += current.crc_bad;
        axi_expected += current.axi_bad;
      end
    end
    hit_tready <= ($urandom_range(99) < tready_percent);
  endtask

  always @(posedge clk) begin
    crc_seen <= crc_seen + crc_error_event;
    axi_seen <= axi_seen + axi_error_event;
    hit_seen <= hit_seen + hit_block_event;
  end

  // Everything is driven and checked on the falling edge; the DUT's outputs are registered.
  always @(negedge clk) begin
    if (!core_reset) begin
      cycle++;
      check_stream();
      drive_read_data();
      drive_buffer();
      drive_pushes();
      remember_outputs();
    end
  end

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while ((entries_to_push != 0 || expected_size(0) != 0 || expected_size(1) != 0 || out_beat != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("stream did not drain");
    end
  endtask

  task automatic check_counts(string name);
    repeat (4) @(negedge clk);
    for (int lane = 0; lane < P; lane++) begin
      if (lane_pushed_blocks[lane*8 +: 8] != 8'(pushed[lane]) || lane_arrived_blocks[lane*8 +: 8] != 8'(pushed[lane])) begin
        fail($sformatf("%s: lane %0d pushed %0d arrived %0d, expected %0d", name, lane,
                       lane_pushed_blocks[lane*8 +: 8], lane_arrived_blocks[lane*8 +: 8], pushed[lane] % 256));
      end
    end
    if (crc_seen != crc_expected || axi_seen != axi_expected || hit_seen != blocks_sent) begin
      fail($sformatf("%s: events crc %0d axi %0d hit %0d, expected %0d %0d %0d", name,
                     crc_seen, axi_seen, hit_seen, crc_expected, axi_expected, blocks_sent));
    end
    $display("%s: %0d blocks, %0d CRC errors, %0d AXI errors", name, blocks_sent, crc_seen, axi_seen);
  endtask

  initial begin
    int start_block;
    int cycles;
    pushed[0] = 0;
    pushed[1] = 0;
    repeat (4) @(negedge clk);
    core_reset <= 1'b0;

    // RANDOM TRAFFIC WITH ERRORS AND BACK-PRESSURE
    errors_on = 1'b1;
    ready_percent = 60;
    valid_percent = 70;
    tready_percent = 60;
    entries_to_push = 60;
    wait_drained(200000);
    check_counts("random traffic");
    errors_on = 1'b0;

    // FULL RATE
    ready_percent = 100;
    valid_percent = 100;
    tready_percent = 100;
    push_blocks_each = 8;
    start_block = first_beat_cycle.size();
    entries_to_push = 12;
    wait_drained(200000);
    check_counts("full rate");
    cycles = first_beat_cycle[start_block + 80] - first_beat_cycle[start_block + 16];
    $display("FIGURE unit_mover_cycles_per_block %0d.%02d", cycles / 64, (cycles % 64) * 100 / 64);
    if (cycles > 64 * 128) begin
      fail($sformatf("%0d cycles for 64 blocks", cycles));
    end

    if (failures == 0) begin
      $display("RESULT zrr_mover_tb PASS");
    end else begin
      $display("RESULT zrr_mover_tb FAIL %0d", failures);
    end
    $finish;
  end

endmodule
