// Hold registers of the four down channels and their select into hit data and the victim buffer.
module read_crossbar (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // READ ISSUE
  input  logic [3:0]   issue_hit,
  input  logic [3:0]   issue_victim,
  input  logic [7:0]   issue_id,
  input  logic [4:0]   issue_slot,

  // DOWN REGISTERS
  input  logic [3:0]   down_valid,
  input  logic [127:0] down_data [4],

  // BEAT PAIRS
  output logic         pair_valid,
  output logic         pair_victim,     // for the victim buffer, else for the hit-data port
  output logic         pair_last,
  output logic [7:0]   pair_owner,      // request id, or victim slot
  output logic [255:0] pair_data
);

  logic [1:0]   beat [4];                // index of the beat in the down register
  logic [3:0]   beat_valid;
  logic [127:0] hold [4][3];
  logic [2:0]   hold_load [4];
  logic         hold_clk [4][3];
  logic         return_victim [4][4];
  logic [7:0]   return_tag [4][4];       // id of a hit read, slot of a victim read
  logic [1:0]   return_write [4];
  logic [1:0]   return_read [4];
  logic [3:0]   first_pair;
  logic [3:0]   second_pair;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel

    // BEAT COUNT
    // The upper die is not reset with the core, so beats of a read issued
    // just before a core reset can arrive after it. Beats are taken only
    // while a read is outstanding, which keeps the count in step.
    assign beat_valid[channel] = down_valid[channel] && return_write[channel] != return_read[channel];

    always_ff @(posedge core_clk) begin
      if (core_reset)
        beat[channel] <= '0;
      else if (beat_valid[channel])
        beat[channel] <= beat[channel] + 2'd1;
    end

    // HOLD REGISTERS
    for (genvar index = 0; index < 3; index++) begin : g_hold
      assign hold_load[channel][index] = beat_valid[channel] && beat[channel] == 2'(index);

      clock_gate u_hold_gate (
        .clk         (core_clk),
        .enable      (hold_load[channel][index]),
        .test_enable (scan_en),
        .gated_clk   (hold_clk[channel][index])
      );

      logic [127:0] beat_hold;

      always_ff @(posedge hold_clk[channel][index]) begin
        beat_hold <= down_data[channel];
      end

      assign hold[channel][index] = beat_hold;
    end

    // RETURN ORDER
    // Reads four cycles apart leave three outstanding on a channel: one
    // finishing its beats, one about to return and one just issued.
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        return_write[channel] <= '0;
        return_read[channel] <= '0;
      end else begin
        if (issue_hit[channel] || issue_victim[channel])
          return_write[channel] <= return_write[channel] + 2'd1;
        if (beat_valid[channel] && beat[channel] == 2'd3)
          return_read[channel] <= return_read[channel] + 2'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (issue_hit[channel] || issue_victim[channel]) begin
        return_victim[channel][return_write[channel]] <= issue_victim[channel];
        return_tag[channel][return_write[channel]] <= issue_victim[channel] ? 8'(issue_slot) : issue_id;
      end
    end

    // BEAT PAIRS
    // Beats 0 and 1 leave while beat 2 is in the down register, beats 2 and 3 in the next cycle.
    assign first_pair[channel] = beat_valid[channel] && beat[channel] == 2'd2;
    assign second_pair[channel] = beat_valid[channel] && beat[channel] == 2'd3;
  end

  // CHANNEL SELECT
  // Reads start at most every second cycle, so at most one channel has a pair in any cycle.
  always_comb begin
    pair_valid = |first_pair || |second_pair;
    pair_victim = 1'b0;
    pair_last = |second_pair;
    pair_owner = '0;
    pair_data = '0;
    for (int channel = 0; channel < 4; channel++) begin
      if (first_pair[channel] || second_pair[channel]) begin
        pair_victim = pair_victim | return_victim[channel][return_read[channel]];
        pair_owner = pair_owner | return_tag[channel][return_read[channel]];
      end
      if (first_pair[channel])
        pair_data = pair_data | {hold[channel][1], hold[channel][0]};
      if (second_pair[channel])
        pair_data = pair_data | {down_data[channel], hold[channel][2]};
    end
  end

endmodule
