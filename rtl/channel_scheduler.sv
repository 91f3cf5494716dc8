// Per-channel command queues and the return slots of the down channels and the fill SRAM.
module channel_scheduler
  import llc_stack_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // COMMANDS FROM BANK RESULTS
  input  logic                  result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bank_result_t          result,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]            result_bank,
  input  logic                  result_hit_read,
  input  logic [3:0]            result_victim_sectors,

  // FILL WRITES
  input  logic                  fill_write_valid,
  input  logic [ENTRY_BITS-1:0] fill_write_entry,
  input  logic [1:0]            fill_write_bank,
  input  logic [7:0]            fill_write_set,
  input  logic [3:0]            fill_write_way,
  input  logic [1:0]            fill_write_sector,
  output logic                  fill_write_accept,
  output logic                  write_held,
  output logic [ENTRY_BITS-1:0] write_held_entry,

  // CREDITS
  input  logic [3:0]            requests_in_flight,   // requests that may add a command, issued and not yet back
  output logic                  request_room,

  // READ ISSUE
  output logic [3:0]            read_load,
  output logic [15:0]           read_address [4],
  output logic [3:0]            issue_hit,
  output logic [3:0]            issue_victim,
  output logic [7:0]            issue_id,
  output logic                  victim_allocate,
  output logic [ENTRY_BITS-1:0] victim_entry,
  output logic [1:0]            victim_sector,

  // FILL WRITE LAUNCH
  output logic                  launch_valid,
  output logic [1:0]            launch_channel,
  output logic [4:0]            launch_slot,
  output logic [15:0]           launch_address,
  input  logic [3:0]            channel_busy
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  channel_command_t        queue [4][QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] head [4];
  logic [POINTER_BITS-1:0] tail [4];
  logic [POINTER_BITS:0]   occupancy [4];
  channel_command_t [3:0]  incoming;
  channel_command_t        command;
  logic [3:0]              result_push;
  logic [1:0]              fill_channel;
  logic                    hold_valid;
  logic [ENTRY_BITS-1:0]   hold_entry;
  logic [1:0]              hold_bank;
  logic [7:0]              hold_set;
  logic [3:0]              hold_way;
  logic [1:0]              hold_sector;
  logic [1:0]              hold_channel;
  logic                    hold_push;
  logic [3:0]              push;
  logic [3:0]              pop;
  logic [3:0]              queued;
  logic [3:0]              passed;
  channel_command_t [3:0]  front;
  logic [3:0]              front_valid;

  logic                    pair_cooldown;
  logic [1:0]              victim_cooldown;
  logic [1:0]              fill_cooldown;
  logic [1:0]              read_gap [4];
  logic [1:0]              priority_start;
  logic [3:0]              want_hit;
  logic [3:0]              want_victim;
  logic [3:0]              want_fill;
  logic [3:0]              pick_hit;
  logic [3:0]              pick_victim;
  logic [3:0]              pick_fill;

  // FILL WRITE HOLD
  // A fill write is taken into a register of its own first, and goes into
  // its queue from there in a cycle where the result adds nothing to that
  // queue. This keeps the miss queue's hand-over off the result decode.
  assign fill_channel = fill_write_way[1:0] + fill_write_sector;
  assign hold_channel = hold_way[1:0] + hold_sector;
  assign hold_push = hold_valid && !result_push[hold_channel];
  assign write_held = hold_valid;
  assign write_held_entry = hold_entry;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      hold_valid <= 1'b0;
    else if (fill_write_accept)
      hold_valid <= 1'b1;
    else if (hold_push)
      hold_valid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (fill_write_accept) begin
      hold_entry <= fill_write_entry;
      hold_bank <= fill_write_bank;
      hold_set <= fill_write_set;
      hold_way <= fill_write_way;
      hold_sector <= fill_write_sector;
    end
  end

  // COMMANDS
  // A line's four sectors sit on four different channels, so a result adds at
  // most one command to each queue.
  always_comb begin
    result_push = '0;
    if (result_valid && result_hit_read)
      result_push = result.channel;
    for (int sector = 0; sector < 4; sector++)
      if (result_valid && result_victim_sectors[sector])
        result_push[2'(result.way[1:0] + 2'(sector))] = 1'b1;

    for (int channel = 0; channel < 4; channel++) begin
      command.write = !result_push[channel];
      command.victim = !result_hit_read;
      command.bank = result_push[channel] ? result_bank : hold_bank;
      command.set = result_push[channel] ? result.set : hold_set;
      command.way = result_push[channel] ? result.way : hold_way;
      command.sector = !result_push[channel] ? hold_sector
                     : result_hit_read ? result.sector
                     : 2'(2'(channel) - result.way[1:0]);
      command.owner = !result_push[channel] ? 8'(hold_entry)
                    : result_hit_read ? result.id
                    : 8'(result.entry);
      incoming[channel] = command;
    end
  end

  // CREDITS
  // Every request that may add commands holds one place in each queue from
  // issue until its result. Requests leave one more place free, which the
  // fill write in the hold register takes.
  always_comb begin
    request_room = 1'b1;
    for (int channel = 0; channel < 4; channel++)
      if (5'(occupancy[channel]) + 5'(requests_in_flight) > 5'(QUEUE_DEPTH - 2))
        request_room = 1'b0;
  end

  assign fill_write_accept = fill_write_valid && !hold_valid
                          && 5'(occupancy[fill_channel]) + 5'(requests_in_flight) < 5'(QUEUE_DEPTH);

  // QUEUES
  // A read from a result goes straight to the front of an empty queue and
  // can start in the same cycle. The result has waited a cycle in the
  // response unit's FIFO, and this keeps the read command at edge 7. The
  // entry at the tail is written anyway and left behind if the read starts.
  for (genvar channel = 0; channel < 4; channel++) begin : g_queue
    assign queued[channel] = occupancy[channel] != '0;
    assign push[channel] = result_push[channel] || (hold_push && hold_channel == 2'(channel));
    assign front[channel] = queued[channel] ? queue[channel][head[channel]] : incoming[channel];
    assign front_valid[channel] = queued[channel] || result_push[channel];
    assign passed[channel] = pop[channel] && !queued[channel];

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        head[channel] <= '0;
        tail[channel] <= '0;
        occupancy[channel] <= '0;
      end else begin
        if (push[channel] && !passed[channel])
          tail[channel] <= tail[channel] == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : tail[channel] + 1'b1;
        if (pop[channel] && queued[channel])
          head[channel] <= head[channel] == POINTER_BITS'(QUEUE_DEPTH - 1) ? '0 : head[channel] + 1'b1;
        occupancy[channel] <= occupancy[channel] + (POINTER_BITS + 1)'(push[channel] && !passed[channel])
                                                 - (POINTER_BITS + 1)'(pop[channel] && queued[channel]);
      end
    end

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
      channel_command_t stored;
      logic             entry_clk;

      clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (push[channel] && tail[channel] == POINTER_BITS'(index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= incoming[channel];
      end

      assign queue[channel][index] = stored;
    end
  end

  // RETURN SLOTS
  // Hit and victim reads share the beat-pair select and start at most every
  // second cycle, the rate of the hit-data port. Victim reads and fill writes
  // start at most every fourth cycle, the rate of their single-port SRAMs.
  // A channel takes one read every four cycles.
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      want_hit[channel] = front_valid[channel] && !front[channel].write && !front[channel].victim
                       && !pair_cooldown && read_gap[channel] == '0 && !channel_busy[channel];
      want_victim[channel] = front_valid[channel] && !front[channel].write && front[channel].victim
                          && !pair_cooldown && victim_cooldown == '0 && read_gap[channel] == '0
                          && !channel_busy[channel];
      want_fill[channel] = front_valid[channel] && front[channel].write
                        && fill_cooldown == '0 && !channel_busy[channel];
    end
  end

  // ROTATING PRIORITY
  // A victim read goes before a hit read, since victims are already held to one in four cycles.
  always_comb begin
    pick_hit = '0;
    pick_victim = '0;
    pick_fill = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (want_hit[2'(priority_start + 2'(offset))]) begin
        pick_hit = '0;
        pick_hit[2'(priority_start + 2'(offset))] = 1'b1;
      end
      if (want_victim[2'(priority_start + 2'(offset))]) begin
        pick_victim = '0;
        pick_victim[2'(priority_start + 2'(offset))] = 1'b1;
      end
      if (want_fill[2'(priority_start + 2'(offset))]) begin
        pick_fill = '0;
        pick_fill[2'(priority_start + 2'(offset))] = 1'b1;
      end
    end
    if (|pick_victim)
      pick_hit = '0;
  end

  assign pop = pick_hit | pick_victim | pick_fill;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      priority_start <= '0;
      pair_cooldown <= 1'b0;
      victim_cooldown <= '0;
      fill_cooldown <= '0;
      for (int channel = 0; channel < 4; channel++)
        read_gap[channel] <= '0;
    end else begin
      priority_start <= priority_start + 2'd1;
      pair_cooldown <= |pick_hit || |pick_victim;
      victim_cooldown <= |pick_victim ? 2'd3 : victim_cooldown - 2'(victim_cooldown != '0);
      fill_cooldown <= |pick_fill ? 2'd3 : fill_cooldown - 2'(fill_cooldown != '0);
      for (int channel = 0; channel < 4; channel++)
        read_gap[channel] <= read_load[channel] ? 2'd3 : read_gap[channel] - 2'(read_gap[channel] != '0);
    end
  end

  // READ ISSUE
  always_comb begin
    issue_id = '0;
    victim_entry = '0;
    victim_sector = '0;
    launch_channel = '0;
    launch_slot = '0;
    launch_address = '0;
    for (int channel = 0; channel < 4; channel++) begin
      read_address[channel] = {front[channel].bank, front[channel].set, front[channel].way, front[channel].sector};
      if (pick_hit[channel])
        issue_id = issue_id | front[channel].owner;
      if (pick_victim[channel]) begin
        victim_entry = victim_entry | ENTRY_BITS'(front[channel].owner);
        victim_sector = victim_sector | front[channel].sector;
      end
      if (pick_fill[channel]) begin
        launch_channel = launch_channel | 2'(channel);
        launch_slot = launch_slot | 5'(front[channel].owner);
        launch_address = launch_address | read_address[channel];
      end
    end
  end

  assign issue_hit = pick_hit;
  assign issue_victim = pick_victim;
  assign read_load = pick_hit | pick_victim;
  assign victim_allocate = |pick_victim;
  assign launch_valid = |pick_fill;

endmodule
