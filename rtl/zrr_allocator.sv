// Pointer updates of appends, zone sets and commits, and the merges of root, leaf and payload words.
module zrr_allocator (
  input  logic         clk,
  input  logic         scan_en,

  // C3: update, forwarded to the operation behind in C2
  input  logic [46:0]  c2_word,
  input  logic [16:0]  c2_pointer,
  input  logic [7:0]   c2_count,
  input  logic [31:0]  c2_payload,
  input  logic         c2_append,
  input  logic         c2_zone_set,
  input  logic         c2_commit,
  input  logic         c2_bad_command,
  input  logic         c2_load,
  input  logic [255:0] c2_root,
  output logic [46:0]  updated_word,
  output logic         updated_insert,
  output logic [3:0]   updated_leaf,
  output logic [15:0]  updated_end,
  output logic [46:0]  c3_word,
  output logic [2:0]   c3_status,
  output logic [15:0]  c3_cpl_offset,
  output logic [7:0]   c3_count,
  output logic [15:0]  c3_end,
  output logic [31:0]  c3_payload,
  output logic [255:0] c3_root,

  // C4
  input  logic         c3_write,
  input  logic         c3_insert,
  output logic [46:0]  c4_word,
  output logic [1:0]   c4_slot,

  // C5
  input  logic         c4_insert,
  output logic [1:0]   c5_slot,
  output logic [15:0]  c5_end,
  output logic [31:0]  c5_payload,

  // C6: own bank words of the append
  input  logic [1:0]   c5_bank,
  input  logic [255:0] c5_leaf_words,
  input  logic [511:0] c5_payload_words,
  output logic [63:0]  merged_leaf,
  output logic [127:0] merged_payload
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_FULL = 3'd1;
  localparam logic [2:0] STATUS_END = 3'd2;
  localparam logic [2:0] STATUS_BUSY = 3'd3;
  localparam logic [2:0] STATUS_BAD = 3'd4;

  // C3 POINTER UPDATE
  logic [16:0] write_pointer;
  logic [16:0] release_pointer;
  logic [5:0]  head;
  logic [6:0]  ranges;
  logic [17:0] last_block;
  logic [16:0] next_write;
  logic [5:0]  next_index;
  logic        full;
  logic        past_end;
  logic        empty;
  logic [2:0]  status;
  logic [15:0] cpl_offset;

  assign write_pointer = c2_word[16:0];
  assign release_pointer = c2_word[33:17];
  assign head = c2_word[39:34];
  assign ranges = c2_word[46:40];

  assign last_block = {1'b0, write_pointer} + {10'd0, c2_count - 8'd1};
  assign next_write = write_pointer + {9'd0, c2_count};
  assign next_index = head + ranges[5:0];
  assign full = ranges[6];
  assign past_end = last_block[17:16] != '0;
  assign empty = ranges == '0;

  assign updated_insert = c2_append && !full && !past_end;
  assign updated_leaf = next_index[5:2];
  assign updated_end = last_block[15:0];

  always_comb begin
    updated_word = c2_word;
    status = STATUS_OK;
    cpl_offset = '0;
    if (c2_append) begin
      if (full) begin
        status = STATUS_FULL;
      end else if (past_end) begin
        status = STATUS_END;
      end else begin
        updated_word = {ranges + 7'd1, head, release_pointer, next_write};
        cpl_offset = write_pointer[15:0];
      end
    end
    if (c2_zone_set) begin
      if (empty) begin
        updated_word = {7'd0, head, c2_pointer, c2_pointer};
        cpl_offset = c2_pointer[15:0];
      end else begin
        status = STATUS_BUSY;
      end
    end
    if (c2_commit) begin
      updated_word = {ranges - {4'd0, c2_count[2:0]}, head + {3'd0, c2_count[2:0]}, c2_pointer, write_pointer};
    end
    if (c2_bad_command) begin
      status = STATUS_BAD;
    end
  end

  // C3 ROOT MERGE
  logic [255:0] merged_root;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      merged_root[16*j +: 16] = (updated_leaf == 4'(j)) ? updated_end : c2_root[16*j +: 16];
    end
  end

  logic       c3_word_clk;
  logic       c3_append_clk;
  logic [1:0] c3_slot;

  zrr_clock_gate u_c3_word_gate (
    .clk        (clk),
    .enable     (c2_load),
    .test_enable(scan_en),
    .gated_clk  (c3_word_clk)
  );

  zrr_clock_gate u_c3_append_gate (
    .clk        (clk),
    .enable     (c2_append),
    .test_enable(scan_en),
    .gated_clk  (c3_append_clk)
  );

  always_ff @(posedge c3_word_clk) begin
    c3_word <= updated_word;
  end

  always_ff @(posedge clk) begin
    if (c2_append || c2_zone_set || c2_bad_command) begin
      c3_status <= status;
      c3_cpl_offset <= cpl_offset;
    end
  end

  always_ff @(posedge c3_append_clk) begin
    c3_root <= merged_root;
    c3_count <= c2_count;
    c3_slot <= next_index[1:0];
    c3_end <= updated_end;
    c3_payload <= c2_payload;
  end

  // C4 AND C5 INSERT OPERANDS
  // The pointer word is kept one more cycle for the read that was issued on
  // the edge of its write.
  logic c4_word_clk;
  logic c4_insert_clk;
  logic [15:0] c4_end;
  logic [31:0] c4_payload;

  zrr_clock_gate u_c4_word_gate (
    .clk        (clk),
    .enable     (c3_write),
    .test_enable(scan_en),
    .gated_clk  (c4_word_clk)
  );

  zrr_clock_gate u_c4_insert_gate (
    .clk        (clk),
    .enable     (c3_insert),
    .test_enable(scan_en),
    .gated_clk  (c4_insert_clk)
  );

  always_ff @(posedge c4_word_clk) begin
    c4_word <= c3_word;
  end

  always_ff @(posedge c4_insert_clk) begin
    c4_slot <= c3_slot;
    c4_end <= c3_end;
    c4_payload <= c3_payload;
  end

  logic c5_insert_clk;

  zrr_clock_gate u_c5_insert_gate (
    .clk        (clk),
    .enable     (c4_insert),
    .test_enable(scan_en),
    .gated_clk  (c5_insert_clk)
  );

  always_ff @(posedge c5_insert_clk) begin
    c5_slot <= c4_slot;
    c5_end <= c4_end;
    c5_payload <= c4_payload;
  end

  // C6 LEAF AND PAYLOAD MERGE
  logic [63:0]  own_leaf;
  logic [127:0] own_payload;

  assign own_leaf = c5_leaf_words[64*c5_bank +: 64];
  assign own_payload = c5_payload_words[128*c5_bank +: 128];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      merged_leaf[16*s +: 16] = (c5_slot == 2'(s)) ? c5_end : own_leaf[16*s +: 16];
      merged_payload[32*s +: 32] = (c5_slot == 2'(s)) ? c5_payload : own_payload[32*s +: 32];
    end
  end

endmodule
