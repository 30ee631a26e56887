// CRC-32C of 256 bits per cycle in two stages.
module zrr_crc32c (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         data_valid,
  input  logic         data_first,      // first beat of a block
  input  logic [255:0] data,            // byte k in bits [8k+7:8k], in address order
  output logic         crc_valid,
  output logic [31:0]  crc               // CRC of the block up to the last valid beat
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // Column i is the effect of message bit i on the register after the whole
  // beat. The register enters at bits 0 to 31, so its columns are the first 32.
  function automatic logic [256*32-1:0] columns();
    logic [31:0] value;
    value = 32'd1;
    for (int i = 255; i >= 0; i--) begin
      value = value[0] ? ((value >> 1) ^ POLYNOMIAL) : (value >> 1);
      columns[32*i +: 32] = value;
    end
  endfunction

  // Row r of a mask selects the message bits that reach register bit r.
  function automatic logic [32*256-1:0] data_masks();
    logic [256*32-1:0] all_columns;
    all_columns = columns();
    for (int row = 0; row < 32; row++) begin
      for (int i = 0; i < 256; i++) begin
        data_masks[256*row + i] = all_columns[32*i + row];
      end
    end
  endfunction

  function automatic logic [32*32-1:0] state_masks();
    logic [256*32-1:0] all_columns;
    all_columns = columns();
    for (int row = 0; row < 32; row++) begin
      for (int i = 0; i < 32; i++) begin
        state_masks[32*row + i] = all_columns[32*i + row];
      end
    end
  endfunction

  function automatic logic [31:0] initial_term();
    logic [256*32-1:0] all_columns;
    all_columns = columns();
    initial_term = '0;
    for (int i = 0; i < 32; i++) begin
      initial_term = initial_term ^ all_columns[32*i +: 32];
    end
  endfunction

  localparam logic [32*256-1:0] DATA_MASK = data_masks();
  localparam logic [32*32-1:0] STATE_MASK = state_masks();
  localparam logic [31:0] INITIAL_TERM = initial_term();

  // STAGE 1: DATA CONTRIBUTION
  logic        stage1_valid;
  logic        stage1_first;
  logic [31:0] stage1_term;
  logic [31:0] data_term;

  for (genvar row = 0; row < 32; row++) begin : gen_data_row
    assign data_term[row] = ^(data & DATA_MASK[256*row +: 256]);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= data_valid;
    end
  end

  logic stage1_clk;

  zrr_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (data_valid),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_first <= data_first;
    stage1_term <= data_term;
  end

  // STAGE 2: RUNNING STATE
  logic [31:0] state;
  logic [31:0] state_term;
  logic [31:0] carried_term;

  for (genvar row = 0; row < 32; row++) begin : gen_state_row
    assign state_term[row] = ^(state & STATE_MASK[32*row +: 32]);
  end

  assign carried_term = stage1_first ? INITIAL_TERM : state_term;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= stage1_valid;
    end
  end

  logic state_clk;

  zrr_clock_gate u_state_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= stage1_term ^ carried_term;
  end

  assign crc = ~state;

endmodule
