// Bond-field box of one upper-die channel, a black box at this level.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module bond_box (
  input  logic         clk,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_address,
  input  logic [127:0] up_data,
  output logic         down_valid,
  output logic [127:0] down_data
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
