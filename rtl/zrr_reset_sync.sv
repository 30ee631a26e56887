// Core reset synchronizer, asserting and releasing through both stages.
module zrr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic core_reset
);

  // The inverter sits ahead of the first stage so that the reset net leaves a flop.
  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= !reset_n;
    core_reset <= first_stage;
  end

endmodule
