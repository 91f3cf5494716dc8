// Two-flop reset synchronizer for one clock domain.
module reset_sync (
  input  logic clk,
  input  logic reset_n,  // asynchronous, active low
  output logic reset     // synchronous, active high
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
  end

  assign reset = !second_stage;

endmodule
