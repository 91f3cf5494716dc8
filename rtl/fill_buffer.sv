// Fill port and the fill SRAM, one sector slot per miss-queue entry.
module fill_buffer (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         ready_clear,
  input  logic         clear_done,

  // FILL PORT
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [4:0]   fill_entry,
  input  logic [1:0]   fill_state,
  input  logic         fill_last,
  input  logic [255:0] fill_data,

  // MISS QUEUE
  output logic [4:0]   beat_entry,
  input  logic         beat_expected,   // the entry is waiting for its fill
  output logic         first_beat,
  output logic         last_beat,
  output logic [1:0]   beat_state,

  // READS FOR THE UP CHANNELS
  input  logic         read_valid,
  input  logic [5:0]   read_address,
  input  logic         read_soon,
  output logic [255:0] read_data
);

  logic         accept;
  logic         beat_valid;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         write_valid;

  // INPUT REGISTER
  assign accept = fill_valid && fill_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      beat_entry <= fill_entry;
      beat_state <= fill_state;
      beat_last <= fill_last;
    end
  end

  // The data register takes the port every cycle on the free-running clock
  // and is read only in the cycle after a beat is accepted. Behind a clock
  // gate its registers were clocked about 54 ps after the port's reference
  // register, which broke the port's hold budget and drew over 1,300 hold
  // buffers to the ports (runs/top_17_clean).
  always_ff @(posedge core_clk) begin
    beat_data <= fill_data;
  end

  // READY
  // A beat accepted in one cycle is written in the next, so the port closes
  // one cycle ahead of each read by the write crossbar.
  always_ff @(posedge core_clk) begin
    if (core_reset || ready_clear)
      fill_ready <= 1'b0;
    else
      fill_ready <= clear_done && !read_soon;
  end

  // SRAM
  assign write_valid = beat_valid && beat_expected;
  assign first_beat = write_valid && !beat_last;
  assign last_beat = write_valid && beat_last;

  sram_64x256 u_fill_sram (
    .clk          (core_clk),
    .chip_enable  (write_valid || read_valid),
    .write_enable (write_valid),
    .address      (write_valid ? {beat_entry, beat_last} : read_address),
    .write_data   (beat_data),
    .read_data    (read_data)
  );

endmodule
