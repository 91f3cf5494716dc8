// Bank results in arrival order, the response port and the hit-data port.
module response_unit
  import llc_stack_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // BANK RESULTS
  input  logic [3:0]            bank_valid,
  input  logic [3:0]            bank_replay,
  input  bank_result_t [3:0]    bank_result,

  // RESULT IN PROCESS
  output logic                  result_valid,
  output bank_result_t          result,
  output logic [1:0]            result_bank,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic [1:0]            lookup_state,    // requested state of an UPDATE
  input  logic                  lookup_blocked,  // an older entry of the line is still outstanding
  output logic                  result_conflict,  // a passing READ that must wait for its line
  output logic                  result_hit_read,
  output logic [3:0]            result_victim_sectors,
  output logic                  result_fill_wait,
  output logic                  result_done,      // the entry has nothing left to do
  output logic                  result_request,   // READ, WRITE or UPDATE to I
  output logic [2:0]            result_release,   // victim sectors reserved but not used

  // ROUTER RESPONSES
  input  logic                  router_valid,
  input  logic [2:0]            router_status,
  input  logic [7:0]            router_id,
  input  logic [15:0]           router_data,
  output logic                  router_taken,

  // BEAT PAIRS FROM THE DOWN CHANNELS
  input  logic                  pair_valid,
  input  logic                  pair_victim,
  input  logic                  pair_last,
  input  logic [7:0]            pair_owner,
  input  logic [255:0]          pair_data,

  // RESPONSE PORT
  output logic                  rsp_valid,
  output logic [7:0]            rsp_id,
  output logic [2:0]            rsp_status,
  output logic [3:0]            rsp_way,
  output logic [4:0]            rsp_entry,
  output logic [15:0]           rsp_data,

  // HIT-DATA PORT
  output logic                  hit_valid,
  output logic [7:0]            hit_id,
  output logic                  hit_last,
  output logic [255:0]          hit_data
);

  localparam int POINTER_BITS = $clog2(RESULT_DEPTH);

  bank_result_t            fifo [RESULT_DEPTH];
  logic [1:0]              fifo_bank [RESULT_DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0]   count;
  logic [3:0]              arriving;
  logic                    bypass;
  logic [1:0]              bypass_bank;
  logic                    pop;
  logic                    next_valid;
  bank_result_t            next_result;
  logic [1:0]              next_bank;
  logic [3:0]              write_mask;
  logic [POINTER_BITS-1:0] write_position [4];
  logic [2:0]              write_count;
  logic [3:0]              entry_select [RESULT_DEPTH];

  logic                    is_read;
  logic                    is_answer;
  logic                    is_write;
  logic                    is_update;
  logic                    is_fill;
  logic [1:0]              old_state;
  logic                    update_writeback;
  logic [2:0]              reserved;
  logic [2:0]              kept;
  logic                    result_responds;
  logic                    hit_load;
  logic                    hit_clk;
  logic                    result_clk;
  logic                    response_clk;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer, logic [2:0] step);
    logic [POINTER_BITS+1:0] sum;
    sum = (POINTER_BITS + 2)'(pointer) + (POINTER_BITS + 2)'(step);
    if (sum >= (POINTER_BITS + 2)'(RESULT_DEPTH))
      sum = sum - (POINTER_BITS + 2)'(RESULT_DEPTH);
    return POINTER_BITS'(sum);
  endfunction

  // ARRIVAL
  // Replayed results are void and come again from the bank. Every result is
  // registered here before it is decoded, since the banks sit at the corners
  // of the slice and their results reach the centre late in the cycle. The
  // result register takes the FIFO's head, or with an empty FIFO the lowest
  // arriving bank, and the FIFO holds the rest.
  assign arriving = bank_valid & ~bank_replay;

  always_comb begin
    bypass_bank = '0;
    for (int bank = 3; bank >= 0; bank--)
      if (arriving[bank])
        bypass_bank = 2'(bank);
  end

  assign bypass = count == '0 && |arriving;
  assign pop = count != '0;

  always_comb begin
    write_mask = arriving;
    if (bypass)
      write_mask[bypass_bank] = 1'b0;
    write_count = '0;
    for (int bank = 0; bank < 4; bank++) begin
      write_position[bank] = advance(tail, write_count);
      write_count = write_count + 3'(write_mask[bank]);
    end
  end

  // RESULT FIFO
  // The router holds a credit for every bank operation in flight, so the FIFO
  // cannot overflow.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      tail <= advance(tail, write_count);
      if (pop)
        head <= advance(head, 3'd1);
      count <= count + (POINTER_BITS + 1)'(write_count) - (POINTER_BITS + 1)'(pop);
    end
  end

  for (genvar index = 0; index < RESULT_DEPTH; index++) begin : g_fifo
    bank_result_t arrival;
    logic [1:0]   arrival_bank;
    bank_result_t stored;
    logic [1:0]   stored_bank;
    logic         entry_clk;

    always_comb begin
      arrival = '0;
      arrival_bank = '0;
      for (int bank = 0; bank < 4; bank++) begin
        entry_select[index][bank] = write_mask[bank] && write_position[bank] == POINTER_BITS'(index);
        if (entry_select[index][bank]) begin
          arrival = arrival | bank_result[bank];
          arrival_bank = arrival_bank | 2'(bank);
        end
      end
    end

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (|entry_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrival;
      stored_bank <= arrival_bank;
    end

    assign fifo[index] = stored;
    assign fifo_bank[index] = stored_bank;
  end

  assign next_valid = bypass || pop;
  assign next_result = pop ? fifo[head] : bank_result[bypass_bank];
  assign next_bank = pop ? fifo_bank[head] : bypass_bank;

  // RESULT REGISTER
  always_ff @(posedge core_clk) begin
    if (core_reset)
      result_valid <= 1'b0;
    else
      result_valid <= next_valid;
  end

  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= next_result;
    result_bank <= next_bank;
  end

  // RESULT DECODE
  assign is_read = result.kind == BANK_READ;
  assign is_write = result.kind == BANK_WRITE;
  assign is_update = result.kind == BANK_UPDATE;
  assign is_fill = result.kind == BANK_FILL;
  always_comb begin
    case (result.sector)
      2'd0: old_state = result.states[1:0];
      2'd1: old_state = result.states[3:2];
      2'd2: old_state = result.states[5:4];
      default: old_state = result.states[7:6];
    endcase
  end
  assign lookup_entry = result.entry;

  // A passing READ that hit while an older entry of its line is still
  // outstanding is turned into a conflict here, because the bank cannot see
  // the miss queue.
  assign result_conflict = is_read && (result.conflict || lookup_blocked);
  assign is_answer = !result.error && !result_conflict;

  assign result_hit_read = is_read && result.sector_hit && is_answer;
  assign result_fill_wait = (is_write || (is_read && !result.sector_hit)) && is_answer;
  assign update_writeback = is_update && !result.error && result.sector_hit
                         && old_state == STATE_M && lookup_state == STATE_I;
  assign result_request = is_read || is_write || (is_update && lookup_state == STATE_I);
  assign result_done = !is_fill && !result_fill_wait && !update_writeback && !result_conflict;

  always_comb begin
    result_victim_sectors = '0;
    if (result_fill_wait && result.victim_valid)
      result_victim_sectors = result.victim_dirty;
    if (update_writeback)
      result_victim_sectors[result.sector] = 1'b1;
  end

  always_comb begin
    reserved = '0;
    if (is_read || is_write)
      reserved = 3'd4;
    else if (is_update && lookup_state == STATE_I)
      reserved = 3'd1;
    kept = '0;
    for (int sector = 0; sector < 4; sector++)
      kept = kept + 3'(result_victim_sectors[sector]);
  end

  assign result_release = reserved - kept;

  // RESPONSE PORT
  assign result_responds = result_valid && !is_fill && !result_conflict;
  assign router_taken = router_valid && !result_responds;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= result_responds || router_valid;
  end

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (result_responds || router_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_id <= result_responds ? result.id : router_id;
    rsp_status <= RSP_ERROR;
    rsp_way <= '0;
    rsp_entry <= '0;
    rsp_data <= '0;
    if (!result_responds) begin
      rsp_status <= router_status;
      rsp_data <= router_data;
    end else if (result.error) begin
      rsp_status <= RSP_ERROR;
    end else if (is_write) begin
      rsp_status <= RSP_GRANT;
      rsp_way <= result.way;
      rsp_entry <= 5'(result.entry);
    end else if (result.sector_hit) begin
      rsp_status <= RSP_HIT;
      rsp_way <= result.way;
      rsp_data <= {8'h00, result.states};
    end else begin
      rsp_status <= RSP_MISS;
      if (result.line_hit || is_read)
        rsp_way <= result.way;
      if (result.line_hit)
        rsp_data <= {8'h00, result.states};
      if (is_read)
        rsp_entry <= 5'(result.entry);
    end
  end

  // HIT-DATA PORT
  assign hit_load = pair_valid && !pair_victim;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      hit_valid <= 1'b0;
    else
      hit_valid <= hit_load;
  end

  clock_gate u_hit_gate (
    .clk         (core_clk),
    .enable      (hit_load),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_id <= pair_owner;
    hit_last <= pair_last;
    hit_data <= pair_data;
  end

endmodule
