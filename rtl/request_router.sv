// Request port, conflict checks, entry allocation and bank issue.
module request_router
  import llc_stack_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  ready_clear,      // the reset one stage ahead of core_reset
  input  logic                  scan_en,

  // REQUEST PORT
  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [79:0]           req_data,

  // BANKS
  input  logic [3:0]            clear_done,
  output logic [3:0]            op_valid,
  input  logic [3:0]            op_ready,
  output bank_op_t [3:0]        op,
  output logic [11:0]           way_disable,
  output logic [3:0]            inject_valid,
  output logic [1:0]            inject_sram,
  output logic [15:0]           inject_bits,
  input  logic [15:0]           corrected_count [4],
  input  logic [15:0]           uncorrectable_count [4],

  // MISS QUEUE CHECK
  output logic [3:0]            enabled_ways,
  output logic                  query_reissue,
  output logic [1:0]            query_bank,
  output logic [7:0]            query_set,
  output logic [TAG_BITS-1:0]   query_tag,
  output logic                  query_read,
  input  logic                  set_hold,
  input  logic                  conflict,
  input  logic                  line_pending,
  input  logic                  tail_valid,
  input  logic [COUNT_BITS-1:0] set_count_last,
  input  logic                  global_room,
  input  logic                  free_valid,
  input  logic [ENTRY_BITS-1:0] free_entry,
  input  logic                  free_two,
  input  logic                  queue_empty,

  // MISS QUEUE UPDATE
  output logic                  allocate,
  output logic                  allocate_waiting,
  output logic                  allocate_pass,
  output logic [2:0]            allocate_kind,
  output logic [7:0]            allocate_id,
  output logic [1:0]            allocate_bank,
  output logic [7:0]            allocate_set,
  output logic [TAG_BITS-1:0]   allocate_tag,
  output logic [1:0]            allocate_sector,
  output logic [1:0]            allocate_state,
  input  logic                  reissue_valid,
  input  bank_op_t              reissue_op,
  input  logic [1:0]            reissue_bank,
  input  logic                  fill_op_valid,
  input  bank_op_t              fill_op,
  input  logic [1:0]            fill_op_bank,
  output logic                  reissue_issue,
  output logic                  reissue_rechain,
  output logic                  fill_op_issue,

  // CREDITS
  input  logic                  result_valid,
  input  logic                  result_request,
  input  logic [2:0]            result_release,
  input  logic                  sector_sent,
  input  logic                  request_room,
  output logic [3:0]            requests_in_flight,

  // CONFIGURATION RESPONSES
  output logic                  router_valid,
  output logic [2:0]            router_status,
  output logic [7:0]            router_id,
  output logic [15:0]           router_data,
  input  logic                  router_taken
);

  logic                  accept;
  logic                  port_valid;
  logic [79:0]           port_data;
  logic                  skid_valid;
  logic [79:0]           skid_data;
  logic                  port_taken;
  logic                  port_advance;
  logic                  port_valid_next;
  logic                  skid_valid_next;
  logic                  port_load;
  logic                  load_source;
  logic                  port_issue_ready;
  logic                  port_chain_ready;
  logic                  port_other_go;
  logic                  skid_load;

  logic [2:0]            port_opcode;
  logic [7:0]            port_id;
  logic [27:0]           port_payload;
  logic                  port_lookup;
  logic                  port_config_write;
  logic                  port_config_read;
  logic                  port_reserved;

  logic                  reissue_turn;
  logic                  reissue_try;
  bank_op_t              candidate;
  logic [1:0]            candidate_bank;
  logic                  candidate_valid;
  logic                  candidate_allocates;
  logic                  candidate_request;
  logic                  candidate_invalidates;
  logic                  bank_free_candidate;
  logic [3:0]            bank_free;
  logic                  credit_ok;
  logic                  victim_room_ok;
  logic                  channel_room_ok;
  logic                  set_room_ok;
  logic                  set_full;
  logic                  port_counted;
  logic                  issue_ok;
  logic                  chain_ok;
  logic                  rechain_ok;
  logic                  fill_go;
  logic                  load_valid;
  logic [1:0]            load_bank;
  bank_op_t              load_op;

  logic [3:0]            ops_in_flight;
  logic [5:0]            victim_reserved;
  logic [2:0]            victim_reserve;
  logic                  allocation_seen;
  logic [3:0]            mask_enabled;
  logic                  drained;
  logic                  config_write_go;
  logic                  config_read_go;
  logic                  reserved_go;

  // PORT REGISTERS
  // A skid register behind the port register lets req_ready come from a flop.
  // The port also closes while no miss-queue entry is free.
  assign accept = req_valid && req_ready;
  assign port_advance = port_taken || !port_valid;
  assign port_valid_next = port_advance ? skid_valid || accept : 1'b1;
  assign skid_valid_next = port_advance ? skid_valid && accept : skid_valid || accept;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
    end
    if (core_reset || ready_clear)
      req_ready <= 1'b0;
    else
      req_ready <= &clear_done && (free_two || (free_valid && !port_valid)) && !(port_valid_next && skid_valid_next);
  end

  // The line check's answer (set_hold, conflict, tail_valid) comes late, from
  // the miss queue, so it enters the load enable through the last gates only.
  assign load_source = skid_valid || accept;
  assign port_load = (load_source && (!port_valid || port_other_go))
                  || (!set_hold && (conflict ? load_source && port_chain_ready && tail_valid
                                             : load_source && port_issue_ready));
  assign skid_load = port_advance ? skid_valid && accept : accept;

  // The port and skid registers lie along their input pins, over about
  // 180 um of the south edge. Their load enables come late (req_valid and the
  // miss queue's answer), and a clock gate's copies along that edge took the
  // enable 158 ps past its setup, so they load through a data enable.
  always_ff @(posedge core_clk) begin
    if (port_load)
      port_data <= skid_valid ? skid_data : req_data;
    if (skid_load)
      skid_data <= req_data;
  end

  // DECODE
  assign port_opcode = port_data[2:0];
  assign port_id = port_data[10:3];
  assign port_payload = port_data[79:52];
  assign port_lookup = port_valid && port_opcode <= OP_UPDATE;
  assign port_config_write = port_valid && port_opcode == OP_CONFIG_WRITE;
  assign port_config_read = port_valid && port_opcode == OP_CONFIG_READ;
  assign port_reserved = port_valid && port_opcode > OP_CONFIG_READ;

  // CANDIDATE
  // A woken request goes ahead of the port. After a failed attempt it skips
  // one cycle so that a held reissue cannot lock out the port.
  assign reissue_try = reissue_valid && reissue_turn;

  always_comb begin
    if (reissue_try) begin
      candidate = reissue_op;
      candidate_bank = reissue_bank;
    end else begin
      candidate.kind = port_opcode;
      candidate.id = port_id;
      candidate.entry = free_entry;
      candidate.tag = port_data[49:23];
      candidate.set = port_data[22:15];
      candidate.sector = port_data[12:11];
      candidate.state = port_data[51:50];
      candidate.way = '0;
      candidate.pass = 1'b0;
      candidate_bank = port_data[14:13];
    end
  end

  assign candidate_valid = reissue_try || port_lookup;
  assign candidate_allocates = candidate.kind == BANK_READ || candidate.kind == BANK_WRITE;
  assign candidate_invalidates = candidate.kind == BANK_UPDATE && candidate.state == STATE_I;
  assign candidate_request = candidate_allocates || candidate_invalidates;

  assign query_reissue = reissue_try;
  assign query_read = port_opcode == OP_READ;
  assign query_bank = port_data[14:13];
  assign query_set = port_data[22:15];
  assign query_tag = port_data[49:23];

  // ISSUE CONDITIONS
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      bank_free[bank] = !op_valid[bank] || op_ready[bank];
  end

  assign bank_free_candidate = bank_free[candidate_bank];
  assign credit_ok = ops_in_flight < 4'(RESULT_DEPTH);
  assign victim_room_ok = candidate_allocates ? victim_reserved <= 6'(VICTIM_SLOTS - 4)
                        : candidate_invalidates ? victim_reserved <= 6'(VICTIM_SLOTS - 1)
                        : 1'b1;
  assign channel_room_ok = !candidate_request || request_room;
  assign set_room_ok = reissue_try || !candidate_allocates || !set_full;

  // SET ROOM
  // The set count of the miss queue is a cycle old and counts only for a
  // request held since then. No entry is allocated while a request waits in
  // the port, so the old count cannot be low.
  always_ff @(posedge core_clk) begin
    if (core_reset)
      port_counted <= 1'b0;
    else
      port_counted <= port_valid && !reissue_try && !port_taken;
  end

  assign set_full = !global_room
                 && (!port_counted || (COUNT_BITS + 1)'(set_count_last) >= (COUNT_BITS + 1)'(enabled_ways));

  // A fill state write has the bank input first, then the candidate.
  assign fill_go = fill_op_valid && bank_free[fill_op_bank] && credit_ok;

  assign issue_ok = candidate_valid && !set_hold && !conflict && bank_free_candidate && credit_ok
                 && victim_room_ok && channel_room_ok && set_room_ok && !fill_go
                 && (reissue_try || free_valid);
  assign chain_ok = port_lookup && !reissue_try && !set_hold && conflict && tail_valid
                 && free_valid && set_room_ok;
  assign rechain_ok = reissue_try && !set_hold && conflict && tail_valid;

  // CONFIGURATION
  assign drained = queue_empty && victim_reserved == '0 && ops_in_flight == '0;
  assign config_write_go = port_config_write && !reissue_try && drained && !router_valid;
  assign config_read_go = port_config_read && !reissue_try && !router_valid;
  assign reserved_go = port_reserved && !reissue_try && !router_valid;

  // The port request is taken when it issues or chains, or as a configuration
  // access; the same terms as issue_ok and chain_ok with the line check last.
  assign port_issue_ready = port_lookup && !reissue_try && bank_free_candidate && credit_ok && victim_room_ok
                         && channel_room_ok && set_room_ok && !fill_go && free_valid;
  assign port_chain_ready = port_lookup && !reissue_try && free_valid && set_room_ok;
  assign port_other_go = config_write_go || config_read_go || reserved_go;
  assign port_taken = port_other_go || (!set_hold && (conflict ? port_chain_ready && tail_valid : port_issue_ready));

  // MISS QUEUE UPDATE
  assign allocate = (issue_ok && !reissue_try) || chain_ok;
  assign allocate_waiting = chain_ok;
  assign allocate_pass = issue_ok && !reissue_try && line_pending;
  assign allocate_kind = candidate.kind;
  assign allocate_id = candidate.id;
  assign allocate_bank = candidate_bank;
  assign allocate_set = candidate.set;
  assign allocate_tag = candidate.tag;
  assign allocate_sector = candidate.sector;
  assign allocate_state = candidate.state;
  assign reissue_issue = issue_ok && reissue_try;
  assign reissue_rechain = rechain_ok;
  assign fill_op_issue = fill_go;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      reissue_turn <= 1'b1;
    else
      reissue_turn <= !(reissue_try && !issue_ok && !rechain_ok);
  end

  // BANK OPERATION REGISTERS
  assign load_valid = fill_go || issue_ok;
  assign load_bank = fill_go ? fill_op_bank : candidate_bank;

  // The pass bit is set here rather than in the candidate, whose tag feeds
  // the line check. Entry bits above the queue's size are tied off here,
  // because the miss queue's constant bit would otherwise reach the four
  // banks' operation registers through one cell that repair skips.
  localparam logic [ENTRY_BITS-1:0] ENTRY_MASK = ENTRY_BITS'((1 << $clog2(MISS_ENTRIES)) - 1);

  always_comb begin
    load_op = fill_go ? fill_op : candidate;
    load_op.pass = !fill_go && !reissue_try && line_pending;
    load_op.entry = load_op.entry & ENTRY_MASK;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic     op_load;
    logic     op_clk;
    bank_op_t held_op;

    assign op_load = load_valid && load_bank == 2'(bank);

    always_ff @(posedge core_clk) begin
      if (core_reset)
        op_valid[bank] <= 1'b0;
      else if (op_load)
        op_valid[bank] <= 1'b1;
      else if (op_ready[bank])
        op_valid[bank] <= 1'b0;
    end

    // The register takes the candidate whenever the bank's slot is free, a
    // superset of op_load, and the bank reads it only under op_valid. The
    // gate's enable then comes from op_valid and the bank's op_ready
    // registers, not through the issue decision, which missed setup at the
    // gate by up to 169 ps after the tree (runs/top_17_clean).
    clock_gate u_op_gate (
      .clk         (core_clk),
      .enable      (bank_free[bank]),
      .test_enable (scan_en),
      .gated_clk   (op_clk)
    );

    always_ff @(posedge op_clk) begin
      held_op <= load_op;
    end

    assign op[bank] = held_op;
  end

  // CREDITS AND VICTIM ROOM
  // READ and WRITE hold four victim sectors and UPDATE to I one, from issue
  // until the result shows how many are used.
  assign victim_reserve = !issue_ok ? 3'd0 : candidate_allocates ? 3'd4 : candidate_invalidates ? 3'd1 : 3'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ops_in_flight <= '0;
      requests_in_flight <= '0;
      victim_reserved <= '0;
      allocation_seen <= 1'b0;
    end else begin
      ops_in_flight <= ops_in_flight + 4'(load_valid) - 4'(result_valid);
      requests_in_flight <= requests_in_flight + 4'(issue_ok && candidate_request)
                                               - 4'(result_valid && result_request);
      victim_reserved <= victim_reserved + 6'(victim_reserve)
                                         - (result_valid ? 6'(result_release) : 6'd0)
                                         - 6'(sector_sent);
      if (issue_ok && candidate_allocates)
        allocation_seen <= 1'b1;
    end
  end

  // CONFIGURATION REGISTERS
  always_comb begin
    mask_enabled = '0;
    for (int way = 0; way < WAYS; way++)
      mask_enabled = mask_enabled + 4'(!port_payload[way]);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      way_disable <= '0;
      enabled_ways <= 4'(WAYS);
      inject_valid <= '0;
    end else begin
      inject_valid <= '0;
      if (config_write_go && !port_payload[27] && !allocation_seen) begin
        way_disable <= port_payload[11:0];
        enabled_ways <= mask_enabled;
      end
      if (config_write_go && port_payload[27])
        inject_valid[port_payload[1:0]] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (config_write_go && port_payload[27]) begin
      inject_sram <= port_payload[3:2];
      inject_bits <= {port_payload[19], port_payload[18], port_payload[17:11], port_payload[10:4]};
    end
  end

  // CONFIGURATION RESPONSES
  always_ff @(posedge core_clk) begin
    if (core_reset)
      router_valid <= 1'b0;
    else if (config_write_go || config_read_go || reserved_go)
      router_valid <= 1'b1;
    else if (router_taken)
      router_valid <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (config_write_go || config_read_go || reserved_go) begin
      router_id <= port_id;
      router_data <= '0;
      if (reserved_go || (config_write_go && !port_payload[27] && allocation_seen)) begin
        router_status <= RSP_ERROR;
      end else if (config_write_go) begin
        router_status <= RSP_DONE;
      end else begin
        router_status <= RSP_DATA;
        router_data <= port_payload[2] ? uncorrectable_count[port_payload[1:0]]
                                       : corrected_count[port_payload[1:0]];
      end
    end
  end

endmodule
