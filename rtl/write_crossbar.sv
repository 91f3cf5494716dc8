// Fill-buffer words to the four up channels as 128-bit write beats.
module write_crossbar (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // FILL WRITE LAUNCH
  input  logic         launch_valid,
  input  logic [1:0]   launch_channel,
  input  logic [4:0]   launch_slot,
  input  logic [15:0]  launch_address,
  output logic [3:0]   channel_busy,    // write beats not yet at the box

  // FILL SRAM READ
  output logic         read_valid,
  output logic [5:0]   read_address,
  output logic         read_soon,       // SRAM read in the cycle after next
  input  logic [255:0] read_data,
  output logic         slot_read,       // last word of the slot read
  output logic [4:0]   slot_read_entry,

  // UP CHANNELS
  output logic [3:0]   write_load,
  output logic [15:0]  write_address,
  output logic [3:0]   up_load,
  output logic [127:0] up_beat
);

  // A launch reads word 0 two cycles later and word 1 two cycles after that.
  // The command and beat 0 reach the box register three cycles after launch.
  // Launches are at least four cycles apart, so stages 3 to 6 never overlap.
  logic [6:1]   stage_valid;
  logic [1:0]   stage_channel [6:1];
  logic [4:0]   stage_slot [4:1];
  logic [15:0]  stage_address [3:1];
  logic [127:0] upper_half;
  logic         upper_clk;
  logic         lower_beat;

  // LAUNCH PIPELINE
  always_ff @(posedge core_clk) begin
    if (core_reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[5:1], launch_valid};
  end

  always_ff @(posedge core_clk) begin
    stage_channel[1] <= launch_channel;
    stage_slot[1] <= launch_slot;
    stage_address[1] <= launch_address;
    for (int stage = 2; stage <= 6; stage++)
      stage_channel[stage] <= stage_channel[stage - 1];
    for (int stage = 2; stage <= 4; stage++)
      stage_slot[stage] <= stage_slot[stage - 1];
    for (int stage = 2; stage <= 3; stage++)
      stage_address[stage] <= stage_address[stage - 1];
  end

  // Reads on the channel wait until the box has taken all four write beats,
  // so a read never meets the write of its own sector.
  always_comb begin
    channel_busy = '0;
    for (int stage = 1; stage <= 4; stage++)
      if (stage_valid[stage])
        channel_busy[stage_channel[stage]] = 1'b1;
  end

  // SRAM READS
  assign read_valid = stage_valid[2] || stage_valid[4];
  assign read_address = stage_valid[2] ? {stage_slot[2], 1'b0} : {stage_slot[4], 1'b1};
  assign read_soon = launch_valid || stage_valid[2];
  assign slot_read = stage_valid[4];
  assign slot_read_entry = stage_slot[4];

  // WRITE COMMAND
  always_comb begin
    write_load = '0;
    if (stage_valid[3])
      write_load[stage_channel[3]] = 1'b1;
  end

  assign write_address = stage_address[3];

  // UPPER HALF OF EACH WORD
  assign lower_beat = stage_valid[3] || stage_valid[5];

  clock_gate u_upper_gate (
    .clk         (core_clk),
    .enable      (lower_beat),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_half <= read_data[255:128];
  end

  // BEATS
  always_comb begin
    up_load = '0;
    for (int stage = 3; stage <= 6; stage++)
      if (stage_valid[stage])
        up_load[stage_channel[stage]] = 1'b1;
  end

  assign up_beat = lower_beat ? read_data[127:0] : upper_half;

endmodule
