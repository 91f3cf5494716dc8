// Reference model of the slice's tags, entries and data, used as the testbench scoreboard.
package llc_ref_pkg;
  import llc_stack_pkg::*;

  typedef logic [38:0] sector_address_t;

  // Cycles after a fill or a write-back during which a request may still have waited on its line.
  localparam longint WAIT_SLACK = 64;
  localparam longint HISTORY = 4000;
  localparam longint PARK_LIMIT = 200;

  function automatic string opcode_name(logic [2:0] opcode);
    case (opcode)
      3'd0: return "PROBE";
      3'd1: return "READ";
      3'd2: return "WRITE";
      3'd3: return "UPDATE";
      3'd4: return "CONFIG_WRITE";
      3'd5: return "CONFIG_READ";
      default: return "RESERVED";
    endcase
  endfunction

  function automatic string status_name(logic [2:0] status);
    case (status)
      RSP_HIT: return "HIT";
      RSP_MISS: return "MISS";
      RSP_GRANT: return "GRANT";
      RSP_DONE: return "DONE";
      RSP_DATA: return "DATA";
      RSP_ERROR: return "ERROR";
      default: return $sformatf("code %0d", status);
    endcase
  endfunction

  function automatic sector_address_t sector_address(logic [26:0] tag, logic [7:0] set,
                                                     logic [1:0] bank, logic [1:0] sector);
    return {tag, set, bank, sector};
  endfunction

  // REQUEST WORD
  function automatic logic [79:0] request_word(logic [2:0] opcode, logic [7:0] id, logic [26:0] tag,
                                               logic [7:0] set, logic [1:0] bank, logic [1:0] sector,
                                               logic [1:0] state, logic [27:0] payload);
    return {payload, state, tag, set, bank, sector, id, opcode};
  endfunction

  class request_record;
    int unsigned serial;
    logic [2:0] opcode;
    logic [7:0] id;
    logic [1:0] sector;
    logic [1:0] bank;
    logic [7:0] set;
    logic [26:0] tag;
    logic [1:0] state;
    logic [27:0] payload;
    longint accept_cycle;
    longint response_cycle = -1;
    bit answered;
    bit overtaken;  // reported once as overtaken
    logic [2:0] status;
    logic [3:0] way;
    bit config_ok;
    logic [11:0] mask;  // way mask in force when accepted

    bit expect_hit;
    logic [511:0] hit_expected;
    logic [15:0] box_address;
    bit hit_seen;
    logic [511:0] hit_observed;
    realtime hit_time;
    realtime box_time;  // beat 0 of the box read that the hit data came from

    function string describe();
      return $sformatf("%s id %0d bank %0d set %0d tag %h sector %0d (accepted cycle %0d)",
                       opcode_name(opcode), id, bank, set, tag, sector, accept_cycle);
    endfunction
  endclass

  class entry_record;
    int number;
    request_record owner;
    logic [1:0] bank;
    logic [7:0] set;
    logic [26:0] tag;
    logic [3:0] way;
    logic [1:0] sector;
    bit delivered;
    longint fill_cycle;
    logic [1:0] fill_state;
    logic [511:0] fill_data;
    bit applied;
    bit held;             // fill driver waits for a release
    longint ready_cycle;  // earliest cycle the fill driver may send it
  endclass

  class victim_line_record;
    logic [1:0] bank;
    logic [7:0] set;
    logic [26:0] tag;
    longint owner_accept;
    int pending;
    longint done_cycle;
  endclass

  typedef struct {
    logic [511:0] data;
    victim_line_record line;
  } victim_expect_t;

  typedef struct {
    sector_address_t address;
    logic [511:0] data;
    longint cycle;
  } victim_seen_t;

  class llc_reference;
    // TAG STATE
    logic [26:0] tags [4][256][12];
    logic [7:0] states [4][256][12];
    logic [511:0] sector_data [sector_address_t];
    logic [11:0] mask;
    bit allocation_seen;
    int unsigned corrected [4];
    int unsigned uncorrectable [4];

    // BOOKKEEPING
    request_record by_id [int];
    request_record set_requests [int][$];
    entry_record active_entries [int];
    entry_record set_entries [int][$];
    victim_line_record set_victims [int][$];
    victim_expect_t victims_expected [sector_address_t][$];
    victim_seen_t victims_parked [$];
    entry_record new_entries [$];
    int ecc_kind [int];
    int ecc_ways [int][$];

    int unsigned serial;
    int unsigned errors;
    int error_kinds [string];
    longint now;
    realtime period = 1.0;
    int miss_entries = MISS_ENTRIES;

    // STATISTICS
    int unsigned status_count [8];
    int unsigned hit_sectors;
    int unsigned victim_sectors;
    int unsigned evictions;
    int highest_way;
    realtime highest_hit_lag;

    function new();
      reset_state();
    endfunction

    // Each kind of error is shown a few times, told apart by its text with numbers left out.
    function void error(string message);
      string kind = "";
      errors++;
      for (int i = 0; i < message.len() && kind.len() < 40; i++)
        if (!(message[i] inside {["0":"9"], ["a":"f"]}))
          kind = {kind, string'(message[i])};
      if (!error_kinds.exists(kind))
        error_kinds[kind] = 0;
      error_kinds[kind]++;
      if (error_kinds[kind] <= 3 && errors <= 200)
        $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function int key(logic [1:0] bank, logic [7:0] set);
      return int'(bank) * 256 + int'(set);
    endfunction

    // A core reset clears the tags and loses every outstanding request and transfer.
    function void reset_state();
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 12; w++) begin
            tags[b][s][w] = '0;
            states[b][s][w] = '0;
          end
      sector_data.delete();
      mask = '0;
      allocation_seen = 0;
      for (int b = 0; b < 4; b++) begin
        corrected[b] = 0;
        uncorrectable[b] = 0;
      end
      by_id.delete();
      set_requests.delete();
      active_entries.delete();
      set_entries.delete();
      set_victims.delete();
      victims_expected.delete();
      victims_parked.delete();
      new_entries.delete();
      ecc_kind.delete();
      ecc_ways.delete();
    endfunction

    function bit id_busy(logic [7:0] id);
      return by_id.exists(int'(id));
    endfunction

    function int outstanding();
      return by_id.size();
    endfunction

    function int unanswered();
      int count = 0;
      foreach (by_id[id])
        if (!by_id[id].answered)
          count++;
      return count;
    endfunction

    function void report_unanswered();
      int shown = 0;
      foreach (by_id[id])
        if (shown < 8 && (!by_id[id].answered || by_id[id].expect_hit && !by_id[id].hit_seen)) begin
          $display("  open: %s%s", by_id[id].describe(), by_id[id].answered ? ", hit data owed" : "");
          shown++;
        end
      foreach (victims_expected[address])
        if (shown < 16) begin
          $display("  write-back owed: sector %h", address);
          shown++;
        end
    endfunction

    // ACCEPTED REQUEST
    function request_record accept(logic [79:0] word, longint cycle);
      request_record r = new();
      now = cycle;
      r.serial = serial++;
      r.opcode = word[2:0];
      r.id = word[10:3];
      r.sector = word[12:11];
      r.bank = word[14:13];
      r.set = word[22:15];
      r.tag = word[49:23];
      r.state = word[51:50];
      r.payload = word[79:52];
      r.accept_cycle = cycle;
      r.mask = mask;
      if (by_id.exists(int'(r.id)))
        error($sformatf("testbench reused id %0d", r.id));
      by_id[int'(r.id)] = r;
      case (r.opcode)
        OP_READ, OP_WRITE: begin
          allocation_seen = 1;
          set_requests[key(r.bank, r.set)].push_back(r);
        end
        OP_PROBE, OP_UPDATE:
          set_requests[key(r.bank, r.set)].push_back(r);
        OP_CONFIG_WRITE: begin
          r.config_ok = 1;
          if (!r.payload[27]) begin
            r.config_ok = !allocation_seen;
            if (r.config_ok)
              mask = r.payload[11:0];
          end
        end
        default: ;
      endcase
      return r;
    endfunction

    // LINE AND WAY LOOKUP
    function int line_way(logic [1:0] bank, logic [7:0] set, logic [26:0] tag);
      for (int w = 0; w < 12; w++)
        if (states[bank][set][w] != 0 && tags[bank][set][w] == tag)
          return w;
      return -1;
    endfunction

    function bit way_has_open_entry(int k, int way);
      foreach (set_entries[k][i])
        if (!set_entries[k][i].applied && int'(set_entries[k][i].way) == way)
          return 1;
      return 0;
    endfunction

    // True when anything the request could have waited on was outstanding as it arrived. The set-order
    // check leans towards passing here, because the bench cannot see exactly when an entry retires.
    function bit possibly_waited(request_record r0);
      int k = key(r0.bank, r0.set);
      foreach (set_requests[k][i]) begin
        request_record x = set_requests[k][i];
        if (x.serial < r0.serial && x.tag == r0.tag &&
            (!x.answered || x.response_cycle >= r0.accept_cycle))
          return 1;
      end
      foreach (set_entries[k][i]) begin
        entry_record e = set_entries[k][i];
        if (e.tag == r0.tag && e.owner.accept_cycle < r0.accept_cycle &&
            (!e.delivered || e.fill_cycle + WAIT_SLACK >= r0.accept_cycle))
          return 1;
      end
      foreach (set_victims[k][i]) begin
        victim_line_record v = set_victims[k][i];
        if (v.tag == r0.tag && v.owner_accept < r0.accept_cycle &&
            (v.pending > 0 || v.done_cycle + WAIT_SLACK >= r0.accept_cycle))
          return 1;
      end
      return 0;
    endfunction

    function void order_check(request_record r);
      int k = key(r.bank, r.set);
      foreach (set_requests[k][i]) begin
        request_record x = set_requests[k][i];
        if (x.serial >= r.serial || x.answered || x.overtaken)
          continue;
        x.overtaken = 1;
        if (x.tag == r.tag)
          error($sformatf("%s answered ahead of older %s to the same line", r.describe(), x.describe()));
        else if (!possibly_waited(x))
          error($sformatf("%s answered ahead of older %s to the same set, which had nothing to wait for",
                          r.describe(), x.describe()));
      end
    endfunction

    function void trim_history(int k);
      while (set_requests[k].size() > 0 && set_requests[k][0].answered &&
             set_requests[k][0].response_cycle + HISTORY < now)
        void'(set_requests[k].pop_front());
      while (set_entries[k].size() > 0 && set_entries[k][0].applied &&
             set_entries[k][0].fill_cycle + HISTORY < now)
        void'(set_entries[k].pop_front());
      while (set_victims[k].size() > 0 && set_victims[k][0].pending == 0 &&
             set_victims[k][0].done_cycle + HISTORY < now)
        void'(set_victims[k].pop_front());
    endfunction

    // Names the sector whose data this is, to tell a misrouted sector from corrupt data.
    function string data_owner(logic [511:0] data);
      foreach (sector_data[address])
        if (sector_data[address] == data)
          return $sformatf("the data of sector %h", address);
      foreach (victims_expected[address])
        foreach (victims_expected[address][i])
          if (victims_expected[address][i].data == data)
            return $sformatf("the data of written-back sector %h", address);
      if (data == {32{data[15:0]}})
        return $sformatf("the contents of never-written box address %h", data[15:0] ^ 16'h5a5a);
      return $sformatf("data starting %h", data[31:0]);
    endfunction

    // FILLS
    function void apply_fill(entry_record e);
      logic [7:0] line_states;
      if (e.applied)
        return;
      if (tags[e.bank][e.set][e.way] != e.tag) begin
        tags[e.bank][e.set][e.way] = e.tag;
        states[e.bank][e.set][e.way] = '0;
      end
      line_states = states[e.bank][e.set][e.way];
      line_states[2 * e.sector +: 2] = e.fill_state;
      states[e.bank][e.set][e.way] = line_states;
      sector_data[sector_address(e.tag, e.set, e.bank, e.sector)] = e.fill_data;
      e.applied = 1;
      if (active_entries.exists(e.number) && active_entries[e.number] == e)
        active_entries.delete(e.number);
    endfunction

    // A request to a line is served only after every older entry of that line has retired.
    function void apply_line_entries(request_record r);
      int k = key(r.bank, r.set);
      foreach (set_entries[k][i]) begin
        entry_record e = set_entries[k][i];
        if (e.applied || e.tag != r.tag)
          continue;
        if (!e.delivered)
          error($sformatf("%s answered while entry %0d of its line (id %0d) still waits for its fill",
                          r.describe(), e.number, e.owner.id));
        else
          apply_fill(e);
      end
    endfunction

    function void fill_delivered(int number, logic [1:0] state, logic [511:0] data, longint cycle);
      now = cycle;
      if (!active_entries.exists(number) || active_entries[number].delivered)
        return;
      active_entries[number].delivered = 1;
      active_entries[number].fill_cycle = cycle;
      active_entries[number].fill_state = state;
      active_entries[number].fill_data = data;
    endfunction

    // VICTIMS
    function void expect_victim(sector_address_t address, logic [511:0] data, victim_line_record line);
      foreach (victims_parked[i])
        if (victims_parked[i].address == address) begin
          if (victims_parked[i].data != data)
            error($sformatf("write-back of sector %h carried wrong data", address));
          victims_parked.delete(i);
          if (line != null) begin
            line.pending--;
            if (line.pending == 0)
              line.done_cycle = now;
          end
          return;
        end
      victims_expected[address].push_back('{data: data, line: line});
    endfunction

    function void victim_sector(sector_address_t address, logic [511:0] data, longint cycle);
      now = cycle;
      victim_sectors++;
      if (victims_expected.exists(address) && victims_expected[address].size() > 0) begin
        int match = -1;
        foreach (victims_expected[address][i])
          if (match < 0 && victims_expected[address][i].data == data)
            match = i;
        if (match < 0) begin
          error($sformatf("write-back of sector %h carried %s, expected %s", address, data_owner(data),
                          data_owner(victims_expected[address][0].data)));
          match = 0;
        end
        if (victims_expected[address][match].line != null) begin
          victims_expected[address][match].line.pending--;
          if (victims_expected[address][match].line.pending == 0)
            victims_expected[address][match].line.done_cycle = cycle;
        end
        victims_expected[address].delete(match);
        if (victims_expected[address].size() == 0)
          victims_expected.delete(address);
      end else
        victims_parked.push_back('{address: address, data: data, cycle: cycle});
    endfunction

    function void check_victim_line(request_record r);
      for (int s = 0; s < 4; s++) begin
        sector_address_t address = sector_address(r.tag, r.set, r.bank, s[1:0]);
        if (victims_expected.exists(address))
          foreach (victims_expected[address][i])
            if (victims_expected[address][i].line != null)
              error($sformatf("%s answered before the write-back of sector %0d of its line left",
                              r.describe(), s));
      end
    endfunction

    function void evict(request_record r, int way);
      logic [7:0] old_states = states[r.bank][r.set][way];
      logic [26:0] old_tag = tags[r.bank][r.set][way];
      if (old_states != 0) begin
        victim_line_record line = new();
        evictions++;
        line.bank = r.bank;
        line.set = r.set;
        line.tag = old_tag;
        line.owner_accept = r.accept_cycle;
        line.pending = 0;
        line.done_cycle = now;
        for (int s = 0; s < 4; s++)
          if (old_states[2 * s +: 2] == STATE_M)
            line.pending++;
        set_victims[key(r.bank, r.set)].push_back(line);
        for (int s = 0; s < 4; s++) begin
          sector_address_t address = sector_address(old_tag, r.set, r.bank, s[1:0]);
          if (old_states[2 * s +: 2] == STATE_M) begin
            if (!sector_data.exists(address))
              error($sformatf("model has no data for dirty sector %h", address));
            else
              expect_victim(address, sector_data[address], line);
          end
          sector_data.delete(address);
        end
      end
      tags[r.bank][r.set][way] = r.tag;
      states[r.bank][r.set][way] = '0;
    endfunction

    // UPDATE to I of an M sector holds its line as a victim line until the write-back has left.
    function void write_back_on_update(request_record r);
      sector_address_t address = sector_address(r.tag, r.set, r.bank, r.sector);
      victim_line_record line = new();
      line.bank = r.bank;
      line.set = r.set;
      line.tag = r.tag;
      line.owner_accept = r.accept_cycle;
      line.pending = 1;
      line.done_cycle = now;
      set_victims[key(r.bank, r.set)].push_back(line);
      expect_victim(address, sector_data[address], line);
    endfunction

    // The victim is an enabled way without an open entry, and an invalid way whenever one is free.
    function void allocate(request_record r, logic [3:0] way);
      int k = key(r.bank, r.set);
      if (int'(way) > highest_way)
        highest_way = int'(way);
      if (way > 4'd11 || r.mask[way]) begin
        error($sformatf("%s allocated disabled way %0d", r.describe(), way));
        return;
      end
      foreach (set_entries[k][i]) begin
        entry_record e = set_entries[k][i];
        if (e.applied || e.way != way)
          continue;
        if (!e.delivered)
          error($sformatf("%s allocated way %0d reserved by entry %0d (id %0d)",
                          r.describe(), way, e.number, e.owner.id));
        else
          apply_fill(e);
      end
      if (states[r.bank][r.set][way] != 0)
        for (int u = 0; u < 12; u++)
          if (!r.mask[u] && states[r.bank][r.set][u] == 0 && !way_has_open_entry(k, u)) begin
            error($sformatf("%s evicted valid way %0d while way %0d was invalid and free",
                            r.describe(), way, u));
            break;
          end
      evict(r, way);
    endfunction

    function void open_entry(request_record r, logic [4:0] number, logic [3:0] way);
      entry_record e;
      if (int'(number) >= miss_entries) begin
        error($sformatf("%s got entry %0d beyond the %0d entries", r.describe(), number, miss_entries));
        return;
      end
      if (active_entries.exists(int'(number))) begin
        entry_record old = active_entries[int'(number)];
        if (!old.delivered)
          error($sformatf("%s got entry %0d, still waiting for the fill of id %0d",
                          r.describe(), number, old.owner.id));
        else
          apply_fill(old);
      end
      e = new();
      e.number = int'(number);
      e.owner = r;
      e.bank = r.bank;
      e.set = r.set;
      e.tag = r.tag;
      e.way = way;
      e.sector = r.sector;
      active_entries[e.number] = e;
      set_entries[key(r.bank, r.set)].push_back(e);
      new_entries.push_back(e);
    endfunction

    // Fills reach the tags lazily; once the slice has drained, every delivered one has landed.
    function void apply_delivered();
      foreach (set_entries[k])
        foreach (set_entries[k][i])
          if (set_entries[k][i].delivered)
            apply_fill(set_entries[k][i]);
    endfunction

    // RESPONSES
    function void expect_fields(request_record r, logic [2:0] status, logic [3:0] way, logic [4:0] entry,
                                logic [15:0] data, logic [2:0] want_status, logic [3:0] want_way,
                                logic [15:0] want_data, bit check_way, bit has_entry);
      if (status != want_status) begin
        error($sformatf("%s answered %s, expected %s", r.describe(), status_name(status),
                        status_name(want_status)));
        return;
      end
      if (check_way && way != want_way)
        error($sformatf("%s answered way %0d, expected %0d", r.describe(), way, want_way));
      if (data != want_data)
        error($sformatf("%s answered data %h, expected %h", r.describe(), data, want_data));
      if (!has_entry && entry != 0)
        error($sformatf("%s answered entry %0d where none is due", r.describe(), entry));
    endfunction

    function void respond(logic [7:0] id, logic [2:0] status, logic [3:0] way, logic [4:0] entry,
                          logic [15:0] data, longint cycle);
      request_record r;
      now = cycle;
      status_count[status]++;
      if (!by_id.exists(int'(id))) begin
        error($sformatf("response %s for id %0d, which has no request outstanding", status_name(status), id));
        return;
      end
      r = by_id[int'(id)];
      if (r.answered) begin
        error($sformatf("second response %s for %s", status_name(status), r.describe()));
        return;
      end
      r.answered = 1;
      r.response_cycle = cycle;
      r.status = status;
      r.way = way;
      case (r.opcode)
        OP_CONFIG_WRITE:
          expect_fields(r, status, way, entry, data, r.config_ok ? RSP_DONE : RSP_ERROR, 0, 0, 1, 0);
        OP_CONFIG_READ: begin
          int unsigned count = r.payload[2] ? uncorrectable[r.payload[1:0]] : corrected[r.payload[1:0]];
          expect_fields(r, status, way, entry, data, RSP_DATA, 0, count[15:0], 1, 0);
        end
        OP_PROBE, OP_READ, OP_WRITE, OP_UPDATE:
          bank_response(r, status, way, entry, data);
        default:
          expect_fields(r, status, way, entry, data, RSP_ERROR, 0, 0, 1, 0);
      endcase
      if (r.hit_seen)
        check_hit(r);
      release_id(r);
    endfunction

    function void release_id(request_record r);
      if (r.answered && (!r.expect_hit || r.hit_seen) && by_id.exists(int'(r.id)) && by_id[int'(r.id)] == r)
        by_id.delete(int'(r.id));
    endfunction

    function void bank_response(request_record r, logic [2:0] status, logic [3:0] way, logic [4:0] entry,
                                logic [15:0] data);
      int k = key(r.bank, r.set);
      int w;
      logic [7:0] line_states;
      logic [1:0] sector_state;

      order_check(r);
      apply_line_entries(r);
      check_victim_line(r);
      trim_history(k);

      // ECC EXPECTATIONS
      if (ecc_kind.exists(k)) begin
        int kind = ecc_kind[k];
        ecc_kind.delete(k);
        if (kind == 2) begin
          expect_fields(r, status, way, entry, data, RSP_ERROR, 0, 0, 1, 0);
          foreach (ecc_ways[k][i]) begin
            int lost = ecc_ways[k][i];
            for (int s = 0; s < 4; s++)
              sector_data.delete(sector_address(tags[r.bank][r.set][lost], r.set, r.bank, s[1:0]));
            states[r.bank][r.set][lost] = '0;
          end
          ecc_ways.delete(k);
          if (uncorrectable[r.bank] < 65535)
            uncorrectable[r.bank]++;
          return;
        end
        if (corrected[r.bank] < 65535)
          corrected[r.bank]++;
      end

      w = line_way(r.bank, r.set, r.tag);
      line_states = (w >= 0) ? states[r.bank][r.set][w] : 8'h00;
      sector_state = line_states[2 * r.sector +: 2];
      if (w >= 0 && w > highest_way)
        highest_way = w;
      if (r.opcode != OP_WRITE && status == RSP_GRANT || r.opcode == OP_WRITE && status != RSP_GRANT) begin
        expect_fields(r, status, way, entry, data, r.opcode == OP_WRITE ? RSP_GRANT : RSP_MISS, 0, 0, 0, 0);
        return;
      end

      case (r.opcode)
        OP_PROBE:
          if (w >= 0)
            expect_fields(r, status, way, entry, data, sector_state != STATE_I ? RSP_HIT : RSP_MISS,
                          w[3:0], {8'h00, line_states}, 1, 0);
          else
            expect_fields(r, status, way, entry, data, RSP_MISS, 0, 0, 1, 0);

        OP_UPDATE:
          if (w >= 0 && sector_state != STATE_I) begin
            expect_fields(r, status, way, entry, data, RSP_HIT, w[3:0], {8'h00, line_states}, 1, 0);
            if (sector_state == STATE_M && r.state == STATE_I)
              write_back_on_update(r);
            if (r.state == STATE_I)
              sector_data.delete(sector_address(r.tag, r.set, r.bank, r.sector));
            line_states[2 * r.sector +: 2] = r.state;
            states[r.bank][r.set][w] = line_states;
          end else if (w >= 0)
            expect_fields(r, status, way, entry, data, RSP_MISS, w[3:0], {8'h00, line_states}, 1, 0);
          else
            expect_fields(r, status, way, entry, data, RSP_MISS, 0, 0, 1, 0);

        OP_READ:
          if (w >= 0 && sector_state != STATE_I) begin
            expect_fields(r, status, way, entry, data, RSP_HIT, w[3:0], {8'h00, line_states}, 1, 0);
            if (status == RSP_HIT) begin
              sector_address_t address = sector_address(r.tag, r.set, r.bank, r.sector);
              r.expect_hit = 1;
              r.box_address = {r.bank, r.set, w[3:0], r.sector};
              if (sector_data.exists(address))
                r.hit_expected = sector_data[address];
              else
                error($sformatf("model has no data for valid sector %h", address));
            end
          end else if (w >= 0) begin
            expect_fields(r, status, way, entry, data, RSP_MISS, w[3:0], {8'h00, line_states}, 1, 1);
            if (status == RSP_MISS)
              open_entry(r, entry, w[3:0]);
          end else begin
            expect_fields(r, status, way, entry, data, RSP_MISS, 0, 0, 0, 1);
            if (status == RSP_MISS) begin
              allocate(r, way);
              open_entry(r, entry, way);
            end
          end

        OP_WRITE:
          if (w >= 0) begin
            expect_fields(r, status, way, entry, data, RSP_GRANT, w[3:0], 0, 1, 1);
            open_entry(r, entry, w[3:0]);
          end else begin
            expect_fields(r, status, way, entry, data, RSP_GRANT, 0, 0, 0, 1);
            allocate(r, way);
            open_entry(r, entry, way);
          end

        default: ;
      endcase
    endfunction

    // HIT DATA
    function void hit_sector(logic [7:0] id, logic [511:0] data, realtime first_beat, longint cycle);
      request_record r;
      now = cycle;
      hit_sectors++;
      if (!by_id.exists(int'(id))) begin
        error($sformatf("hit data for id %0d, which has no request outstanding", id));
        return;
      end
      r = by_id[int'(id)];
      if (r.hit_seen) begin
        error($sformatf("second hit sector for %s", r.describe()));
        return;
      end
      r.hit_seen = 1;
      r.hit_observed = data;
      r.hit_time = first_beat;
      if (r.answered) begin
        check_hit(r);
        release_id(r);
      end
    endfunction

    // The first beat must leave at most four cycles after the box drove beat 0.
    function void check_hit(request_record r);
      realtime loaded;
      int best = -1;
      if (!r.expect_hit) begin
        error($sformatf("hit data for %s, which answered %s", r.describe(), status_name(r.status)));
        return;
      end
      if (r.hit_observed != r.hit_expected) begin
        error($sformatf("hit data for %s differs from the last fill of the sector: %s", r.describe(),
                        data_owner(r.hit_observed)));
        return;
      end
      // The oldest read within the bound is taken, so two reads of one sector pair up in order.
      loaded = r.hit_time - period;
      foreach (bond_box_pkg::reads[i])
        if (!bond_box_pkg::reads[i].used && bond_box_pkg::reads[i].address == r.box_address &&
            bond_box_pkg::reads[i].data == r.hit_observed &&
            bond_box_pkg::reads[i].first_beat <= loaded + period / 4) begin
          if (best < 0 || loaded - bond_box_pkg::reads[best].first_beat > 4 * period + period / 4)
            best = i;
        end
      if (best < 0) begin
        error($sformatf("hit data for %s has no matching read at a bond box", r.describe()));
        return;
      end
      bond_box_pkg::reads[best].used = 1;
      r.box_time = bond_box_pkg::reads[best].first_beat;
      if (loaded - r.box_time > highest_hit_lag)
        highest_hit_lag = loaded - r.box_time;
      if (loaded - bond_box_pkg::reads[best].first_beat > 4 * period + period / 4)
        error($sformatf("hit data for %s left %0.1f cycles after the box drove it (box at %0.3f ns, port at %0.3f ns)",
                        r.describe(), (loaded - bond_box_pkg::reads[best].first_beat) / period,
                        bond_box_pkg::reads[best].first_beat, loaded));
    endfunction

    // PERIODIC AND FINAL CHECKS
    function void tick(longint cycle);
      now = cycle;
      foreach (victims_parked[i])
        if (victims_parked[i].cycle + PARK_LIMIT < cycle) begin
          error($sformatf("write-back of sector %h that no request caused", victims_parked[i].address));
          victims_parked.delete(i);
          break;
        end
    endfunction

    function int pending_writebacks();
      int count = 0;
      foreach (victims_expected[address])
        count += victims_expected[address].size();
      return count;
    endfunction

    function bit drained();
      return by_id.size() == 0 && victims_expected.size() == 0 && victims_parked.size() == 0;
    endfunction

    function void final_check();
      foreach (by_id[id]) begin
        request_record r = by_id[id];
        if (!r.answered)
          error($sformatf("%s never answered", r.describe()));
        else if (r.expect_hit && !r.hit_seen)
          error($sformatf("%s answered HIT but no hit data came", r.describe()));
      end
      foreach (victims_expected[address])
        foreach (victims_expected[address][i])
          error($sformatf("dirty sector %h never written back", address));
      foreach (victims_parked[i])
        error($sformatf("write-back of sector %h that no request caused", victims_parked[i].address));
    endfunction

  endclass

endpackage
