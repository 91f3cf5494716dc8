// Miss-queue entries with the line and victim-line check and the chains of waiting requests.
module miss_queue
  import llc_stack_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic [3:0]            enabled_ways,

  // LINE CHECK
  // The port request and the registered woken request are compared in
  // parallel, and the router's choice selects between the two results.
  input  logic                  query_reissue,    // a woken request, checked against victim lines only
  input  logic [1:0]            query_bank,       // port request
  input  logic [7:0]            query_set,
  input  logic [TAG_BITS-1:0]   query_tag,
  input  logic                  query_read,       // the port request is a READ, which may pass older READs of its line
  output logic                  set_hold,
  output logic                  conflict,
  output logic                  line_pending,     // older READs of the line are still in the banks
  output logic                  tail_valid,
  output logic [COUNT_BITS-1:0] set_count_last,   // allocating entries of the set queried in the last cycle
  output logic                  global_room,      // fewer allocating entries than enabled ways, even after one more
  output logic                  free_valid,
  output logic [ENTRY_BITS-1:0] free_entry,
  output logic                  free_two,         // a second entry is free
  output logic                  empty,

  // ALLOCATION AND CHAINING
  input  logic                  allocate,
  input  logic                  allocate_waiting,
  input  logic                  allocate_pass,
  input  logic [2:0]            allocate_kind,
  input  logic [7:0]            allocate_id,
  input  logic [1:0]            allocate_bank,
  input  logic [7:0]            allocate_set,
  input  logic [TAG_BITS-1:0]   allocate_tag,
  input  logic [1:0]            allocate_sector,
  input  logic [1:0]            allocate_state,

  // BANK OPERATIONS FROM ENTRIES
  // Both candidates are registered and stay put until the router takes them.
  output logic                  reissue_valid,
  output bank_op_t              reissue_op,
  output logic [1:0]            reissue_bank,
  output logic                  fill_op_valid,
  output bank_op_t              fill_op,
  output logic [1:0]            fill_op_bank,
  input  logic                  reissue_issue,
  input  logic                  reissue_rechain,
  input  logic                  fill_op_issue,

  // FILL WRITES TO THE CHANNELS
  output logic                  fill_write_valid,
  output logic [ENTRY_BITS-1:0] fill_write_entry,
  output logic [1:0]            fill_write_bank,
  output logic [7:0]            fill_write_set,
  output logic [3:0]            fill_write_way,
  output logic [1:0]            fill_write_sector,
  input  logic                  fill_write_accept,
  input  logic                  write_held,         // the scheduler still holds this entry's fill write
  input  logic [ENTRY_BITS-1:0] write_held_entry,
  input  logic                  slot_read,          // the write crossbar has read the entry's sector
  input  logic [4:0]            slot_read_entry,

  // FILL PORT BEATS
  input  logic [4:0]            beat_entry,
  output logic                  beat_expected,
  input  logic                  first_beat,
  input  logic                  last_beat,
  input  logic [1:0]            beat_state,

  // RESULTS
  input  logic                  result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bank_result_t          result,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  result_fill_wait,
  input  logic                  result_done,
  input  logic                  result_conflict,
  input  logic [3:0]            result_victim_sectors,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_BITS-1:0] lookup_entry,       // below MISS_ENTRIES
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]            lookup_state,
  output logic                  lookup_blocked,     // an older entry of the line is still outstanding

  // VICTIM SECTORS
  input  logic                  sector_sent,
  input  logic [ENTRY_BITS-1:0] sector_entry,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_BITS-1:0] address_entry,      // below MISS_ENTRIES
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TAG_BITS-1:0]   address_tag,
  output logic [7:0]            address_set,
  output logic [1:0]            address_bank
);

  // ENTRY STATES
  localparam logic [2:0] FREE        = 3'd0;
  localparam logic [2:0] WAITING     = 3'd1;   // chained behind an older entry of its line
  localparam logic [2:0] ISSUED      = 3'd2;   // in a router register or a bank
  localparam logic [2:0] FILL_WAIT   = 3'd3;   // waiting for the fill port
  localparam logic [2:0] FILLED      = 3'd4;   // sector in the fill buffer
  localparam logic [2:0] FILL_QUEUED = 3'd5;   // write command queued on its channel
  localparam logic [2:0] FILL_ISSUED = 3'd6;   // fill state write in a router register or a bank
  localparam logic [2:0] DRAINING    = 3'd7;   // victim sectors still to leave

  localparam int ENTRIES = MISS_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [2:0]            state [ENTRIES];
  logic [2:0]            kind [ENTRIES];
  logic [7:0]            id [ENTRIES];
  logic [1:0]            bank [ENTRIES];
  logic [7:0]            set [ENTRIES];
  logic [TAG_BITS-1:0]   tag [ENTRIES];
  logic [1:0]            sector [ENTRIES];
  logic [1:0]            new_state [ENTRIES];        // UPDATE state
  logic [1:0]            fill_state [ENTRIES];
  logic [3:0]            way [ENTRIES];
  logic [TAG_BITS-1:0]   victim_tag [ENTRIES];
  logic [2:0]            victim_count [ENTRIES];
  logic [ENTRY_BITS-1:0] predecessor [ENTRIES];
  logic [ENTRIES-1:0]          woken;               // the predecessor has retired, or there is none
  logic [ENTRIES-1:0]          line_successor;
  logic [ENTRIES-1:0]          victim_successor;
  logic [ENTRIES-1:0]          write_pending;       // fill sector not yet read for its channel write

  logic [ENTRIES-1:0]          is_free;
  logic [ENTRIES-1:0]          free_select;
  // Registered with the state, so that the line check meets one flag for
  // each entry. A READ, WRITE or UPDATE to I learns its victim only at its
  // decode, so it holds its line and its set while it is issued. A PROBE or
  // an UPDATE to a valid state holds neither: the bank answers in order and
  // its set stall orders the tag write.
  logic [ENTRIES-1:0]          holds_line;          // chains a later request of its line
  logic [ENTRIES-1:0]          holds_set;           // holds a later request of its set at the router
  logic [ENTRIES-1:0]          issued_read;         // a READ in a router register or a bank
  logic [ENTRIES-1:0]          port_same_set;
  logic [ENTRIES-1:0]          port_line_match;
  logic [ENTRIES-1:0]          port_victim_match;
  logic [ENTRIES-1:0]          port_read_pending;
  logic [ENTRIES-1:0]          port_line_tail;
  logic [ENTRIES-1:0]          port_victim_tail;
  logic [ENTRIES-1:0]          reissue_same_set;
  logic [ENTRIES-1:0]          reissue_victim_match;
  logic [ENTRIES-1:0]          reissue_victim_tail;
  logic [ENTRIES-1:0]          port_tail_choice;
  logic [ENTRIES-1:0]          reissue_tail_choice;
  logic [ENTRIES-1:0]          tail_choice;
  logic                  port_tail_victim;
  logic                  port_set_hold;
  logic                  reissue_set_hold;
  logic                  port_conflict;
  logic                  reissue_conflict;
  logic [ENTRIES-1:0]          allocating;
  logic [ENTRIES-1:0]          allocating_any;
  logic [COUNT_BITS-1:0] set_count;
  logic [COUNT_BITS:0]   total_count;
  logic [ENTRY_BITS-1:0] chain_number;
  logic                  tail_victim;          // the tail matched on its victim line
  logic [ENTRIES-1:0]          draining_done;
  logic [ENTRIES-1:0]          fill_queued;
  logic [ENTRIES-1:0]          wake_ready;
  logic [ENTRIES-1:0]          filled;
  logic [ENTRIES-1:0]          reissue_select;
  logic [ENTRIES-1:0]          fill_select;
  logic [ENTRIES-1:0]          reissue_pick;
  logic [ENTRIES-1:0]          fill_pick;
  bank_op_t              reissue_next;
  logic [1:0]            reissue_bank_next;
  bank_op_t              fill_next;
  logic [1:0]            fill_bank_next;
  logic [ENTRIES-1:0]          write_pick;
  logic [ENTRIES-1:0]          write_select;
  logic [1:0]            write_bank_next;
  logic [7:0]            write_set_next;
  logic [3:0]            write_way_next;
  logic [1:0]            write_sector_next;
  logic [ENTRIES-1:0]          retire_select;
  logic [ENTRIES-1:0]          result_select;
  logic                  result_is_fill;
  logic                  result_retire;
  logic [ENTRIES-1:0]          drain_select;
  logic                  drain_valid;
  logic [ENTRY_BITS-1:0] drain_entry;
  logic [2:0]            victim_total;

  function automatic logic [ENTRIES-1:0] lowest(logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] grant;
    grant = '0;
    for (int index = ENTRIES - 1; index >= 0; index--)
      if (request[index]) begin
        grant = '0;
        grant[index] = 1'b1;
      end
    return grant;
  endfunction

  function automatic logic holding(logic [2:0] entry_kind, logic [1:0] entry_state);
    return entry_kind == BANK_READ || entry_kind == BANK_WRITE || (entry_kind == BANK_UPDATE && entry_state == STATE_I);
  endfunction

  function automatic logic [ENTRY_BITS-1:0] encode(logic [ENTRIES-1:0] onehot);
    logic [ENTRY_BITS-1:0] number;
    number = '0;
    for (int index = 0; index < ENTRIES; index++)
      if (onehot[index])
        number = number | ENTRY_BITS'(index);
    return number;
  endfunction

  // FREE ENTRY
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      is_free[entry] = state[entry] == FREE;
  end

  assign free_select = lowest(is_free);
  assign free_entry = encode(free_select);
  assign free_valid = |is_free;
  assign empty = &is_free;
  assign free_two = |(is_free & ~free_select);

  // LINE CHECK
  // The port request and the woken request are checked side by side, and the
  // router's choice picks the result last, so it steers a few wires rather
  // than every entry's compare.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      port_same_set[entry] = !is_free[entry] && bank[entry] == query_bank && set[entry] == query_set;
      port_line_match[entry] = port_same_set[entry] && tag[entry] == query_tag && holds_line[entry];
      port_victim_match[entry] = port_same_set[entry] && victim_count[entry] != '0 && victim_tag[entry] == query_tag;
      port_read_pending[entry] = port_line_match[entry] && issued_read[entry];
      port_line_tail[entry] = port_line_match[entry] && !line_successor[entry];
      port_victim_tail[entry] = port_victim_match[entry] && !victim_successor[entry];
      reissue_same_set[entry] = !is_free[entry] && bank[entry] == reissue_bank && set[entry] == reissue_op.set;
      reissue_victim_match[entry] = reissue_same_set[entry] && victim_count[entry] != '0
                                 && victim_tag[entry] == reissue_op.tag;
      reissue_victim_tail[entry] = reissue_victim_match[entry] && !victim_successor[entry];
      allocating[entry] = (query_reissue ? reissue_same_set[entry] : port_same_set[entry])
                       && (kind[entry] == BANK_READ || kind[entry] == BANK_WRITE);
    end
  end

  // A READ is neither held nor chained by older READs of its own line that
  // are still in the banks. It issues at once and joins the chain behind
  // them. A woken request is checked against victim lines only.
  assign line_pending = !query_reissue && query_read && |port_read_pending;
  assign port_set_hold = |(port_same_set & holds_set & ~(query_read ? port_read_pending : '0));
  assign port_conflict = |(port_line_match & ~(query_read ? port_read_pending : '0)) || |port_victim_match;
  assign reissue_set_hold = |(reissue_same_set & holds_set);
  assign reissue_conflict = |reissue_victim_match;
  assign set_hold = query_reissue ? reissue_set_hold : port_set_hold;
  assign conflict = query_reissue ? reissue_conflict : port_conflict;

  // One chain per line: a waiting request of the line is preferred over the
  // entry that evicts it.
  assign port_tail_victim = !(|port_line_tail);
  assign port_tail_choice = lowest(port_tail_victim ? port_victim_tail : port_line_tail);
  assign reissue_tail_choice = lowest(reissue_victim_tail);
  assign tail_choice = query_reissue ? reissue_tail_choice : port_tail_choice;
  assign tail_victim = query_reissue || port_tail_victim;
  assign chain_number = encode(tail_choice);
  assign tail_valid = query_reissue ? |reissue_tail_choice : |port_tail_choice;

  // SET COUNT
  // The count is registered, so the router judges a set only for a request
  // that has waited a cycle in the port register. A fresh request passes
  // where the whole queue could not fill its set.
  always_comb begin
    set_count = '0;
    total_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      allocating_any[entry] = !is_free[entry] && (kind[entry] == BANK_READ || kind[entry] == BANK_WRITE);
      set_count = set_count + COUNT_BITS'(allocating[entry]);
      total_count = total_count + (COUNT_BITS + 1)'(allocating_any[entry]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      set_count_last <= '0;
      global_room <= 1'b0;
    end else begin
      set_count_last <= set_count;
      global_room <= total_count + 1'b1 < (COUNT_BITS + 1)'(enabled_ways);
    end
  end

  // RETIREMENT
  // A result that finishes its entry retires it at the decode. In the same
  // cycle the lowest entry whose last victim sector has left, and whose fill
  // sector has been read, retires too, so a result in every cycle cannot keep
  // a finished entry, and the line it holds, in the queue.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      result_select[entry] = result_valid && result.entry == ENTRY_BITS'(entry);
  end

  assign result_is_fill = result.kind == BANK_FILL;
  // The fill buffer slot is the entry number, so an entry is kept until its
  // sector has been read for the channel write, which can come after the
  // fill state write.
  assign result_retire = result_valid && (result_done || (result_is_fill && victim_count[INDEX_BITS'(result.entry)] == '0
                                                          && !write_pending[INDEX_BITS'(result.entry)]));

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      draining_done[entry] = state[entry] == DRAINING && victim_count[entry] == '0 && !write_pending[entry];
  end

  assign drain_select = lowest(draining_done);
  assign drain_valid = |drain_select;
  assign drain_entry = encode(drain_select);
  assign retire_select = (result_retire ? result_select : '0) | drain_select;

  always_comb begin
    victim_total = '0;
    for (int index = 0; index < 4; index++)
      victim_total = victim_total + 3'(result_victim_sectors[index]);
  end

  // CANDIDATES
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      fill_queued[entry] = state[entry] == FILL_QUEUED && !(write_held && write_held_entry == ENTRY_BITS'(entry));
      wake_ready[entry] = state[entry] == WAITING && woken[entry];
      filled[entry] = state[entry] == FILLED;
    end
  end

  assign reissue_pick = lowest(wake_ready);
  assign fill_pick = lowest(fill_queued);
  assign write_pick = lowest(filled);

  // A candidate register is loaded only while empty, so a taken candidate
  // leaves a gap of one cycle before the next.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reissue_valid <= 1'b0;
      fill_op_valid <= 1'b0;
    end else begin
      if (reissue_issue || reissue_rechain)
        reissue_valid <= 1'b0;
      else if (!reissue_valid)
        reissue_valid <= |wake_ready;
      if (fill_op_issue)
        fill_op_valid <= 1'b0;
      else if (!fill_op_valid)
        fill_op_valid <= |fill_queued;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reissue_valid) begin
      reissue_select <= reissue_pick;
      reissue_op <= reissue_next;
      reissue_bank <= reissue_bank_next;
    end
    if (!fill_op_valid) begin
      fill_select <= fill_pick;
      fill_op <= fill_next;
      fill_op_bank <= fill_bank_next;
    end
  end

  // The fill write candidate is registered in the same way, so that the
  // scheduler's hand-over starts from a register.
  always_ff @(posedge core_clk) begin
    if (core_reset)
      fill_write_valid <= 1'b0;
    else if (fill_write_accept)
      fill_write_valid <= 1'b0;
    else if (!fill_write_valid)
      fill_write_valid <= |filled;
  end

  always_ff @(posedge core_clk) begin
    if (!fill_write_valid) begin
      write_select <= write_pick;
      fill_write_bank <= write_bank_next;
      fill_write_set <= write_set_next;
      fill_write_way <= write_way_next;
      fill_write_sector <= write_sector_next;
    end
  end

  assign fill_write_entry = encode(write_select);

  // ENTRY CONTROL
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                allocate_here;
    logic                result_here;
    logic                request_write;
    logic                result_write;
    logic                request_clk;
    logic                result_clk;
    logic [2:0]          entry_kind;
    logic [7:0]          entry_id;
    logic [1:0]          entry_bank;
    logic [7:0]          entry_set;
    logic [TAG_BITS-1:0] entry_tag;
    logic [1:0]          entry_sector;
    logic [1:0]          entry_new_state;
    logic [3:0]          entry_way;
    logic [TAG_BITS-1:0] entry_victim_tag;
    logic                entry_victim_own;

    assign allocate_here = allocate && free_select[entry];
    assign result_here = result_select[entry];
    // The lowest free entry takes the port's fields every cycle, so its
    // gate enable does not wait for the line check. A free entry's fields
    // are never read.
    assign request_write = free_select[entry];
    assign result_write = result_here && !result_done && !result_is_fill && !result_conflict;

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        state[entry] <= FREE;
        woken[entry] <= 1'b0;
        line_successor[entry] <= 1'b0;
        victim_successor[entry] <= 1'b0;
        victim_count[entry] <= '0;
        write_pending[entry] <= 1'b0;
        holds_line[entry] <= 1'b0;
        holds_set[entry] <= 1'b0;
        issued_read[entry] <= 1'b0;
      end else begin
        if (fill_write_accept && write_select[entry])
          write_pending[entry] <= 1'b1;
        else if (slot_read && slot_read_entry == 5'(entry))
          write_pending[entry] <= 1'b0;

        // The flags follow the state: free, issued, or any other state, in
        // which only holds_line is set (and holds_set for a fill state write).
        if (retire_select[entry]) begin
          state[entry] <= FREE;
          holds_line[entry] <= 1'b0;
          holds_set[entry] <= 1'b0;
          issued_read[entry] <= 1'b0;
        end else if (allocate_here) begin
          state[entry] <= allocate_waiting ? WAITING : ISSUED;
          holds_line[entry] <= allocate_waiting || holding(allocate_kind, allocate_state);
          holds_set[entry] <= !allocate_waiting && holding(allocate_kind, allocate_state);
          issued_read[entry] <= !allocate_waiting && allocate_kind == BANK_READ;
          predecessor[entry] <= chain_number;
          woken[entry] <= !(allocate_waiting || allocate_pass) || |(retire_select & tail_choice);
          line_successor[entry] <= 1'b0;
          victim_successor[entry] <= 1'b0;
          victim_count[entry] <= '0;
        end else if (reissue_issue && reissue_select[entry]) begin
          state[entry] <= ISSUED;
          holds_line[entry] <= holding(kind[entry], new_state[entry]);
          holds_set[entry] <= holding(kind[entry], new_state[entry]);
          issued_read[entry] <= kind[entry] == BANK_READ;
        end else if (reissue_rechain && reissue_select[entry]) begin
          predecessor[entry] <= chain_number;
          woken[entry] <= |(retire_select & tail_choice);
        end else if (result_here) begin
          if (result_conflict)
            state[entry] <= WAITING;
          else if (result_fill_wait)
            state[entry] <= FILL_WAIT;
          else if (!result_done)
            state[entry] <= DRAINING;
          holds_line[entry] <= 1'b1;
          holds_set[entry] <= 1'b0;
          issued_read[entry] <= 1'b0;
        end else if (last_beat && beat_entry == 5'(entry) && state[entry] == FILL_WAIT) begin
          state[entry] <= FILLED;
        end else if (fill_write_accept && write_select[entry]) begin
          state[entry] <= FILL_QUEUED;
        end else if (fill_op_issue && fill_select[entry]) begin
          state[entry] <= FILL_ISSUED;
          holds_set[entry] <= 1'b1;
        end

        // A passing READ is woken while it is still in a bank, so that its
        // result shows whether every older entry of its line has retired.
        if (state[entry] != FREE && ((result_retire && predecessor[entry] == result.entry)
                                     || (drain_valid && predecessor[entry] == drain_entry))
            && !(reissue_rechain && reissue_select[entry]))
          woken[entry] <= 1'b1;

        if ((allocate && (allocate_waiting || allocate_pass) || reissue_rechain) && tail_choice[entry]) begin
          if (tail_victim)
            victim_successor[entry] <= 1'b1;
          else
            line_successor[entry] <= 1'b1;
        end

        if (result_write)
          victim_count[entry] <= victim_total;
        else if (sector_sent && sector_entry == ENTRY_BITS'(entry))
          victim_count[entry] <= victim_count[entry] - 3'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (first_beat && beat_entry == 5'(entry))
        fill_state[entry] <= beat_state;
    end

    // REQUEST FIELDS
    clock_gate u_request_gate (
      .clk         (core_clk),
      .enable      (request_write),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      entry_kind <= allocate_kind;
      entry_id <= allocate_id;
      entry_bank <= allocate_bank;
      entry_set <= allocate_set;
      entry_tag <= allocate_tag;
      entry_sector <= allocate_sector;
      entry_new_state <= allocate_state;
    end

    assign kind[entry] = entry_kind;
    assign id[entry] = entry_id;
    assign bank[entry] = entry_bank;
    assign set[entry] = entry_set;
    assign tag[entry] = entry_tag;
    assign sector[entry] = entry_sector;
    assign new_state[entry] = entry_new_state;

    // RESULT FIELDS
    // An UPDATE that writes back keeps its own line as the victim line. The
    // choice is stored as a flag and made behind the register, so the late
    // result decode does not steer every victim tag bit.
    clock_gate u_result_gate (
      .clk         (core_clk),
      .enable      (result_write),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      entry_way <= result.way;
      entry_victim_tag <= result.victim_tag;
      entry_victim_own <= !result_fill_wait;
    end

    assign way[entry] = entry_way;
    assign victim_tag[entry] = entry_victim_own ? entry_tag : entry_victim_tag;
  end

  // CANDIDATE FIELDS
  always_comb begin
    reissue_next = '0;
    reissue_bank_next = '0;
    fill_next = '0;
    fill_next.kind = BANK_FILL;
    fill_bank_next = '0;
    write_bank_next = '0;
    write_set_next = '0;
    write_way_next = '0;
    write_sector_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (reissue_pick[entry]) begin
        reissue_next.kind = reissue_next.kind | kind[entry];
        reissue_next.id = reissue_next.id | id[entry];
        reissue_next.entry = reissue_next.entry | ENTRY_BITS'(entry);
        reissue_next.tag = reissue_next.tag | tag[entry];
        reissue_next.set = reissue_next.set | set[entry];
        reissue_next.sector = reissue_next.sector | sector[entry];
        reissue_next.state = reissue_next.state | new_state[entry];
        reissue_bank_next = reissue_bank_next | bank[entry];
      end
      if (fill_pick[entry]) begin
        fill_next.id = fill_next.id | id[entry];
        fill_next.entry = fill_next.entry | ENTRY_BITS'(entry);
        fill_next.tag = fill_next.tag | tag[entry];
        fill_next.set = fill_next.set | set[entry];
        fill_next.sector = fill_next.sector | sector[entry];
        fill_next.state = fill_next.state | fill_state[entry];
        fill_next.way = fill_next.way | way[entry];
        fill_bank_next = fill_bank_next | bank[entry];
      end
      if (write_pick[entry]) begin
        write_bank_next = write_bank_next | bank[entry];
        write_set_next = write_set_next | set[entry];
        write_way_next = write_way_next | way[entry];
        write_sector_next = write_sector_next | sector[entry];
      end
    end
  end

  // LOOKUPS
  assign beat_expected = 6'(beat_entry) < 6'(ENTRIES) && state[INDEX_BITS'(beat_entry)] == FILL_WAIT;
  assign lookup_state = new_state[INDEX_BITS'(lookup_entry)];
  assign lookup_blocked = !woken[INDEX_BITS'(lookup_entry)];
  assign address_tag = victim_tag[INDEX_BITS'(address_entry)];
  assign address_set = set[INDEX_BITS'(address_entry)];
  assign address_bank = bank[INDEX_BITS'(address_entry)];

endmodule
