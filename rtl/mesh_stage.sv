// One group of mesh pass-through flops on the fabric clock.
module mesh_stage #(
  parameter int WIDTH = 192
) (
  input  logic             fabric_clk,
  input  logic             fabric_reset,
  input  logic [WIDTH-1:0] mesh_in,
  output logic [WIDTH-1:0] mesh_out
);

  always_ff @(posedge fabric_clk) begin
    if (fabric_reset)
      mesh_out <= '0;
    else
      mesh_out <= mesh_in;
  end

endmodule
