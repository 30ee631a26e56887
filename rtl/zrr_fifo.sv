// First-in first-out queue with a registered output and a free-entry count.
module zrr_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter bit GATED = 1'b0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,
  output logic [$clog2(DEPTH+1)-1:0] free_count
);

  // The output register holds one entry, the ring the other DEPTH - 1.
  localparam int RING = DEPTH - 1;
  localparam int POINTER_BITS = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   ring_count;
  logic [WIDTH-1:0]        ring_data [RING];
  logic [RING-1:0]         entry_write;

  logic pop;
  logic refill;
  logic ring_empty;
  logic bypass;
  logic ring_push;
  logic ring_pop;
  logic out_load;

  // CONTROL
  assign pop = out_valid && out_ready;
  assign refill = !out_valid || out_ready;
  assign ring_empty = (ring_count == '0);
  assign bypass = refill && ring_empty && push;
  assign ring_push = push && !bypass;
  assign ring_pop = refill && !ring_empty;
  assign out_load = ring_pop || bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      ring_count <= '0;
      free_count <= COUNT_BITS'(DEPTH);
    end else begin
      if (refill) begin
        out_valid <= out_load;
      end

      if (ring_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(RING - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (ring_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(RING - 1)) ? '0 : read_pointer + 1'b1;
      end

      if (ring_push && !ring_pop) begin
        ring_count <= ring_count + 1'b1;
      end else if (ring_pop && !ring_push) begin
        ring_count <= ring_count - 1'b1;
      end

      if (push && !pop) begin
        free_count <= free_count - 1'b1;
      end else if (pop && !push) begin
        free_count <= free_count + 1'b1;
      end
    end
  end

  // RING ENTRIES
  for (genvar i = 0; i < RING; i++) begin : gen_entry
    logic [WIDTH-1:0] entry_data;

    assign entry_write[i] = ring_push && (write_pointer == POINTER_BITS'(i));

    if (GATED) begin : gen_gated
      logic entry_clk;

      zrr_clock_gate u_gate (
        .clk        (clk),
        .enable     (entry_write[i]),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= push_data;
      end
    end else begin : gen_plain
      always_ff @(posedge clk) begin
        if (entry_write[i]) begin
          entry_data <= push_data;
        end
      end
    end

    assign ring_data[i] = entry_data;
  end

  // OUTPUT REGISTER
  logic [WIDTH-1:0] out_next;

  assign out_next = ring_empty ? push_data : ring_data[read_pointer];

  if (GATED) begin : gen_out_gated
    logic out_clk;

    zrr_clock_gate u_gate (
      .clk        (clk),
      .enable     (out_load),
      .test_enable(scan_en),
      .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_data <= out_next;
    end
  end else begin : gen_out_plain
    always_ff @(posedge clk) begin
      if (out_load) begin
        out_data <= out_next;
      end
    end
  end

endmodule
