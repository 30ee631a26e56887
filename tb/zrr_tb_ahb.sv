module zrr_tb_ahb (
  input  logic        clk,
  input  logic        hresetn,
  input  int unsigned seed,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  int unsigned state;
  bit started;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    started = 1'b0;
    state = seed | 32'h1;
  end

  function automatic int unsigned next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // One transfer: address phase from now, data phase until HREADYOUT.
  // Outputs change a little after the rising edge, because a task called from
  // an initial block cannot use nonblocking assignments.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data, output logic [31:0] read_data,
                          output bit error, output int waits, output bit error_two_cycle);
    int unsigned noise;
    bit first_error;
    #(0.1ns);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(posedge clk);
    #(0.1ns);
    noise = next_random();
    hsel = noise[0];
    haddr = noise[12:1];
    htrans = 2'b00;
    hwrite = noise[13];
    hsize = 3'd2;
    hwdata = write ? data : noise;
    waits = 0;
    first_error = 1'b0;
    forever begin
      @(posedge clk);
      if (hreadyout) break;
      if (hresp && waits == 0) first_error = 1'b1;
      waits = waits + 1;
      if (waits > 64) begin
        $error("AHB: transfer to 0x%03h waits over 64 cycles", address);
        break;
      end
    end
    read_data = hrdata;
    error = hresp;
    error_two_cycle = first_error && waits == 1;
  endtask

  // AHB-Lite needs HREADYOUT high and an OKAY response while HRESETn is low.
  // The first edge after power-on is skipped, because the synchronous reset
  // acts only there.
  always @(posedge clk) begin
    if (!hresetn && started) begin
      if (!hreadyout || hresp) $error("AHB: HREADYOUT low or ERROR during ahb_hresetn low");
    end
    started = 1'b1;
  end

endmodule
