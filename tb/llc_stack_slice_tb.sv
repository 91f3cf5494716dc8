// Self-checking top-level testbench of the Basketry-LLC slice.
module llc_stack_slice_tb;
  import llc_stack_pkg::*;
  import llc_ref_pkg::*;

  // CLOCKS AND RESETS
  realtime core_period = 1.0;
  realtime fabric_period = 1.25;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  // PORTS
  logic req_valid = 1'b0;
  logic req_ready;
  logic [79:0] req_data = '0;
  logic rsp_valid;
  logic [7:0] rsp_id;
  logic [2:0] rsp_status;
  logic [3:0] rsp_way;
  logic [4:0] rsp_entry;
  logic [15:0] rsp_data;
  logic hit_valid;
  logic [7:0] hit_id;
  logic hit_last;
  logic [255:0] hit_data;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [4:0] fill_entry = '0;
  logic [1:0] fill_state = '0;
  logic fill_last = 1'b0;
  logic [255:0] fill_data = '0;
  logic victim_valid;
  logic victim_ready = 1'b1;
  logic [38:0] victim_address;
  logic victim_last;
  logic [255:0] victim_data;
  logic [575:0] mesh_in = '0;
  logic [575:0] mesh_out;
  logic [23:0] scan_out;

  // Valids drop as soon as the core reset is asserted, so no transfer is offered to logic in reset.
  // reset_offer keeps both valids high through a core reset instead.
  bit offer_in_reset = 0;
  wire req_valid_pin = (req_valid & core_rst_n) | offer_in_reset;
  wire fill_valid_pin = (fill_valid & core_rst_n) | offer_in_reset;

  // DEVICE UNDER TEST
  llc_stack_slice dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .req_valid      (req_valid_pin),
    .req_ready      (req_ready),
    .req_data       (req_data),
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
    .fill_valid     (fill_valid_pin),
    .fill_ready     (fill_ready),
    .fill_entry     (fill_entry),
    .fill_state     (fill_state),
    .fill_last      (fill_last),
    .fill_data      (fill_data),
    .victim_valid   (victim_valid),
    .victim_ready   (victim_ready),
    .victim_address (victim_address),
    .victim_last    (victim_last),
    .victim_data    (victim_data),
    .mesh_in        (mesh_in),
    .mesh_out       (mesh_out),
    .scan_en        (1'b0),
    .scan_in        (24'h000000),
    .scan_out       (scan_out)
  );

  // TESTBENCH STATE
  typedef enum int {RUNNING, IN_RESET, RELEASED} reset_phase_t;

  typedef struct {
    logic [79:0] word;
    int bubble;  // idle request cycles instead of a request
  } request_item_t;

  typedef struct {
    logic [1:0] bank;
    logic [7:0] set;
  } set_ref_t;

  llc_reference model;
  string test = "workload";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 40000;
  bit finished = 0;
  bit trace = 0;

  request_item_t request_queue [$];
  int bubble_left = 0;
  int next_id = 0;
  int request_gap_percent = 0;
  longint accepted_count = 0;
  request_record accepted_log [$];
  request_record accepted_record;
  bit log_accepts = 0;

  entry_record fill_jobs [$];
  entry_record fill_job;
  bit fill_active = 0;
  int fill_beat = 0;
  bit fill_hold_all = 0;
  bit fill_random_order = 0;
  int fill_delay_min = 0;
  int fill_delay_max = 0;
  int fill_gap_percent = 0;
  bit fill_dirty = 0;  // every unplanned fill in state M, else S, E or M at random
  logic [1:0] planned_state [sector_address_t];
  longint fills_sent = 0;
  longint fill_last_cycle = 0;

  int victim_ready_percent = 100;
  int victim_ready_mode = 0;  // 0 random by percent, 1 toggles every cycle, 2 raised only after victim_valid
  longint victim_done_cycle [sector_address_t];
  int victim_done_count [sector_address_t];
  bit victim_open = 0;
  logic [38:0] victim_open_address;
  logic [255:0] victim_open_data;
  longint victim_open_cycle = 0;
  bit victim_stalled = 0;
  bit victim_was_stalled = 0;
  bit victim_open_stalled = 0;
  logic [38:0] victim_stalled_address;
  logic [255:0] victim_stalled_data;
  logic victim_stalled_last;

  bit hit_open = 0;
  logic [7:0] hit_open_id;
  logic [255:0] hit_open_data;
  realtime hit_open_time;
  longint hit_sector_count = 0;
  longint response_count = 0;

  reset_phase_t core_phase = IN_RESET;
  longint core_phase_edges = 0;
  longint core_fall_edges = 0;  // edges since core_rst_n fell
  longint ready_rise_edges = 0;
  longint ready_rise_cycle = 0;
  longint req_rise_edges = 0;
  longint fill_rise_edges = 0;
  logic [3:0] victim_ready_history = '1;

  reset_phase_t fabric_phase = IN_RESET;
  longint fabric_phase_edges = 0;
  bit mesh_armed = 0;
  logic [575:0] mesh_expected = '0;
  longint mesh_checked = 0;

  function automatic logic [511:0] random_sector();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [26:0] tag_of(int n);
    return 27'(32'h0012_3400 + n * 32'h0000_1f3b);
  endfunction

  // CLOCK GENERATION
  initial begin
    read_period();
    fork
      forever #(core_period / 2) core_clk = ~core_clk;
      forever #(fabric_period / 2) fabric_clk = ~fabric_clk;
    join_none
  end

  // The fabric clock keeps its ratio to the core clock.
  function automatic void read_period();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns;
    fabric_period = core_period * 1.25;
  endfunction

  // CORE MONITORS AND DRIVERS
  always @(posedge core_clk) begin
    cycle++;
    model.now = cycle;
    if (cycle == 1) begin
      bond_box_pkg::core_origin = $realtime;
      bond_box_pkg::core_period = core_period;
    end

    // reset phase
    if (!core_rst_n) begin
      if (core_phase != IN_RESET) begin
        core_phase = IN_RESET;
        core_phase_edges = 0;
        core_fall_edges = 0;
      end
      core_phase_edges++;
    end else if (core_phase == IN_RESET) begin
      core_phase = RELEASED;
      core_phase_edges = 1;
    end else
      core_phase_edges++;
    core_fall_edges++;

    // A core reset clears the command registers at its fourth edge, so from the fifth no
    // sector may be written to the upper die until a fill comes.
    if (core_fall_edges == 5)
      bond_box_pkg::writes_barred = 1;

    // The command registers may load a dropped command at the fourth edge of a core reset,
    // which the boxes see at the fifth, so the boxes check that their pins hold from the sixth.
    bond_box_pkg::hold_checked = bond_box_pkg::commands_on && core_fall_edges >= 6;

    // A reset released after two or three edges has not yet reached the units, so the
    // ports stay idle and unchecked until the fourth edge has cleared them.
    if (core_phase == IN_RESET || core_fall_edges <= 4) begin
      if (core_fall_edges == 1)
        forget_core_traffic();
      // The ports close from the synchroniser's output, before the units behind them enter reset.
      if (core_fall_edges >= 4 && ((req_valid_pin && req_ready) || (fill_valid_pin && fill_ready)))
        model.error($sformatf("transfer taken %0d edges into a core reset: request %b fill %b",
                              core_fall_edges, req_valid_pin && req_ready, fill_valid_pin && fill_ready));
      if (core_fall_edges >= 5 && (req_ready !== 1'b0 || fill_ready !== 1'b0 || rsp_valid !== 1'b0 ||
                                   hit_valid !== 1'b0 || victim_valid !== 1'b0))
        model.error($sformatf("core reset held, but ready %b fill_ready %b rsp %b hit %b victim %b",
                              req_ready, fill_ready, rsp_valid, hit_valid, victim_valid));
      req_valid <= 1'b0;
      fill_valid <= 1'b0;
      victim_ready <= 1'b1;
    end else begin
      if ($isunknown({req_ready, fill_ready, rsp_valid, hit_valid, victim_valid}))
        model.error("control output unknown after reset");

      if (fill_valid_pin && fill_ready)
        bond_box_pkg::writes_barred = 0;

      if (core_phase == RELEASED) begin
        if (req_ready && req_rise_edges == 0) begin
          req_rise_edges = core_phase_edges;
          ready_rise_cycle = cycle;
        end
        if (fill_ready && fill_rise_edges == 0)
          fill_rise_edges = core_phase_edges;
        if (req_rise_edges > 0 && fill_rise_edges > 0) begin
          if (req_rise_edges <= 256 || fill_rise_edges <= 256)
            model.error($sformatf("ready rose %0d cycles after the core reset, before the tag clear could finish",
                                  req_rise_edges < fill_rise_edges ? req_rise_edges : fill_rise_edges));
          if (req_rise_edges != fill_rise_edges)
            model.error($sformatf("req_ready rose %0d and fill_ready %0d cycles after the core reset; both rise when the tag clear is done",
                                  req_rise_edges, fill_rise_edges));
          ready_rise_edges = req_rise_edges;
          req_rise_edges = 0;
          fill_rise_edges = 0;
          core_phase = RUNNING;
        end else if (core_phase_edges > 320) begin
          model.error("req_ready or fill_ready still low 320 cycles after the core reset");
          end_test();
        end
      end

      // request transfer
      if (req_valid_pin && req_ready) begin
        accepted_record = model.accept(req_data, cycle);
        if (trace)
          $display("cycle %0d: accepted %s", cycle, accepted_record.describe());
        accepted_count++;
        if (log_accepts)
          accepted_log.push_back(accepted_record);
      end

      // fill transfer
      if (fill_valid_pin && fill_ready) begin
        if (fill_beat == 1) begin
          model.fill_delivered(fill_job.number, fill_job.fill_state, fill_job.fill_data, cycle);
          if (trace)
            $display("cycle %0d: fill of entry %0d delivered", cycle, fill_job.number);
          fills_sent++;
          fill_last_cycle = cycle;
          fill_active = 0;
        end else
          fill_beat = 1;
      end

      // responses
      if (rsp_valid) begin
        if ($isunknown({rsp_id, rsp_status, rsp_way, rsp_entry, rsp_data}))
          model.error("response fields unknown");
        response_count++;
        if (trace)
          $display("cycle %0d: response id %0d %s way %0d entry %0d data %h", cycle, rsp_id,
                   status_name(rsp_status), rsp_way, rsp_entry, rsp_data);
        model.respond(rsp_id, rsp_status, rsp_way, rsp_entry, rsp_data, cycle);
      end

      // hit data, two consecutive beats
      if (hit_open) begin
        if (!(hit_valid && hit_last && hit_id == hit_open_id))
          model.error($sformatf("second hit beat for id %0d did not follow the first", hit_open_id));
        else begin
          hit_sector_count++;
          model.hit_sector(hit_open_id, {hit_data, hit_open_data}, hit_open_time, cycle);
        end
        hit_open = 0;
      end else if (hit_valid) begin
        if (hit_last)
          model.error($sformatf("hit beat with hit_last for id %0d and no first beat", hit_id));
        else begin
          hit_open = 1;
          hit_open_id = hit_id;
          hit_open_data = hit_data;
          hit_open_time = $realtime;
        end
      end

      // victim port
      if (victim_stalled && (victim_valid !== 1'b1 || victim_address != victim_stalled_address ||
                             victim_data != victim_stalled_data || victim_last != victim_stalled_last))
        model.error("victim beat changed or withdrawn while victim_ready was low");
      victim_was_stalled = victim_stalled;
      victim_stalled = victim_valid && !victim_ready;
      victim_stalled_address = victim_address;
      victim_stalled_data = victim_data;
      victim_stalled_last = victim_last;
      // A sector whose first beat waited for victim_ready may leave a gap before its second beat.
      if (victim_open && !victim_open_stalled && victim_open_cycle == cycle - 1 && victim_ready && !victim_valid)
        model.error($sformatf("second victim beat of sector %h did not follow while victim_ready stayed high (victim_ready in the last four cycles %b)",
                              victim_open_address, victim_ready_history));
      victim_ready_history = {victim_ready_history[2:0], victim_ready};
      if (victim_valid && victim_ready) begin
        if (!victim_open) begin
          if (victim_last)
            model.error("victim beat with victim_last and no first beat");
          else begin
            victim_open = 1;
            victim_open_stalled = victim_was_stalled;
            victim_open_address = victim_address;
            victim_open_data = victim_data;
            victim_open_cycle = cycle;
          end
        end else begin
          if (!victim_last || victim_address != victim_open_address)
            model.error($sformatf("victim sector %h was not finished before sector %h", victim_open_address,
                                  victim_address));
          else begin
            model.victim_sector(victim_address, {victim_data, victim_open_data}, cycle);
            victim_done_cycle[victim_address] = cycle;
            victim_done_count[victim_address] = victim_done_count.exists(victim_address)
                                              ? victim_done_count[victim_address] + 1 : 1;
          end
          victim_open = 0;
        end
      end

      model.tick(cycle);
      if (cycle % 64 == 0)
        bond_box_pkg::trim($realtime - 100.0 * core_period);
      drive_request();
      take_new_entries();
      drive_fill();
      case (victim_ready_mode)
        1: victim_ready <= !victim_ready;
        2: victim_ready <= victim_valid && !victim_ready;
        default: victim_ready <= ($urandom_range(99) < victim_ready_percent);
      endcase
    end
  end

  // On a core reset the testbench forgets every request and transfer in flight.
  function automatic void forget_core_traffic();
    model.reset_state();
    request_queue.delete();
    bubble_left = 0;
    fill_jobs.delete();
    fill_active = 0;
    planned_state.delete();
    hit_open = 0;
    victim_open = 0;
    victim_stalled = 0;
  endfunction

  function automatic int free_id();
    for (int i = 0; i < 256; i++) begin
      int id = (next_id + i) % 256;
      if (!model.id_busy(id[7:0])) begin
        next_id = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void drive_request();
    int id;
    if (req_valid && !req_ready)
      return;
    req_valid <= 1'b0;
    if (bubble_left > 0) begin
      bubble_left--;
      return;
    end
    if (request_queue.size() == 0)
      return;
    if (request_queue[0].bubble > 0) begin
      bubble_left = request_queue[0].bubble - 1;
      void'(request_queue.pop_front());
      return;
    end
    if (request_gap_percent > 0 && $urandom_range(99) < request_gap_percent)
      return;
    id = free_id();
    if (id < 0)
      return;
    req_valid <= 1'b1;
    req_data <= {request_queue[0].word[79:11], id[7:0], request_queue[0].word[2:0]};
    void'(request_queue.pop_front());
  endfunction

  function automatic void take_new_entries();
    while (model.new_entries.size() > 0) begin
      entry_record e = model.new_entries.pop_front();
      sector_address_t address = sector_address(e.tag, e.set, e.bank, e.sector);
      if (planned_state.exists(address)) begin
        e.fill_state = planned_state[address];
        planned_state.delete(address);
      end else if (fill_dirty)
        e.fill_state = STATE_M;
      else
        e.fill_state = 2'($urandom_range(1, 3));
      e.fill_data = random_sector();
      e.held = fill_hold_all;
      e.ready_cycle = cycle + $urandom_range(fill_delay_min, fill_delay_max);
      fill_jobs.push_back(e);
    end
  endfunction

  function automatic void drive_fill();
    if (!fill_active && !(fill_gap_percent > 0 && $urandom_range(99) < fill_gap_percent)) begin
      int choice = -1;
      int eligible = 0;
      foreach (fill_jobs[i])
        if (!fill_jobs[i].held && fill_jobs[i].ready_cycle <= cycle) begin
          eligible++;
          if (choice < 0 || (fill_random_order && $urandom_range(eligible - 1) == 0))
            choice = i;
        end
      if (choice >= 0) begin
        fill_job = fill_jobs[choice];
        fill_jobs.delete(choice);
        fill_active = 1;
        fill_beat = 0;
      end
    end
    fill_valid <= fill_active;
    if (fill_active) begin
      fill_entry <= 5'(fill_job.number);
      fill_state <= fill_job.fill_state;
      fill_last <= (fill_beat == 1);
      fill_data <= (fill_beat == 1) ? fill_job.fill_data[511:256] : fill_job.fill_data[255:0];
    end
  endfunction

  // MESH PASS-THROUGH
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if (fabric_phase != IN_RESET) begin
        fabric_phase = IN_RESET;
        fabric_phase_edges = 0;
      end
      fabric_phase_edges++;
    end else if (fabric_phase == IN_RESET) begin
      fabric_phase = RELEASED;
      fabric_phase_edges = 1;
    end else
      fabric_phase_edges++;

    // The reset reaches the stage through a two-flop synchroniser, so up to three edges may still pass data.
    case (fabric_phase)
      RUNNING:
        check_mesh(mesh_armed, 0);
      IN_RESET:
        if (fabric_phase_edges == 1)
          check_mesh(mesh_armed, 0);
        else if (fabric_phase_edges <= 3)
          check_mesh(mesh_armed, 1);
        else
          check_mesh(1, 0, 1);
      RELEASED:
        check_mesh(1, 0, 1);
      default: ;
    endcase

    if (fabric_phase == RELEASED && fabric_phase_edges == 3)
      fabric_phase = RUNNING;
    mesh_armed = (fabric_phase == RUNNING) || (fabric_phase == IN_RESET && fabric_phase_edges < 3 && mesh_armed);
    mesh_expected = mesh_in;
    for (int i = 0; i < 18; i++)
      mesh_in[32 * i +: 32] <= $urandom;
  end

  function automatic void check_mesh(bit armed, bit zero_allowed, bit zero_required = 0);
    if (!armed)
      return;
    mesh_checked++;
    if (zero_required) begin
      if (mesh_out !== '0)
        model.error($sformatf("mesh_out not zero %0d fabric edges into the fabric reset phase %s",
                              fabric_phase_edges, fabric_phase.name()));
    end else if (mesh_out !== mesh_expected && !(zero_allowed && mesh_out === '0))
      model.error($sformatf("mesh_out differs from mesh_in of the previous fabric edge (phase %s, edge %0d)",
                            fabric_phase.name(), fabric_phase_edges));
  endfunction

  // WATCHDOG
  always @(posedge core_clk)
    if (cycle > cycle_limit && !finished) begin
      model.error($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
      end_test();
    end

  // REQUEST AND FILL CONTROL
  function automatic void send(logic [2:0] opcode, logic [26:0] tag, logic [7:0] set, logic [1:0] bank,
                               logic [1:0] sector, logic [1:0] state = 2'd0, logic [27:0] payload = '0);
    request_queue.push_back('{word: request_word(opcode, 8'h00, tag, set, bank, sector, state, payload),
                              bubble: 0});
  endfunction

  function automatic void bubble(int count);
    request_queue.push_back('{word: '0, bubble: count});
  endfunction

  function automatic void send_mask(logic [11:0] mask);
    send(OP_CONFIG_WRITE, '0, '0, '0, '0, '0, {16'h0000, mask});
  endfunction

  function automatic void send_counter_read(int bank, bit uncorrectable);
    send(OP_CONFIG_READ, '0, '0, '0, '0, '0, 28'({uncorrectable, 2'(bank)}));
  endfunction

  // injection payload
  function automatic void send_injection(int bank, int sram, int bit_a, int bit_b, bit enable_a, bit enable_b);
    logic [27:0] payload = '0;
    payload[27] = 1'b1;
    payload[1:0] = 2'(bank);
    payload[3:2] = 2'(sram);
    payload[10:4] = 7'(bit_a);
    payload[17:11] = 7'(bit_b);
    payload[18] = enable_a;
    payload[19] = enable_b;
    send(OP_CONFIG_WRITE, '0, '0, '0, '0, '0, payload);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent();
    while (request_queue.size() > 0 || req_valid)
      @(posedge core_clk);
  endtask

  // Waits until every accepted request is answered. Fills may still be owed.
  task automatic wait_answered(int limit = 2000);
    longint start = cycle;
    wait_sent();
    while (model.unanswered() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.error($sformatf("%0d requests unanswered after %0d cycles", model.unanswered(), limit));
        model.report_unanswered();
        return;
      end
    end
  endtask

  task automatic drain(int limit = 4000);
    longint start = cycle;
    fill_hold_all = 0;
    foreach (fill_jobs[i])
      fill_jobs[i].held = 0;
    victim_ready_percent = 100;
    victim_ready_mode = 0;
    wait_sent();
    while (!(fill_jobs.size() == 0 && !fill_active && model.drained())) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        model.error($sformatf("slice did not drain in %0d cycles: %0d requests open, %0d fills owed",
                              limit, model.outstanding(), fill_jobs.size()));
        model.report_unanswered();
        return;
      end
    end
    cycles(4);
  endtask

  function automatic void release_fills(int count = 1000);
    foreach (fill_jobs[i])
      if (fill_jobs[i].held && count > 0) begin
        fill_jobs[i].held = 0;
        count--;
      end
  endfunction

  function automatic void release_fill_of(logic [26:0] tag, logic [7:0] set, logic [1:0] bank);
    foreach (fill_jobs[i])
      if (fill_jobs[i].tag == tag && fill_jobs[i].set == set && fill_jobs[i].bank == bank)
        fill_jobs[i].held = 0;
  endfunction

  // drain and take in the fills
  task automatic settle();
    drain();
    cycles(16);
    model.apply_delivered();
  endtask

  // one line in every way
  function automatic void preload_set(logic [1:0] bank, logic [7:0] set, int first);
    for (int i = 0; i < 12; i++) begin
      planned_state[sector_address(tag_of(first + i), set, bank, 2'd0)] = STATE_E;
      send(OP_WRITE, tag_of(first + i), set, bank, 2'd0);
    end
  endfunction

  // valid way in one tag SRAM
  function automatic int way_in_sram(logic [1:0] bank, logic [7:0] set, int sram);
    for (int way = 3 * sram; way < 3 * sram + 3; way++)
      if (model.states[bank][set][way] != 0)
        return way;
    return -1;
  endfunction

  // tag write to one SRAM
  function automatic void update_in_sram(logic [1:0] bank, logic [7:0] set, int sram, logic [1:0] state);
    int way = way_in_sram(bank, set, sram);
    if (way < 0)
      model.error($sformatf("no valid line in tag SRAM %0d of bank %0d set %0d", sram, bank, set));
    else
      send(OP_UPDATE, model.tags[bank][set][way], set, bank, 2'd0, state);
  endfunction

  task automatic read_all_counters();
    for (int b = 0; b < 4; b++) begin
      send_counter_read(b, 0);
      send_counter_read(b, 1);
    end
    wait_answered();
  endtask

  // RANDOM TRAFFIC
  set_ref_t pool_sets [$];
  int pool_tags = 16;
  int weight_probe = 15;
  int weight_read = 35;
  int weight_write = 15;
  int weight_update = 25;
  int weight_config_read = 3;
  int weight_reserved = 2;
  int weight_injection = 1;
  bit traffic_stop = 0;

  function automatic void random_request();
    int total = weight_probe + weight_read + weight_write + weight_update + weight_config_read +
                weight_reserved + weight_injection;
    int pick = $urandom_range(total - 1);
    int index = $urandom_range(pool_sets.size() - 1);
    set_ref_t where = pool_sets[index];
    logic [26:0] tag = tag_of(index * 64 + $urandom_range(pool_tags - 1));
    logic [1:0] sector = 2'($urandom_range(3));
    if ((pick -= weight_probe) < 0)
      send(OP_PROBE, tag, where.set, where.bank, sector);
    else if ((pick -= weight_read) < 0)
      send(OP_READ, tag, where.set, where.bank, sector);
    else if ((pick -= weight_write) < 0)
      send(OP_WRITE, tag, where.set, where.bank, sector);
    else if ((pick -= weight_update) < 0)
      send(OP_UPDATE, tag, where.set, where.bank, sector, 2'($urandom_range(3)));
    else if ((pick -= weight_config_read) < 0)
      send_counter_read($urandom_range(3), $urandom_range(1));
    else if ((pick -= weight_reserved) < 0)
      send(3'($urandom_range(6, 7)), tag, where.set, where.bank, sector);
    else
      send_injection($urandom_range(3), $urandom_range(3), $urandom_range(127), $urandom_range(127), 0, 0);
  endfunction

  task automatic random_traffic(int requests);
    for (int i = 0; i < requests && !traffic_stop; i++) begin
      while (request_queue.size() >= 4)
        @(posedge core_clk);
      random_request();
    end
  endtask

  function automatic void random_pool(int sets_per_bank, int tags);
    pool_sets.delete();
    pool_tags = tags;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < sets_per_bank; i++)
        pool_sets.push_back('{bank: 2'(b), set: 8'($urandom_range(255))});
  endfunction

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    logic [26:0] line_tag [16];
    logic [7:0] line_set [16];
    logic [1:0] line_bank [16];
    longint start;
    longint base;
    int rate;

    // one line per set, four sectors each, spread over the banks
    for (int k = 0; k < 16; k++) begin
      line_tag[k] = tag_of(1000 + k);
      line_set[k] = 8'(32 + k);
      line_bank[k] = 2'(k % 4);
    end
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 16; k++) begin
        planned_state[sector_address(line_tag[k], line_set[k], line_bank[k], 2'(s))] = STATE_E;
        send(OP_WRITE, line_tag[k], line_set[k], line_bank[k], 2'(s));
      end
    drain();

    // Lookup window: bank b takes every fourth request, alternating PROBE and UPDATE, and no set
    // comes back within 32 cycles, so nothing conflicts.
    for (int i = 0; i < 640; i++) begin
      int b = i % 4;
      int j = i / 4;
      int line = b + 4 * ((j / 2) % 4);
      if (j % 2 == 0) begin
        if (j % 4 == 0)
          send(OP_PROBE, tag_of(5000 + i), 8'(128 + (j / 4) % 64), 2'(b), 2'(j % 4));
        else
          send(OP_PROBE, line_tag[b + 4 * (((j / 2) + 2) % 4)], line_set[b + 4 * (((j / 2) + 2) % 4)], 2'(b),
               2'((j / 8) % 4));
      end else
        send(OP_UPDATE, line_tag[line], line_set[line], 2'(b), 2'((j / 8) % 4),
             ((j / 32) % 2 == 0) ? STATE_S : STATE_E);
    end
    base = accepted_count;
    while (accepted_count < base + 100)
      @(posedge core_clk);
    start = accepted_count;
    cycles(400);
    rate = int'((accepted_count - start) * 100 / 400);
    $display("FIGURE lookup_rate_pct %0d", rate);
    if (rate < 95)
      model.error($sformatf("lookup rate %0d per 100 cycles, below 95", rate));
    wait_answered();
    drain();

    // Hit window: READ hits of sequential sectors. Each bank streams its four lines sector by
    // sector, and the banks take turns so that a set recurs no sooner than every third request.
    send_hit_streams(line_tag, line_set, 4);
    base = hit_sector_count;
    while (hit_sector_count < base + 40)
      @(posedge core_clk);
    start = hit_sector_count;
    base = accepted_count;
    cycles(200);
    rate = int'(2 * (hit_sector_count - start) * 100 / 200);
    $display("hit window: %0d READs accepted in 200 cycles", accepted_count - base);
    $display("FIGURE hit_sector_rate_pct %0d", rate);
    if (rate < 95)
      model.error($sformatf("hit-data rate %0d per 100 cycles, below 95", rate));
    drain();

    // Mixed traffic for activity: misses, fills and write-backs in both directions.
    random_pool(2, 14);
    fill_delay_max = 12;
    fill_random_order = 1;
    victim_ready_percent = 85;
    request_gap_percent = 5;
    random_traffic(500);
    drain();
  endtask

  // Streams of sequential-sector READ hits, one per bank over the lines k with k % 4 equal to the
  // bank. The next request comes from a bank other than the last two, on a channel other than
  // the last one's where that is possible, because a channel takes one read every four cycles.
  function automatic void send_hit_streams(logic [26:0] line_tag [16], logic [7:0] line_set [16], int passes);
    int position [4];
    int recent [2] = '{-1, -1};
    int last_channel = -1;
    int total = passes * 64;
    for (int b = 0; b < 4; b++)
      position[b] = 0;
    for (int n = 0; n < total; n++) begin
      int pick = -1;
      for (int pass = 0; pass < 2 && pick < 0; pass++)
        for (int b = 0; b < 4; b++) begin
          int line = b + 4 * ((position[b] / 4) % 4);
          int channel = (model.line_way(2'(b), line_set[line], line_tag[line]) + position[b] % 4) % 4;
          if (pick < 0 && position[b] < passes * 16 && b != recent[0] && b != recent[1] &&
              (pass == 1 || channel != last_channel))
            pick = b;
        end
      if (pick < 0)
        for (int b = 0; b < 4; b++)
          if (pick < 0 && position[b] < passes * 16)
            pick = b;
      begin
        int line = pick + 4 * ((position[pick] / 4) % 4);
        last_channel = (model.line_way(2'(pick), line_set[line], line_tag[line]) + position[pick] % 4) % 4;
        send(OP_READ, line_tag[line], line_set[line], 2'(pick), 2'(position[pick] % 4));
      end
      position[pick]++;
      recent[1] = recent[0];
      recent[0] = pick;
    end
  endfunction

  // RANDOM MIX
  task automatic test_random();
    random_pool(3, 16);
    fill_delay_max = 40;
    fill_random_order = 1;
    fill_gap_percent = 10;
    victim_ready_percent = 75;
    request_gap_percent = 15;
    if (seed % 2 == 0) begin
      weight_write = 25;
      weight_update = 30;
      weight_read = 25;
      send_mask(12'h000);
    end
    random_traffic(1500);

    // mask write after allocations
    send_mask(12'h000);
    random_traffic(300);
    drain();
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic test_core_reset();
    random_pool(2, 14);
    fill_delay_max = 20;
    fill_random_order = 1;
    victim_ready_percent = 70;
    request_gap_percent = 10;
    random_traffic(400);
    if (model.outstanding() == 0)
      model.error("no traffic in flight when the core reset was asserted");

    pulse_core_reset();

    // The first access is queued before the first edge after the release.
    log_accepts = 1;
    accepted_log.delete();
    send_mask(12'h000);
    send(OP_READ, tag_of(77), 8'd3, 2'd1, 2'd2);
    wait_ready();
    wait_answered();
    if (accepted_log.size() < 1 || accepted_log[0].opcode != OP_CONFIG_WRITE)
      model.error("first access after the core reset not accepted first");
    else if (accepted_log[0].accept_cycle != ready_rise_cycle)
      model.error($sformatf("first access accepted in cycle %0d, req_ready rose in cycle %0d",
                            accepted_log[0].accept_cycle, ready_rise_cycle));
    $display("core reset: req_ready rose %0d cycles after the release", ready_rise_edges);
    log_accepts = 0;

    random_traffic(400);
    send_mask(12'h000);
    random_traffic(50);
    drain();

    reset_with_victims_owed();
    reset_offer();
    short_resets_on_fill_write();
  endtask

  // core reset with victims owed
  task automatic reset_with_victims_owed();
    logic [7:0] set = 8'd10;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 12; i++) begin
        planned_state[sector_address(tag_of(12000 + i), set, 2'd0, 2'(s))] = STATE_M;
        send(OP_WRITE, tag_of(12000 + i), set, 2'd0, 2'(s));
      end
    drain();
    victim_ready_percent = 0;
    fill_hold_all = 1;
    for (int i = 0; i < 8; i++)
      send(OP_READ, tag_of(12100 + i), set, 2'd0, 2'd0);
    wait_answered();
    for (int i = 0; i < 4; i++)
      send(OP_READ, tag_of(12110 + i), 8'(set + 1 + i), 2'(i), 2'd0);
    send(OP_UPDATE, tag_of(12000), set, 2'd0, 2'd1, STATE_I);
    cycles(40);
    if (model.pending_writebacks() < 32)
      model.error($sformatf("only %0d write-backs owed before the core reset, expected a full buffer",
                            model.pending_writebacks()));

    pulse_core_reset();
    victim_ready_percent = 100;
    fill_hold_all = 0;
    wait_ready();
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 12; i++) begin
        planned_state[sector_address(tag_of(12200 + i), set, 2'd0, 2'(s))] = STATE_M;
        send(OP_WRITE, tag_of(12200 + i), set, 2'd0, 2'(s));
      end
    for (int i = 0; i < 12; i++)
      send(OP_READ, tag_of(12300 + i), set, 2'd0, 2'd3);
    drain();
  endtask

  // FABRIC RESET IN MID-TRAFFIC
  task automatic test_fabric_reset();
    longint responses_before;
    random_pool(2, 14);
    fill_delay_max = 20;
    fill_random_order = 1;
    victim_ready_percent = 80;
    request_gap_percent = 10;
    random_traffic(200);

    fork
      begin
        @(negedge fabric_clk);
        #(fabric_period * 0.3);
        fabric_rst_n = 1'b0;
        responses_before = response_count;
        repeat (10) @(posedge fabric_clk);
        #(fabric_period * 0.4);
        fabric_rst_n = 1'b1;
        if (response_count == responses_before)
          model.error("core responses stopped during the fabric reset");
        repeat (40) @(posedge fabric_clk);

        // a short pulse, released before it could clear anything
        @(negedge fabric_clk);
        fabric_rst_n = 1'b0;
        repeat (5) @(posedge fabric_clk);
        #(fabric_period * 0.6);
        fabric_rst_n = 1'b1;
      end
    join_none
    random_traffic(400);
    drain();
  endtask

  // TAG ECC INJECTION
  task automatic test_ecc();
    logic [1:0] bank = 2'd1;
    logic [7:0] set = 8'd7;
    int k = model.key(bank, set);
    logic [26:0] lines [12];
    int way [12];
    int target;
    int partner;
    int slot;
    logic [26:0] fresh;

    for (int i = 0; i < 12; i++)
      lines[i] = tag_of(300 + i);
    for (int i = 0; i < 12; i++) begin
      planned_state[sector_address(lines[i], set, bank, 2'd0)] = STATE_M;
      send(OP_WRITE, lines[i], set, bank, 2'd0);
    end
    for (int i = 0; i < 12; i++) begin
      planned_state[sector_address(lines[i], set, bank, 2'd1)] = STATE_E;
      send(OP_WRITE, lines[i], set, bank, 2'd1);
    end
    drain();
    for (int i = 0; i < 12; i++) begin
      way[i] = model.line_way(bank, set, lines[i]);
      if (way[i] < 0)
        model.error($sformatf("ECC set line %0d not present after preload", i));
    end

    // Single-bit error in a tag bit, written by an UPDATE, found and replayed by a READ hit
    // with younger requests to the same bank right behind it.
    slot = way[0] % 3;
    send_injection(1, way[0] / 3, 42 * slot + 3, 0, 1, 0);
    wait_answered();
    send(OP_UPDATE, lines[0], set, bank, 2'd1, STATE_S);
    wait_answered();
    model.ecc_kind[k] = 1;
    log_accepts = 1;
    accepted_log.delete();
    send(OP_READ, lines[0], set, bank, 2'd0);
    send(OP_PROBE, lines[1], set, bank, 2'd0);
    send(OP_PROBE, tag_of(390), 8'd8, bank, 2'd0);
    send(OP_PROBE, tag_of(391), 8'd9, bank, 2'd1);
    drain();
    for (int i = 1; i < accepted_log.size(); i++)
      if (accepted_log[i].response_cycle < accepted_log[0].response_cycle)
        model.error($sformatf("%s answered ahead of the replayed READ", accepted_log[i].describe()));
    log_accepts = 0;
    send_counter_read(1, 0);
    send_counter_read(1, 1);
    wait_answered();

    // single-bit error in the check bits, found by a PROBE
    slot = way[1] % 3;
    send_injection(1, way[1] / 3, 42 * slot + 37, 0, 1, 0);
    send(OP_UPDATE, lines[1], set, bank, 2'd1, STATE_S);
    wait_answered();
    model.ecc_kind[k] = 1;
    send(OP_PROBE, lines[1], set, bank, 2'd0);
    wait_answered();

    // two single-bit errors in different entries of one word count once
    slot = way[2] % 3;
    send_injection(1, way[2] / 3, 42 * slot + 10, 42 * ((slot + 1) % 3) + 20, 1, 1);
    send(OP_UPDATE, lines[2], set, bank, 2'd1, STATE_S);
    wait_answered();
    model.ecc_kind[k] = 1;
    send(OP_PROBE, lines[5], set, bank, 2'd1);
    wait_answered();

    // spare bits are not checked
    send_injection(1, way[3] / 3, 126, 127, 1, 1);
    send(OP_UPDATE, lines[3], set, bank, 2'd1, STATE_S);
    send(OP_PROBE, lines[3], set, bank, 2'd1);
    wait_answered();
    send_counter_read(1, 0);
    wait_answered();

    // Double-bit error in an entry that another line's UPDATE rewrites, found by a third line.
    target = 4;
    partner = -1;
    for (int i = 0; i < 12; i++)
      if (i != target && way[i] / 3 == way[target] / 3 && partner < 0)
        partner = i;
    slot = way[target] % 3;
    send_injection(1, way[target] / 3, 42 * slot + 1, 42 * slot + 30, 1, 1);
    send(OP_UPDATE, lines[partner], set, bank, 2'd1, STATE_S);
    wait_answered();
    model.ecc_kind[k] = 2;
    model.ecc_ways[k].delete();
    model.ecc_ways[k].push_back(way[target]);
    for (int i = 0; i < 12; i++)
      if (i != target && i != partner) begin
        send(OP_PROBE, lines[i], set, bank, 2'd0);
        break;
      end
    wait_answered();

    // the set serves normally afterwards, and the lost line is allocated again in its old way
    send(OP_PROBE, lines[target], set, bank, 2'd0);
    send(OP_READ, lines[target], set, bank, 2'd0);
    drain();
    send(OP_READ, lines[target], set, bank, 2'd0);
    drain();

    // double-bit error in the READ's own entry
    slot = way[6] % 3;
    send_injection(1, way[6] / 3, 42 * slot + 12, 42 * slot + 13, 1, 1);
    send(OP_UPDATE, lines[6], set, bank, 2'd1, STATE_S);
    wait_answered();
    model.ecc_kind[k] = 2;
    model.ecc_ways[k].delete();
    model.ecc_ways[k].push_back(way[6]);
    send(OP_READ, lines[6], set, bank, 2'd0);
    wait_answered();
    send(OP_READ, lines[6], set, bank, 2'd0);
    drain();
    send(OP_READ, lines[6], set, bank, 2'd0);
    drain();

    // single-bit error on an allocation write into the only invalid way
    send(OP_UPDATE, lines[7], set, bank, 2'd0, STATE_I);
    send(OP_UPDATE, lines[7], set, bank, 2'd1, STATE_I);
    drain();
    slot = way[7] % 3;
    send_injection(1, way[7] / 3, 42 * slot + 5, 0, 1, 0);
    fresh = tag_of(399);
    send(OP_READ, fresh, set, bank, 2'd0);
    wait_answered();
    model.ecc_kind[k] = 1;
    if (model.line_way(bank, set, fresh) >= 0 || model.tags[bank][set][way[7]] != fresh)
      model.error("allocation did not take the only invalid way");
    drain();
    send(OP_PROBE, fresh, set, bank, 2'd0);
    drain();

    // counters of every bank
    for (int b = 0; b < 4; b++) begin
      send_counter_read(b, 0);
      send_counter_read(b, 1);
    end
    wait_answered();
    if (model.corrected[1] != 4 || model.uncorrectable[1] != 2)
      model.error($sformatf("ECC sequence ended with %0d corrected and %0d uncorrectable, expected 4 and 2",
                            model.corrected[1], model.uncorrectable[1]));

    // ordinary traffic over the same set
    pool_sets.delete();
    pool_sets.push_back('{bank: bank, set: set});
    pool_sets.push_back('{bank: 2'd1, set: 8'd8});
    pool_tags = 14;
    weight_injection = 0;
    fill_delay_max = 10;
    random_traffic(300);
    drain();

    ecc_position_sweep(8'd120);
    ecc_injection_target(8'd120);
    ecc_uncorrectable_series(8'd120);
  endtask

  // single-bit errors at every position
  task automatic ecc_position_sweep(logic [7:0] set);
    for (int b = 0; b < 4; b++)
      preload_set(2'(b), set, 10000 + 16 * b);
    settle();
    for (int sram = 0; sram < 4; sram++) begin
      for (int position = 0; position < 63; position++) begin
        for (int b = 0; b < 4; b++)
          send_injection(b, sram, position, position + 63, 1, 1);
        for (int b = 0; b < 4; b++)
          update_in_sram(2'(b), set, sram, (position % 2) ? STATE_S : STATE_E);
        wait_answered();
        for (int b = 0; b < 4; b++)
          model.ecc_kind[model.key(2'(b), set)] = 1;
        for (int b = 0; b < 4; b++)
          send(OP_PROBE, tag_of(10000 + 16 * b + position % 12), set, 2'(b), 2'd0);
        wait_answered();
      end
      read_all_counters();
    end
  endtask

  // injection waits for its own SRAM
  task automatic ecc_injection_target(logic [7:0] set);
    for (int sram = 0; sram < 4; sram++) begin
      for (int b = 0; b < 4; b++)
        send_injection(b, sram, 42 * ((sram + b) % 3) + 9 + sram, 0, 1, 0);
      for (int b = 0; b < 4; b++)
        for (int other = 0; other < 4; other++)
          if (other != sram)
            update_in_sram(2'(b), set, other, STATE_S);
      wait_answered();
      for (int b = 0; b < 4; b++)
        send(OP_PROBE, tag_of(10000 + 16 * b + sram), set, 2'(b), 2'd0);
      wait_answered();
      read_all_counters();

      for (int b = 0; b < 4; b++)
        update_in_sram(2'(b), set, sram, STATE_E);
      wait_answered();
      for (int b = 0; b < 4; b++)
        model.ecc_kind[model.key(2'(b), set)] = 1;
      for (int b = 0; b < 4; b++)
        send(OP_PROBE, tag_of(10000 + 16 * b + sram), set, 2'(b), 2'd0);
      wait_answered();
    end
    read_all_counters();
  endtask

  // uncorrectable errors in every way
  task automatic ecc_uncorrectable_series(logic [7:0] set);
    int lost [4];
    int partner [4];
    logic [26:0] lost_tag [4];

    for (int n = 0; n < 18; n++) begin
      for (int b = 0; b < 4; b++) begin
        lost[b] = (n + 5 * b) % 12;
        partner[b] = 3 * (lost[b] / 3) + (lost[b] + 1) % 3;
        lost_tag[b] = model.tags[b][set][lost[b]];
        send_injection(b, lost[b] / 3, 42 * (lost[b] % 3) + (3 * n) % 42, 42 * (lost[b] % 3) + (3 * n + 1 + n % 40) % 42,
                       1, 1);
      end
      for (int b = 0; b < 4; b++)
        send(OP_UPDATE, model.tags[b][set][partner[b]], set, 2'(b), 2'd0, (n % 2) ? STATE_S : STATE_E);
      wait_answered();
      for (int b = 0; b < 4; b++) begin
        int k = model.key(2'(b), set);
        model.ecc_kind[k] = 2;
        model.ecc_ways[k].delete();
        model.ecc_ways[k].push_back(lost[b]);
      end
      for (int b = 0; b < 4; b++)
        send(OP_PROBE, model.tags[b][set][partner[b]], set, 2'(b), 2'd0);
      wait_answered();
      if (n >= 13)
        read_all_counters();

      // the lost line comes back into its old way, the only invalid one
      for (int b = 0; b < 4; b++) begin
        planned_state[sector_address(lost_tag[b], set, 2'(b), 2'd0)] = STATE_E;
        send(OP_WRITE, lost_tag[b], set, 2'(b), 2'd0);
      end
      settle();
    end
  endtask

  // EIGHT-WAY SKU
  task automatic test_sku8();
    send_mask(12'hf00);
    wait_answered();
    pool_sets.delete();
    for (int b = 0; b < 4; b++)
      pool_sets.push_back('{bank: 2'(b), set: 8'(90 + b)});
    pool_tags = 14;
    weight_read = 40;
    weight_write = 25;
    weight_injection = 0;
    fill_delay_max = 15;
    fill_random_order = 1;
    victim_ready_percent = 80;
    random_traffic(500);

    // late mask write
    send_mask(12'h000);
    random_traffic(250);
    drain();
    sku8_full_set_waiter();
    if (model.highest_way >= 8)
      model.error($sformatf("way %0d used in the 8-way SKU", model.highest_way));
  endtask

  // Eight ways reserved in one set while a waiter of another bank is reissued. With eight
  // ways the full set and the waiter fit in the miss queue together, whatever MISS_ENTRIES is.
  // The READ to the full set waits in the port across the reissue and must stay held.
  task automatic sku8_full_set_waiter();
    logic [1:0] bank = 2'd2;
    logic [7:0] set = 8'd40;
    logic [26:0] line = tag_of(17100);

    fill_hold_all = 1;
    for (int i = 0; i < 8; i++)
      send(OP_READ, tag_of(17000 + i), set, bank, 2'd0);
    send(OP_READ, line, 8'd41, 2'd3, 2'd0);
    wait_answered();
    send(OP_READ, line, 8'd41, 2'd3, 2'd1);
    cycles(10);

    log_accepts = 1;
    accepted_log.delete();
    send(OP_READ, tag_of(17010), set, bank, 2'd0);
    cycles(10);
    release_fill_of(line, 8'd41, 2'd3);
    cycles(40);
    foreach (accepted_log[i])
      if (accepted_log[i].answered)
        model.error($sformatf("%s answered while every enabled way of its set was reserved",
                              accepted_log[i].describe()));
    log_accepts = 0;

    release_fill_of(tag_of(17003), set, bank);
    wait_answered();
    drain();
  endtask

  // VICTIM BACK-PRESSURE
  task automatic test_victim();
    logic [7:0] set = 8'd10;
    logic [26:0] lines [12];
    longint accepted_before;
    int remaining;

    // twelve lines with four M sectors each
    for (int i = 0; i < 12; i++)
      lines[i] = tag_of(700 + i);
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 12; i++) begin
        planned_state[sector_address(lines[i], set, 2'd0, 2'(s))] = STATE_M;
        send(OP_WRITE, lines[i], set, 2'd0, 2'(s));
      end
    drain();

    // Eight evictions of dirty lines with victim_ready low fill the 32-sector buffer; the new
    // lines keep their ways reserved, so every victim is one of the dirty lines.
    victim_ready_percent = 0;
    fill_hold_all = 1;
    for (int i = 0; i < 8; i++)
      send(OP_READ, tag_of(800 + i), set, 2'd0, 2'd0);
    wait_answered();
    cycles(40);

    // buffer full: UPDATE to I of an M sector, then another dirty eviction
    remaining = -1;
    for (int i = 0; i < 12; i++)
      if (model.line_way(2'd0, set, lines[i]) >= 0)
        remaining = i;
    accepted_before = accepted_count;
    $display("victim buffer full: %0d write-backs owed", model.pending_writebacks());
    send(OP_UPDATE, lines[remaining], set, 2'd0, 2'd2, STATE_I);
    send(OP_READ, tag_of(808), set, 2'd0, 2'd0);
    cycles(100);
    $display("victim buffer full: %0d of 2 requests accepted in 100 cycles, %0d unanswered, %0d write-backs owed",
             accepted_count - accepted_before, model.unanswered(), model.pending_writebacks());

    // then a stuttering victim_ready
    victim_ready_percent = 30;
    cycles(300);
    drain();

    // dirty random traffic under heavy back-pressure
    random_pool(1, 16);
    fill_dirty = 1;
    fill_delay_max = 10;
    fill_random_order = 1;
    weight_injection = 0;
    weight_config_read = 0;
    victim_ready_percent = 25;
    random_traffic(250);
    drain();

    fill_dirty = 0;
    fill_delay_max = 0;
    victim_pick_spread(8'd151, 8'd152);
  endtask

  // FULL MISS QUEUE
  task automatic test_full_queue();
    longint base;
    longint start;
    longint sent_before;
    entry_record stray;

    // Every entry taken by READ misses whose fills are held. The next request is offered only once
    // all of them are answered, since a request still in the port register has no entry yet.
    fill_hold_all = 1;
    for (int i = 0; i < MISS_ENTRIES; i++)
      send(OP_READ, tag_of(900 + i), 8'(60 + i / 4), 2'(i % 4), 2'd0);
    wait_answered();
    base = accepted_count;
    send(OP_PROBE, tag_of(999), 8'd200, 2'd3, 2'd0);
    cycles(100);
    if (accepted_count != base)
      model.error($sformatf("request accepted with all %0d entries waiting for fills", MISS_ENTRIES));
    if (req_ready)
      model.error("req_ready high with every miss-queue entry taken");

    // one fill frees one entry for the held PROBE
    release_fills(1);
    start = cycle;
    while (accepted_count == base && cycle - start < 80)
      @(posedge core_clk);
    if (accepted_count == base)
      model.error("held request not accepted after a fill freed an entry");

    // the rest as one burst
    sent_before = fills_sent;
    start = cycle;
    release_fills();
    while (fills_sent < sent_before + MISS_ENTRIES - 1 && cycle - start < 400)
      @(posedge core_clk);
    $display("fill burst: %0d sectors in %0d cycles", fills_sent - sent_before, fill_last_cycle - start);
    if (fill_last_cycle - start > 4 * (MISS_ENTRIES - 1) + 8)
      model.error("fill burst slower than one sector every four cycles");
    drain();

    // a fill for an entry that waits for none is ignored
    stray = new();
    stray.number = 3;
    stray.bank = 2'd0;
    stray.set = 8'd60;
    stray.tag = tag_of(900);
    stray.sector = 2'd1;
    stray.fill_state = STATE_M;
    stray.fill_data = random_sector();
    fill_jobs.push_back(stray);
    drain();
    for (int i = 0; i < MISS_ENTRIES; i++)
      send(OP_READ, tag_of(900 + i), 8'(60 + i / 4), 2'(i % 4), 2'((i + 1) % 2));
    drain();

    // every entry taken by WRITEs
    fill_hold_all = 1;
    for (int i = 0; i < MISS_ENTRIES; i++)
      send(OP_WRITE, tag_of(950 + i), 8'(64 + i / 4), 2'(i % 4), 2'd1);
    wait_answered();
    base = accepted_count;
    send(OP_UPDATE, tag_of(900), 8'd60, 2'd0, 2'd0, STATE_I);
    cycles(100);
    if (accepted_count != base)
      model.error("UPDATE to I accepted with every entry granted");
    drain();

    passing_read_every_entry();
  endtask

  // Entries held elsewhere move the passing READ through every entry number.
  task automatic passing_read_every_entry();
    for (int held = 0; held <= MISS_ENTRIES - 2; held++) begin
      logic [26:0] line = tag_of(6000 + held);
      fill_hold_all = 1;
      for (int i = 0; i < held; i++)
        send(OP_READ, tag_of(6100 + 32 * held + i), 8'(100 + i), 2'(i % 2 == 0 ? 0 : 2), 2'd0);
      wait_answered();
      log_accepts = 1;
      accepted_log.delete();
      send(OP_READ, line, 8'd90, 2'd1, 2'd0);
      send(OP_READ, line, 8'd90, 2'd1, 2'd1);
      cycles(30);
      if (accepted_log.size() != 2)
        model.error($sformatf("%0d of two READs of one line accepted with %0d entries held", accepted_log.size(), held));
      else if (accepted_log[1].answered)
        model.error($sformatf("%s answered while the fill of the older READ of its line was held",
                              accepted_log[1].describe()));
      log_accepts = 0;
      drain();
    end
  endtask

  // SAME-SET AND SAME-LINE STORMS
  task automatic test_storm();
    logic [26:0] line;
    weight_injection = 0;
    weight_config_read = 1;
    fill_delay_max = 20;
    fill_random_order = 1;
    victim_ready_percent = 70;

    // one set, sixteen lines
    pool_sets.delete();
    pool_sets.push_back('{bank: 2'd2, set: 8'd77});
    pool_tags = 16;
    random_traffic(350);
    drain();

    // one line, then two lines of one set
    pool_sets.delete();
    pool_sets.push_back('{bank: 2'd1, set: 8'd9});
    pool_tags = 1;
    random_traffic(150);
    pool_tags = 2;
    random_traffic(150);
    drain();

    // waiters queued behind a line whose fill is held
    line = tag_of(1700);
    fill_hold_all = 1;
    send(OP_READ, line, 8'd11, 2'd3, 2'd0);
    send(OP_READ, line, 8'd11, 2'd3, 2'd1);
    send(OP_PROBE, line, 8'd11, 2'd3, 2'd0);
    send(OP_UPDATE, line, 8'd11, 2'd3, 2'd0, STATE_M);
    send(OP_WRITE, line, 8'd11, 2'd3, 2'd2);
    send(OP_READ, line, 8'd11, 2'd3, 2'd3);
    send(OP_READ, line, 8'd11, 2'd3, 2'd0);
    cycles(100);
    drain();
  endtask

  // TAG ARRAYS, VICTIM PICK AND RESERVATIONS
  task automatic test_arrays();
    if (cycle_limit < 60000)
      cycle_limit = 60000;
    arrays_address_lines();
    $display("address lines done in cycle %0d", cycle);
    arrays_scattered_invalid(8'd150);
    $display("scattered invalid ways done in cycle %0d", cycle);
    arrays_invalid_pairs();
    $display("invalid pairs done in cycle %0d", cycle);
    for (int b = 0; b < 4; b++) begin
      arrays_reservation(2'(b), 8'(160 + b), 0);
      arrays_reservation(2'(b), 8'(170 + b), MISS_ENTRIES - 12);
    end
  endtask

  // address lines of every bank
  task automatic arrays_address_lines();
    int sets [9] = '{0, 1, 2, 4, 8, 16, 32, 64, 128};
    for (int i = 0; i < 9; i++)
      for (int w = 0; w < 12; w++)
        for (int b = 0; b < 4; b++) begin
          logic [26:0] tag = tag_of(11000 + 200 * b + 12 * i + w);
          planned_state[sector_address(tag, 8'(sets[i]), 2'(b), 2'(w % 4))] = (w % 2) ? STATE_S : STATE_E;
          send(OP_WRITE, tag, 8'(sets[i]), 2'(b), 2'(w % 4));
        end
    drain();
    for (int i = 0; i < 9; i++)
      for (int w = 0; w < 12; w++)
        for (int b = 0; b < 4; b++)
          send(OP_PROBE, tag_of(11000 + 200 * b + 12 * i + w), 8'(sets[i]), 2'(b), 2'(w % 4));
    drain();
  endtask

  // invalid ways between valid ones
  task automatic arrays_scattered_invalid(logic [7:0] set);
    logic [11:0] patterns [8] = '{12'h887, 12'h555, 12'haaa, 12'h249, 12'h0f0, 12'hc63, 12'h000, 12'h000};
    int next = 13000;
    patterns[6] = 12'($urandom);
    patterns[7] = 12'($urandom);
    for (int b = 0; b < 4; b++)
      preload_set(2'(b), set, 12000 + 16 * b);
    settle();

    foreach (patterns[p]) begin
      // invalidate the ways outside the pattern
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 12; w++)
          if (!patterns[p][w])
            send(OP_UPDATE, model.tags[b][set][w], set, 2'(b), 2'd0, STATE_I);
      wait_answered();

      // new lines, each invalidated again once filled
      for (int round = 0; round < 6; round++) begin
        for (int b = 0; b < 4; b++) begin
          planned_state[sector_address(tag_of(next + b), set, 2'(b), 2'd0)] = STATE_E;
          send(OP_WRITE, tag_of(next + b), set, 2'(b), 2'd0);
        end
        for (int b = 0; b < 4; b++)
          send(OP_UPDATE, tag_of(next + b), set, 2'(b), 2'd0, STATE_I);
        next += 4;
        wait_answered();
      end
      settle();

      // refill the set
      for (int b = 0; b < 4; b++)
        for (int w = 0; w < 12; w++)
          if (model.states[b][set][w] == 0) begin
            planned_state[sector_address(tag_of(next), set, 2'(b), 2'd0)] = STATE_E;
            send(OP_WRITE, tag_of(next), set, 2'(b), 2'd0);
            next++;
          end
      settle();
    end
  endtask

  // Every pair of invalid ways in an otherwise valid set, six sets per bank at a time. Each
  // allocation must take one of the pair.
  task automatic arrays_invalid_pairs();
    int pair_a [$];
    int pair_b [$];
    int next = 21000;
    for (int a = 0; a < 12; a++)
      for (int b = a + 1; b < 12; b++) begin
        pair_a.push_back(a);
        pair_b.push_back(b);
      end
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 6; i++)
        preload_set(2'(b), 8'(180 + i), 30000 + 100 * b + 16 * i);
    settle();

    for (int group = 0; group < pair_a.size(); group += 6) begin
      // invalidate one pair per set
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 6 && group + i < pair_a.size(); i++) begin
          logic [7:0] set = 8'(180 + i);
          send(OP_UPDATE, model.tags[b][set][pair_a[group + i]], set, 2'(b), 2'd0, STATE_I);
          send(OP_UPDATE, model.tags[b][set][pair_b[group + i]], set, 2'(b), 2'd0, STATE_I);
        end
      wait_answered();

      // Allocate into the pair and free the way again. The random start decides which way of
      // the pair is taken, and twenty rounds give most pairs several starts on each side.
      for (int round = 0; round < 20; round++) begin
        int first = next;
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 6 && group + i < pair_a.size(); i++) begin
            planned_state[sector_address(tag_of(next), 8'(180 + i), 2'(b), 2'd0)] = STATE_E;
            send(OP_WRITE, tag_of(next), 8'(180 + i), 2'(b), 2'd0);
            next++;
          end
        next = first;
        for (int b = 0; b < 4; b++)
          for (int i = 0; i < 6 && group + i < pair_a.size(); i++) begin
            send(OP_UPDATE, tag_of(next), 8'(180 + i), 2'(b), 2'd0, STATE_I);
            next++;
          end
        wait_answered();
      end

      // refill the pair
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < 6 && group + i < pair_a.size(); i++)
          for (int n = 0; n < 2; n++) begin
            planned_state[sector_address(tag_of(next), 8'(180 + i), 2'(b), 2'd0)] = STATE_E;
            send(OP_WRITE, tag_of(next), 8'(180 + i), 2'(b), 2'd0);
            next++;
          end
      settle();
    end
  endtask

  // victim pick spread
  task automatic victim_pick_spread(logic [7:0] empty_set, logic [7:0] full_set);
    int picked [4][12];
    int next = 14000;
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 12; w++)
        picked[b][w] = 0;
    log_accepts = 1;
    accepted_log.delete();
    for (int round = 0; round < 144; round++) begin
      for (int b = 0; b < 4; b++) begin
        planned_state[sector_address(tag_of(next + b), empty_set, 2'(b), 2'd0)] = STATE_E;
        send(OP_WRITE, tag_of(next + b), empty_set, 2'(b), 2'd0);
      end
      for (int b = 0; b < 4; b++)
        send(OP_UPDATE, tag_of(next + b), empty_set, 2'(b), 2'd0, STATE_I);
      next += 4;
      while (request_queue.size() > 16)
        @(posedge core_clk);
    end
    drain();
    log_accepts = 0;
    foreach (accepted_log[i])
      if (accepted_log[i].opcode == OP_WRITE && accepted_log[i].status == RSP_GRANT && accepted_log[i].way < 12)
        picked[accepted_log[i].bank][accepted_log[i].way]++;
    check_spread(picked, "invalid");

    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 12; w++)
        picked[b][w] = 0;
    for (int b = 0; b < 4; b++)
      preload_set(2'(b), full_set, 15000 + 16 * b);
    settle();
    next = 20000;
    log_accepts = 1;
    accepted_log.delete();
    for (int round = 0; round < 144; round++) begin
      for (int b = 0; b < 4; b++)
        send(OP_WRITE, tag_of(next + b), full_set, 2'(b), 2'd0);
      next += 4;
      while (request_queue.size() > 16)
        @(posedge core_clk);
    end
    drain();
    log_accepts = 0;
    foreach (accepted_log[i])
      if (accepted_log[i].opcode == OP_WRITE && accepted_log[i].status == RSP_GRANT && accepted_log[i].way < 12)
        picked[accepted_log[i].bank][accepted_log[i].way]++;
    check_spread(picked, "valid");
  endtask

  function automatic void check_spread(int picked [4][12], string kind);
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 12; w++)
        if (picked[b][w] == 0)
          model.error($sformatf("bank %0d never picked way %0d among %s ways in 144 allocations", b, w, kind));
  endfunction

  // Entries held in another bank first give this set's entries the higher numbers.
  task automatic arrays_reservation(logic [1:0] bank, logic [7:0] set, int others);
    int order [4] = '{5, 0, 11, 7};
    int base = 16000 + 100 * int'(set);
    preload_set(bank, set, base);
    settle();
    fill_hold_all = 1;
    for (int i = 0; i < others; i++)
      send(OP_READ, tag_of(base + 20 + i), 8'(200 + i), bank + 2'd1, 2'd0);
    for (int i = 0; i < 12; i++)
      send(OP_READ, tag_of(base + 40 + i), set, bank, 2'd1);
    wait_answered();

    // READ to the full set is held
    if (others == 0) begin
      log_accepts = 1;
      accepted_log.delete();
      send(OP_PROBE, tag_of(base + 80), 8'(set + 40), bank, 2'd0);
      if (bank > 0)
        bubble(int'(bank));
      send(OP_READ, tag_of(base + 60), set, bank, 2'd2);
      cycles(40);
      foreach (accepted_log[i])
        if (accepted_log[i].opcode == OP_READ && accepted_log[i].answered)
          model.error($sformatf("%s answered while every way of its set was reserved", accepted_log[i].describe()));
      log_accepts = 0;
    end

    foreach (order[step]) begin
      release_fill_of(tag_of(base + 40 + order[step]), set, bank);
      if (step > 0 || others > 0)
        send(OP_READ, tag_of(base + 60 + step), set, bank, 2'd2);
      wait_answered();
    end
    drain();
  endtask

  // DIRECTED CASES
  task automatic test_directed();
    if (cycle_limit < 60000)
      cycle_limit = 60000;
    case_replay_two_slots();
    case_update_writeback();
    directed_line_waiters();
    directed_victim_line();
    directed_channel_bursts();
    directed_tag_write_slots();
    directed_line_stream();
    directed_line_burst();
    directed_late_mask();
    directed_update_victim_line();
    directed_waiter_eviction(2'd2, 0);
    directed_waiter_eviction(2'd1, 1);
    directed_scrub_fill();
    directed_victim_handshake();
    directed_set_hold_kinds();

    // the 8-way cases of the protocol model need a fresh mask window
    pulse_core_reset();
    wait_ready();
    send_mask(12'hf00);
    wait_answered();
    for (int variant = 0; variant < 9; variant++)
      case_victim_line_probe(8'(5 + variant), variant / 3, 1 + variant % 3);
    for (int offset = -2; offset <= 4; offset++)
      case_waiter_victim_line(8'(16 + offset), offset);
    directed_hold_stream();
  endtask

  // Asserted and released between clock edges, held low over the given number of edges.
  task automatic pulse_core_reset(int edges = 4);
    @(negedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 1'b0;
    cycles(edges);
    @(negedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  // PROTOCOL MODEL CASES
  // tests/cases/murphi_replay_two_slots.txt
  task automatic case_replay_two_slots();
    logic [1:0] bank = 2'd2;
    logic [26:0] first = tag_of(2001);
    logic [26:0] second = tag_of(2002);
    logic [26:0] lines [2];
    int counted;

    lines[0] = first;
    lines[1] = second;
    for (int i = 0; i < 2; i++) begin
      int way;
      planned_state[sector_address(lines[i], 8'(1 + i), bank, 2'd0)] = STATE_S;
      send(OP_WRITE, lines[i], 8'(1 + i), bank, 2'd0);
      settle();
      way = model.line_way(bank, 8'(1 + i), lines[i]);
      if (way < 0)
        model.error($sformatf("replay case: line %0d not present after its fill", i));
      send_injection(2, way / 3, 42 * (way % 3) + 3, 0, 1, 0);
      send(OP_UPDATE, lines[i], 8'(1 + i), bank, 2'd0, STATE_E);
      wait_answered();
      model.ecc_kind[model.key(bank, 8'(1 + i))] = 1;
    end
    send_counter_read(2, 0);
    wait_answered();
    counted = model.corrected[2];

    log_accepts = 1;
    accepted_log.delete();
    send(OP_READ, first, 8'd1, bank, 2'd0);
    send(OP_PROBE, second, 8'd2, bank, 2'd0);
    send(OP_PROBE, first, 8'd1, bank, 2'd0);
    drain();
    log_accepts = 0;
    if (accepted_log.size() != 3)
      model.error("replay case: three requests not accepted");
    else begin
      foreach (accepted_log[i])
        if (accepted_log[i].status != RSP_HIT)
          model.error($sformatf("replay case: %s answered %s", accepted_log[i].describe(),
                                status_name(accepted_log[i].status)));
      if (!(accepted_log[0].response_cycle < accepted_log[1].response_cycle &&
            accepted_log[1].response_cycle < accepted_log[2].response_cycle))
        model.error("replay case: responses not in the order READ L1, PROBE L2, PROBE L1");
    end
    if (model.corrected[2] != counted + 2)
      model.error($sformatf("replay case: corrected count rose by %0d, expected 2", model.corrected[2] - counted));
    send_counter_read(2, 0);
    wait_answered();
  endtask

  // tests/cases/murphi_update_writeback.txt
  task automatic case_update_writeback();
    logic [26:0] line = 27'h0000040;
    for (int variant = 0; variant < 2; variant++) begin
      planned_state[sector_address(line, 8'd9, 2'd1, 2'd2)] = STATE_M;
      send(OP_WRITE, line, 8'd9, 2'd1, 2'd2);
      drain();
      victim_ready_percent = 0;
      log_accepts = 1;
      accepted_log.delete();
      send(OP_UPDATE, line, 8'd9, 2'd1, 2'd2, STATE_I);
      send(variant == 0 ? OP_PROBE : OP_READ, line, 8'd9, 2'd1, 2'd2);
      cycles(40);
      if (accepted_log.size() == 2 && accepted_log[1].answered)
        model.error($sformatf("%s answered while the write-back of its line was held",
                              accepted_log[1].describe()));
      log_accepts = 0;
      drain();
    end
  endtask

  // tests/cases/murphi_victim_line_probe.txt, with ways 8 to 11 disabled
  task automatic case_victim_line_probe(logic [7:0] set, int kind, int delay);
    logic [26:0] victim = 27'h0000001;
    logic [26:0] newcomer = 27'h0000002;
    logic [2:0] opcode = (kind == 0) ? OP_PROBE : (kind == 1) ? OP_READ : OP_WRITE;

    planned_state[sector_address(victim, set, 2'd0, 2'd0)] = STATE_M;
    send(OP_WRITE, victim, set, 2'd0, 2'd0);
    drain();
    victim_ready_percent = 0;
    fill_hold_all = 1;
    for (int i = 1; i <= 7; i++)
      send(OP_READ, 27'(32'h10 + i), set, 2'd0, 2'd0);
    wait_answered();
    log_accepts = 1;
    accepted_log.delete();
    send(OP_READ, newcomer, set, 2'd0, 2'd0);
    if (delay > 1)
      bubble(delay - 1);
    send(opcode, victim, set, 2'd0, 2'd0);
    cycles(50);
    foreach (accepted_log[i])
      if (accepted_log[i].tag == victim && accepted_log[i].answered)
        model.error($sformatf("%s answered while the write-back of its line was held",
                              accepted_log[i].describe()));
    log_accepts = 0;
    drain();
  endtask

  // tests/cases/murphi_waiter_victim_line.txt, with ways 8 to 11 disabled
  task automatic case_waiter_victim_line(logic [7:0] set, int offset);
    logic [26:0] victim = 27'h0000001;
    logic [26:0] newcomer = 27'h0000002;

    victim_ready_percent = 0;
    fill_hold_all = 1;
    planned_state[sector_address(victim, set, 2'd0, 2'd0)] = STATE_M;
    send(OP_WRITE, victim, set, 2'd0, 2'd0);
    send(OP_PROBE, victim, set, 2'd0, 2'd0);
    for (int i = 1; i <= 7; i++)
      send(OP_READ, 27'(32'h10 + i), set, 2'd0, 2'd0);
    wait_sent();
    while (model.unanswered() > 1)
      @(posedge core_clk);

    // The fill of the victim line is sent from cycle 4, so its last beat lands near cycle 6, and
    // READ Y is offered near cycle 6 + offset.
    @(posedge core_clk);
    foreach (fill_jobs[i])
      if (fill_jobs[i].tag == victim && fill_jobs[i].set == set) begin
        fill_jobs[i].held = 0;
        fill_jobs[i].ready_cycle = cycle + 4;
      end
    if (5 + offset > 0)
      bubble(5 + offset);
    send(OP_READ, newcomer, set, 2'd0, 2'd0);
    cycles(50);
    drain();
  endtask

  // Sequential-sector misses to one line wait on its entry while hits to other lines flow.
  task automatic directed_line_waiters();
    logic [26:0] other [8];
    logic [7:0] other_set [8];
    logic [26:0] line = tag_of(1200);
    int late = 0;
    for (int k = 0; k < 8; k++) begin
      other[k] = tag_of(1100 + k);
      other_set[k] = (k == 0) ? 8'd20 : 8'(21 + k);
      for (int s = 0; s < 4; s++) begin
        planned_state[sector_address(other[k], other_set[k], 2'(k % 4), 2'(s))] = STATE_E;
        send(OP_WRITE, other[k], other_set[k], 2'(k % 4), 2'(s));
      end
    end
    drain();

    fill_hold_all = 1;
    log_accepts = 1;
    accepted_log.delete();
    send(OP_READ, line, 8'd20, 2'd0, 2'd0);
    for (int n = 0; n < 24; n++) begin
      send(OP_READ, other[n % 8], other_set[n % 8], 2'((n % 8) % 4), 2'((n / 8) % 4));
      if (n % 6 == 5 && n < 18)
        send(OP_READ, line, 8'd20, 2'd0, 2'(1 + n / 6));
    end
    cycles(150);
    foreach (accepted_log[i]) begin
      request_record r = accepted_log[i];
      if (r.tag == line) begin
        if (r.sector != 0 && r.answered)
          model.error($sformatf("%s answered before the line's first fill", r.describe()));
      end else if (!r.answered || r.response_cycle - r.accept_cycle > 20)
        late++;
    end
    if (accepted_log.size() != 28)
      model.error($sformatf("only %0d of 28 requests accepted while one line waited", accepted_log.size()));
    if (late > 0)
      model.error($sformatf("%0d hits to other lines slowed by misses waiting on one line", late));
    log_accepts = 0;
    drain();
  endtask

  // READ and WRITE of the victim line one and two cycles behind the READ that evicts it.
  task automatic directed_victim_line();
    logic [1:0] bank = 2'd3;
    logic [7:0] set = 8'd5;
    logic [26:0] victim = tag_of(1300);
    logic [26:0] others [11];
    logic [26:0] newcomer = tag_of(1400);
    request_record evicting;
    request_record victim_read;
    longint start;

    planned_state[sector_address(victim, set, bank, 2'd0)] = STATE_M;
    send(OP_WRITE, victim, set, bank, 2'd0);
    for (int i = 0; i < 11; i++) begin
      others[i] = tag_of(1301 + i);
      planned_state[sector_address(others[i], set, bank, 2'd0)] = STATE_E;
      send(OP_WRITE, others[i], set, bank, 2'd0);
    end
    drain();

    // reserve the eleven other ways with READ misses whose fills are held
    fill_hold_all = 1;
    for (int i = 0; i < 11; i++)
      send(OP_READ, others[i], set, bank, 2'd1);
    wait_answered();

    victim_ready_percent = 0;
    log_accepts = 1;
    accepted_log.delete();
    send(OP_READ, newcomer, set, bank, 2'd0);
    send(OP_READ, victim, set, bank, 2'd0);
    send(OP_WRITE, victim, set, bank, 2'd2);
    start = cycle;
    while (accepted_log.size() == 0 || !accepted_log[0].answered) begin
      @(posedge core_clk);
      if (cycle - start > 100) begin
        model.error("READ of the newcomer line not answered");
        break;
      end
    end
    release_fill_of(others[0], set, bank);
    cycles(80);
    foreach (accepted_log[i])
      if (accepted_log[i].tag == victim && accepted_log[i].answered)
        model.error($sformatf("%s answered while its write-back was held", accepted_log[i].describe()));
    log_accepts = 0;
    victim_ready_percent = 100;
    drain();
  endtask

  // Hit reads on all four channels in four cycles, dirty victims from four banks with victim_ready
  // low, and the fills behind them as one burst.
  task automatic directed_channel_bursts();
    logic [26:0] hot [4];
    logic [26:0] dirty [4][12];
    for (int b = 0; b < 4; b++) begin
      hot[b] = tag_of(1500 + b);
      for (int s = 0; s < 4; s++) begin
        planned_state[sector_address(hot[b], 8'd40, 2'(b), 2'(s))] = STATE_E;
        send(OP_WRITE, hot[b], 8'd40, 2'(b), 2'(s));
      end
    end
    drain();
    for (int pass = 0; pass < 8; pass++)
      for (int b = 0; b < 4; b++) begin
        int w = model.line_way(2'(b), 8'd40, hot[b]);
        send(OP_READ, hot[b], 8'd40, 2'(b), 2'((b + pass - w + 16) % 4));
      end
    drain();

    // Read command latency with nothing else in flight: the box samples the command at most
    // seven edges after the port samples the request.
    log_accepts = 1;
    accepted_log.delete();
    send(OP_READ, hot[1], 8'd40, 2'd1, 2'd2);
    drain();
    if (accepted_log.size() == 1 && accepted_log[0].hit_seen) begin
      realtime accepted_at = bond_box_pkg::core_origin + (accepted_log[0].accept_cycle - 1) * core_period;
      realtime command_lag = (accepted_log[0].box_time - 3 * core_period - accepted_at) / core_period;
      $display("read command latency %0.1f cycles", command_lag);
      if (command_lag > 7.25)
        model.error($sformatf("read command reached the box %0.1f cycles after the request", command_lag));
    end else
      model.error("isolated READ hit not seen");
    log_accepts = 0;

    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 12; i++)
        for (int b = 0; b < 4; b++) begin
          dirty[b][i] = tag_of(1520 + 16 * b + i);
          planned_state[sector_address(dirty[b][i], 8'd41, 2'(b), 2'(s))] = STATE_M;
          send(OP_WRITE, dirty[b][i], 8'd41, 2'(b), 2'(s));
        end
    drain();
    victim_ready_percent = 0;
    for (int b = 0; b < 4; b++)
      send(OP_READ, tag_of(1590 + b), 8'd41, 2'(b), 2'd0);
    for (int b = 0; b < 4; b++)
      send(OP_WRITE, tag_of(1594 + b), 8'd41, 2'(b), 2'd3);
    cycles(80);
    victim_ready_percent = 100;
    drain();
  endtask

  // UPDATE to bank 0 set 0, PROBE of bank 0 set 1 two cycles later, and a fill of a bank 0
  // entry completing around the PROBE, swept over the fill's timing.
  task automatic directed_tag_write_slots();
    logic [26:0] updated = tag_of(1600);
    logic [26:0] probed = tag_of(1601);
    logic [26:0] filled [7];
    for (int s = 0; s < 4; s++) begin
      planned_state[sector_address(updated, 8'd0, 2'd0, 2'(s))] = STATE_E;
      send(OP_WRITE, updated, 8'd0, 2'd0, 2'(s));
    end
    planned_state[sector_address(probed, 8'd1, 2'd0, 2'd0)] = STATE_E;
    send(OP_WRITE, probed, 8'd1, 2'd0, 2'd0);
    for (int k = 0; k < 7; k++) begin
      filled[k] = tag_of(1610 + k);
      planned_state[sector_address(filled[k], 8'd2, 2'd0, 2'd0)] = STATE_E;
      send(OP_WRITE, filled[k], 8'd2, 2'd0, 2'd0);
    end
    drain();

    for (int offset = 0; offset < 7; offset++) begin
      fill_hold_all = 1;
      send(OP_READ, filled[offset], 8'd2, 2'd0, 2'd1);
      wait_answered();
      fill_hold_all = 0;
      @(posedge core_clk);
      foreach (fill_jobs[i]) begin
        fill_jobs[i].held = 0;
        fill_jobs[i].ready_cycle = cycle + offset;
      end
      send(OP_UPDATE, updated, 8'd0, 2'd0, 2'(offset % 4), (offset % 2) ? STATE_S : STATE_M);
      bubble(1);
      send(OP_PROBE, probed, 8'd1, 2'd0, 2'd0);
      wait_answered();
      send(OP_PROBE, updated, 8'd0, 2'd0, 2'(offset % 4));
      send(OP_READ, filled[offset], 8'd2, 2'd0, 2'd1);
      drain();
    end
  endtask

  // READ hits of one line's four sectors in order, then the next line's, at the hit-data peak.
  task automatic directed_line_stream();
    logic [26:0] lines [4];
    longint start;
    longint base;
    int rate;
    for (int b = 0; b < 4; b++) begin
      lines[b] = tag_of(1800 + b);
      for (int s = 0; s < 4; s++) begin
        planned_state[sector_address(lines[b], 8'd50, 2'(b), 2'(s))] = STATE_E;
        send(OP_WRITE, lines[b], 8'd50, 2'(b), 2'(s));
      end
    end
    drain();
    for (int pass = 0; pass < 8; pass++)
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 4; s++)
          send(OP_READ, lines[b], 8'd50, 2'(b), 2'(s));
    base = hit_sector_count;
    while (hit_sector_count < base + 20)
      @(posedge core_clk);
    start = hit_sector_count;
    cycles(160);
    rate = int'(2 * (hit_sector_count - start) * 100 / 160);
    $display("sequential hit stream over one line at a time: %0d sectors per 100 cycles, doubled", rate);
    if (rate < 95)
      model.error($sformatf("sequential hit stream over one line at a time reaches %0d, below 95", rate));
    drain();
  endtask

  // READ hits to the sectors of one line, back to back in each bank. Each READ passes the older
  // ones at the bank input, so the port takes one per cycle.
  task automatic directed_line_burst();
    logic [26:0] line = tag_of(1900);
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 4; s++) begin
        planned_state[sector_address(line, 8'd60, 2'(b), 2'(s))] = STATE_E;
        send(OP_WRITE, line, 8'd60, 2'(b), 2'(s));
      end
    end
    drain();
    for (int b = 0; b < 4; b++) begin
      longint first;
      longint last;
      log_accepts = 1;
      accepted_log.delete();
      for (int n = 0; n < 12; n++)
        send(OP_READ, line, 8'd60, 2'(b), 2'(n % 4));
      drain();
      log_accepts = 0;
      if (accepted_log.size() != 12) begin
        model.error($sformatf("%0d of 12 READs of one line accepted", accepted_log.size()));
        continue;
      end
      first = accepted_log[0].accept_cycle;
      last = accepted_log[11].accept_cycle;
      $display("bank %0d: 12 READ hits of one line accepted in %0d cycles", b, last - first + 1);
      if (last - first + 1 > 14)
        model.error($sformatf("12 READ hits of one line in bank %0d took %0d cycles to be accepted", b, last - first + 1));
    end
  endtask

  // Way mask after traffic, and the reserved opcodes.
  task automatic directed_late_mask();
    send_mask(12'hf00);
    send(3'd6, tag_of(1), 8'd1, 2'd1, 2'd1);
    send(3'd7, tag_of(2), 8'd2, 2'd2, 2'd2);
    send_counter_read(2, 1);
    drain();
  endtask

  // FILL WRITE BEHIND A HIT STREAM
  // A WRITE miss is filled while 32 READ hits from all four banks read the
  // channel of its fill write, with the fill's arrival swept over 24 cycles,
  // so that the fill write waits behind the reads. The sector must read back
  // intact.
  task automatic directed_hold_stream();
    logic [26:0] hot [16];
    logic [1:0] hot_bank [16];
    logic [7:0] hot_set [16];
    for (int k = 0; k < 16; k++) begin
      hot[k] = tag_of(2100 + k);
      hot_bank[k] = 2'(k % 4);
      hot_set[k] = 8'(90 + k / 4);
      for (int s = 0; s < 4; s++) begin
        planned_state[sector_address(hot[k], hot_set[k], hot_bank[k], 2'(s))] = STATE_E;
        send(OP_WRITE, hot[k], hot_set[k], hot_bank[k], 2'(s));
      end
    end
    settle();
    for (int offset = 0; offset < 24; offset++) begin
      logic [26:0] filled = tag_of(2200 + offset);
      int channel = -1;
      fill_hold_all = 1;
      send(OP_WRITE, filled, 8'(110 + offset), 2'd0, 2'd0);
      wait_answered();
      fill_hold_all = 0;
      foreach (fill_jobs[i])
        if (fill_jobs[i].tag == filled)
          channel = int'(fill_jobs[i].way) % 4;
      for (int pass = 0; pass < 2; pass++)
        for (int k = 0; k < 16; k++) begin
          int way = model.line_way(hot_bank[k], hot_set[k], hot[k]);
          send(OP_READ, hot[k], hot_set[k], hot_bank[k], 2'((channel - way + 16) % 4));
        end
      foreach (fill_jobs[i])
        if (fill_jobs[i].tag == filled) begin
          fill_jobs[i].held = 0;
          fill_jobs[i].ready_cycle = cycle + offset;
        end
      drain();
      send(OP_READ, filled, 8'(110 + offset), 2'd0, 2'd0);
      drain();
    end
  endtask

  // SET HOLD BY KIND
  // doc/plan.rst, ordering rules 1 and 2: only an older READ, WRITE or UPDATE to I (or a fill state
  // write) holds a request to its set at the router, and only an entry that waits for its fill or
  // write-back, or holds its victim line, chains a request to its line. Lines A and B sit in one
  // bank and set with four S sectors each. A PROBE of A, sector 1, or an UPDATE of A, sector 1, to
  // E is followed in the next cycle by a request to sector 2: of line B a PROBE, READ, WRITE or
  // UPDATE to E (cases 0 to 7), of line A itself a PROBE, READ or UPDATE to E (cases 8 to 13). The
  // older request is answered without contention; the younger one at most a cycle later behind
  // the PROBE (the bank answers in order) and two cycles later behind the UPDATE, whose tag write
  // stalls the bank input.
  task automatic directed_set_hold_kinds();
    string line = "";
    for (int bank = 0; bank < 4; bank++)
      for (int pair = 0; pair < 14; pair++) begin
        logic [7:0] set = 8'(230 + pair);
        logic [26:0] line_a = tag_of(41000 + 100 * bank + 2 * pair);
        logic [26:0] line_b = tag_of(41001 + 100 * bank + 2 * pair);
        bit same_line = pair >= 8;
        bit older_update = same_line ? pair >= 11 : pair >= 4;
        logic [2:0] younger = same_line ? ((pair - 8) % 3 == 0 ? OP_PROBE : (pair - 8) % 3 == 1 ? OP_READ : OP_UPDATE)
                            : (pair % 4 == 0) ? OP_PROBE : (pair % 4 == 1) ? OP_READ
                            : (pair % 4 == 2) ? OP_WRITE : OP_UPDATE;
        int allowed = older_update ? 2 : 1;

        for (int s = 0; s < 4; s++) begin
          planned_state[sector_address(line_a, set, 2'(bank), 2'(s))] = STATE_S;
          planned_state[sector_address(line_b, set, 2'(bank), 2'(s))] = STATE_S;
          send(OP_READ, line_a, set, 2'(bank), 2'(s));
          send(OP_READ, line_b, set, 2'(bank), 2'(s));
        end
        settle();

        log_accepts = 1;
        accepted_log.delete();
        if (older_update)
          send(OP_UPDATE, line_a, set, 2'(bank), 2'd1, STATE_E);
        else
          send(OP_PROBE, line_a, set, 2'(bank), 2'd1);
        send(younger, same_line ? line_a : line_b, set, 2'(bank), 2'd2, STATE_E);
        drain();
        log_accepts = 0;

        if (accepted_log.size() != 2 || !accepted_log[0].answered || !accepted_log[1].answered)
          model.error($sformatf("set hold case bank %0d pair %0d: two requests not both accepted and answered",
                                bank, pair));
        else if (accepted_log[1].accept_cycle != accepted_log[0].accept_cycle + 1)
          model.error($sformatf("set hold case bank %0d pair %0d: requests accepted %0d cycles apart, not 1",
                                bank, pair, accepted_log[1].accept_cycle - accepted_log[0].accept_cycle));
        else begin
          longint older_latency = accepted_log[0].response_cycle - accepted_log[0].accept_cycle;
          longint younger_latency = accepted_log[1].response_cycle - accepted_log[1].accept_cycle;
          line = {line, $sformatf(" %0d/%0d", older_latency, younger_latency)};
          if (younger_latency > older_latency + allowed)
            model.error($sformatf("set hold case bank %0d pair %0d: %s answered %0d cycles after it was accepted behind %s, which took %0d; at most %0d more allowed",
                                  bank, pair, accepted_log[1].describe(), younger_latency,
                                  accepted_log[0].describe(), older_latency, allowed));
        end
      end
    $display("set hold by kind, older/younger latency, banks 0 to 3, cases 0 to 13 (line B: PROBE then UPDATE to E before PROBE, READ, WRITE, UPDATE; line A: PROBE then UPDATE to E before PROBE, READ, UPDATE):%s",
             line);
  endtask

  // WRITE-BACKS AGAINST LATER REQUESTS
  // UPDATE to I of an M sector with victim_ready low, then a READ, PROBE or WRITE of the line a few
  // cycles after the UPDATE was answered, so after its tag write has landed.
  task automatic directed_update_victim_line();
    logic [1:0] bank = 2'd1;
    for (int variant = 0; variant < 12; variant++) begin
      logic [7:0] set = 8'(110 + variant);
      logic [26:0] line = tag_of(2100 + variant);
      logic [1:0] sector = 2'(variant % 4);
      logic [1:0] asked = (variant < 8) ? sector : sector + 2'd1;
      logic [2:0] opcode = (variant % 4 == 3) ? OP_PROBE : (variant == 10) ? OP_WRITE : OP_READ;
      sector_address_t address = sector_address(line, set, bank, sector);
      request_record later;

      planned_state[address] = STATE_M;
      send(OP_WRITE, line, set, bank, sector);
      drain();
      victim_done_count.delete(address);

      victim_ready_percent = 0;
      send(OP_UPDATE, line, set, bank, sector, STATE_I);
      wait_answered();
      if (variant % 4 > 0)
        bubble(3 * (variant % 4));
      log_accepts = 1;
      accepted_log.delete();
      send(opcode, line, set, bank, asked);
      cycles(40);
      log_accepts = 0;
      if (accepted_log.size() != 1) begin
        model.error("UPDATE write-back case: request to the line not accepted");
        drain();
        continue;
      end
      later = accepted_log[0];
      if (later.answered)
        model.error($sformatf("%s answered while the write-back of its line was held", later.describe()));

      drain();
      if (!victim_done_count.exists(address) || victim_done_count[address] != 1)
        model.error($sformatf("sector %h written back %0d times after UPDATE to I", address,
                              victim_done_count.exists(address) ? victim_done_count[address] : 0));
      else if (!later.answered || later.response_cycle <= victim_done_cycle[address])
        model.error($sformatf("%s answered before the write-back of its line left", later.describe()));
    end
  endtask

  // A full set: WRITE X holds its way and a PROBE or READ of X waits behind it. X's fill writes M
  // and frees the way. READ Y of the same set is either held at the port for set room, or waits
  // behind the write-back of its own line, which leaves after a swept delay, so that its reissue can
  // come before X's waiter and evict dirty X. The waiter is then chained behind Y's entry and
  // answers only after that entry retires (doc/interface.rst, "Ordering and conflicts"): after X
  // has left on the victim port and after Y's fill, which is held until the victim port has been
  // open for 40 cycles. With busy_port, one reserving READ fewer leaves an entry for PROBEs of
  // absent lines in bank 3, offered from X's fill on, so that the port holds a request while the
  // waiter is chained again.
  task automatic directed_waiter_eviction(logic [1:0] bank, bit busy_port);
    int variants = 0;
    int evicted = 0;
    for (int kind = 0; kind < 4; kind++)
      for (int delay = 0; delay < 10; delay++) begin
        logic [7:0] set = 8'(130 + variants);
        int first = 2400 + 16 * variants;
        bit from_port = (kind < 2);
        logic [26:0] line = tag_of(2200 + variants);
        logic [26:0] other = from_port ? tag_of(2300 + variants) : tag_of(first);
        sector_address_t address = sector_address(line, set, bank, 2'd0);
        sector_address_t other_address = sector_address(other, set, bank, 2'd0);
        // Every request but a Y from the port holds an entry while the fills are held (the UPDATE
        // until its write-back leaves), so the reserving READs stop at what MISS_ENTRIES leaves.
        // A set that is not fully reserved keeps more than X's way free, and Y's victim pick then
        // lands on X only some of the time.
        int wanted = 11 - (kind % 2) - (from_port ? 0 : 1);
        int room = MISS_ENTRIES - (from_port ? 2 : 4);
        int reserving = (wanted < room ? wanted : room) - (busy_port ? 1 : 0);
        int total = reserving + 4 - (from_port ? 1 : 0);
        request_record grant;
        request_record waiter;
        request_record younger;
        longint start;

        if (from_port && delay >= 4)
          continue;
        preload_set(bank, set, first);
        if (!from_port)
          planned_state[other_address] = STATE_M;
        drain();
        victim_done_count.delete(address);
        victim_done_count.delete(other_address);

        // X's entry and waiter, Y behind its own write-back, and reserving READs
        victim_ready_percent = 0;
        fill_hold_all = 1;
        log_accepts = 1;
        accepted_log.delete();
        if (!from_port) begin
          send(OP_UPDATE, other, set, bank, 2'd0, STATE_I);
          send(OP_READ, other, set, bank, 2'd0);
        end
        planned_state[address] = STATE_M;
        send(OP_WRITE, line, set, bank, 2'd0);
        send(kind % 2 == 0 ? OP_PROBE : OP_READ, line, set, bank, 2'd0);
        for (int i = 0; i < reserving; i++)
          send(OP_READ, tag_of(2600 + 16 * variants + i), set, bank, 2'd0);
        if (from_port)
          send(OP_READ, other, set, bank, 2'd0);
        wait_sent();
        start = cycle;
        while (model.unanswered() > 2 && cycle - start < 200)
          @(posedge core_clk);

        // X's fill, and Y's write-back after the delay
        foreach (fill_jobs[i])
          if (fill_jobs[i].set == set && fill_jobs[i].bank == bank && fill_jobs[i].tag == line) begin
            fill_jobs[i].held = 0;
            fill_jobs[i].ready_cycle = cycle + (from_port ? delay : 0);
          end
        if (busy_port)
          for (int k = 0; k < 24; k++)
            send(OP_PROBE, tag_of(48000 + k), set, 2'd3, 2'(k % 4));
        start = cycle;
        while (cycle - start < 60) begin
          if (!from_port)
            victim_ready_percent = (cycle - start >= delay && !victim_done_count.exists(other_address)) ? 100 : 0;
          @(posedge core_clk);
        end
        victim_ready_percent = 100;
        cycles(40);
        log_accepts = 0;
        variants++;

        begin
          int in_bank = 0;
          foreach (accepted_log[i])
            if (accepted_log[i].bank == bank)
              in_bank++;
          if (in_bank != total) begin
            model.error($sformatf("waiter eviction case: %0d of %0d requests accepted", in_bank, total));
            drain();
            continue;
          end
        end
        grant = accepted_log[from_port ? 0 : 2];
        waiter = accepted_log[from_port ? 1 : 3];
        younger = accepted_log[from_port ? total - 1 : 1];
        if (younger.answered && younger.status == RSP_MISS && younger.way == grant.way
            && (!waiter.answered || waiter.response_cycle > younger.response_cycle)) begin
          evicted++;
          if (waiter.answered)
            model.error($sformatf("%s answered while X, evicted by %s, waited for the victim port or %s's fill was held",
                                  waiter.describe(), younger.describe(), younger.describe()));
        end

        drain();
        if (victim_done_count.exists(address) && victim_done_count[address] != 1)
          model.error($sformatf("sector %h written back %0d times", address, victim_done_count[address]));
        if (victim_done_count.exists(address) && waiter.status != RSP_HIT
            && waiter.response_cycle <= victim_done_cycle[address])
          model.error($sformatf("%s answered before X left on the victim port", waiter.describe()));
        if (younger.status == RSP_MISS && younger.way == grant.way && waiter.response_cycle > younger.response_cycle)
          $display("waiter eviction set %0d: Y answered MISS in X's way %0d at cycle %0d, X left at cycle %0d, waiter answered %s at cycle %0d",
                   set, grant.way, younger.response_cycle,
                   victim_done_count.exists(address) ? victim_done_cycle[address] : -1,
                   status_name(waiter.status), waiter.response_cycle);
      end
    $display("waiter eviction, bank %0d%s: Y evicted dirty X ahead of its waiter in %0d of %0d variants", bank,
             busy_port ? ", busy port" : "", evicted, variants);
    if (evicted == 0)
      model.error("waiter eviction case never reached: Y did not evict X in any variant");
  endtask

  // WRITE X is granted the one invalid way of a full set, and its allocation write carries a
  // correctable error into another way of the same tag SRAM, or into X's own entry. READ Y of the
  // set finds the error while X's fill state write is on its way, swept over the fill's timing. X
  // must still hold the dirty sector afterwards.
  task automatic directed_scrub_fill();
    logic [1:0] bank = 2'd3;
    int variants = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -12; offset <= 4; offset++) begin
        logic [7:0] set = 8'(160 + variants);
        int first = 3000 + 16 * variants;
        logic [26:0] line = tag_of(2900 + variants);
        int way;
        int neighbour;

        preload_set(bank, set, first);
        drain();
        way = model.line_way(bank, set, tag_of(first));
        send(OP_UPDATE, tag_of(first), set, bank, 2'd0, STATE_I);
        wait_answered();
        neighbour = 3 * (way / 3) + (way % 3 + 1) % 3;
        send_injection(bank, way / 3, 42 * ((kind == 0 ? neighbour : way) % 3) + 3, 0, 1, 0);
        wait_answered();

        fill_hold_all = 1;
        log_accepts = 1;
        accepted_log.delete();
        planned_state[sector_address(line, set, bank, 2'd0)] = STATE_M;
        send(OP_WRITE, line, set, bank, 2'd0);
        wait_answered();
        log_accepts = 0;
        variants++;
        if (accepted_log.size() != 1 || accepted_log[0].way != 4'(way)) begin
          model.error($sformatf("scrub case: WRITE not granted the invalid way %0d", way));
          drain();
          continue;
        end
        model.ecc_kind[model.key(bank, set)] = 1;

        // fill and READ Y, the fill first for a negative offset
        foreach (fill_jobs[i]) begin
          fill_jobs[i].held = 0;
          fill_jobs[i].ready_cycle = cycle + (offset > 0 ? offset : 0);
        end
        if (offset < 0)
          bubble(-offset);
        send(OP_READ, tag_of(first + 1), set, bank, 2'd0);
        drain();

        send(OP_PROBE, line, set, bank, 2'd0);
        send(OP_READ, line, set, bank, 2'd0);
        drain();
      end
    send_counter_read(bank, 0);
    wait_answered();
  endtask

  // Write-backs drained under a victim_ready that toggles every cycle, then under a receiver that
  // raises victim_ready only after it has seen victim_valid and drops it after each beat.
  task automatic directed_victim_handshake();
    logic [1:0] bank = 2'd0;
    for (int mode = 1; mode <= 2; mode++) begin
      logic [7:0] set = 8'(200 + mode);
      logic [26:0] lines [12];
      int expected = 0;
      int seen_before;
      longint start;

      for (int i = 0; i < 12; i++) begin
        lines[i] = tag_of(3500 + 16 * mode + i);
        for (int s = 0; s < 4; s++) begin
          planned_state[sector_address(lines[i], set, bank, 2'(s))] = STATE_M;
          send(OP_WRITE, lines[i], set, bank, 2'(s));
        end
      end
      drain();
      victim_done_count.delete();
      seen_before = model.victim_sectors;

      // six evictions, then UPDATE to I of one sector of each line left
      victim_ready_mode = mode;
      for (int i = 0; i < 6; i++)
        send(OP_READ, tag_of(3600 + 16 * mode + i), set, bank, 2'd0);
      wait_answered();
      for (int i = 0; i < 12; i++)
        if (model.line_way(bank, set, lines[i]) >= 0)
          send(OP_UPDATE, lines[i], set, bank, 2'(i % 4), STATE_I);
      wait_answered();
      expected = model.victim_sectors - seen_before + model.pending_writebacks();
      start = cycle;
      while (model.pending_writebacks() > 0 && cycle - start < 2000)
        @(posedge core_clk);
      cycles(8);

      $display("victim handshake mode %0d: %0d of %0d sectors in %0d cycles", mode,
               model.victim_sectors - seen_before, expected, cycle - start);
      if (model.victim_sectors - seen_before != expected)
        model.error($sformatf("victim handshake mode %0d: %0d sectors left, %0d expected", mode,
                              model.victim_sectors - seen_before, expected));
      foreach (victim_done_count[address])
        if (victim_done_count[address] != 1)
          model.error($sformatf("victim handshake mode %0d: sector %h left %0d times", mode, address,
                                victim_done_count[address]));
      drain();
    end
  endtask

  // REQUESTS OFFERED THROUGH A CORE RESET
  // Both valids stay high from the assertion of core_rst_n for six edges,
  // with a new request word at each edge.
  task automatic reset_offer();
    for (int s = 0; s < 4; s++) begin
      planned_state[sector_address(tag_of(2300), 8'd3, 2'd1, 2'(s))] = STATE_E;
      send(OP_WRITE, tag_of(2300), 8'd3, 2'd1, 2'(s));
    end
    settle();
    cycles(40);
    @(negedge core_clk);
    req_data = request_word(OP_PROBE, 8'h55, tag_of(2399), 8'd119, 2'd0, 2'd0, 2'd0, '0);
    fill_entry = 5'd0;
    fill_last = 1'b0;
    #(core_period * 0.2);
    core_rst_n = 1'b0;
    offer_in_reset = 1;
    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      @(posedge core_clk);
      #(core_period * 0.1);
      req_data = request_word(OP_PROBE, 8'(8'h56 + edge_number), tag_of(2400 + edge_number), 8'(120 + edge_number),
                              2'(edge_number), 2'd0, 2'd0, '0);
    end
    offer_in_reset = 0;
    @(negedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    wait_ready();
    send(OP_PROBE, tag_of(2300), 8'd3, 2'd1, 2'd0);
    drain();
  endtask

  // SHORT CORE RESETS ACROSS A FILL WRITE
  // Resets held over two and three edges, the shortest the synchroniser takes, fall in every
  // cycle from the last beat of a fill until its write has reached the box. A write still on
  // its way at the fourth edge must be dropped, which the box check on writes after a reset
  // watches. Each next WRITE is queued during the reset and taken when req_ready rises.
  task automatic short_resets_on_fill_write();
    localparam int OFFSETS = 12;
    string reached [2:3];
    int number = 0;
    longint fills_before;
    int unsigned writes_before;
    logic [26:0] tag;
    logic [7:0] set;
    logic [1:0] bank;
    logic [1:0] sector;

    fill_delay_min = 0;
    fill_delay_max = 0;
    fill_random_order = 0;
    request_gap_percent = 0;
    victim_ready_percent = 100;
    settle();

    tag = tag_of(13000);
    set = 8'd48;
    bank = 2'd0;
    sector = 2'd0;
    planned_state[sector_address(tag, set, bank, sector)] = STATE_M;
    send(OP_WRITE, tag, set, bank, sector);
    for (int edges = 2; edges <= 3; edges++) begin
      reached[edges] = "";
      for (int offset = 0; offset < OFFSETS; offset++) begin
        // falls 0.7 cycles after the edge that took the last fill beat, plus the offset
        fills_before = fills_sent;
        wait (fills_sent != fills_before);
        writes_before = bond_box_pkg::writes;
        cycles(offset);
        pulse_core_reset(edges);

        number++;
        tag = tag_of(13000 + number);
        set = 8'(48 + number);
        bank = 2'(number);
        sector = 2'(number / 4);
        log_accepts = 1;
        accepted_log.delete();
        planned_state[sector_address(tag, set, bank, sector)] = STATE_M;
        send(OP_WRITE, tag, set, bank, sector);
        wait_ready();
        reached[edges] = {reached[edges], bond_box_pkg::writes != writes_before ? "r" : "d"};
        wait_answered();
        if (accepted_log.size() < 1 || accepted_log[0].accept_cycle != ready_rise_cycle)
          model.error($sformatf("WRITE queued during a core reset of %0d edges not taken when req_ready rose",
                                edges));
        log_accepts = 0;
      end

      // The sweep means something only if it starts before the write and ends after it.
      $display("short core resets of %0d edges, offsets 0 to %0d: %s (d write dropped, r write reached the box)",
               edges, OFFSETS - 1, reached[edges]);
      if (reached[edges][0] != "d" || reached[edges][OFFSETS - 1] != "r")
        model.error($sformatf("short core resets of %0d edges did not sweep across the fill write", edges));
    end

    // read back the last sector written
    settle();
    send(OP_READ, tag, set, bank, sector);
    drain();
  endtask

  // MAIN
  initial begin
    int limit;
    read_period();
    model = new();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    if ($value$plusargs("cycle_limit=%d", limit))
      cycle_limit = limit;
    void'($urandom(seed));
    model.period = core_period;

    // Both resets from time zero, released between clock edges.
    #(core_period * 6.3);
    fabric_rst_n = 1'b1;
    #(core_period * 2.0);
    bond_box_pkg::commands_on = 1;
    core_rst_n = 1'b1;
    wait_ready();
    model.period = core_period;

    case (test)
      "workload": test_workload();
      "random": test_random();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "ecc": test_ecc();
      "sku8": test_sku8();
      "victim": test_victim();
      "full_queue": test_full_queue();
      "storm": test_storm();
      "directed": test_directed();
      "arrays": test_arrays();
      default: model.error($sformatf("unknown test %s", test));
    endcase
    end_test();
  end

  task automatic wait_ready();
    while (core_phase != RUNNING)
      @(posedge core_clk);
  endtask

  function automatic void end_test();
    if (finished)
      return;
    finished = 1;
    model.final_check();
    $display("test %s seed %0d: %0d cycles, %0d requests, %0d fills, %0d hit sectors, %0d write-backs, %0d evictions",
             test, seed, cycle, accepted_count, fills_sent, model.hit_sectors, model.victim_sectors, model.evictions);
    $display("responses: HIT %0d MISS %0d GRANT %0d DONE %0d DATA %0d ERROR %0d; %0d mesh words checked",
             model.status_count[RSP_HIT], model.status_count[RSP_MISS], model.status_count[RSP_GRANT],
             model.status_count[RSP_DONE], model.status_count[RSP_DATA], model.status_count[RSP_ERROR],
             mesh_checked);
    $display("longest hit-data lag behind the box %0.1f cycles", model.highest_hit_lag / core_period);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0 && bond_box_pkg::errors == 0 && mesh_checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d bond-box errors", model.errors, bond_box_pkg::errors);
    $finish;
  endfunction

endmodule
