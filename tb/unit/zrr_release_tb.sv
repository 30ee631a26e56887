// Unit testbench of the release engine against a model of the pipelines and the write-buffer controller.
`timescale 1ns / 1ps

module zrr_release_tb;

  localparam int P = 2;
  localparam int FREE = 0;
  localparam int OPEN = 1;
  localparam int CLOSED = 2;
  localparam int DONE_SENT = 3;

  logic clk = 1'b0;
  logic core_reset = 1'b1;

  always #0.588 clk = !clk;

  // DUT PORTS
  logic [P-1:0]    notice_push = '0;
  logic [P*8-1:0]  notice_stripe = '0;
  logic [P*7-1:0]  notice_zone = '0;
  logic [P*8-1:0]  notice_blocks = '0;
  logic [P*4-1:0]  notice_free;
  logic [P-1:0]    rel_valid;
  logic [P-1:0]    rel_ready = '0;
  logic            rel_op;
  logic [5:0]      rel_zone_local;
  logic [16:0]     rel_release_pointer;
  logic [2:0]      rel_ranges;
  logic [P-1:0]    probe_valid = '0;
  logic [P*6-1:0]  probe_zone_local = '0;
  logic [P*17-1:0] probe_release_pointer = '0;
  logic [P*7-1:0]  probe_ranges = '0;
  logic [P*64-1:0] probe_end = '0;
  logic [P*32-1:0] probe_stripe = '0;
  logic [P*4-1:0]  probe_range_valid = '0;
  logic [P-1:0]    commit_done = '0;
  logic [P*8-1:0]  lane_pushed_blocks = '0;
  logic [P*8-1:0]  lane_arrived_blocks = '0;
  logic            sb_done_valid = 1'b0;
  logic            sb_done_ready;
  logic [7:0]      sb_done_stripe = '0;
  logic            sb_free_valid;
  logic            sb_free_ready = 1'b0;
  logic [7:0]      sb_free_stripe;

  zrr_release #(
    .LOOKUP_PIPES(P)
  ) u_dut (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (1'b0),
    .notice_push          (notice_push),
    .notice_stripe        (notice_stripe),
    .notice_zone          (notice_zone),
    .notice_blocks        (notice_blocks),
    .notice_free          (notice_free),
    .rel_valid            (rel_valid),
    .rel_ready            (rel_ready),
    .rel_op               (rel_op),
    .rel_zone_local       (rel_zone_local),
    .rel_release_pointer  (rel_release_pointer),
    .rel_ranges           (rel_ranges),
    .probe_valid          (probe_valid),
    .probe_zone_local     (probe_zone_local),
    .probe_release_pointer(probe_release_pointer),
    .probe_ranges         (probe_ranges),
    .probe_end            (probe_end),
    .probe_stripe         (probe_stripe),
    .probe_range_valid    (probe_range_valid),
    .commit_done          (commit_done),
    .lane_pushed_blocks   (lane_pushed_blocks),
    .lane_arrived_blocks  (lane_arrived_blocks),
    .sb_done_valid        (sb_done_valid),
    .sb_done_ready        (sb_done_ready),
    .sb_done_stripe       (sb_done_stripe),
    .sb_free_valid        (sb_free_valid),
    .sb_free_ready        (sb_free_ready),
    .sb_free_stripe       (sb_free_stripe)
  );

  // ZONE MODEL
  int zone_count [128];
  int zone_head [128];
  int zone_write [128];
  int zone_release [128];
  int range_end [128*64];
  int range_stripe [128*64];
  int open_stripe [128];

  // STRIPE MODEL
  int stripe_state [256];
  int inserted [256];
  int released [256];
  int complete [256];
  int snapshot [256];
  int snapshot_lane [256];
  int extra_free [256];
  int close_cycle [256];
  int free_cycle [256];

  int cycle = 0;
  int failures = 0;
  int frees = 0;
  int immediate_frees = 0;
  int duplicates = 0;
  int stale_duplicates = 0;
  int commits = 0;
  int appends = 0;
  int refused = 0;
  bit traffic_on = 1'b0;
  int pushed [P];
  int arrived [P];

  task automatic fail(string message);
    if (failures < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    failures++;
  endtask

  task automatic clear_model();
    for (int zone = 0; zone < 128; zone++) begin
      zone_count[zone] = 0;
      zone_head[zone] = 0;
      zone_write[zone] = 0;
      zone_release[zone] = 0;
      open_stripe[zone] = -1;
    end
    for (int pipe = 0; pipe < P; pipe++) begin
      pushed[pipe] = 0;
      arrived[pipe] = 0;
    end
  endtask

  // Outputs before the last rising edge
  logic [P-1:0] prev_rel_valid = '0;
  logic         prev_rel_op;
  logic [5:0]   prev_rel_zone_local;
  logic [16:0]  prev_rel_release_pointer;
  logic [2:0]   prev_rel_ranges;
  logic         prev_done_ready = 1'b0;
  logic         prev_free_valid = 1'b0;
  logic [7:0]   prev_free_stripe;

  // PIPELINE MODEL
  int  probe_due [P];
  int  commit_due [P];
  int  commit_list [P][4];
  int  commit_list_size [P];
  logic [16:0] probe_pointer_value [P];
  logic [6:0]  probe_ranges_value [P];
  logic [63:0] probe_end_value [P];
  logic [31:0] probe_stripe_value [P];
  logic [3:0]  probe_valid_value [P];

  task automatic accept_slot(int pipe);
    int zone;
    int slot;
    int start;
    zone = prev_rel_zone_local * P + pipe;
    if (prev_rel_op == 1'b0) begin
      probe_due[pipe] = cycle + 6;
      probe_pointer_value[pipe] = 17'(zone_release[zone]);
      probe_ranges_value[pipe] = 7'(zone_count[zone]);
      probe_end_value[pipe] = '0;
      probe_stripe_value[pipe] = '0;
      probe_valid_value[pipe] = '0;
      for (int i = 0; i < 4 && i < zone_count[zone]; i++) begin
        slot = zone * 64 + (zone_head[zone] + i) % 64;
        probe_end_value[pipe][16*i +: 16] = 16'(range_end[slot]);
        probe_stripe_value[pipe][8*i +: 8] = 8'(range_stripe[slot]);
        probe_valid_value[pipe][i] = 1'b1;
      end
    end else begin
      commits++;
      if (prev_rel_ranges == 0 || prev_rel_ranges > 4 || prev_rel_ranges > zone_count[zone]) begin
        fail($sformatf("commit of %0d ranges on zone %0d holding %0d", prev_rel_ranges, zone, zone_count[zone]));
        return;
      end
      start = zone_release[zone];
      commit_list_size[pipe] = 0;
      for (int i = 0; i < prev_rel_ranges; i++) begin
        int stripe;
        slot = zone * 64 + zone_head[zone];
        stripe = range_stripe[slot];
        if (stripe_state[stripe] != DONE_SENT) begin
          fail($sformatf("zone %0d range released while stripe %0d is not done", zone, stripe));
        end
        released[stripe] += range_end[slot] - start + 1;
        start = range_end[slot] + 1;
        if (released[stripe] == inserted[stripe]) begin
          complete[stripe] = 1;
          commit_list[pipe][commit_list_size[pipe]] = stripe;
          commit_list_size[pipe]++;
        end
        zone_head[zone] = (zone_head[zone] + 1) % 64;
        zone_count[zone]--;
      end
      if (prev_rel_release_pointer != 17'(start)) begin
        fail($sformatf("commit release pointer %0d, expected %0d", prev_rel_release_pointer, start));
      end
      zone_release[zone] = start;
      commit_due[pipe] = cycle + 7;
    end
  endtask

  task automatic drive_pipes();
    probe_valid <= '0;
    commit_done <= '0;
    for (int pipe = 0; pipe < P; pipe++) begin
      if (prev_rel_valid[pipe] && rel_ready[pipe]) begin
        accept_slot(pipe);
      end
      rel_ready[pipe] <= ($urandom_range(99) < 50);

      // Fence counts: hit blocks pushed and arrived on this lane
      if ($urandom_range(99) < 20 && pushed[pipe] - arrived[pipe] <= 64) begin
        pushed[pipe] += $urandom_range(8, 1);
      end
      if ($urandom_range(99) < 40 && arrived[pipe] < pushed[pipe]) begin
        arrived[pipe]++;
      end
      lane_pushed_blocks[pipe*8 +: 8] <= 8'(pushed[pipe]);
      lane_arrived_blocks[pipe*8 +: 8] <= 8'(arrived[pipe]);

      if (cycle == probe_due[pipe]) begin
        probe_valid[pipe] <= 1'b1;
        probe_release_pointer[pipe*17 +: 17] <= probe_pointer_value[pipe];
        probe_ranges[pipe*7 +: 7] <= probe_ranges_value[pipe];
        probe_end[pipe*64 +: 64] <= probe_end_value[pipe];
        probe_stripe[pipe*32 +: 32] <= probe_stripe_value[pipe];
        probe_range_valid[pipe*4 +: 4] <= probe_valid_value[pipe];
      end
      if (cycle == commit_due[pipe]) begin
        commit_done[pipe] <= 1'b1;
        for (int i = 0; i < commit_list_size[pipe]; i++) begin
          snapshot[commit_list[pipe][i]] = pushed[pipe];
          snapshot_lane[commit_list[pipe][i]] = pipe;
        end
      end
    end
  endtask

  // APPENDS AND NOTICES
  function automatic int find_stripe(int wanted);
    int start;
    start = $urandom_range(255);
    for (int i = 0; i < 256; i++) begin
      // A tag is not reused while a done event for it is still offered.
      if (stripe_state[(start + i) % 256] == wanted && extra_free[(start + i) % 256] == 0
          && !(sb_done_valid && sb_done_stripe == 8'((start + i) % 256))) begin
        return (start + i) % 256;
      end
    end
    return -1;
  endfunction

  task automatic drive_notices();
    notice_push <= '0;
    for (int pipe = 0; pipe < P; pipe++) begin
      int zone;
      int stripe;
      int blocks;
      if (traffic_on && notice_free[pipe*4 +: 4] != 4'd0 && $urandom_range(99) < 60) begin
        zone = 2 * $urandom_range(7) + pipe;
        if (open_stripe[zone] < 0) begin
          open_stripe[zone] = find_stripe(FREE);
          if (open_stripe[zone] >= 0) begin
            stripe_state[open_stripe[zone]] = OPEN;
            inserted[open_stripe[zone]] = 0;
            released[open_stripe[zone]] = 0;
            complete[open_stripe[zone]] = 0;
          end
        end
        stripe = open_stripe[zone];
        blocks = $urandom_range(16, 1);
        if (stripe >= 0) begin
          if (zone_count[zone] == 64 || zone_write[zone] + blocks > 65536 || $urandom_range(99) < 5) begin
            refused++;
          end else begin
            range_end[zone * 64 + (zone_head[zone] + zone_count[zone]) % 64] = zone_write[zone] + blocks - 1;
            range_stripe[zone * 64 + (zone_head[zone] + zone_count[zone]) % 64] = stripe;
            zone_count[zone]++;
            zone_write[zone] += blocks;
            inserted[stripe] += blocks;
            appends++;
            notice_push[pipe] <= 1'b1;
            notice_stripe[pipe*8 +: 8] <= 8'(stripe);
            notice_zone[pipe*7 +: 7] <= 7'(zone);
            notice_blocks[pipe*8 +: 8] <= 8'(blocks);
          end
          if ($urandom_range(99) < 15) begin
            stripe_state[stripe] = CLOSED;
            close_cycle[stripe] = cycle;
            open_stripe[zone] = -1;
          end
        end
      end
    end

    // A stripe that never receives an append
    if (traffic_on && $urandom_range(99) < 2) begin
      int stripe;
      stripe = find_stripe(FREE);
      if (stripe >= 0) begin
        stripe_state[stripe] = CLOSED;
        close_cycle[stripe] = cycle;
        inserted[stripe] = 0;
        released[stripe] = 0;
        complete[stripe] = 0;
      end
    end
  endtask

  // DONE AND FREE
  bit sending_duplicate = 1'b0;

  task automatic take_free();
    int stripe;
    if (prev_free_valid && sb_free_ready) begin
      stripe = prev_free_stripe;
      frees++;
      if (stripe_state[stripe] == DONE_SENT && inserted[stripe] == 0) begin
        immediate_frees++;
      end else if (stripe_state[stripe] == DONE_SENT && complete[stripe] != 0) begin
        if (arrived[snapshot_lane[stripe]] < snapshot[stripe]) begin
          fail($sformatf("stripe %0d returned with %0d blocks arrived, fence at %0d", stripe, arrived[snapshot_lane[stripe]], snapshot[stripe]));
        end
      end else if (extra_free[stripe] > 0) begin
        extra_free[stripe]--;
        return;
      end else begin
        fail($sformatf("stripe %0d returned in state %0d, inserted %0d released %0d", stripe, stripe_state[stripe], inserted[stripe], released[stripe]));
      end
      stripe_state[stripe] = FREE;
      free_cycle[stripe] = cycle;
    end
    sb_free_ready <= ($urandom_range(99) < 70);
  endtask

  task automatic drive_done();
    int stripe;
    if (sb_done_valid && prev_done_ready) begin
      stripe = sb_done_stripe;
      if (sending_duplicate) begin
        duplicates++;
        if (stripe_state[stripe] == FREE && free_cycle[stripe] != cycle) begin
          // Returned before this repeat was taken, so it is a new, empty done.
          extra_free[stripe]++;
          stale_duplicates++;
        end
      end else begin
        stripe_state[stripe] = DONE_SENT;
      end
      sb_done_valid <= 1'b0;
    end
    if ((!sb_done_valid || prev_done_ready) && $urandom_range(99) < 30) begin
      if ($urandom_range(99) < 10) begin
        stripe = find_stripe(DONE_SENT);
        sending_duplicate = 1'b1;
      end else begin
        stripe = find_stripe(CLOSED);
        sending_duplicate = 1'b0;
        if (stripe >= 0 && cycle - close_cycle[stripe] < 4) begin
          stripe = -1;
        end
      end
      if (stripe >= 0) begin
        sb_done_valid <= 1'b1;
        sb_done_stripe <= 8'(stripe);
      end
    end
  endtask

  always @(negedge clk) begin
    if (!core_reset) begin
      cycle++;
      take_free();
      drive_done();
      drive_pipes();
      drive_notices();
    end else begin
      notice_push <= '0;
      probe_valid <= '0;
      commit_done <= '0;
    end
    prev_rel_valid = rel_valid;
    prev_rel_op = rel_op;
    prev_rel_zone_local = rel_zone_local;
    prev_rel_release_pointer = rel_release_pointer;
    prev_rel_ranges = rel_ranges;
    prev_done_ready = sb_done_ready;
    prev_free_valid = sb_free_valid;
    prev_free_stripe = sb_free_stripe;
  end

  // PHASES
  task automatic close_all();
    for (int zone = 0; zone < 128; zone++) begin
      if (open_stripe[zone] >= 0) begin
        stripe_state[open_stripe[zone]] = CLOSED;
        close_cycle[open_stripe[zone]] = cycle;
        open_stripe[zone] = -1;
      end
    end
  endtask

  task automatic drain(string name);
    int waited;
    bit busy;
    traffic_on = 1'b0;
    close_all();
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      busy = 1'b0;
      for (int stripe = 0; stripe < 256; stripe++) begin
        if (stripe_state[stripe] != FREE || extra_free[stripe] != 0) begin
          busy = 1'b1;
        end
      end
    end while (busy && waited < 100000);
    for (int zone = 0; zone < 128; zone++) begin
      if (zone_count[zone] != 0) begin
        fail($sformatf("%s: zone %0d still holds %0d ranges", name, zone, zone_count[zone]));
      end
    end
    if (busy) begin
      fail($sformatf("%s: stripes not returned", name));
      for (int stripe = 0; stripe < 256; stripe++) begin
        if (stripe_state[stripe] != FREE || extra_free[stripe] != 0) begin
          $display("  stripe %0d state %0d inserted %0d released %0d complete %0d extra %0d flags %b%b", stripe, stripe_state[stripe],
                   inserted[stripe], released[stripe], complete[stripe], extra_free[stripe], u_dut.stripe_valid[stripe], u_dut.stripe_done[stripe]);
        end
      end
      $display("  loop state %0d, fence used %b passed %b, done count %0d", u_dut.loop_state, u_dut.fence_used, u_dut.fence_passed, u_dut.done_count);
    end
    $display("%s: %0d appends, %0d refused, %0d commits, %0d returns (%0d at once), %0d repeated done events (%0d after the return)",
             name, appends, refused, commits, frees, immediate_frees, duplicates, stale_duplicates);
  endtask

  task automatic reset_core(int cycles);
    @(negedge clk);
    core_reset <= 1'b1;
    repeat (cycles) @(negedge clk);
    // Everything in the core is lost; the controller repeats done for every stripe it has not got back.
    clear_model();
    lane_pushed_blocks <= '0;
    lane_arrived_blocks <= '0;
    for (int pipe = 0; pipe < P; pipe++) begin
      probe_due[pipe] = -1;
      commit_due[pipe] = -1;
    end
    for (int stripe = 0; stripe < 256; stripe++) begin
      extra_free[stripe] = 0;
      if (stripe_state[stripe] != FREE) begin
        stripe_state[stripe] = CLOSED;
        close_cycle[stripe] = cycle;
        inserted[stripe] = 0;
        released[stripe] = 0;
        complete[stripe] = 0;
      end
    end
    sb_done_valid <= 1'b0;
    core_reset <= 1'b0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    clear_model();
    for (int stripe = 0; stripe < 256; stripe++) begin
      stripe_state[stripe] = FREE;
      extra_free[stripe] = 0;
      free_cycle[stripe] = -1;
    end
    for (int pipe = 0; pipe < P; pipe++) begin
      probe_due[pipe] = -1;
      commit_due[pipe] = -1;
    end
    repeat (4) @(negedge clk);
    core_reset <= 1'b0;

    traffic_on = 1'b1;
    repeat (8000) @(negedge clk);
    drain("traffic");

    for (int round = 0; round < 4; round++) begin
      traffic_on = 1'b1;
      repeat ($urandom_range(3000, 500)) @(negedge clk);
      reset_core(16);
      traffic_on = 1'b1;
      repeat (1000) @(negedge clk);
      drain($sformatf("core reset %0d", round));
    end

    if (failures == 0) begin
      $display("RESULT zrr_release_tb PASS");
    end else begin
      $display("RESULT zrr_release_tb FAIL %0d", failures);
    end
    $finish;
  end

endmodule
