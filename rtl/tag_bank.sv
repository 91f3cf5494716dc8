// Tag bank: four tag SRAMs with 12-way lookup, state update, victim pick and ECC scrub.
module tag_bank
  import llc_stack_pkg::*;
  import tag_ecc_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,
  input  logic [WAYS-1:0]       way_disable,
  output logic                  clear_done,
  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic [2:0]            op_kind,
  input  logic [7:0]            op_id,
  input  logic [ENTRY_BITS-1:0] op_entry,
  input  logic [TAG_BITS-1:0]   op_tag,
  input  logic [7:0]            op_set,
  input  logic [1:0]            op_sector,
  input  logic [1:0]            op_state,
  input  logic [3:0]            op_way,
  input  logic                  op_pass,
  input  logic                  inject_valid,
  input  logic [1:0]            inject_sram,
  input  logic [15:0]           inject_bits,
  output logic                  res_valid,
  output logic [2:0]            res_kind,
  output logic [7:0]            res_id,
  output logic [ENTRY_BITS-1:0] res_entry,
  output logic [7:0]            res_set,
  output logic [1:0]            res_sector,
  output logic                  res_replay,
  output logic                  res_conflict,
  output logic                  res_error,
  output logic                  res_line_hit,
  output logic                  res_sector_hit,
  output logic [3:0]            res_way,
  output logic [3:0]            res_channel,
  output logic [7:0]            res_states,
  output logic                  res_victim_valid,
  output logic [TAG_BITS-1:0]   res_victim_tag,
  output logic [3:0]            res_victim_dirty,
  output logic [15:0]           corrected_count,
  output logic [15:0]           uncorrectable_count
);

  localparam int SRAMS = 4;
  localparam int SLOTS = 3;
  localparam int STATE_BITS = 8;
  localparam int WORD_BITS = 128;

  function automatic logic [3:0] way_number(logic [WAYS-1:0] onehot);
    logic [3:0] number;
    number = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (onehot[way]) begin
        number = number | 4'(way);
      end
    end
    return number;
  endfunction

  // Channel (way + sector) mod 4 of a one-hot way.
  function automatic logic [3:0] channel_of(logic [WAYS-1:0] onehot, logic [1:0] sector);
    logic [3:0] group;
    logic [3:0] channel;
    group = '0;
    for (int way = 0; way < WAYS; way++) begin
      group[way % 4] = group[way % 4] | onehot[way];
    end
    for (int index = 0; index < 4; index++) begin
      channel[index] = group[2'(index) - sector];
    end
    return channel;
  endfunction

  // TAG CLEAR
  logic [7:0] clear_address;
  logic       clearing;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_done <= 1'b0;
      clear_address <= '0;
    end else if (!clear_done) begin
      clear_address <= clear_address + 8'd1;
      clear_done <= (clear_address == 8'hff);
    end
  end

  // The clear also runs while core_reset is high, writing address 0. That
  // keeps the reset input off the SRAM data pins.
  assign clearing = !clear_done;

  // INPUT REGISTER AND SKID
  // op_ready comes straight from registers: an op that arrives while the
  // input register is held waits in the skid register, and op_ready falls
  // only once the skid is taken.
  bank_op_t in_op;
  logic     in_valid;
  logic     input_issue;
  logic     in_free;
  logic     op_take;
  bank_op_t skid_op;
  logic     skid_valid;
  bank_op_t arriving_op;

  assign op_ready = clear_done && !skid_valid;
  assign op_take = op_valid && op_ready;
  assign in_free = !in_valid || input_issue;

  assign arriving_op.kind = op_kind;
  assign arriving_op.id = op_id;
  assign arriving_op.entry = op_entry;
  assign arriving_op.tag = op_tag;
  assign arriving_op.set = op_set;
  assign arriving_op.sector = op_sector;
  assign arriving_op.state = op_state;
  assign arriving_op.way = op_way;
  assign arriving_op.pass = op_pass;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (in_free) begin
      in_valid <= skid_valid || op_take;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || op_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_free && skid_valid) begin
      in_op <= skid_op;
    end else if (in_free && op_take) begin
      in_op <= arriving_op;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!in_free && op_take) begin
      skid_op <= arriving_op;
    end
  end

  // REPLAY QUEUE
  // Two places suffice: a replay comes from the result stage, and while one
  // waits nothing new issues, so at most the two ops in flight can join it.
  // A push always comes with a tag write, so it never meets a pop.
  bank_op_t   replay_op [2];
  logic [1:0] replay_valid;
  logic       replay_push;
  logic       replay_issue;
  bank_op_t   r_op;
  logic       r_write;

  assign replay_push = res_valid && res_replay;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      replay_valid <= '0;
    end else if (replay_push) begin
      replay_valid <= {replay_valid[0], 1'b1};
    end else if (replay_issue) begin
      replay_valid <= {1'b0, replay_valid[1]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (replay_push && !replay_valid[0]) begin
      replay_op[0] <= r_op;
    end
    if (replay_push && replay_valid[0]) begin
      replay_op[1] <= r_op;
    end
    if (replay_issue) begin
      replay_op[0] <= replay_op[1];
    end
  end

  // ISSUE
  // A tag write from the result stage takes the SRAM port. An op whose set
  // is still being read may be written next cycle, so it waits one cycle.
  // A passing READ behind a READ does not wait. If the older one writes, the
  // passing READ has seen the same line miss or error and ends as a conflict.
  bank_op_t issue_op;
  logic     port_write;
  logic     read_after_read;
  logic     set_hazard;
  logic     issue;
  logic     s1_valid;
  bank_op_t s1_op;

  assign port_write = res_valid && r_write;
  assign issue_op = replay_valid[0] ? replay_op[0] : in_op;
  assign read_after_read = issue_op.pass && (issue_op.kind == BANK_READ) && (s1_op.kind == BANK_READ);
  assign set_hazard = s1_valid && (s1_op.set == issue_op.set) && !read_after_read;
  assign issue = clear_done && !port_write && (replay_valid[0] || in_valid) && !set_hazard;
  assign replay_issue = issue && replay_valid[0];
  assign input_issue = issue && !replay_valid[0];

  // VICTIM PICK INPUTS
  logic [15:0]     lfsr;
  logic [3:0]      start_way;
  logic [WAYS-1:0] start_mask;
  logic [WAYS-1:0] reserved_ways;
  logic [WAYS-1:0] fallback;
  logic            reserve;
  logic            release_entry;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lfsr <= 16'h0001;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  assign start_way = 4'(lfsr[5:0] % 6'(WAYS));

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      start_mask[way] = (4'(way) >= start_way);
    end
  end

  // The fallback victim, used when every available way is valid, needs
  // nothing from the SRAM, so it is picked a cycle early.
  tag_victim_pick #(
    .WAYS (WAYS)
  ) u_fallback_pick (
    .candidates (~way_disable & ~reserved_ways),
    .start_mask (start_mask),
    .pick       (fallback)
  );

  tag_reservation u_reservation (
    .clk           (core_clk),
    .reset         (core_reset),
    .reserve       (reserve),
    .release_entry (release_entry),
    .update_entry  (r_op.entry),
    .update_set    (r_op.set),
    .update_way    (res_way),
    .lookup_set    (issue_op.set),
    .reserved_ways (reserved_ways)
  );

  // LOOKUP STAGE
  logic [WAYS-1:0] s1_enabled;
  logic [WAYS-1:0] s1_available;
  logic [WAYS-1:0] s1_start_mask;
  logic [WAYS-1:0] s1_fallback;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_op <= issue_op;
    s1_enabled <= ~way_disable;
    s1_available <= ~way_disable & ~reserved_ways;
    s1_start_mask <= start_mask;
    s1_fallback <= fallback;
  end

  // TAG SRAMS
  logic [SRAMS-1:0]     sram_enable;
  logic [SRAMS-1:0]     sram_write;
  logic [7:0]           sram_address;
  logic [WORD_BITS-1:0] sram_data [SRAMS];
  logic [WORD_BITS-1:0] read_word [SRAMS];
  logic [SRAMS-1:0]     write_enable;
  logic [WORD_BITS-1:0] write_word [SRAMS];
  logic [WORD_BITS-1:0] inject_mask;
  logic [SRAMS-1:0]     inject_now;

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      sram_enable[sram] = clearing || (port_write ? write_enable[sram] : issue);
      sram_write[sram] = clearing || (port_write && write_enable[sram]);
      sram_data[sram] = clearing ? '0 : write_word[sram] ^ (inject_now[sram] ? inject_mask : '0);
    end
  end

  assign sram_address = clearing ? clear_address : (port_write ? r_op.set : issue_op.set);

  sram_256x128 u_sram0 (
    .clk        (core_clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address),
    .write_data (sram_data[0]),
    .read_data  (read_word[0])
  );

  sram_256x128 u_sram1 (
    .clk        (core_clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address),
    .write_data (sram_data[1]),
    .read_data  (read_word[1])
  );

  sram_256x128 u_sram2 (
    .clk        (core_clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address),
    .write_data (sram_data[2]),
    .read_data  (read_word[2])
  );

  sram_256x128 u_sram3 (
    .clk        (core_clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address),
    .write_data (sram_data[3]),
    .read_data  (read_word[3])
  );

  // COMPARE
  // Every way-qualifying vector carries s1_valid, so nothing from the SRAM
  // outputs is used in a cycle that follows no read.
  logic [WAYS-1:0]        live_enabled;
  logic [WAYS-1:0]        live_available;
  logic [WAYS-1:0]        fill_target;
  logic                   s1_fill;
  logic                   s1_update;
  logic                   s1_read;
  logic                   s1_write;
  logic [ENTRY_WIDTH-1:0] read_entry [WAYS];
  logic [STATE_BITS-1:0]  way_states [WAYS];
  logic [3:0]             way_dirty [WAYS];
  logic [ECC_BITS-1:0]    way_syndrome [WAYS];
  logic [WAYS-1:0]        way_valid;
  logic [WAYS-1:0]        line_hit_way;
  logic [WAYS-1:0]        sector_hit_way;
  logic [WAYS-1:0]        correctable_way;
  logic [WAYS-1:0]        uncorrectable_way;

  assign live_enabled = s1_enabled & {WAYS{s1_valid}};
  assign live_available = s1_available & {WAYS{s1_valid}};
  assign s1_fill = s1_valid && (s1_op.kind == BANK_FILL);
  assign s1_update = s1_valid && (s1_op.kind == BANK_UPDATE);
  assign s1_read = s1_valid && (s1_op.kind == BANK_READ);
  assign s1_write = s1_valid && (s1_op.kind == BANK_WRITE);
  assign fill_target = s1_fill ? (WAYS'(1) << s1_op.way) : '0;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign read_entry[way] = read_word[way / SLOTS][(way % SLOTS) * ENTRY_WIDTH +: ENTRY_WIDTH];
    assign way_states[way] = read_entry[way][TAG_BITS +: STATE_BITS];
    assign way_valid[way] = (way_states[way] != '0);
    assign line_hit_way[way] = live_enabled[way] && way_valid[way] && (read_entry[way][TAG_BITS-1:0] == s1_op.tag);
    assign sector_hit_way[way] = line_hit_way[way] && (way_states[way][2 * s1_op.sector +: 2] != STATE_I);

    for (genvar sector = 0; sector < 4; sector++) begin : g_sector
      assign way_dirty[way][sector] = (way_states[way][2 * sector +: 2] == STATE_M);
    end

    tag_ecc_check u_check (
      .entry         (read_entry[way]),
      .syndrome      (way_syndrome[way]),
      .correctable   (correctable_way[way]),
      .uncorrectable (uncorrectable_way[way])
    );
  end

  logic [WAYS-1:0]       invalid_candidates;
  logic [WAYS-1:0]       invalid_pick;
  logic [WAYS-1:0]       victim;
  logic                  use_invalid;
  logic                  line_hit;
  logic                  sector_hit;
  logic                  allocate;
  logic [WAYS-1:0]       target;
  logic [STATE_BITS-1:0] hit_states;
  logic [TAG_BITS-1:0]   victim_tag;
  logic [3:0]            victim_dirty;
  logic                  victim_out;

  assign invalid_candidates = live_available & ~way_valid;
  assign use_invalid = (invalid_candidates != '0);

  tag_victim_pick #(
    .WAYS (WAYS)
  ) u_victim_pick (
    .candidates (invalid_candidates),
    .start_mask (s1_start_mask),
    .pick       (invalid_pick)
  );

  assign line_hit = (line_hit_way != '0);
  assign sector_hit = (sector_hit_way != '0);
  assign allocate = (s1_read || s1_write) && !line_hit;
  assign victim = use_invalid ? invalid_pick : s1_fallback;
  assign target = s1_fill ? fill_target : (line_hit_way | (allocate ? victim : '0));
  assign victim_out = allocate && !use_invalid && (s1_fallback != '0);

  // An evicted line is always the fallback pick, so its tag and dirty
  // sectors are selected without waiting for the invalid-way search.
  always_comb begin
    hit_states = '0;
    victim_tag = '0;
    victim_dirty = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_states = hit_states | (line_hit_way[way] ? way_states[way] : '0);
      victim_tag = victim_tag | (s1_fallback[way] ? read_entry[way][TAG_BITS-1:0] : '0);
      victim_dirty = victim_dirty | (s1_fallback[way] ? way_dirty[way] : '0);
    end
  end

  // ECC FLAGS
  // Errors win over the operation. A FILL also replays on any correctable
  // error, so that it never merges states from an entry that is still wrong.
  logic correctable_any;
  logic uncorrectable_any;
  logic replay;

  assign correctable_any = s1_valid && (correctable_way != '0);
  assign uncorrectable_any = s1_valid && (uncorrectable_way != '0);
  assign replay = correctable_any && (!uncorrectable_any || s1_fill);

  // PASSING READ
  // A passing READ that finds anything but a clean sector hit is a conflict.
  // It writes, replays, reserves and counts nothing, and the top reissues it
  // in line order. The pass bit comes from a register, so gating with it adds
  // no depth to the compare path.
  logic s1_pass;

  assign s1_pass = s1_read && s1_op.pass;

  logic [ECC_BITS-1:0] tag_check;

  tag_ecc_encode u_tag_check (
    .data  ({{STATE_BITS{1'b0}}, s1_op.tag}),
    .check (tag_check)
  );

  // RESULT REGISTER
  logic                         r_allocate;
  logic                         r_any_error;
  logic                         r_correctable;
  logic [WAYS-1:0]              r_target;
  logic [ECC_BITS-1:0]          r_tag_check;
  logic [SLOTS*ENTRY_WIDTH-1:0] r_word [SRAMS];
  logic [ECC_BITS-1:0]          r_syndrome [WAYS];
  logic [WAYS-1:0]              r_uncorrectable;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    r_op <= s1_op;
    res_replay <= replay && !s1_pass;
    res_conflict <= s1_pass && !(sector_hit && !correctable_any && !uncorrectable_any);
    res_error <= uncorrectable_any && !replay && !s1_pass;
    res_line_hit <= line_hit;
    res_sector_hit <= sector_hit;
    res_way <= way_number(target);
    res_channel <= channel_of(target, s1_op.sector);
    res_states <= hit_states;
    res_victim_valid <= victim_out;
    res_victim_tag <= victim_out ? victim_tag : '0;
    res_victim_dirty <= victim_out ? victim_dirty : '0;
    r_write <= (correctable_any || uncorrectable_any || s1_fill || (s1_update && sector_hit) || allocate) && !s1_pass;
    r_allocate <= allocate;
    r_any_error <= correctable_any || uncorrectable_any;
    r_correctable <= correctable_any;
    r_target <= target;
    r_tag_check <= tag_check;
  end

  always_ff @(posedge core_clk) begin
    if (s1_valid) begin
      for (int sram = 0; sram < SRAMS; sram++) begin
        r_word[sram] <= read_word[sram][SLOTS*ENTRY_WIDTH-1:0];
      end
      for (int way = 0; way < WAYS; way++) begin
        r_syndrome[way] <= way_syndrome[way];
      end
      r_uncorrectable <= uncorrectable_way;
    end
  end

  logic r_fill;
  logic r_update;
  logic r_modify;

  assign r_fill = (r_op.kind == BANK_FILL);
  assign r_update = (r_op.kind == BANK_UPDATE);
  assign r_modify = r_fill ? !res_replay : !r_any_error && ((r_update && res_sector_hit) || r_allocate);

  assign res_kind = r_op.kind;
  assign res_id = r_op.id;
  assign res_entry = r_op.entry;
  assign res_set = r_op.set;
  assign res_sector = r_op.sector;
  assign reserve = res_valid && !r_any_error && !res_conflict
                 && ((r_op.kind == BANK_WRITE) || ((r_op.kind == BANK_READ) && !res_sector_hit));
  assign release_entry = res_valid && r_fill && !res_replay;

  // TAG WRITE
  logic [ENTRY_WIDTH-1:0] clean_entry [WAYS];
  logic [WAYS-1:0]        entry_error;
  logic                   keep_states;
  logic [STATE_BITS-1:0]  new_states;
  logic [ECC_BITS-1:0]    state_check;
  logic [ENTRY_WIDTH-1:0] new_entry;

  for (genvar way = 0; way < WAYS; way++) begin : g_correct
    tag_ecc_correct u_correct (
      .entry         (r_word[way / SLOTS][(way % SLOTS) * ENTRY_WIDTH +: ENTRY_WIDTH]),
      .syndrome      (r_syndrome[way]),
      .uncorrectable (r_uncorrectable[way]),
      .clean         (clean_entry[way])
    );

    assign entry_error[way] = (r_syndrome[way] != '0);
  end

  // The new entry always carries the op's own tag: an allocation writes it,
  // an UPDATE only modifies a hit and a FILL rewrites the whole entry.
  // Its check bits are the tag's, taken a cycle early, plus the states'.
  // A FILL keeps the states of its line's hit unless its own entry could
  // not be corrected, in which case the other sectors start again from I.
  assign keep_states = r_fill && ((r_uncorrectable & r_target) == '0);

  always_comb begin
    new_states = (r_update || keep_states) ? res_states : '0;
    // Constant part-select bases only: a variable base here comes out of
    // Yosys as a negative-base select that Verilator simulates wrongly.
    for (int sector = 0; sector < 4; sector++) begin
      if ((r_update || r_fill) && (r_op.sector == 2'(sector))) begin
        new_states[2 * sector +: 2] = r_op.state;
      end
    end
  end

  tag_ecc_encode u_state_check (
    .data  ({new_states, {TAG_BITS{1'b0}}}),
    .check (state_check)
  );

  assign new_entry = {r_tag_check ^ state_check, new_states, r_op.tag};

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      write_word[sram] = '0;
      write_enable[sram] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (r_modify && r_target[sram * SLOTS + slot]) begin
          write_word[sram][slot * ENTRY_WIDTH +: ENTRY_WIDTH] = new_entry;
        end else begin
          write_word[sram][slot * ENTRY_WIDTH +: ENTRY_WIDTH] = clean_entry[sram * SLOTS + slot];
        end
        write_enable[sram] = write_enable[sram] || (r_modify && r_target[sram * SLOTS + slot]) || entry_error[sram * SLOTS + slot];
      end
    end
  end

  // ERROR INJECTION
  logic        inject_armed;
  logic [1:0]  inject_target;
  logic [15:0] inject_pattern;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      inject_armed <= 1'b0;
    end else if (inject_valid) begin
      inject_armed <= 1'b1;
    end else if (inject_now != '0) begin
      inject_armed <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (inject_valid) begin
      inject_target <= inject_sram;
      inject_pattern <= inject_bits;
    end
  end

  // Each enabled bit is inverted in turn, so naming one bit twice leaves it unchanged.
  assign inject_mask = (inject_pattern[14] ? (WORD_BITS'(1) << inject_pattern[6:0]) : '0)
                     ^ (inject_pattern[15] ? (WORD_BITS'(1) << inject_pattern[13:7]) : '0);

  always_comb begin
    for (int sram = 0; sram < SRAMS; sram++) begin
      inject_now[sram] = inject_armed && port_write && write_enable[sram] && (inject_target == 2'(sram));
    end
  end

  // ERROR COUNTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      corrected_count <= '0;
    end else if (res_valid && r_correctable && !res_conflict && corrected_count != 16'hffff) begin
      corrected_count <= corrected_count + 16'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      uncorrectable_count <= '0;
    end else if (res_valid && r_uncorrectable != '0 && !res_conflict && uncorrectable_count != 16'hffff) begin
      uncorrectable_count <= uncorrectable_count + 16'd1;
    end
  end

  // SCAN
  // Chains are stitched after synthesis, so the RTL leaves these open.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);

endmodule
