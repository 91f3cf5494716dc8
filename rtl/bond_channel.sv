// Command, write-data and read-data registers beside one bond box.
module bond_channel (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // COMMANDS FROM THE SCHEDULER AND THE WRITE CROSSBAR
  input  logic         read_load,
  input  logic [15:0]  read_address,
  input  logic         write_load,
  input  logic [15:0]  write_address,
  input  logic         up_load,
  input  logic [127:0] up_beat,

  // BOX PINS
  output logic         box_cmd_valid,
  output logic         box_cmd_write,
  output logic [15:0]  box_cmd_address,
  output logic [127:0] box_up_data,
  input  logic         box_down_valid,
  input  logic [127:0] box_down_data,

  // RETURNED BEATS
  output logic         down_valid,
  output logic [127:0] down_data
);

  logic up_clk;
  logic down_clk;

  // COMMAND REGISTER
  always_ff @(posedge core_clk) begin
    if (core_reset)
      box_cmd_valid <= 1'b0;
    else
      box_cmd_valid <= read_load || write_load;
  end

  always_ff @(posedge core_clk) begin
    if (read_load || write_load) begin
      box_cmd_write <= write_load;
      box_cmd_address <= write_load ? write_address : read_address;
    end
  end

  // WRITE BEATS
  clock_gate u_up_gate (
    .clk         (core_clk),
    .enable      (up_load),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  always_ff @(posedge up_clk) begin
    box_up_data <= up_beat;
  end

  // READ BEATS
  always_ff @(posedge core_clk) begin
    if (core_reset)
      down_valid <= 1'b0;
    else
      down_valid <= box_down_valid;
  end

  clock_gate u_down_gate (
    .clk         (core_clk),
    .enable      (box_down_valid),
    .test_enable (scan_en),
    .gated_clk   (down_clk)
  );

  always_ff @(posedge down_clk) begin
    down_data <= box_down_data;
  end

endmodule
