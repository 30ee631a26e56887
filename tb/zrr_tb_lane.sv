module zrr_tb_lane #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  int                  gap_percent,
  input  int unsigned         seed,
  input  logic [LANES-1:0]    ready,
  output logic [LANES-1:0]    valid,
  output logic [2*LANES-1:0]  op,
  output logic [7*LANES-1:0]  zone,
  output logic [16*LANES-1:0] offset,
  output logic [8*LANES-1:0]  count,
  output logic [24*LANES-1:0] buffer,
  output logic [8*LANES-1:0]  stripe,
  output logic [8*LANES-1:0]  tag,
  output logic [32*LANES-1:0] index  // case record of each lane's command
);

  // Dynamic arrays of queues, because Verilator 5.046 pushes into the wrong
  // queue of a fixed-size array of queues indexed by a variable.
  logic [127:0] records [][$];
  int indices [][$];
  int unsigned state [LANES];
  int idle_left [LANES];  // cycles left of a gap record
  bit drop [LANES];

  initial begin
    records = new[LANES];
    indices = new[LANES];
    valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      index[32*lane +: 32] = '1;
      idle_left[lane] = 0;
      drop[lane] = 1'b0;
      state[lane] = (seed ^ (32'h2222_0002 * lane)) | 32'h1;
    end
  end

  function automatic int unsigned next_random(int lane);
    state[lane] = state[lane] ^ (state[lane] << 13);
    state[lane] = state[lane] ^ (state[lane] >> 17);
    state[lane] = state[lane] ^ (state[lane] << 5);
    return state[lane];
  endfunction

  // Commands and gaps go to the lane that their record names.
  function automatic void push(int case_index, logic [127:0] record);
    int lane;
    lane = int'(record[123:120]);
    if (lane >= LANES) begin
      $error("bench: case record %0d is for lane %0d of %0d", case_index, lane, LANES);
      return;
    end
    records[lane].push_back(record);
    indices[lane].push_back(case_index);
  endfunction

  // Commands queued before a core reset never reach the design.
  function automatic void flush();
    for (int lane = 0; lane < LANES; lane++) begin
      records[lane].delete();
      indices[lane].delete();
      idle_left[lane] = 0;
      drop[lane] = 1'b1;
    end
  endfunction

  function automatic int pending(int lane);
    return records[lane].size() + (valid[lane] ? 1 : 0) + (idle_left[lane] > 0 ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    logic [127:0] record;
    int record_index;
    bit free_slot;
    int unsigned noise;
    for (int lane = 0; lane < LANES; lane++) begin
      free_slot = !valid[lane] || ready[lane] || drop[lane];
      drop[lane] = 1'b0;
      if (free_slot && idle_left[lane] == 0 && records[lane].size() > 0
          && records[lane][0][127:124] == zrr_tb_pkg::K_GAP) begin
        idle_left[lane] = int'(records[lane][0][111:80]);
        void'(records[lane].pop_front());
        void'(indices[lane].pop_front());
      end
      if (free_slot) begin
        if (idle_left[lane] == 0 && records[lane].size() > 0
            && zrr_tb_pkg::percent(next_random(lane)) >= gap_percent) begin
          record = records[lane].pop_front();
          record_index = indices[lane].pop_front();
          index[32*lane +: 32] <= record_index;
          valid[lane] <= 1'b1;
          op[2*lane +: 2] <= record[117:116];
          zone[7*lane +: 7] <= record[114:108];
          offset[16*lane +: 16] <= record[107:92];
          count[8*lane +: 8] <= record[91:84];
          buffer[24*lane +: 24] <= record[83:60];
          stripe[8*lane +: 8] <= record[59:52];
          tag[8*lane +: 8] <= record[51:44];
        end else begin
          // idle fields carry noise
          if (idle_left[lane] > 0) idle_left[lane] = idle_left[lane] - 1;
          noise = next_random(lane);
          valid[lane] <= 1'b0;
          index[32*lane +: 32] <= '1;
          op[2*lane +: 2] <= noise[1:0];
          zone[7*lane +: 7] <= noise[8:2];
          offset[16*lane +: 16] <= noise[24:9];
          count[8*lane +: 8] <= noise[31:24];
          buffer[24*lane +: 24] <= {noise[23:0]};
          stripe[8*lane +: 8] <= noise[15:8];
          tag[8*lane +: 8] <= noise[7:0];
        end
      end
    end
  end

endmodule
