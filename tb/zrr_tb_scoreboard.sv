module zrr_tb_scoreboard #(
  parameter int LANES = 1,
  localparam int TUSER_BITS = (LANES > 1) ? 14 : 12
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ahb_hresetn,
  input  int           done_gap,
  input  int unsigned  seed,

  input  logic [LANES-1:0]    cmd_valid,
  input  logic [LANES-1:0]    cmd_ready,
  input  logic [32*LANES-1:0] cmd_index,

  input  logic [LANES-1:0]    cpl_valid,
  input  logic [LANES-1:0]    cpl_ready,
  input  logic [8*LANES-1:0]  cpl_tag,
  input  logic [3*LANES-1:0]  cpl_status,
  input  logic [16*LANES-1:0] cpl_offset,

  input  logic [LANES-1:0]    miss_valid,
  input  logic [LANES-1:0]    miss_ready,
  input  logic [8*LANES-1:0]  miss_tag,
  input  logic [4*LANES-1:0]  miss_hit_first,
  input  logic [4*LANES-1:0]  miss_hit_end,
  input  logic [LANES-1:0]    miss_error,

  input  logic         hit_tvalid,
  input  logic         hit_tready,
  input  logic [255:0] hit_tdata,
  input  logic         hit_tlast,
  input  logic [TUSER_BITS-1:0] hit_tuser,

  input  logic         sb_arvalid,
  input  logic         sb_arready,
  input  logic [35:0]  sb_araddr,
  input  logic [7:0]   sb_arlen,
  input  logic [2:0]   sb_arsize,
  input  logic [1:0]   sb_arburst,
  input  logic [3:0]   sb_arcache,
  input  logic [2:0]   sb_arprot,
  input  logic         sb_rvalid,
  input  logic         sb_rready,
  output logic         sb_done_valid,
  input  logic         sb_done_ready,
  output logic [7:0]   sb_done_stripe,
  input  logic         sb_free_valid,
  input  logic         sb_free_ready,
  input  logic [7:0]   sb_free_stripe
);

  import zrr_tb_pkg::*;

  localparam int CASE_SIZE = 1 << 17;

  // STRIPE STATES
  localparam int IDLE = 0;
  localparam int ACTIVE = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;  // held when the core reset, waiting for the repeated done

  // A done stripe with no inserted blocks is returned within this many cycles
  // after its sb_done, not counting cycles in which sb_free stalls.
  localparam int EMPTY_FREE_CYCLES = 24 * (LANES + 3);

  // The lane field of hit_tuser sits between the position and the error bit.
  localparam int ERROR_BIT = TUSER_BITS - 1;

  logic [127:0] case_mem [CASE_SIZE];

  // PER COMMAND, BY CASE INDEX
  int accept_cycle [CASE_SIZE];
  int valid_cycle [CASE_SIZE];
  bit ready_clean [CASE_SIZE];
  int desc_first [CASE_SIZE];
  int seen_first [CASE_SIZE];
  int seen_count [CASE_SIZE];
  int last_position [CASE_SIZE];
  bit must_be_empty [CASE_SIZE];
  logic [7:0] snap_active [CASE_SIZE];
  logic [7:0] snap_freed [CASE_SIZE];
  int read_epoch [CASE_SIZE];
  bit result_seen [CASE_SIZE];

  // PER LANE
  // Dynamic arrays of queues, because Verilator 5.046 pushes into the wrong
  // queue of a fixed-size array of queues indexed by a variable.
  int cpl_queue [][$];
  int miss_queue [][$];
  int hit_queue [][$];
  int last_miss_low [LANES];
  int second_slot [][$];  // cycles in which an accepted append takes its second slot

  // PER STRIPE TAG
  int tag_state [256];
  int tag_instance [256];
  int tag_zone [256];
  bit tag_redone [256];
  int empty_tags [$];  // done with no inserted blocks, not yet returned
  int empty_done [$];
  int empty_ready [$];

  // PER ZONE
  int zone_epoch [128];
  int zone_bound [128];
  int zone_bound_epoch [128];
  logic [63:0] zone_ranges [128][$];  // {tag, instance[23:0], start[16:0], count} in pointer order
  int unsigned owner [int unsigned];  // buffer address to {tag, instance[23:0]}

  // STRIPE-BUFFER BURSTS
  int unsigned burst_owner [$];
  int r_beats;
  int bursts_issued;
  int blocks_sent;

  // HIT STREAM
  int hit_beat;
  int hit_index;
  int hit_position;
  logic [23:0] hit_address;
  logic [ERROR_BIT-1:0] hit_fields;

  // DONE EVENTS OF THE CONTROLLER
  int done_tags [$];
  int done_after [$];
  bit done_again [$];  // a second done, which must find its stripe done and held
  int unsigned state;

  // COUNTERS AND CONFIGURATION AS THE REGISTERS SHOULD SHOW THEM
  logic [31:0] crc_count;
  logic [31:0] axi_count;
  logic [31:0] command_count;
  logic [31:0] hit_count;
  logic [2:0] irq_expected;
  logic [31:0] control_expected;
  logic [31:0] control_old [$];
  bit control_settled;
  bit control_seen_new;

  // RESET WINDOW
  int cycle;
  bit window;
  bit power_on;
  int since_fall;
  int since_rise;
  int rise_cycle;  // the first edge that sampled core_rst_n high
  bit previous_rst_n;
  logic [LANES-1:0] lane_up;
  int first_cycle_commands;

  // OUTPUT STABILITY
  logic [LANES-1:0] previous_cpl_hold;
  logic [LANES-1:0] previous_miss_hold;
  bit previous_hit_hold;
  bit previous_ar_hold;
  bit previous_free_hold;
  logic [27*LANES-1:0] previous_cpl;
  logic [19*LANES-1:0] previous_miss;
  logic [256+TUSER_BITS:0] previous_hit;
  logic [55:0] previous_ar;
  logic [7:0] previous_free;

  // FIGURES
  int latency_max;
  int latency_reads;
  bit reads_marking;
  int reads_first [LANES];
  int reads_last [LANES];
  int reads_count [LANES];
  int reads_figure;
  bit mover_marking;
  bit mover_started;
  int mover_first;
  int mover_last;
  int mover_blocks;
  int mover_figure;
  bit exact_ready;

  // HANDSHAKES UNDER TOGGLING READY INPUTS: hit, cpl, miss, ar, free
  localparam int PORTS = 5;
  localparam string PORT_NAMES [PORTS] = '{"hit_", "cpl_", "miss_", "sb_ar", "sb_free_"};
  bit handshake_marking;
  int stalls [PORTS];
  int resumed [PORTS];  // transfers in the cycle after a stalled one
  int back_to_back [PORTS];
  bit was_stalled [PORTS];
  bit was_taken [PORTS];

  // READ SPACING WITH COMPLETIONS WAITING
  bit spacing_marking;
  int spacing_expected;  // cycles between reads, 0 for none taken
  int spacing_waiting;
  int spacing_last [LANES];
  int spacing_reads [LANES];
  int spacing_refused [LANES];

  // CHECK COUNTS
  int checks;
  int commands_accepted;
  int descriptors_checked;
  int completions_checked;
  int blocks_checked;
  int frees_checked;
  int empty_frees;
  int empty_longest;
  int window_checks;
  int slot_checks;
  int ready_checks;
  int spacing_checks;
  int errors;

  string test_name;
  string case_file;
  string case_dir;
  bit trace;

  initial begin
    cpl_queue = new[LANES];
    miss_queue = new[LANES];
    hit_queue = new[LANES];
    second_slot = new[LANES];
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    case_file = {case_dir, "/", test_name, ".hex"};
    for (int index = 0; index < CASE_SIZE; index++) case_mem[index] = '0;
    $readmemh(case_file, case_mem);
    for (int tag = 0; tag < 256; tag++) begin
      tag_state[tag] = IDLE;
      tag_instance[tag] = 0;
      tag_zone[tag] = 0;
      tag_redone[tag] = 1'b0;
    end
    for (int zone = 0; zone < 128; zone++) begin
      zone_epoch[zone] = 0;
      zone_bound[zone] = 0;
      zone_bound_epoch[zone] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      last_miss_low[lane] = -1;
      reads_first[lane] = -1;
      reads_last[lane] = -1;
      reads_count[lane] = 0;
    end
    sb_done_valid = 1'b0;
    sb_done_stripe = '0;
    state = seed | 32'h1;
    cycle = 0;
    window = 1'b1;
    power_on = 1'b1;
    since_fall = 0;
    since_rise = 0;
    rise_cycle = 0;
    previous_rst_n = 1'b0;
    lane_up = '0;
    first_cycle_commands = 0;
    previous_cpl_hold = '0;
    previous_miss_hold = '0;
    previous_hit_hold = 1'b0;
    previous_ar_hold = 1'b0;
    previous_free_hold = 1'b0;
    control_expected = CONTROL_RESET;
    control_settled = 1'b1;
    control_seen_new = 1'b0;
    irq_expected = '0;
    latency_max = 0;
    latency_reads = 0;
    reads_marking = 1'b0;
    reads_figure = -1;
    mover_marking = 1'b0;
    mover_started = 1'b0;
    mover_figure = -1;
    mover_blocks = 0;
    mover_first = -1;
    mover_last = -1;
    exact_ready = 1'b0;
    spacing_marking = 1'b0;
    spacing_checks = 0;
    handshake_marking = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      stalls[port] = 0;
      resumed[port] = 0;
      back_to_back[port] = 0;
      was_stalled[port] = 1'b0;
      was_taken[port] = 1'b0;
    end
    checks = 0;
    commands_accepted = 0;
    descriptors_checked = 0;
    completions_checked = 0;
    blocks_checked = 0;
    frees_checked = 0;
    empty_frees = 0;
    empty_longest = 0;
    window_checks = 0;
    slot_checks = 0;
    ready_checks = 0;
    errors = 0;
    core_flush();
    expect_true(~crc_bytes(32'hFFFF_FFFF, 256'h39_3837_3635_3433_3231, 9) == 32'hE306_9283,
                "bench: CRC-32C of \"123456789\" is not 0xE3069283");
  end

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic void fail(string message);
    errors = errors + 1;
    $error("[%0d] %s", cycle, message);
  endfunction

  function automatic void expect_true(bit condition, string message);
    checks = checks + 1;
    if (!condition) fail(message);
  endfunction

  // CORE RESET: everything in flight is gone
  function automatic void core_flush();
    for (int lane = 0; lane < LANES; lane++) begin
      cpl_queue[lane].delete();
      miss_queue[lane].delete();
      hit_queue[lane].delete();
      second_slot[lane].delete();
    end
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_state[tag] == ACTIVE || tag_state[tag] == DONE) tag_state[tag] = LOST;
    end
    for (int zone = 0; zone < 128; zone++) begin
      zone_epoch[zone] = zone_epoch[zone] + 1;
      zone_ranges[zone].delete();
    end
    burst_owner.delete();
    r_beats = 0;
    bursts_issued = 0;
    blocks_sent = 0;
    hit_beat = 0;
    hit_index = -1;
    done_tags.delete();
    done_after.delete();
    done_again.delete();
    empty_tags.delete();
    empty_done.delete();
    empty_ready.delete();
    crc_count = '0;
    axi_count = '0;
    command_count = '0;
    hit_count = '0;
    if (control_expected != CONTROL_RESET) control_old.push_back(CONTROL_RESET);
    control_settled = 1'b0;
    control_seen_new = 1'b0;
  endfunction

  // CALLS FROM THE CASE SEQUENCER
  function automatic void done_push(int tag, int after, bit again);
    done_tags.push_back(tag);
    done_after.push_back(after);
    done_again.push_back(again);
  endfunction

  function automatic void redone();
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_state[tag] == LOST) begin
        tag_redone[tag] = 1'b1;
        done_push(tag, -1, 1'b0);
      end
    end
  endfunction

  function automatic bit all_returned();
    for (int tag = 0; tag < 256; tag++) begin
      if (tag_redone[tag]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit results_done();
    for (int lane = 0; lane < LANES; lane++) begin
      if (cpl_queue[lane].size() != 0 || miss_queue[lane].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit read_complete(int index);
    int hit_end;
    hit_end = int'(case_mem[index][15:12]);
    if (seen_count[index] > 0) return last_position[index] == hit_end - 1;
    return desc_first[index] >= 0 && desc_first[index] == hit_end;
  endfunction

  function automatic bit drained();
    if (!results_done() || hit_beat != 0) return 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (hit_queue[lane][position]) begin
        if (!read_complete(hit_queue[lane][position])) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void control_written(logic [31:0] value);
    if (value != control_expected) begin
      control_old.push_back(control_expected);
      control_expected = value;
      control_seen_new = 1'b0;
    end
    control_settled = 1'b0;
  endfunction

  function automatic void control_settle();
    control_old.delete();
    control_settled = 1'b1;
  endfunction

  function automatic void irq_clear(logic [2:0] bits);
    irq_expected = irq_expected & ~bits;
  endfunction

  function automatic void fabric_reset();
    control_written(CONTROL_RESET);
    irq_expected = '0;
  endfunction

  function automatic void mark(int which, int waiting, int spacing);
    case (which)
      MARK_READS_START, MARK_FULL_RATE_START: begin
        reads_marking = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          reads_first[lane] = -1;
          reads_count[lane] = 0;
        end
      end
      MARK_READS_END: begin
        reads_marking = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          int span;
          int figure;
          if (reads_count[lane] >= 4096) begin
            span = reads_last[lane] - reads_first[lane] + 1;
            figure = int'((longint'(span) * 1000 + reads_count[lane] - 1) / reads_count[lane]);
            $display("read stretch lane %0d: %0d reads in %0d cycles", lane, reads_count[lane], span);
            if (figure > reads_figure) reads_figure = figure;
          end
        end
        expect_true(reads_figure > 0, "read stretch: no lane took 4096 reads");
      end
      MARK_FULL_RATE_END: begin
        reads_marking = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (reads_count[lane] > 0) begin
            expect_true(reads_last[lane] - reads_first[lane] + 1 == reads_count[lane],
                        $sformatf("lane %0d: %0d reads took %0d cycles with completions held back", lane,
                                  reads_count[lane], reads_last[lane] - reads_first[lane] + 1));
          end
        end
      end
      MARK_EXACT_READY_START: begin
        exact_ready = 1'b1;
        expect_true(done_tags.size() == 0, "bench: exact cmd_ready stretch with a done event waiting");
        for (int tag = 0; tag < 256; tag++) begin
          expect_true(tag_state[tag] != DONE, $sformatf("bench: exact cmd_ready stretch while stripe %0d is released", tag));
        end
      end
      MARK_EXACT_READY_END: exact_ready = 1'b0;
      MARK_SPACING_START: begin
        spacing_marking = 1'b1;
        spacing_expected = spacing;
        spacing_waiting = waiting;
        expect_true(done_tags.size() == 0, "bench: read spacing stretch with a done event waiting");
        for (int tag = 0; tag < 256; tag++) begin
          expect_true(tag_state[tag] != DONE, $sformatf("bench: read spacing stretch while stripe %0d is released", tag));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          spacing_last[lane] = -1;
          spacing_reads[lane] = 0;
          spacing_refused[lane] = 0;
          expect_true(cpl_queue[lane].size() == waiting && cpl_valid[lane] && !cpl_ready[lane],
                      $sformatf("lane %0d: %0d completions wait untaken (cpl_valid %0d cpl_ready %0d), the case expects %0d",
                                lane, cpl_queue[lane].size(), cpl_valid[lane], cpl_ready[lane], waiting));
        end
      end
      MARK_SPACING_END: begin
        spacing_marking = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          expect_true(cpl_queue[lane].size() == spacing_waiting,
                      $sformatf("lane %0d: %0d completions wait at the end of a read spacing stretch, %0d at its start",
                                lane, cpl_queue[lane].size(), spacing_waiting));
          if (spacing_expected == 0) begin
            expect_true(spacing_refused[lane] >= 50,
                        $sformatf("bench: lane %0d offered a command in only %0d cycles of a stretch that takes none", lane, spacing_refused[lane]));
          end else begin
            expect_true(spacing_reads[lane] >= 8,
                        $sformatf("bench: lane %0d took only %0d reads in a read spacing stretch", lane, spacing_reads[lane]));
          end
        end
      end
      MARK_HANDSHAKE_START: begin
        handshake_marking = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          stalls[port] = 0;
          resumed[port] = 0;
          back_to_back[port] = 0;
        end
      end
      MARK_HANDSHAKE_END: begin
        handshake_marking = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          $display("handshakes %s: %0d stalled cycles, %0d transfers after a stall, %0d back to back",
                   PORT_NAMES[port], stalls[port], resumed[port], back_to_back[port]);
          expect_true(stalls[port] > 0 && resumed[port] > 0, $sformatf("bench: %s saw no stall or no transfer after a stall", PORT_NAMES[port]));
          // The mover issues one burst in two cycles at most.
          if (PORT_NAMES[port] != "sb_ar") begin
            expect_true(back_to_back[port] > 0, $sformatf("bench: %s saw no back-to-back transfers", PORT_NAMES[port]));
          end
        end
      end
      MARK_MOVER_START: begin
        mover_marking = 1'b1;
        mover_started = 1'b0;
        mover_first = -1;
        mover_blocks = 0;
      end
      MARK_MOVER_END: begin
        mover_marking = 1'b0;
        $display("mover stretch: %0d blocks in %0d cycles", mover_blocks, mover_last - mover_first + 1);
        expect_true(mover_blocks >= 64, "mover stretch: fewer than 64 blocks");
        if (mover_blocks > 0) mover_figure = (mover_last - mover_first + mover_blocks) / mover_blocks;
      end
      default: fail($sformatf("bench: unknown mark %0d", which));
    endcase
  endfunction

  function automatic void report();
    $display("checks %0d: %0d commands, %0d completions, %0d descriptors, %0d hit blocks, %0d frees (%0d of empty stripes, longest %0d cycles), %0d reset-window cycles, %0d first-cycle commands",
             checks, commands_accepted, completions_checked, descriptors_checked, blocks_checked,
             frees_checked, empty_frees, empty_longest, window_checks, first_cycle_commands);
    $display("cmd_ready: %0d second slots, %0d lane cycles checked exactly, %0d reads and refusals with completions waiting",
             slot_checks, ready_checks, spacing_checks);
    if (latency_reads > 0) $display("read latency: largest %0d cycles over %0d reads", latency_max, latency_reads);
    if (reads_figure >= 0) begin
      $display("FIGURE read_latency_cycles %0d", latency_max);
      $display("FIGURE read_cycles_per_kread %0d", reads_figure);
    end
    if (mover_figure >= 0) $display("FIGURE mover_cycles_per_block %0d", mover_figure);
  endfunction

  // COMMAND ACCEPTED
  function automatic void accept(int lane, int index);
    logic [127:0] record;
    int op;
    int zone;
    int status;
    int count;
    logic [23:0] buffer;
    int tag;
    record = case_mem[index];
    commands_accepted = commands_accepted + 1;
    if (trace) $display("[%0d] lane %0d accepts %0d: %032h", cycle, lane, index, record);
    if (index < 0 || record[127:124] != K_CMD || int'(record[123:120]) != lane) begin
      fail($sformatf("bench: lane %0d accepted case record %0d that is no command of it", lane, index));
      return;
    end
    op = int'(record[117:116]);
    zone = int'(record[114:108]);
    count = int'(record[91:84]);
    buffer = record[83:60];
    tag = int'(record[59:52]);
    status = int'(record[43:40]);
    accept_cycle[index] = cycle;
    result_seen[index] = 1'b0;
    if (int'(record[3:0]) == 2) second_slot[lane].push_back(cycle + 3);
    if (spacing_marking) begin
      spacing_checks = spacing_checks + 1;
      if (spacing_expected == 0) begin
        fail($sformatf("lane %0d: command %0d taken with %0d completions waiting", lane, index, cpl_queue[lane].size()));
      end else if (op != 0) begin
        fail($sformatf("bench: lane %0d takes op %0d in a read spacing stretch", lane, op));
      end else begin
        if (spacing_last[lane] >= 0) begin
          expect_true(cycle - spacing_last[lane] == spacing_expected,
                      $sformatf("lane %0d: reads taken %0d cycles apart with %0d completions waiting, expected %0d",
                                lane, cycle - spacing_last[lane], cpl_queue[lane].size(), spacing_expected));
        end
        spacing_last[lane] = cycle;
        spacing_reads[lane] = spacing_reads[lane] + 1;
      end
    end
    if (reads_marking && op == 0) begin
      if (reads_first[lane] < 0) reads_first[lane] = cycle;
      reads_last[lane] = cycle;
      reads_count[lane] = reads_count[lane] + 1;
    end
    if (op != 0) begin
      cpl_queue[lane].push_back(index);
      if (op == 1 && status == ST_OK) begin
        if (tag_state[tag] == IDLE) begin
          tag_state[tag] = ACTIVE;
          tag_zone[tag] = zone;
        end else if (tag_state[tag] != ACTIVE || tag_zone[tag] != zone) begin
          fail($sformatf("bench: case appends to stripe %0d in state %0d", tag, tag_state[tag]));
        end
        zone_ranges[zone].push_back({tag[7:0], tag_instance[tag][23:0], 1'b0, record[107:92], 7'd0, record[91:84]});
        for (int block = 0; block < count; block++) begin
          logic [23:0] address;
          address = buffer + 24'(block);
          owner[{8'd0, address}] = {tag[7:0], tag_instance[tag][23:0]};
        end
      end
      if (op == 2 && status == ST_OK) begin
        zone_epoch[zone] = zone_epoch[zone] + 1;
        zone_ranges[zone].delete();
      end
      return;
    end

    // read: note what each possible hit block's stripe was doing at this edge
    valid_cycle[index] = -1;
    ready_clean[index] = 1'b1;
    desc_first[index] = -1;
    seen_first[index] = -1;
    seen_count[index] = 0;
    last_position[index] = -1;
    must_be_empty[index] = 1'b0;
    snap_active[index] = '0;
    snap_freed[index] = '0;
    read_epoch[index] = zone_epoch[zone];
    miss_queue[lane].push_back(index);
    for (int block = 0; block < int'(record[7:4]); block++) begin
      logic [127:0] hit;
      int position;
      int unsigned address;
      int unsigned own;
      int own_tag;
      int own_instance;
      hit = case_mem[index + 1 + block];
      position = int'(hit[123:120]);
      address = int'(hit[119:96]);
      if (!owner.exists(address)) begin
        fail($sformatf("bench: read %0d block at 0x%06h has no range", index, address));
        continue;
      end
      own = owner[address];
      own_tag = int'(own[31:24]);
      own_instance = int'(own[23:0]);
      if (own_tag != int'(hit[95:88])) fail($sformatf("bench: read %0d block 0x%06h stripe differs", index, address));
      snap_active[index][position] = tag_state[own_tag] == ACTIVE && tag_instance[own_tag] == own_instance;
      snap_freed[index][position] = tag_instance[own_tag] > own_instance;
    end
    if (record[7:4] != 0) hit_queue[lane].push_back(index);
  endfunction

  // COMPLETION
  function automatic void completion(int lane);
    int index;
    logic [127:0] record;
    logic [7:0] tag;
    logic [2:0] status;
    logic [15:0] offset;
    tag = cpl_tag[8*lane +: 8];
    status = cpl_status[3*lane +: 3];
    offset = cpl_offset[16*lane +: 16];
    completions_checked = completions_checked + 1;
    if (cpl_queue[lane].size() == 0) begin
      fail($sformatf("lane %0d: completion (tag %0d status %0d) for no command", lane, tag, status));
      return;
    end
    index = cpl_queue[lane].pop_front();
    record = case_mem[index];
    result_seen[index] = 1'b1;
    expect_true(tag == record[51:44] && status == record[42:40] && offset == record[39:24],
                $sformatf("lane %0d: completion of case %0d: tag %0d status %0d offset %0d, expected tag %0d status %0d offset %0d (op %0d zone %0d count %0d)",
                          lane, index, tag, status, offset, record[51:44], record[42:40], record[39:24],
                          record[117:116], record[114:108], record[91:84]));
    if (status == ST_BAD) begin
      command_count = command_count + 1;
      if (ahb_hresetn) irq_expected[2] = 1'b1;
    end
  endfunction

  // MISS DESCRIPTOR
  function automatic void descriptor(int lane);
    int index;
    logic [127:0] record;
    int tag;
    int hit_first;
    int hit_end;
    bit error;
    int hit_min;
    int hit_max;
    int zone;
    int offset;
    string name;
    tag = int'(miss_tag[8*lane +: 8]);
    hit_first = int'(miss_hit_first[4*lane +: 4]);
    hit_end = int'(miss_hit_end[4*lane +: 4]);
    error = miss_error[lane];
    descriptors_checked = descriptors_checked + 1;
    if (miss_queue[lane].size() == 0) begin
      fail($sformatf("lane %0d: descriptor (tag %0d) for no read", lane, tag));
      return;
    end
    index = miss_queue[lane].pop_front();
    record = case_mem[index];
    result_seen[index] = 1'b1;
    if (trace) $display("[%0d] lane %0d descriptor %0d: tag %0d first %0d end %0d error %0d", cycle, lane, index, tag, hit_first, hit_end, error);
    zone = int'(record[114:108]);
    offset = int'(record[107:92]);
    hit_min = int'(record[23:20]);
    hit_max = int'(record[19:16]);
    name = $sformatf("lane %0d: read %0d (zone %0d offset %0d count %0d)", lane, index, zone, offset, record[91:84]);
    expect_true(tag == int'(record[51:44]), $sformatf("%s: descriptor tag %0d, expected %0d", name, tag, record[51:44]));
    expect_true(error == record[8], $sformatf("%s: miss_error %0d, expected %0d", name, error, record[8]));
    if (error) begin
      command_count = command_count + 1;
      if (ahb_hresetn) irq_expected[2] = 1'b1;
    end
    if (record[8]) begin
      expect_true(hit_first == 0 && hit_end == 0, $sformatf("%s: refused read gives positions %0d %0d", name, hit_first, hit_end));
      return;
    end
    expect_true(hit_end == int'(record[15:12]), $sformatf("%s: hit_end %0d, expected %0d", name, hit_end, record[15:12]));
    expect_true(hit_first >= hit_min && hit_first <= hit_max,
                $sformatf("%s: hit_first %0d, expected %0d to %0d", name, hit_first, hit_min, hit_max));
    desc_first[index] = hit_first;

    // release timing seen from outside
    for (int position = hit_min; position < int'(record[15:12]); position++) begin
      if (position < hit_first) begin
        expect_true(!snap_active[index][position],
                    $sformatf("%s: position %0d is a miss, but its stripe was not done when the read was accepted", name, position));
      end else begin
        expect_true(!snap_freed[index][position],
                    $sformatf("%s: position %0d is a hit, but its stripe was returned before the read was accepted", name, position));
      end
    end
    if (hit_first > hit_min && hit_first < hit_end) begin
      expect_true(case_mem[index + 1 + hit_first - hit_min][84],
                  $sformatf("%s: release pointer %0d is inside a range", name, offset + hit_first));
    end
    if (zone_bound_epoch[zone] != read_epoch[index]) begin
      zone_bound_epoch[zone] = read_epoch[index];
      zone_bound[zone] = 0;
    end
    if (hit_first < hit_end) begin
      expect_true(offset + hit_first >= zone_bound[zone],
                  $sformatf("%s: release pointer at most %0d, after a read saw %0d", name, offset + hit_first, zone_bound[zone]));
    end
    if (hit_first > 0 && offset + hit_first > zone_bound[zone]) zone_bound[zone] = offset + hit_first;
    if (seen_count[index] > 0) begin
      expect_true(seen_first[index] == hit_first,
                  $sformatf("%s: first hit block at position %0d, descriptor says %0d", name, seen_first[index], hit_first));
    end
    if (must_be_empty[index]) begin
      expect_true(hit_first == hit_end, $sformatf("%s: hit blocks of a later read came first", name));
    end
    while (hit_queue[lane].size() > 0 && read_complete(hit_queue[lane][0])) void'(hit_queue[lane].pop_front());
  endfunction

  // HIT BLOCK STARTS
  function automatic void block_start(int lane, int tag, int position);
    int index;
    logic [127:0] record;
    int hit_min;
    int hit_end;
    bit match;
    hit_index = -1;
    while (hit_queue[lane].size() > 0) begin
      index = hit_queue[lane][0];
      record = case_mem[index];
      hit_min = int'(record[23:20]);
      hit_end = int'(record[15:12]);
      if (int'(record[51:44]) == tag) begin
        if (seen_count[index] > 0) match = position == last_position[index] + 1;
        else if (desc_first[index] >= 0) match = position == desc_first[index];
        else match = position >= hit_min && position <= int'(record[19:16]);
        expect_true(match && position < hit_end,
                    $sformatf("lane %0d: hit block of read %0d at position %0d out of order (hits from %0d, end %0d, seen %0d)",
                              lane, index, position, desc_first[index], hit_end, seen_count[index]));
        hit_index = index;
        break;
      end
      // a later read's block passes this one, which must be complete
      if (seen_count[index] > 0 || desc_first[index] >= 0) begin
        expect_true(read_complete(index), $sformatf("lane %0d: hit blocks of read %0d are missing", lane, index));
      end else begin
        must_be_empty[index] = 1'b1;
      end
      void'(hit_queue[lane].pop_front());
    end
    if (hit_index < 0) begin
      fail($sformatf("lane %0d: hit block tag %0d position %0d for no read", lane, tag, position));
      return;
    end
    record = case_mem[hit_index + 1 + position - int'(case_mem[hit_index][23:20])];
    hit_position = position;
    hit_address = record[119:96];
    expect_true(int'(record[123:120]) == position, "bench: hit record out of order");
    expect_true(!snap_freed[hit_index][position],
                $sformatf("lane %0d: read %0d moves position %0d of a stripe returned before it", lane, hit_index, position));
  endfunction

  function automatic void block_end(int lane);
    int index;
    int kind;
    index = hit_index;
    blocks_checked = blocks_checked + 1;
    blocks_sent = blocks_sent + 1;
    hit_count = hit_count + 1;
    kind = error_kind(hit_address);
    if (kind == 1) begin
      axi_count = axi_count + 1;
      if (ahb_hresetn) irq_expected[1] = 1'b1;
    end
    if (kind == 2) begin
      crc_count = crc_count + 1;
      if (ahb_hresetn) irq_expected[0] = 1'b1;
    end
    if (mover_marking && mover_first >= 0) begin
      mover_blocks = mover_blocks + 1;
      mover_last = cycle;
    end
    if (index < 0) return;
    seen_count[index] = seen_count[index] + 1;
    last_position[index] = hit_position;
    if (seen_count[index] == 1) begin
      seen_first[index] = hit_position;
      if (desc_first[index] >= 0) begin
        expect_true(desc_first[index] == hit_position, $sformatf("lane %0d: read %0d first hit block mismatch", lane, index));
      end
    end
    while (hit_queue[lane].size() > 0 && read_complete(hit_queue[lane][0])) void'(hit_queue[lane].pop_front());
  endfunction

  function automatic void hit_beat_taken();
    int lane;
    int tag;
    int position;
    string name;
    lane = (LANES > 1) ? int'((hit_tuser >> 11) & 3) : 0;
    tag = int'(hit_tuser[7:0]);
    position = int'(hit_tuser[10:8]);
    if (lane >= LANES) begin
      fail($sformatf("hit stream: lane field %0d", lane));
      lane = 0;
    end
    if (hit_beat == 0) begin
      if (trace) $display("[%0d] hit block lane %0d tag %0d position %0d word 0x%08h", cycle, lane, tag, position, hit_tdata[31:0]);
      hit_fields = hit_tuser[ERROR_BIT-1:0];
      block_start(lane, tag, position);
      // The stretch is timed from the second block, after the buffer has filled.
      if (mover_marking && mover_first < 0 && mover_started) mover_first = cycle;
      if (mover_marking) mover_started = 1'b1;
    end else begin
      expect_true(hit_tuser[ERROR_BIT-1:0] == hit_fields, "hit stream: tuser changes inside a block");
    end
    name = $sformatf("hit block lane %0d tag %0d position %0d address 0x%06h beat %0d", lane, tag, position, hit_address, hit_beat);
    if (hit_index >= 0) begin
      expect_true(hit_tdata == beat_data(hit_address, hit_beat),
                  $sformatf("%s: data differs (word 0 is 0x%08h, expected 0x%08h)", name, hit_tdata[31:0], pattern_word(hit_address, hit_beat, 0)));
    end
    expect_true(hit_tlast == (hit_beat == 127), $sformatf("%s: tlast %0d", name, hit_tlast));
    if (hit_beat == 127) begin
      expect_true(hit_tuser[ERROR_BIT] == block_error(hit_address), $sformatf("%s: error bit %0d", name, hit_tuser[ERROR_BIT]));
      block_end(lane);
      hit_beat = 0;
    end else begin
      expect_true(!hit_tuser[ERROR_BIT], $sformatf("%s: error bit before the last beat", name));
      hit_beat = hit_beat + 1;
    end
  endfunction

  // STRIPE-BUFFER READS
  function automatic void burst_issued();
    int unsigned address;
    int unsigned own;
    bit cache_ok;
    string name;
    address = int'(sb_araddr[35:12]);
    if (trace) $display("[%0d] burst 0x%06h word 0x%08h", cycle, address, pattern_word(address[23:0], 0, 0));
    name = $sformatf("burst at 0x%09h", sb_araddr);
    expect_true(sb_araddr[11:0] == 0 && sb_arlen == 8'd127 && sb_arsize == 3'd5 && sb_arburst == 2'd1,
                $sformatf("%s: len %0d size %0d burst %0d", name, sb_arlen, sb_arsize, sb_arburst));
    cache_ok = sb_arcache == control_expected[7:4] && sb_arprot == control_expected[10:8];
    if (cache_ok) begin
      control_seen_new = 1'b1;
    end else if (!control_settled && !control_seen_new) begin
      foreach (control_old[position]) begin
        if (sb_arcache == control_old[position][7:4] && sb_arprot == control_old[position][10:8]) cache_ok = 1'b1;
      end
    end
    expect_true(cache_ok, $sformatf("%s: arcache %0d arprot %0d, CONTROL holds 0x%08h", name, sb_arcache, sb_arprot, control_expected));
    own = 32'hFFFF_FFFF;
    if (!owner.exists(address)) begin
      fail($sformatf("%s: no range holds this block", name));
    end else begin
      own = owner[address];
      expect_true(tag_instance[own[31:24]] <= int'(own[23:0]),
                  $sformatf("%s: reads a block of stripe %0d after its sb_free", name, own[31:24]));
    end
    burst_owner.push_back(own);
    bursts_issued = bursts_issued + 1;
    expect_true(bursts_issued - blocks_sent <= 9,
                $sformatf("%s: %0d blocks read ahead of the stream", name, bursts_issued - blocks_sent - 1));
  endfunction

  function automatic void beat_read();
    if (burst_owner.size() == 0) return;
    r_beats = r_beats + 1;
    if (r_beats == 128) begin
      void'(burst_owner.pop_front());
      r_beats = 0;
    end
  endfunction

  // STRIPE DONE AND FREE
  function automatic void done_taken(int tag);
    if (trace) $display("[%0d] sb_done %0d", cycle, tag);
    checks = checks + 1;
    if (exact_ready) fail($sformatf("bench: sb_done of stripe %0d in an exact cmd_ready stretch", tag));
    if (spacing_marking) fail($sformatf("bench: sb_done of stripe %0d in a read spacing stretch", tag));
    if (done_again.size() > 0 && done_again[0]) begin
      expect_true(tag_state[tag] == DONE, $sformatf("second sb_done of stripe %0d taken after its sb_free (state %0d)", tag, tag_state[tag]));
    end
    if (tag_state[tag] == IDLE || tag_state[tag] == LOST) begin
      empty_tags.push_back(tag);
      empty_done.push_back(cycle);
      empty_ready.push_back(0);
    end
    tag_state[tag] = DONE;
  endfunction

  function automatic void free_taken(int tag);
    int instance_now;
    int zone;
    int last;
    instance_now = tag_instance[tag];
    frees_checked = frees_checked + 1;
    if (trace) $display("[%0d] sb_free %0d", cycle, tag);
    expect_true(tag_state[tag] == DONE, $sformatf("sb_free of stripe %0d, which is not done (state %0d)", tag, tag_state[tag]));
    foreach (burst_owner[position]) begin
      expect_true(burst_owner[position] != {tag[7:0], instance_now[23:0]},
                  $sformatf("sb_free of stripe %0d before the last beat of a burst of it", tag));
    end
    zone = tag_zone[tag];
    last = -1;
    foreach (zone_ranges[zone][position]) begin
      if (zone_ranges[zone][position][63:32] == {tag[7:0], instance_now[23:0]}) last = position;
    end
    for (int position = 0; position <= last; position++) begin
      int range_tag;
      int range_instance;
      range_tag = int'(zone_ranges[zone][position][63:56]);
      range_instance = int'(zone_ranges[zone][position][55:32]);
      expect_true(tag_instance[range_tag] != range_instance || tag_state[range_tag] == DONE,
                  $sformatf("sb_free of stripe %0d while range %0d of zone %0d (stripe %0d) is held", tag, position, zone, range_tag));
    end
    foreach (empty_tags[position]) begin
      if (empty_tags[position] == tag) begin
        empty_frees = empty_frees + 1;
        if (empty_ready[position] > empty_longest) empty_longest = empty_ready[position];
        empty_tags.delete(position);
        empty_done.delete(position);
        empty_ready.delete(position);
        break;
      end
    end
    tag_instance[tag] = instance_now + 1;
    tag_state[tag] = IDLE;
    tag_redone[tag] = 1'b0;
    while (zone_ranges[zone].size() > 0
           && tag_instance[zone_ranges[zone][0][63:56]] > int'(zone_ranges[zone][0][55:32])) begin
      void'(zone_ranges[zone].pop_front());
    end
  endfunction

  function automatic void empty_wait();
    int position;
    position = 0;
    while (position < empty_tags.size()) begin
      if (!(sb_free_valid && !sb_free_ready) && empty_done[position] < cycle) empty_ready[position] = empty_ready[position] + 1;
      if (empty_ready[position] >= EMPTY_FREE_CYCLES) begin
        fail($sformatf("sb_free of stripe %0d, done with no inserted blocks in cycle %0d, not taken in %0d cycles without a stall",
                       empty_tags[position], empty_done[position], empty_ready[position]));
        empty_tags.delete(position);
        empty_done.delete(position);
        empty_ready.delete(position);
      end else begin
        position = position + 1;
      end
    end
  endfunction

  // A return that never came shows here if the run ends inside its bound.
  function automatic void empty_all_returned();
    foreach (empty_tags[position]) begin
      fail($sformatf("sb_free of stripe %0d, done with no inserted blocks in cycle %0d, never came",
                     empty_tags[position], empty_done[position]));
    end
    checks = checks + 1;
  endfunction

  // EVERY CORE EDGE
  always @(posedge core_clk) begin
    bit window_end;
    int index;
    cycle = cycle + 1;

    // reset window: counted from the fall of core_rst_n
    window_end = 1'b0;
    if (core_rst_n && !previous_rst_n) rise_cycle = cycle;
    if (!core_rst_n && previous_rst_n) begin
      window = 1'b1;
      since_fall = 1;
      since_rise = 0;
      lane_up = '0;
    end else if (window) begin
      since_fall = since_fall + 1;
    end
    if (core_rst_n && since_rise < 5 && (window || since_rise > 0)) begin
      // every lane takes commands within 4 cycles of the release
      since_rise = since_rise + 1;
      lane_up = lane_up | cmd_ready;
      if (since_rise == 5) expect_true(&lane_up, $sformatf("core reset: cmd_ready %b 4 cycles after core_rst_n rose", lane_up));
    end
    if (window && core_rst_n) begin
      if (cmd_ready != 0) begin
        window = 1'b0;
        power_on = 1'b0;
        window_end = 1'b1;
        if ((cmd_valid & cmd_ready) != 0) first_cycle_commands = first_cycle_commands + 1;
      end
    end
    // Transfers on the third edge still belong to the traffic before the reset.
    if (window && since_fall >= 4) begin
      window_checks = window_checks + 1;
      expect_true(cmd_ready == 0 && cpl_valid == 0 && miss_valid == 0 && !hit_tvalid && !sb_arvalid
                  && !sb_rready && !sb_done_ready && !sb_free_valid,
                  $sformatf("core reset: port active %0d cycles after core_rst_n fell (cmd_ready %b cpl_valid %b miss_valid %b hit_tvalid %b sb_arvalid %b sb_rready %b sb_done_ready %b sb_free_valid %b)",
                            since_fall, cmd_ready, cpl_valid, miss_valid, hit_tvalid, sb_arvalid, sb_rready, sb_done_ready, sb_free_valid));
      if (since_rise >= 5) begin
        window = 1'b0;
        power_on = 1'b0;
      end
    end
    previous_rst_n = core_rst_n;

    // Before the power-on reset has acted the outputs mean nothing.
    if (!window || window_end || (since_fall <= 3 && !power_on)) begin
      // controller's done events
      if (sb_done_valid && sb_done_ready) done_taken(int'(sb_done_stripe));

      // An append that passes the lane checks takes a second slot three cycles
      // after its own. With every output ready, no release running and no hit
      // block queued, nothing else lowers cmd_ready.
      for (int lane = 0; lane < LANES; lane++) begin
        bit slot_taken;
        while (second_slot[lane].size() > 0 && second_slot[lane][0] < cycle) void'(second_slot[lane].pop_front());
        slot_taken = second_slot[lane].size() > 0 && second_slot[lane][0] == cycle;
        if (slot_taken) begin
          slot_checks = slot_checks + 1;
          expect_true(!cmd_ready[lane], $sformatf("lane %0d: cmd_ready high in the second slot of an append", lane));
        end else if (exact_ready) begin
          ready_checks = ready_checks + 1;
          expect_true(&cpl_ready && &miss_ready, "bench: an output held back in an exact cmd_ready stretch");
          expect_true(cmd_ready[lane], $sformatf("lane %0d: cmd_ready low outside a second slot, with every output ready", lane));
        end
      end

      // commands
      for (int lane = 0; lane < LANES; lane++) begin
        if (cmd_valid[lane] && cmd_ready[lane]) accept(lane, int'(cmd_index[32*lane +: 32]));
        if (spacing_marking && spacing_expected == 0 && cmd_valid[lane] && !cmd_ready[lane]) begin
          spacing_refused[lane] = spacing_refused[lane] + 1;
          spacing_checks = spacing_checks + 1;
        end
      end

      // completions and descriptors
      for (int lane = 0; lane < LANES; lane++) begin
        if (cpl_valid[lane] && cpl_ready[lane]) completion(lane);
        if (miss_valid[lane] && miss_queue[lane].size() > 0) begin
          index = miss_queue[lane][0];
          if (valid_cycle[index] < 0) begin
            valid_cycle[index] = cycle;
            ready_clean[index] = last_miss_low[lane] < accept_cycle[index];
            if (ready_clean[index]) begin
              latency_reads = latency_reads + 1;
              if (cycle - 1 - accept_cycle[index] > latency_max) latency_max = cycle - 1 - accept_cycle[index];
              expect_true(cycle - 1 - accept_cycle[index] <= 10,
                          $sformatf("lane %0d: read %0d descriptor %0d cycles after acceptance", lane, index, cycle - 1 - accept_cycle[index]));
            end
          end
        end
        if (!miss_ready[lane]) last_miss_low[lane] = cycle;
        if (miss_valid[lane] && miss_ready[lane]) descriptor(lane);
      end

      // hit stream and stripe-buffer port
      if (hit_tvalid && hit_tready) hit_beat_taken();
      else if (trace && mover_marking && mover_first >= 0) $display("[%0d] hit stream idle, tvalid %0d", cycle, hit_tvalid);
      if (sb_arvalid && sb_arready) burst_issued();
      if (sb_rvalid && sb_rready) beat_read();
      if (sb_free_valid && sb_free_ready) free_taken(int'(sb_free_stripe));
      empty_wait();

      // outputs hold until taken
      for (int lane = 0; lane < LANES; lane++) begin
        if (previous_cpl_hold[lane]) begin
          expect_true(cpl_valid[lane] && {cpl_tag[8*lane +: 8], cpl_status[3*lane +: 3], cpl_offset[16*lane +: 16]} == previous_cpl[27*lane +: 27],
                      $sformatf("lane %0d: completion changed before it was taken", lane));
        end
        if (previous_miss_hold[lane]) begin
          expect_true(miss_valid[lane] && {miss_tag[8*lane +: 8], miss_hit_first[4*lane +: 4], miss_hit_end[4*lane +: 4], miss_error[lane], 2'b00} == previous_miss[19*lane +: 19],
                      $sformatf("lane %0d: descriptor changed before it was taken", lane));
        end
      end
      if (previous_hit_hold) expect_true(hit_tvalid && {hit_tdata, hit_tlast, hit_tuser} == previous_hit, "hit stream: beat changed before it was taken");
      if (previous_ar_hold) expect_true(sb_arvalid && {sb_araddr, sb_arlen, sb_arsize, sb_arburst, sb_arcache, sb_arprot} == previous_ar,
                                        "stripe-buffer port: read address changed before it was taken");
      if (previous_free_hold) expect_true(sb_free_valid && sb_free_stripe == previous_free, "sb_free changed before it was taken");

      // handshake kinds seen at each ready input
      if (handshake_marking) begin
        logic [PORTS-1:0] port_valid;
        logic [PORTS-1:0] port_ready;
        port_valid = {sb_free_valid, sb_arvalid, miss_valid[0], cpl_valid[0], hit_tvalid};
        port_ready = {sb_free_ready, sb_arready, miss_ready[0], cpl_ready[0], hit_tready};
        for (int port = 0; port < PORTS; port++) begin
          if (port_valid[port] && !port_ready[port]) stalls[port] = stalls[port] + 1;
          if (port_valid[port] && port_ready[port] && was_stalled[port]) resumed[port] = resumed[port] + 1;
          if (port_valid[port] && port_ready[port] && was_taken[port]) back_to_back[port] = back_to_back[port] + 1;
          was_stalled[port] = port_valid[port] && !port_ready[port];
          was_taken[port] = port_valid[port] && port_ready[port];
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      previous_cpl_hold[lane] = core_rst_n && !window && cpl_valid[lane] && !cpl_ready[lane];
      previous_miss_hold[lane] = core_rst_n && !window && miss_valid[lane] && !miss_ready[lane];
      previous_cpl[27*lane +: 27] = {cpl_tag[8*lane +: 8], cpl_status[3*lane +: 3], cpl_offset[16*lane +: 16]};
      previous_miss[19*lane +: 19] = {miss_tag[8*lane +: 8], miss_hit_first[4*lane +: 4], miss_hit_end[4*lane +: 4], miss_error[lane], 2'b00};
    end
    previous_hit_hold = core_rst_n && !window && hit_tvalid && !hit_tready;
    previous_hit = {hit_tdata, hit_tlast, hit_tuser};
    previous_ar_hold = core_rst_n && !window && sb_arvalid && !sb_arready;
    previous_ar = {sb_araddr, sb_arlen, sb_arsize, sb_arburst, sb_arcache, sb_arprot};
    previous_free_hold = core_rst_n && !window && sb_free_valid && !sb_free_ready;
    previous_free = sb_free_stripe;

    if (window && since_fall == 3) core_flush();

    // done driver, following the controller's rules
    if (!core_rst_n || (window && since_fall >= 3)) begin
      sb_done_valid <= 1'b0;
    end else begin
      if (sb_done_valid && sb_done_ready) begin
        void'(done_tags.pop_front());
        void'(done_after.pop_front());
        void'(done_again.pop_front());
      end
      if (!sb_done_valid || sb_done_ready) begin
        if (done_tags.size() > 0 && (done_after[0] < 0 || result_seen[done_after[0]])
            && percent(next_random()) >= done_gap) begin
          sb_done_valid <= 1'b1;
          sb_done_stripe <= done_tags[0][7:0];
        end else begin
          sb_done_valid <= 1'b0;
          sb_done_stripe <= next_random();
        end
      end
    end
  end

endmodule
