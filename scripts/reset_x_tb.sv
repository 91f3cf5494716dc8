// Four-state reset testbench of the slice with idle inputs.
`timescale 1ns/1ps

module reset_x_tb;

  parameter real CORE_PERIOD = 1.0;
  parameter real FABRIC_PERIOD = 1.25;
  parameter int RESET_CYCLES = 8;      // core cycles with both resets low
  parameter int SETTLE_EDGES = 3;      // two synchroniser edges and the edge that clears the registers
  parameter int CHECK_CYCLES = 1000;   // beyond the 256-cycle tag clear

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = !fabric_clk;

  // DESIGN WITH IDLE INPUTS
  logic         req_ready;
  logic         rsp_valid;
  logic [7:0]   rsp_id;
  logic [2:0]   rsp_status;
  logic [3:0]   rsp_way;
  logic [4:0]   rsp_entry;
  logic [15:0]  rsp_data;
  logic         hit_valid;
  logic [7:0]   hit_id;
  logic         hit_last;
  logic [255:0] hit_data;
  logic         fill_ready;
  logic         victim_valid;
  logic [38:0]  victim_address;
  logic         victim_last;
  logic [255:0] victim_data;
  logic [575:0] mesh_out;
  logic [27:0]  scan_out;

  llc_stack_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .req_valid      (1'b0),
    .req_ready      (req_ready),
    .req_data       (80'd0),
    .rsp_valid      (rsp_valid),
    .rsp_id         (rsp_id),
    .rsp_status     (rsp_status),
    .rsp_way        (rsp_way),
    .rsp_entry      (rsp_entry),
    .rsp_data       (rsp_data),
    .hit_valid      (hit_valid),
    .hit_id         (hit_id),
    .hit_last       (hit_last),
    .hit_data       (hit_data),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_entry     (5'd0),
    .fill_state     (2'd0),
    .fill_last      (1'b0),
    .fill_data      (256'd0),
    .victim_valid   (victim_valid),
    .victim_ready   (1'b1),
    .victim_address (victim_address),
    .victim_last    (victim_last),
    .victim_data    (victim_data),
    .mesh_in        (576'd0),
    .mesh_out       (mesh_out),
    .scan_en        (1'b0),
    .scan_in        (28'd0),
    .scan_out       (scan_out)
  );

  // CONTROL SIGNALS
  // The slice's valid and ready outputs, the banks' handshake outputs and
  // the command valid of every bond box, which the idle box model relies on.
  localparam int CONTROLS = 21;
  logic [CONTROLS-1:0] control;
  assign control = {
    req_ready, rsp_valid, hit_valid, fill_ready, victim_valid,
    dut.u_bank0.clear_done, dut.u_bank0.op_ready, dut.u_bank0.res_valid,
    dut.u_bank1.clear_done, dut.u_bank1.op_ready, dut.u_bank1.res_valid,
    dut.u_bank2.clear_done, dut.u_bank2.op_ready, dut.u_bank2.res_valid,
    dut.u_bank3.clear_done, dut.u_bank3.op_ready, dut.u_bank3.res_valid,
    dut.u_box0.cmd_valid, dut.u_box1.cmd_valid, dut.u_box2.cmd_valid, dut.u_box3.cmd_valid
  };
  string names [CONTROLS] = '{
    "req_ready", "rsp_valid", "hit_valid", "fill_ready", "victim_valid",
    "u_bank0.clear_done", "u_bank0.op_ready", "u_bank0.res_valid",
    "u_bank1.clear_done", "u_bank1.op_ready", "u_bank1.res_valid",
    "u_bank2.clear_done", "u_bank2.op_ready", "u_bank2.res_valid",
    "u_bank3.clear_done", "u_bank3.op_ready", "u_bank3.res_valid",
    "u_box0.cmd_valid", "u_box1.cmd_valid", "u_box2.cmd_valid", "u_box3.cmd_valid"
  };

  // Data outputs may be unknown. Their unknown bits are counted for the
  // record, not judged.
  logic [1421:0] data_outputs;
  assign data_outputs = {rsp_id, rsp_status, rsp_way, rsp_entry, rsp_data, hit_id, hit_last, hit_data,
                         victim_address, victim_last, victim_data, mesh_out, scan_out};

  // SEQUENCE
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int box_commands = 0;
  int checked = 0;
  int failures = 0;
  bit ready_seen = 1'b0;

  initial begin
    int data_unknown;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
      first_unknown[i] = -1;
    end

    // Both resets are asserted together at time zero and released between
    // clock edges, as the interface allows for asynchronous assertion.
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    $display("reset_x released both resets at %0.3f ns", $realtime);
    repeat (SETTLE_EDGES) @(posedge core_clk);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      checked++;
      if (req_ready === 1'b1)
        ready_seen = 1'b1;
      for (int i = 0; i < CONTROLS; i++)
        if (control[CONTROLS - 1 - i] !== 1'b0 && control[CONTROLS - 1 - i] !== 1'b1) begin
          if (first_unknown[i] < 0)
            first_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
      for (int i = 0; i < 4; i++)
        if (control[i] === 1'b1)
          box_commands++;
    end

    data_unknown = 0;
    for (int bit_index = 0; bit_index < $bits(data_outputs); bit_index++)
      if (data_outputs[bit_index] !== 1'b0 && data_outputs[bit_index] !== 1'b1)
        data_unknown++;

    // REPORT
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_cycles[i]) begin
        $display("reset_x unknown %0s in %0d of %0d cycles, first in cycle %0d", names[i], unknown_cycles[i], checked,
                 first_unknown[i]);
        failures++;
      end else begin
        $display("reset_x known %0s", names[i]);
      end
    if (box_commands) begin
      $display("reset_x box commands in the idle window: %0d", box_commands);
      failures++;
    end
    $display("reset_x req_ready %0s within %0d cycles", ready_seen ? "rose" : "did not rise", checked);
    $display("reset_x data bits unknown at the end: %0d of %0d", data_unknown, $bits(data_outputs));
    $display("reset_x done, %0d signals, %0d cycles, %0d unknown", CONTROLS, checked, failures);
    $finish;
  end

endmodule

// IDLE BOND BOX
// Icarus cannot read the behavioural box model (unpacked structs), and no
// command reaches a box while the inputs are idle, so an idle box that
// drives zeros stands in for it. The testbench checks cmd_valid for that.
module bond_box (
  input  logic         clk,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_address,
  input  logic [127:0] up_data,
  output logic         down_valid,
  output logic [127:0] down_data
);
  assign down_valid = 1'b0;
  assign down_data = '0;
endmodule
