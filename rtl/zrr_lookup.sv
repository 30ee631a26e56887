// Separator search, hit window, range search and per-block buffer addresses of one pipeline.
module zrr_lookup (
  input  logic         clk,
  input  logic         scan_en,

  // C2: forwarded release pointer
  input  logic         c1_read,
  input  logic [15:0]  c1_offset,
  input  logic [16:0]  forwarded_release,

  // C3: registered pointer and root words
  input  logic         c2_read,
  input  logic [46:0]  c2_word,
  input  logic [255:0] c2_root,
  input  logic [15:0]  c2_offset,
  input  logic [3:0]   c2_count,
  output logic [3:0]   search_leaf,

  // C4
  input  logic         c3_active,
  input  logic         c3_probe,
  input  logic [46:0]  c3_word,
  output logic [3:0]   c3_hit_first,
  output logic [3:0]   c3_hit_end,
  output logic         c3_has_hits,

  // C5: forwarded range ends in bank order, range 4b+s at [16(4b+s)+15:16(4b+s)]
  input  logic         c4_active,
  input  logic [3:0]   c4_leaf,
  input  logic [255:0] bank_end,

  // C6
  input  logic         c5_active,
  input  logic [255:0] c5_leaf_words,
  input  logic [511:0] c5_payload_words,
  output logic [191:0] hit_address,
  output logic [63:0]  probe_end,
  output logic [31:0]  probe_stripe,

  // C7
  output logic [16:0]  c6_point,
  output logic [6:0]   c6_ranges,
  output logic [3:0]   c6_range_valid,
  output logic [3:0]   c6_hit_first,
  output logic [3:0]   c6_hit_blocks
);

  function automatic logic [3:0] lowest_set(input logic [15:0] vector);
    logic [15:0] first;
    logic [3:0] index;
    for (int i = 0; i < 16; i++) begin
      first[i] = vector[i] && ((vector & ((16'd1 << i) - 16'd1)) == 16'd0);
    end
    index = '0;
    for (int i = 0; i < 16; i++) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (i[bit_index])
          index[bit_index] = index[bit_index] | first[i];
      end
    end
    return index;
  endfunction

  function automatic logic [3:0] clamp_gap(input logic [17:0] gap, input logic [3:0] count);
    if (gap[17])
      return 4'd0;
    if ((gap[16:4] != '0) || (gap[3:0] >= count))
      return count;
    return gap[3:0];
  endfunction

  // C2 KEY
  // The key is the first block that can hit. Only the release pointer of an
  // older operation is forwarded into it, and that needs no arithmetic.
  logic        c2_clk;
  logic [16:0] c2_key;

  zrr_clock_gate u_c2_gate (
    .clk        (clk),
    .enable     (c1_read),
    .test_enable(scan_en),
    .gated_clk  (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_key <= ({1'b0, c1_offset} >= forwarded_release) ? {1'b0, c1_offset} : forwarded_release;
  end

  // C3 LIVE LEAVES
  // Leaves of the live ring, counted from the head leaf. A span of 16 means the
  // ring has wrapped back into the head leaf.
  logic [16:0] write_pointer;
  logic [16:0] release_pointer;
  logic [5:0]  head;
  logic [6:0]  ranges;
  logic [6:0]  span_sum;
  logic [4:0]  span;
  logic [15:0] live_leaf;
  logic [15:0] upper_leaf;

  assign write_pointer = c2_word[16:0];
  assign release_pointer = c2_word[33:17];
  assign head = c2_word[39:34];
  assign ranges = c2_word[46:40];

  assign span_sum = {5'd0, head[1:0]} + ranges - 7'd1;
  assign span = span_sum[6:2];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [3:0] distance;
      distance = 4'(j) - head[5:2];
      live_leaf[j] = (ranges != '0) && ({1'b0, distance} <= span);
      upper_leaf[j] = 4'(j) > head[5:2];
    end
  end

  // C3 SEPARATOR SEARCH
  // Ring order starts at the leaf after the head leaf and ends with the head
  // leaf, because a wrapped ring keeps its newest ranges there.
  logic [15:0] reaching_leaf;
  logic [15:0] candidate;
  logic [15:0] upper_candidate;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      reaching_leaf[j] = c2_root[16*j +: 16] >= c2_key[15:0];
    end
  end

  assign candidate = reaching_leaf & live_leaf;
  assign upper_candidate = candidate & upper_leaf;
  assign search_leaf = (upper_candidate != '0) ? lowest_set(upper_candidate) : lowest_set(candidate);

  // C3 HIT WINDOW
  logic [17:0] release_gap;
  logic [17:0] write_gap;
  logic [3:0]  hit_first;
  logic [3:0]  hit_end;

  assign release_gap = {1'b0, release_pointer} - {2'b0, c2_offset};
  assign write_gap = {1'b0, write_pointer} - {2'b0, c2_offset};
  assign hit_first = clamp_gap(release_gap, c2_count);
  assign hit_end = clamp_gap(write_gap, c2_count);

  logic        c3_clk;
  logic [16:0] c3_key;
  logic [7:0]  c3_head_offset;

  zrr_clock_gate u_c3_gate (
    .clk        (clk),
    .enable     (c2_read),
    .test_enable(scan_en),
    .gated_clk  (c3_clk)
  );

  always_ff @(posedge c3_clk) begin
    c3_key <= c2_key;
    c3_head_offset <= c2_key[7:0] - release_pointer[7:0];
    c3_hit_first <= hit_first;
    c3_hit_end <= hit_end;
    c3_has_hits <= hit_end > hit_first;
  end

  // C4 OPERANDS FOR THE BANKS
  logic        c4_clk;
  logic [16:0] c4_point;
  logic [7:0]  c4_head_offset;
  logic [5:0]  c4_head;
  logic [6:0]  c4_ranges;
  logic [3:0]  c4_hit_first;
  logic [3:0]  c4_hit_blocks;

  zrr_clock_gate u_c4_gate (
    .clk        (clk),
    .enable     (c3_active),
    .test_enable(scan_en),
    .gated_clk  (c4_clk)
  );

  always_ff @(posedge c4_clk) begin
    c4_point <= c3_probe ? c3_word[33:17] : c3_key;
    c4_head_offset <= c3_head_offset;
    c4_head <= c3_word[39:34];
    c4_ranges <= c3_word[46:40];
    c4_hit_first <= c3_hit_first;
    c4_hit_blocks <= c3_hit_end - c3_hit_first;
  end

  // C5 RANGE MASKS AND END DIFFERENCES
  // Banks hold leaves j-1 to j+2 of the window; bank b holds the one with
  // leaf mod 4 = b. Range 4b+s of the window is slot s of bank b.
  logic [3:0]  base_leaf;
  logic [15:0] live_range;
  logic [15:0] head_range;
  logic [15:0] below_key;
  logic [15:0] far_from_key;
  logic [143:0] key_gap;

  assign base_leaf = c4_leaf - 4'd1;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] leaf_high;
      leaf_high = base_leaf[3:2] + ((2'(b) < base_leaf[1:0]) ? 2'd1 : 2'd0);
      for (int s = 0; s < 4; s++) begin
        logic [5:0]  index;
        logic [5:0]  distance;
        logic [17:0] difference;
        index = {leaf_high, 2'(b), 2'(s)};
        distance = index - c4_head;
        live_range[4*b+s] = {1'b0, distance} < c4_ranges;
        head_range[4*b+s] = distance == '0;
        difference = {2'b0, bank_end[16*(4*b+s) +: 16]} - {1'b0, c4_point};
        below_key[4*b+s] = difference[17];
        far_from_key[4*b+s] = !difference[17] && (difference[16:3] != '0);
        key_gap[9*(4*b+s) +: 9] = difference[8:0];
      end
    end
  end

  logic         c5_clk;
  logic [15:0]  c5_live;
  logic [15:0]  c5_head;
  logic [15:0]  c5_below;
  logic [15:0]  c5_far;
  logic [143:0] c5_gap;
  logic [7:0]   c5_head_offset;
  logic [16:0]  c5_point;
  logic [6:0]   c5_ranges;
  logic [3:0]   c5_hit_first;
  logic [3:0]   c5_hit_blocks;

  zrr_clock_gate u_c5_gate (
    .clk        (clk),
    .enable     (c4_active),
    .test_enable(scan_en),
    .gated_clk  (c5_clk)
  );

  always_ff @(posedge c5_clk) begin
    c5_live <= live_range;
    c5_head <= head_range;
    c5_below <= below_key;
    c5_far <= far_from_key;
    c5_gap <= key_gap;
    c5_head_offset <= c4_head_offset;
    c5_point <= c4_point;
    c5_ranges <= c4_ranges;
    c5_hit_first <= c4_hit_first;
    c5_hit_blocks <= c4_hit_blocks;
  end

  // C6 RANGE SEARCH
  // Block m of the window (offset key + m) lies in the live range whose end
  // reaches it while its predecessor's end does not. The head range starts at
  // the release pointer, which never exceeds the key. In bank order the
  // window's first range (slot 0 of leaf j-1) follows slot 3 of leaf j+2
  // instead of its true predecessor. It needs no mask: its end reaches a hit
  // block only when the ring has wrapped and j is the leaf after the head
  // leaf, and slot 3 of leaf j+2 then reaches that block too.
  logic [127:0] reaching;
  logic [127:0] match;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      for (int m = 0; m < 8; m++) begin
        reaching[16*m+i] = !c5_below[i] && (c5_far[i] || (c5_gap[9*i +: 3] >= 3'(m)));
      end
    end
    for (int m = 0; m < 8; m++) begin
      for (int i = 0; i < 16; i++) begin
        logic start_reached;
        start_reached = c5_head[i] || !reaching[16*m + (i+15)%16];
        match[16*m+i] = c5_live[i] && reaching[16*m+i] && start_reached;
      end
    end
  end

  // Each range's buffer address of the key, formed beside the match. For a
  // range that holds block m, key - start lies in -7 to 254, so nine bits of
  // it suffice.
  logic [383:0] key_address;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [8:0] key_offset;
      key_offset = c5_head[i] ? {1'b0, c5_head_offset} : ~c5_gap[9*((i+15)%16) +: 9];
      key_address[24*i +: 24] = c5_payload_words[32*i +: 24] + {{15{key_offset[8]}}, key_offset};
    end
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      logic [23:0] selected_address;
      selected_address = '0;
      for (int i = 0; i < 16; i++) begin
        selected_address = selected_address | ({24{match[16*m+i]}} & key_address[24*i +: 24]);
      end
      hit_address[24*m +: 24] = selected_address + 24'(m);
    end
  end

  // C6 PROBE: FIRST FOUR RANGES FROM THE HEAD
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [15:0] end_value;
      logic [7:0]  stripe_value;
      end_value = '0;
      stripe_value = '0;
      for (int i = 0; i < 16; i++) begin
        end_value = end_value | ({16{c5_head[(i+16-k)%16]}} & c5_leaf_words[16*i +: 16]);
        stripe_value = stripe_value | ({8{c5_head[(i+16-k)%16]}} & c5_payload_words[32*i+24 +: 8]);
      end
      probe_end[16*k +: 16] = end_value;
      probe_stripe[8*k +: 8] = stripe_value;
    end
  end

  logic c6_clk;

  zrr_clock_gate u_c6_gate (
    .clk        (clk),
    .enable     (c5_active),
    .test_enable(scan_en),
    .gated_clk  (c6_clk)
  );

  always_ff @(posedge c6_clk) begin
    c6_point <= c5_point;
    c6_ranges <= c5_ranges;
    for (int k = 0; k < 4; k++) begin
      c6_range_valid[k] <= c5_ranges > 7'(k);
    end
    c6_hit_first <= c5_hit_first;
    c6_hit_blocks <= c5_hit_blocks;
  end

endmodule
