// Release engine: stripe table, probe and commit loop, fence and stripe return.
module zrr_release #(
  parameter int LOOKUP_PIPES = 1,
  localparam int ZONE_BITS = $clog2((128 + LOOKUP_PIPES - 1) / LOOKUP_PIPES)
) (
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  // INSERT NOTICES
  input  logic [LOOKUP_PIPES-1:0]   notice_push,
  input  logic [LOOKUP_PIPES*8-1:0] notice_stripe,
  input  logic [LOOKUP_PIPES*7-1:0] notice_zone,
  input  logic [LOOKUP_PIPES*8-1:0] notice_blocks,
  output logic [LOOKUP_PIPES*4-1:0] notice_free,

  // PROBE AND COMMIT SLOTS
  output logic [LOOKUP_PIPES-1:0]    rel_valid,
  input  logic [LOOKUP_PIPES-1:0]    rel_ready,
  output logic                       rel_op,
  output logic [ZONE_BITS-1:0]       rel_zone_local,
  output logic [16:0]                rel_release_pointer,
  output logic [2:0]                 rel_ranges,
  input  logic [LOOKUP_PIPES-1:0]    probe_valid,
  input  logic [LOOKUP_PIPES*ZONE_BITS-1:0] probe_zone_local,
  input  logic [LOOKUP_PIPES*17-1:0] probe_release_pointer,
  input  logic [LOOKUP_PIPES*7-1:0]  probe_ranges,
  input  logic [LOOKUP_PIPES*64-1:0] probe_end,
  input  logic [LOOKUP_PIPES*32-1:0] probe_stripe,
  input  logic [LOOKUP_PIPES*4-1:0]  probe_range_valid,
  input  logic [LOOKUP_PIPES-1:0]    commit_done,

  // FENCE COUNTS FROM THE MOVER
  input  logic [LOOKUP_PIPES*8-1:0]  lane_pushed_blocks,
  input  logic [LOOKUP_PIPES*8-1:0]  lane_arrived_blocks,

  // STRIPE DONE AND FREE
  input  logic                       sb_done_valid,
  output logic                       sb_done_ready,
  input  logic [7:0]                 sb_done_stripe,
  output logic                       sb_free_valid,
  input  logic                       sb_free_ready,
  output logic [7:0]                 sb_free_stripe
);

  localparam int P = LOOKUP_PIPES;
  localparam int LANE_BITS = (P > 1) ? $clog2(P) : 1;
  localparam int SOURCES = P + 2;
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam int RELEASE_SOURCE = P;
  localparam int DONE_SOURCE = P + 1;
  localparam int DONE_DEPTH = 4;
  localparam int FENCE_DEPTH = 4;

  localparam logic [1:0] KIND_NOTICE = 2'd0;
  localparam logic [1:0] KIND_DONE = 2'd1;
  localparam logic [1:0] KIND_RELEASE = 2'd2;

  // Stripe record: zone [6:0], blocks inserted [30:7], blocks released [54:31].
  typedef struct packed {
    logic [23:0] released;
    logic [23:0] inserted;
    logic [6:0]  zone;
  } record_t;

  typedef struct packed {
    logic [1:0]           kind;
    logic [7:0]           stripe;
    logic [6:0]           zone;
    logic [7:0]           blocks;
    logic [LANE_BITS-1:0] lane;
    logic [7:0]           snapshot;
    logic                 stale;          // done event overtaken by its stripe's return
  } operation_t;

  // NOTICE QUEUES
  logic [P-1:0] notice_valid;
  logic [P-1:0] notice_pop;
  logic [22:0]  notice_entry [P];

  for (genvar pipe = 0; pipe < P; pipe++) begin : gen_notice
    zrr_fifo #(
      .WIDTH(23),
      .DEPTH(8),
      .GATED(1'b0)
    ) u_notice_queue (
      .clk       (clk),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .push      (notice_push[pipe]),
      .push_data ({notice_stripe[pipe*8 +: 8], notice_zone[pipe*7 +: 7], notice_blocks[pipe*8 +: 8]}),
      .out_valid (notice_valid[pipe]),
      .out_ready (notice_pop[pipe]),
      .out_data  (notice_entry[pipe]),
      .free_count(notice_free[pipe*4 +: 4])
    );
  end

  // STRIPE FLAGS
  logic [255:0] stripe_valid;
  logic [255:0] stripe_done;
  logic         freed;
  logic [7:0]   freed_stripe;

  // DONE QUEUE
  // Each waiting done event counts the notices queued ahead of it in every
  // pipeline's queue, and is taken only when all of them have been issued.
  logic [7:0]                     done_stripe [DONE_DEPTH];
  logic [DONE_DEPTH-1:0]          done_stale;
  logic [3:0]                     done_pending [DONE_DEPTH][P];
  logic [$clog2(DONE_DEPTH)-1:0]  done_head;
  logic [$clog2(DONE_DEPTH)-1:0]  done_tail;
  logic [$clog2(DONE_DEPTH+1)-1:0] done_count;
  logic                           done_accept;
  logic                           done_pop;
  logic                           done_eligible;
  logic [3:0]                     notice_occupancy [P];

  assign done_accept = sb_done_valid && sb_done_ready;

  for (genvar pipe = 0; pipe < P; pipe++) begin : gen_occupancy
    assign notice_occupancy[pipe] = 4'd8 - notice_free[pipe*4 +: 4] + 4'(notice_push[pipe]) - 4'(notice_pop[pipe]);
  end

  always_comb begin
    done_eligible = (done_count != '0);
    for (int pipe = 0; pipe < P; pipe++) begin
      if (done_pending[done_head][pipe] != 4'd0) begin
        done_eligible = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_head <= '0;
      done_tail <= '0;
      done_count <= '0;
      sb_done_ready <= 1'b0;
    end else begin
      if (done_accept) begin
        done_tail <= done_tail + 1'b1;
      end

      if (done_pop) begin
        done_head <= done_head + 1'b1;
      end

      if (done_accept && !done_pop) begin
        done_count <= done_count + 1'b1;
        sb_done_ready <= (32'(done_count) + 1) < DONE_DEPTH;
      end else if (done_pop && !done_accept) begin
        done_count <= done_count - 1'b1;
        sb_done_ready <= 1'b1;
      end else begin
        sb_done_ready <= 32'(done_count) < DONE_DEPTH;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DONE_DEPTH; entry++) begin
      for (int pipe = 0; pipe < P; pipe++) begin
        if (done_accept && (done_tail == entry[$clog2(DONE_DEPTH)-1:0])) begin
          done_pending[entry][pipe] <= notice_occupancy[pipe];
        end else if (notice_pop[pipe] && (done_pending[entry][pipe] != 4'd0)) begin
          done_pending[entry][pipe] <= done_pending[entry][pipe] - 4'd1;
        end
      end
    end

    if (done_accept) begin
      done_stripe[done_tail] <= sb_done_stripe;
    end

    // A repeated done event that waits while its stripe is returned has no
    // effect. A return is seen one cycle after its transfer, so one in the
    // cycle of the done event's acceptance marks the entry in the next cycle.
    for (int entry = 0; entry < DONE_DEPTH; entry++) begin
      if (done_accept && (done_tail == entry[$clog2(DONE_DEPTH)-1:0])) begin
        done_stale[entry] <= 1'b0;
      end else if (freed && (freed_stripe == done_stripe[entry])) begin
        done_stale[entry] <= 1'b1;
      end
    end
  end

  // TABLE PORT
  // Reads issue on even cycles and writes land three cycles later on odd
  // ones, so a read-modify-write takes two port cycles and one issue slot in two.
  // Notices, release operations and done events take slots in turn, so a done
  // event never waits for the release loop.
  logic                   issue_slot;
  logic [SOURCES-1:0]     request;
  logic [SOURCES-1:0]     grant;
  logic [SOURCE_BITS-1:0] last_source;
  logic                   release_request;
  logic                   done_request;
  operation_t             release_operation;
  operation_t             done_operation;
  operation_t             issue_operation;
  logic                   issue;

  assign request[RELEASE_SOURCE] = release_request;
  assign request[DONE_SOURCE] = done_request;
  for (genvar pipe = 0; pipe < P; pipe++) begin : gen_request
    assign request[pipe] = notice_valid[pipe];
  end

  always_comb begin
    logic found;
    found = 1'b0;
    grant = '0;
    for (int offset = 1; offset <= SOURCES; offset++) begin
      if (!found && issue_slot && request[(32'(last_source) + offset) % SOURCES]) begin
        found = 1'b1;
        grant[(32'(last_source) + offset) % SOURCES] = 1'b1;
      end
    end
  end

  assign issue = |grant;
  assign notice_pop = grant[P-1:0];
  assign done_pop = grant[DONE_SOURCE];

  always_comb begin
    issue_operation = grant[DONE_SOURCE] ? done_operation : release_operation;
    for (int pipe = 0; pipe < P; pipe++) begin
      if (grant[pipe]) begin
        issue_operation = '0;
        issue_operation.kind = KIND_NOTICE;
        issue_operation.stripe = notice_entry[pipe][22:15];
        issue_operation.zone = notice_entry[pipe][14:8];
        issue_operation.blocks = notice_entry[pipe][7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      issue_slot <= 1'b1;
      last_source <= '0;
    end else begin
      issue_slot <= !issue_slot;
      for (int source = 0; source < SOURCES; source++) begin
        if (grant[source]) begin
          last_source <= SOURCE_BITS'(source);
        end
      end
    end
  end

  // PIPELINE: READ, REGISTER, MERGE, WRITE
  logic       read_valid;
  logic       merge_valid;
  operation_t read_operation;
  operation_t merge_operation;
  logic [63:0] table_read_data;
  logic [54:0] read_record_bits;
  logic       write_pending;
  logic       write_release;
  logic       last_write_valid;
  logic [7:0] write_stripe;
  record_t    write_record;
  logic [LANE_BITS-1:0] write_lane;
  logic [7:0] write_snapshot;
  record_t    merge_record;
  record_t    merged_record;
  logic       merge_record_valid;
  logic       merge_record_done;
  logic       merge_writes;
  logic       read_stale;
  logic       merge_stale;

  zrr_sram_256x64 u_stripe_table (
    .clk       (clk),
    .enable    (issue || write_pending),
    .write     (write_pending),
    .address   (write_pending ? write_stripe : issue_operation.stripe),
    .write_data({9'd0, write_record}),
    .read_data (table_read_data)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      merge_valid <= read_valid;
    end

    if (issue) begin
      read_stale <= issue_operation.stale || (freed && (freed_stripe == issue_operation.stripe));
    end

    if (read_valid) begin
      merge_stale <= read_stale || (freed && (freed_stripe == read_operation.stripe));
    end
  end

  logic read_clk;
  logic merge_clk;

  zrr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  zrr_clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (read_valid),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  always_ff @(posedge read_clk) begin
    read_operation <= issue_operation;
  end

  // Macro read data is registered before the merge.
  always_ff @(posedge merge_clk) begin
    merge_operation <= read_operation;
    read_record_bits <= table_read_data[54:0];
  end

  // MERGE
  // The operation issued one slot earlier writes after this one has read, so
  // its record is forwarded from the write register.
  assign merge_record = (last_write_valid && (write_stripe == merge_operation.stripe)) ? write_record : record_t'(read_record_bits);
  assign merge_record_valid = stripe_valid[merge_operation.stripe];
  assign merge_record_done = stripe_done[merge_operation.stripe];
  assign merge_writes = merge_valid && (merge_operation.kind != KIND_DONE);

  always_comb begin
    merged_record = merge_record;
    if (merge_operation.kind == KIND_RELEASE) begin
      merged_record.released = merge_record.released + 24'(merge_operation.blocks);
    end else if (merge_record_valid) begin
      merged_record.inserted = merge_record.inserted + 24'(merge_operation.blocks);
    end else begin
      merged_record.zone = merge_operation.zone;
      merged_record.inserted = 24'(merge_operation.blocks);
      merged_record.released = 24'd0;
    end
  end

  logic done_free_now;
  logic done_start_loop;

  // The done flag is set for an empty stripe as well, so a repeat before its return has no effect.
  logic done_new;

  assign done_new = merge_valid && (merge_operation.kind == KIND_DONE) && !merge_stale && !merge_record_done;
  assign done_free_now = done_new && !merge_record_valid;
  assign done_start_loop = done_new && merge_record_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pending <= 1'b0;
      write_release <= 1'b0;
      last_write_valid <= 1'b0;
    end else begin
      write_pending <= merge_writes;
      write_release <= merge_valid && (merge_operation.kind == KIND_RELEASE);
      if (merge_writes) begin
        last_write_valid <= 1'b1;
      end
    end
  end

  logic write_clk;

  zrr_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (merge_writes),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_stripe <= merge_operation.stripe;
    write_record <= merged_record;
    write_lane <= merge_operation.lane;
    write_snapshot <= merge_operation.snapshot;
  end

  // A release that brings a stripe's released count up to its inserted count frees it after the fence.
  logic fence_push;

  assign fence_push = write_release && (write_record.released == write_record.inserted);

  // RELEASE LOOP
  typedef enum logic [2:0] {
    LOOP_IDLE,
    LOOP_PROBE,
    LOOP_WAIT_PROBE,
    LOOP_EVALUATE,
    LOOP_COMMIT,
    LOOP_WAIT_COMMIT,
    LOOP_UPDATE
  } loop_state_t;

  loop_state_t          loop_state;
  logic [LANE_BITS-1:0] loop_pipe;
  logic [2:0]           loop_range;
  logic [7:0]           loop_snapshot;
  logic [$clog2(FENCE_DEPTH+1)-1:0] fence_free;
  logic                 immediate_room;

  // ZONES WAITING FOR THE LOOP
  // A done stripe with inserted blocks marks its zone, and the loop takes the
  // marked zones in turn. The mark is cleared as the loop takes the zone, so a
  // done event that lands during the zone's pass brings another pass.
  logic [127:0] zone_waiting;
  logic [127:0] zone_later;
  logic [6:0]   zone_last;
  logic         zone_next_valid;
  logic [6:0]   zone_next;
  logic         loop_take;

  function automatic logic [6:0] lowest_set(logic [127:0] bits);
    logic [63:0] bits64;
    logic [31:0] bits32;
    logic [15:0] bits16;
    logic [7:0]  bits8;
    logic [3:0]  bits4;
    logic [1:0]  bits2;
    lowest_set[6] = !(|bits[63:0]);
    bits64 = lowest_set[6] ? bits[127:64] : bits[63:0];
    lowest_set[5] = !(|bits64[31:0]);
    bits32 = lowest_set[5] ? bits64[63:32] : bits64[31:0];
    lowest_set[4] = !(|bits32[15:0]);
    bits16 = lowest_set[4] ? bits32[31:16] : bits32[15:0];
    lowest_set[3] = !(|bits16[7:0]);
    bits8 = lowest_set[3] ? bits16[15:8] : bits16[7:0];
    lowest_set[2] = !(|bits8[3:0]);
    bits4 = lowest_set[2] ? bits8[7:4] : bits8[3:0];
    lowest_set[1] = !(|bits4[1:0]);
    bits2 = lowest_set[1] ? bits4[3:2] : bits4[1:0];
    lowest_set[0] = !bits2[0];
  endfunction

  assign zone_later = zone_waiting & ((~128'd1) << zone_last);
  assign loop_take = (loop_state == LOOP_IDLE) && zone_next_valid;

  // The pick is registered. A pass lasts at least four cycles, so the loop
  // never sees a pick made before its previous take was cleared.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      zone_waiting <= '0;
      zone_last <= '0;
      zone_next_valid <= 1'b0;
    end else begin
      zone_waiting <= (zone_waiting & ~(loop_take ? (128'd1 << zone_next) : 128'd0))
                    | (done_start_loop ? (128'd1 << merge_record.zone) : 128'd0);
      zone_next_valid <= |zone_waiting;
      if (loop_take) begin
        zone_last <= zone_next;
      end
    end

    zone_next <= (|zone_later) ? lowest_set(zone_later) : lowest_set(zone_waiting);
  end

  // Probe result
  logic                 probe_capture;
  logic [16:0]          held_release_pointer;
  logic [6:0]           held_ranges;
  logic [3:0][15:0]     held_end;
  logic [3:0][7:0]      held_stripe;
  logic [3:0]           held_range_valid;

  assign probe_capture = (loop_state == LOOP_WAIT_PROBE) && probe_valid[loop_pipe];

  logic probe_clk;

  zrr_clock_gate u_probe_gate (
    .clk        (clk),
    .enable     (probe_capture),
    .test_enable(scan_en),
    .gated_clk  (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    held_release_pointer <= probe_release_pointer[loop_pipe*17 +: 17];
    held_ranges <= probe_ranges[loop_pipe*7 +: 7];
    held_end <= probe_end[loop_pipe*64 +: 64];
    held_stripe <= probe_stripe[loop_pipe*32 +: 32];
    held_range_valid <= probe_range_valid[loop_pipe*4 +: 4];
  end

  // Evaluation: the longest run of head ranges whose stripes are done
  logic [3:0]       releasable;
  logic [2:0]       release_count;
  logic [3:0][7:0]  range_blocks;
  logic [16:0]      new_release_pointer;

  always_comb begin
    logic stop;
    logic [16:0] start;
    stop = 1'b0;
    release_count = 3'd0;
    new_release_pointer = held_release_pointer;
    start = held_release_pointer;
    for (int i = 0; i < 4; i++) begin
      releasable[i] = held_range_valid[i] && stripe_done[held_stripe[i]];
      range_blocks[i] = 8'(17'(held_end[i]) - start + 17'd1);
      start = 17'(held_end[i]) + 17'd1;
      if (!stop && releasable[i]) begin
        release_count = 3'(i + 1);
        new_release_pointer = 17'(held_end[i]) + 17'd1;
      end else begin
        stop = 1'b1;
      end
    end
  end

  logic [2:0]      commit_ranges;
  logic [3:0][7:0] commit_blocks;
  logic            evaluate_clk;

  zrr_clock_gate u_evaluate_gate (
    .clk        (clk),
    .enable     (loop_state == LOOP_EVALUATE),
    .test_enable(scan_en),
    .gated_clk  (evaluate_clk)
  );

  always_ff @(posedge evaluate_clk) begin
    commit_ranges <= release_count;
    commit_blocks <= range_blocks;
    rel_release_pointer <= new_release_pointer;
  end

  assign rel_ranges = commit_ranges;

  // Requests to the table port
  assign done_request = done_eligible && immediate_room;
  assign release_request = (loop_state == LOOP_UPDATE) && (32'(fence_free) >= 2);

  always_comb begin
    done_operation = '0;
    done_operation.kind = KIND_DONE;
    done_operation.stripe = done_stripe[done_head];
    done_operation.stale = done_stale[done_head];

    release_operation = '0;
    release_operation.kind = KIND_RELEASE;
    release_operation.stripe = held_stripe[loop_range];
    release_operation.blocks = commit_blocks[loop_range];
    release_operation.lane = loop_pipe;
    release_operation.snapshot = loop_snapshot;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      loop_state <= LOOP_IDLE;
      rel_valid <= '0;
      rel_op <= 1'b0;
    end else begin
      case (loop_state)
        LOOP_IDLE: begin
          if (loop_take) begin
            loop_state <= LOOP_PROBE;
            rel_valid <= P'(1) << (32'(zone_next) % P);
            rel_op <= 1'b0;
          end
        end
        LOOP_PROBE: begin
          if (|(rel_valid & rel_ready)) begin
            loop_state <= LOOP_WAIT_PROBE;
            rel_valid <= '0;
          end
        end
        LOOP_WAIT_PROBE: begin
          if (probe_capture) begin
            loop_state <= LOOP_EVALUATE;
          end
        end
        LOOP_EVALUATE: begin
          if (release_count == 3'd0) begin
            loop_state <= LOOP_IDLE;
          end else begin
            loop_state <= LOOP_COMMIT;
            rel_valid <= P'(1) << loop_pipe;
            rel_op <= 1'b1;
          end
        end
        LOOP_COMMIT: begin
          if (|(rel_valid & rel_ready)) begin
            loop_state <= LOOP_WAIT_COMMIT;
            rel_valid <= '0;
          end
        end
        LOOP_WAIT_COMMIT: begin
          if (commit_done[loop_pipe]) begin
            loop_state <= LOOP_UPDATE;
          end
        end
        default: begin
          if (grant[RELEASE_SOURCE] && (loop_range == commit_ranges - 3'd1)) begin
            if ((commit_ranges == 3'd4) && (held_ranges > 7'd4)) begin
              loop_state <= LOOP_PROBE;
              rel_valid <= P'(1) << loop_pipe;
              rel_op <= 1'b0;
            end else begin
              loop_state <= LOOP_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (loop_take) begin
      loop_pipe <= LANE_BITS'(32'(zone_next) % P);
      rel_zone_local <= ZONE_BITS'(32'(zone_next) / P);
    end

    if (commit_done[loop_pipe] && (loop_state == LOOP_WAIT_COMMIT)) begin
      loop_snapshot <= lane_pushed_blocks[loop_pipe*8 +: 8];
      loop_range <= 3'd0;
    end else if (grant[RELEASE_SOURCE] && (loop_state == LOOP_UPDATE)) begin
      loop_range <= loop_range + 3'd1;
    end
  end

  // STRIPE FLAG UPDATES
  // Tags are decoded through two 16-way predecoders, so the 512 flags share one
  // decoder per event instead of a full compare each.
  function automatic logic [255:0] decode(logic enable, logic [7:0] stripe);
    logic [15:0] high;
    logic [15:0] low;
    high = enable ? (16'd1 << stripe[7:4]) : 16'd0;
    low = 16'd1 << stripe[3:0];
    for (int i = 0; i < 256; i++) begin
      decode[i] = high[i / 16] && low[i % 16];
    end
  endfunction

  logic [255:0] notice_mask;
  logic [255:0] done_mask;
  logic [255:0] free_mask;

  assign notice_mask = decode(merge_valid && (merge_operation.kind == KIND_NOTICE), merge_operation.stripe);
  assign done_mask = decode(done_new, merge_operation.stripe);
  assign free_mask = decode(freed, freed_stripe);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stripe_valid <= '0;
      stripe_done <= '0;
    end else begin
      stripe_valid <= (stripe_valid & ~free_mask) | notice_mask;
      stripe_done <= (stripe_done & ~free_mask) | done_mask;
    end
  end

  // IMMEDIATE FREES
  logic       immediate_valid;
  logic       immediate_pop;
  logic [7:0] immediate_stripe;
  logic [1:0] immediate_free;

  zrr_fifo #(
    .WIDTH(8),
    .DEPTH(2),
    .GATED(1'b0)
  ) u_immediate_queue (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .push      (done_free_now),
    .push_data (merge_operation.stripe),
    .out_valid (immediate_valid),
    .out_ready (immediate_pop),
    .out_data  (immediate_stripe),
    .free_count(immediate_free)
  );

  // A done event issued in the slot before may still push, so room is
  // counted with it.
  assign immediate_room = 32'(immediate_free) > 32'(merge_valid && (merge_operation.kind == KIND_DONE));

  // FENCE
  // An entry waits until its lane's arrived-block count reaches the count of
  // blocks pushed when the commit passed. Passing is kept, so the 8-bit counts
  // never need more than 72 blocks of distance.
  logic [7:0]                      fence_stripe [FENCE_DEPTH];
  logic [LANE_BITS-1:0]            fence_lane [FENCE_DEPTH];
  logic [7:0]                      fence_snapshot [FENCE_DEPTH];
  logic [FENCE_DEPTH-1:0]          fence_passed;
  logic [FENCE_DEPTH-1:0]          fence_used;
  logic [$clog2(FENCE_DEPTH)-1:0]  fence_head;
  logic [$clog2(FENCE_DEPTH)-1:0]  fence_tail;
  logic                            fence_pop;
  logic [FENCE_DEPTH-1:0]          fence_reached;

  for (genvar entry = 0; entry < FENCE_DEPTH; entry++) begin : gen_fence
    logic [7:0] distance;

    assign distance = lane_arrived_blocks[fence_lane[entry]*8 +: 8] - fence_snapshot[entry];
    assign fence_reached[entry] = !distance[7];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fence_head <= '0;
      fence_tail <= '0;
      fence_used <= '0;
      fence_free <= ($clog2(FENCE_DEPTH+1))'(FENCE_DEPTH);
    end else begin
      if (fence_push) begin
        fence_tail <= fence_tail + 1'b1;
      end

      if (fence_pop) begin
        fence_head <= fence_head + 1'b1;
      end

      if (fence_push && !fence_pop) begin
        fence_free <= fence_free - 1'b1;
      end else if (fence_pop && !fence_push) begin
        fence_free <= fence_free + 1'b1;
      end

      for (int entry = 0; entry < FENCE_DEPTH; entry++) begin
        if (fence_push && (fence_tail == entry[$clog2(FENCE_DEPTH)-1:0])) begin
          fence_used[entry] <= 1'b1;
        end else if (fence_pop && (fence_head == entry[$clog2(FENCE_DEPTH)-1:0])) begin
          fence_used[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < FENCE_DEPTH; entry++) begin
      if (fence_push && (fence_tail == entry[$clog2(FENCE_DEPTH)-1:0])) begin
        fence_stripe[entry] <= write_stripe;
        fence_lane[entry] <= write_lane;
        fence_snapshot[entry] <= write_snapshot;
        fence_passed[entry] <= 1'b0;
      end else if (fence_used[entry] && fence_reached[entry]) begin
        fence_passed[entry] <= 1'b1;
      end
    end
  end

  // FREE REGISTER
  logic       free_valid;
  logic       free_ready;
  logic [7:0] free_stripe;
  logic       free_load;
  logic       fence_ready;

  assign fence_ready = fence_used[fence_head] && fence_passed[fence_head];
  assign free_load = (!free_valid || free_ready) && (immediate_valid || fence_ready);
  assign immediate_pop = free_load && immediate_valid;
  assign fence_pop = free_load && !immediate_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_valid <= 1'b0;
    end else if (!free_valid || free_ready) begin
      free_valid <= free_load;
    end
  end

  always_ff @(posedge clk) begin
    if (free_load) begin
      free_stripe <= immediate_valid ? immediate_stripe : fence_stripe[fence_head];
    end
  end

  // FREE PORT STAGE
  // The stripe flags and stale marks follow a return one cycle after its
  // transfer, so that sb_free_ready drives one flip-flop of the skid.
  zrr_skid #(
    .WIDTH(8),
    .SLICE(32)
  ) u_free_stage (
    .clk      (clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .in_valid (free_valid),
    .in_ready (free_ready),
    .in_data  (free_stripe),
    .out_valid(sb_free_valid),
    .out_ready(sb_free_ready),
    .out_data (sb_free_stripe),
    .delivered(freed)
  );

  always_ff @(posedge clk) begin
    freed_stripe <= sb_free_stripe;
  end

endmodule
