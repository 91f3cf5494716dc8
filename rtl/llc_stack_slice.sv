// Basketry-LLC slice: four tag banks, the request and data paths and the bond-channel registers.
module llc_stack_slice
  import llc_stack_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // REQUEST PORT
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [79:0]  req_data,

  // RESPONSE PORT
  output logic         rsp_valid,
  output logic [7:0]   rsp_id,
  output logic [2:0]   rsp_status,
  output logic [3:0]   rsp_way,
  output logic [4:0]   rsp_entry,
  output logic [15:0]  rsp_data,

  // HIT-DATA PORT
  output logic         hit_valid,
  output logic [7:0]   hit_id,
  output logic         hit_last,
  output logic [255:0] hit_data,

  // FILL PORT
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [4:0]   fill_entry,
  input  logic [1:0]   fill_state,
  input  logic         fill_last,
  input  logic [255:0] fill_data,

  // VICTIM PORT
  output logic         victim_valid,
  input  logic         victim_ready,
  output logic [38:0]  victim_address,
  output logic         victim_last,
  output logic [255:0] victim_data,

  // MESH PASS-THROUGH
  input  logic [575:0] mesh_in,
  output logic [575:0] mesh_out,

  // TEST
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [27:0]  scan_in,     // chains 16 to 27 are stitched after layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [27:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic fabric_reset;

  reset_sync u_core_reset (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  reset_sync u_fabric_reset (
    .clk     (fabric_clk),
    .reset_n (fabric_rst_n),
    .reset   (fabric_reset)
  );

  // CORE RESET DISTRIBUTION
  // Each unit takes the core reset from a stage of its own, so that no single
  // net spans the slice. Every unit leaves reset in the same cycle.
  logic       router_reset;
  logic       queue_reset;
  logic       response_reset;
  logic       scheduler_reset;
  logic       fill_reset;
  logic       write_crossbar_reset;
  logic       read_crossbar_reset;
  logic       victim_reset;
  logic [3:0] bank_reset;
  logic [3:0] channel_reset;

  reset_stage u_router_reset (.clk (core_clk), .reset_in (core_reset), .reset_out (router_reset));
  reset_stage u_queue_reset (.clk (core_clk), .reset_in (core_reset), .reset_out (queue_reset));
  reset_stage u_response_reset (.clk (core_clk), .reset_in (core_reset), .reset_out (response_reset));
  reset_stage u_scheduler_reset (.clk (core_clk), .reset_in (core_reset), .reset_out (scheduler_reset));
  reset_stage u_fill_reset (.clk (core_clk), .reset_in (core_reset), .reset_out (fill_reset));
  reset_stage u_write_crossbar_reset (.clk (core_clk), .reset_in (core_reset), .reset_out (write_crossbar_reset));
  reset_stage u_read_crossbar_reset (.clk (core_clk), .reset_in (core_reset), .reset_out (read_crossbar_reset));
  reset_stage u_victim_reset (.clk (core_clk), .reset_in (core_reset), .reset_out (victim_reset));

  for (genvar index = 0; index < 4; index++) begin : g_reset
    reset_stage u_bank_reset (.clk (core_clk), .reset_in (core_reset), .reset_out (bank_reset[index]));
    reset_stage u_channel_reset (.clk (core_clk), .reset_in (core_reset), .reset_out (channel_reset[index]));
  end

  // MESH PASS-THROUGH
  mesh_stage u_mesh0 (
    .fabric_clk   (fabric_clk),
    .fabric_reset (fabric_reset),
    .mesh_in      (mesh_in[191:0]),
    .mesh_out     (mesh_out[191:0])
  );

  mesh_stage u_mesh1 (
    .fabric_clk   (fabric_clk),
    .fabric_reset (fabric_reset),
    .mesh_in      (mesh_in[383:192]),
    .mesh_out     (mesh_out[383:192])
  );

  mesh_stage u_mesh2 (
    .fabric_clk   (fabric_clk),
    .fabric_reset (fabric_reset),
    .mesh_in      (mesh_in[575:384]),
    .mesh_out     (mesh_out[575:384])
  );

  // BANK SIGNALS
  logic [3:0]            clear_done;
  logic [3:0]            op_valid;
  logic [3:0]            op_ready;
  bank_op_t [3:0]        op;
  logic [11:0]           way_disable;
  logic [3:0]            inject_valid;
  logic [1:0]            inject_sram;
  logic [15:0]           inject_bits;
  logic [3:0]            res_valid;
  logic [3:0]            res_replay;
  bank_result_t [3:0]    bank_result;
  logic [15:0]           corrected_count [4];
  logic [15:0]           uncorrectable_count [4];

  // ROUTER AND MISS QUEUE
  logic [3:0]            enabled_ways;
  logic                  query_reissue;
  logic [1:0]            query_bank;
  logic [7:0]            query_set;
  logic [TAG_BITS-1:0]   query_tag;
  logic                  query_read;
  logic                  set_hold;
  logic                  conflict;
  logic                  line_pending;
  logic                  tail_valid;
  logic [COUNT_BITS-1:0] set_count_last;
  logic                  global_room;
  logic                  free_valid;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  free_two;
  logic                  queue_empty;
  logic                  allocate;
  logic                  allocate_waiting;
  logic                  allocate_pass;
  logic [2:0]            allocate_kind;
  logic [7:0]            allocate_id;
  logic [1:0]            allocate_bank;
  logic [7:0]            allocate_set;
  logic [TAG_BITS-1:0]   allocate_tag;
  logic [1:0]            allocate_sector;
  logic [1:0]            allocate_state;
  logic                  reissue_valid;
  bank_op_t              reissue_op;
  logic [1:0]            reissue_bank;
  logic                  fill_op_valid;
  bank_op_t              fill_op;
  logic [1:0]            fill_op_bank;
  logic                  reissue_issue;
  logic                  reissue_rechain;
  logic                  fill_op_issue;
  logic                  request_room;
  logic [3:0]            requests_in_flight;
  logic                  router_valid;
  logic [2:0]            router_status;
  logic [7:0]            router_id;
  logic [15:0]           router_data;
  logic                  router_taken;

  // RESULTS
  logic                  result_valid;
  bank_result_t          result;
  logic [1:0]            result_bank;
  logic [ENTRY_BITS-1:0] state_entry;
  logic [1:0]            update_state;
  logic                  lookup_blocked;
  logic                  result_conflict;
  logic                  result_hit_read;
  logic [3:0]            result_victim_sectors;
  logic                  result_fill_wait;
  logic                  result_done;
  logic                  result_request;
  logic [2:0]            result_release;

  // FILL PATH
  logic                  fill_write_valid;
  logic [ENTRY_BITS-1:0] fill_write_entry;
  logic [1:0]            fill_write_bank;
  logic [7:0]            fill_write_set;
  logic [3:0]            fill_write_way;
  logic [1:0]            fill_write_sector;
  logic                  fill_write_accept;
  logic                  write_held;
  logic [ENTRY_BITS-1:0] write_held_entry;
  logic [4:0]            beat_entry;
  logic                  beat_expected;
  logic                  first_beat;
  logic                  last_beat;
  logic [1:0]            beat_state;
  logic                  launch_valid;
  logic [1:0]            launch_channel;
  logic [4:0]            launch_slot;
  logic [15:0]           launch_address;
  logic [3:0]            channel_busy;
  logic                  slot_read;
  logic [4:0]            slot_read_entry;
  logic                  fill_read_valid;
  logic [5:0]            fill_read_address;
  logic                  fill_read_soon;
  logic [255:0]          fill_read_data;
  logic [3:0]            write_load;
  logic [15:0]           write_address;
  logic [3:0]            up_load;
  logic [127:0]          up_beat;

  // READ PATH
  logic [3:0]            read_load;
  logic [15:0]           read_address [4];
  logic [3:0]            issue_hit;
  logic [3:0]            issue_victim;
  logic [7:0]            issue_id;
  logic                  victim_allocate;
  logic [ENTRY_BITS-1:0] victim_entry;
  logic [1:0]            victim_sector;
  logic [4:0]            victim_slot;
  logic [3:0]            down_valid;
  logic [127:0]          down_data [4];
  logic                  pair_valid;
  logic                  pair_victim;
  logic                  pair_last;
  logic [7:0]            pair_owner;
  logic [255:0]          pair_data;
  logic [ENTRY_BITS-1:0] address_entry;
  logic [TAG_BITS-1:0]   address_tag;
  logic [7:0]            address_set;
  logic [1:0]            address_bank;
  logic                  sector_sent;
  logic [ENTRY_BITS-1:0] sector_entry;

  // REQUEST ROUTER
  request_router u_router (
    .core_clk            (core_clk),
    .core_reset          (router_reset),
    .ready_clear         (core_reset),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_data            (req_data),
    .clear_done          (clear_done),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op                  (op),
    .way_disable         (way_disable),
    .inject_valid        (inject_valid),
    .inject_sram         (inject_sram),
    .inject_bits         (inject_bits),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .enabled_ways        (enabled_ways),
    .query_reissue       (query_reissue),
    .query_bank          (query_bank),
    .query_set           (query_set),
    .query_tag           (query_tag),
    .query_read          (query_read),
    .set_hold            (set_hold),
    .conflict            (conflict),
    .line_pending        (line_pending),
    .tail_valid          (tail_valid),
    .set_count_last      (set_count_last),
    .global_room         (global_room),
    .free_valid          (free_valid),
    .free_entry          (free_entry),
    .free_two            (free_two),
    .queue_empty         (queue_empty),
    .allocate            (allocate),
    .allocate_waiting    (allocate_waiting),
    .allocate_pass       (allocate_pass),
    .allocate_kind       (allocate_kind),
    .allocate_id         (allocate_id),
    .allocate_bank       (allocate_bank),
    .allocate_set        (allocate_set),
    .allocate_tag        (allocate_tag),
    .allocate_sector     (allocate_sector),
    .allocate_state      (allocate_state),
    .reissue_valid       (reissue_valid),
    .reissue_op          (reissue_op),
    .reissue_bank        (reissue_bank),
    .fill_op_valid       (fill_op_valid),
    .fill_op             (fill_op),
    .fill_op_bank        (fill_op_bank),
    .reissue_issue       (reissue_issue),
    .reissue_rechain     (reissue_rechain),
    .fill_op_issue       (fill_op_issue),
    .result_valid        (result_valid),
    .result_request      (result_request),
    .result_release      (result_release),
    .sector_sent         (sector_sent),
    .request_room        (request_room),
    .requests_in_flight  (requests_in_flight),
    .router_valid        (router_valid),
    .router_status       (router_status),
    .router_id           (router_id),
    .router_data         (router_data),
    .router_taken        (router_taken)
  );

  // MISS QUEUE
  miss_queue u_miss_queue (
    .core_clk              (core_clk),
    .core_reset            (queue_reset),
    .scan_en               (scan_en),
    .enabled_ways          (enabled_ways),
    .query_reissue         (query_reissue),
    .query_bank            (query_bank),
    .query_set             (query_set),
    .query_tag             (query_tag),
    .query_read            (query_read),
    .set_hold              (set_hold),
    .conflict              (conflict),
    .line_pending          (line_pending),
    .tail_valid            (tail_valid),
    .set_count_last        (set_count_last),
    .global_room           (global_room),
    .free_valid            (free_valid),
    .free_entry            (free_entry),
    .free_two              (free_two),
    .empty                 (queue_empty),
    .allocate              (allocate),
    .allocate_waiting      (allocate_waiting),
    .allocate_pass         (allocate_pass),
    .allocate_kind         (allocate_kind),
    .allocate_id           (allocate_id),
    .allocate_bank         (allocate_bank),
    .allocate_set          (allocate_set),
    .allocate_tag          (allocate_tag),
    .allocate_sector       (allocate_sector),
    .allocate_state        (allocate_state),
    .reissue_valid         (reissue_valid),
    .reissue_op            (reissue_op),
    .reissue_bank          (reissue_bank),
    .fill_op_valid         (fill_op_valid),
    .fill_op               (fill_op),
    .fill_op_bank          (fill_op_bank),
    .reissue_issue         (reissue_issue),
    .reissue_rechain       (reissue_rechain),
    .fill_op_issue         (fill_op_issue),
    .fill_write_valid      (fill_write_valid),
    .fill_write_entry      (fill_write_entry),
    .fill_write_bank       (fill_write_bank),
    .fill_write_set        (fill_write_set),
    .fill_write_way        (fill_write_way),
    .fill_write_sector     (fill_write_sector),
    .fill_write_accept     (fill_write_accept),
    .write_held            (write_held),
    .write_held_entry      (write_held_entry),
    .slot_read             (slot_read),
    .slot_read_entry       (slot_read_entry),
    .beat_entry            (beat_entry),
    .beat_expected         (beat_expected),
    .first_beat            (first_beat),
    .last_beat             (last_beat),
    .beat_state            (beat_state),
    .result_valid          (result_valid),
    .result                (result),
    .result_fill_wait      (result_fill_wait),
    .result_done           (result_done),
    .result_conflict       (result_conflict),
    .result_victim_sectors (result_victim_sectors),
    .lookup_entry          (state_entry),
    .lookup_state          (update_state),
    .lookup_blocked        (lookup_blocked),
    .sector_sent           (sector_sent),
    .sector_entry          (sector_entry),
    .address_entry         (address_entry),
    .address_tag           (address_tag),
    .address_set           (address_set),
    .address_bank          (address_bank)
  );

  // TAG BANKS
  tag_bank u_bank0 (
    .core_clk            (core_clk),
    .core_reset          (bank_reset[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .way_disable         (way_disable),
    .clear_done          (clear_done[0]),
    .op_valid            (op_valid[0]),
    .op_ready            (op_ready[0]),
    .op_kind             (op[0].kind),
    .op_id               (op[0].id),
    .op_entry            (op[0].entry),
    .op_tag              (op[0].tag),
    .op_set              (op[0].set),
    .op_sector           (op[0].sector),
    .op_state            (op[0].state),
    .op_way              (op[0].way),
    .op_pass             (op[0].pass),
    .inject_valid        (inject_valid[0]),
    .inject_sram         (inject_sram),
    .inject_bits         (inject_bits),
    .res_valid           (res_valid[0]),
    .res_kind            (bank_result[0].kind),
    .res_id              (bank_result[0].id),
    .res_entry           (bank_result[0].entry),
    .res_set             (bank_result[0].set),
    .res_sector          (bank_result[0].sector),
    .res_replay          (res_replay[0]),
    .res_conflict        (bank_result[0].conflict),
    .res_error           (bank_result[0].error),
    .res_line_hit        (bank_result[0].line_hit),
    .res_sector_hit      (bank_result[0].sector_hit),
    .res_way             (bank_result[0].way),
    .res_channel         (bank_result[0].channel),
    .res_states          (bank_result[0].states),
    .res_victim_valid    (bank_result[0].victim_valid),
    .res_victim_tag      (bank_result[0].victim_tag),
    .res_victim_dirty    (bank_result[0].victim_dirty),
    .corrected_count     (corrected_count[0]),
    .uncorrectable_count (uncorrectable_count[0])
  );

  tag_bank u_bank1 (
    .core_clk            (core_clk),
    .core_reset          (bank_reset[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .way_disable         (way_disable),
    .clear_done          (clear_done[1]),
    .op_valid            (op_valid[1]),
    .op_ready            (op_ready[1]),
    .op_kind             (op[1].kind),
    .op_id               (op[1].id),
    .op_entry            (op[1].entry),
    .op_tag              (op[1].tag),
    .op_set              (op[1].set),
    .op_sector           (op[1].sector),
    .op_state            (op[1].state),
    .op_way              (op[1].way),
    .op_pass             (op[1].pass),
    .inject_valid        (inject_valid[1]),
    .inject_sram         (inject_sram),
    .inject_bits         (inject_bits),
    .res_valid           (res_valid[1]),
    .res_kind            (bank_result[1].kind),
    .res_id              (bank_result[1].id),
    .res_entry           (bank_result[1].entry),
    .res_set             (bank_result[1].set),
    .res_sector          (bank_result[1].sector),
    .res_replay          (res_replay[1]),
    .res_conflict        (bank_result[1].conflict),
    .res_error           (bank_result[1].error),
    .res_line_hit        (bank_result[1].line_hit),
    .res_sector_hit      (bank_result[1].sector_hit),
    .res_way             (bank_result[1].way),
    .res_channel         (bank_result[1].channel),
    .res_states          (bank_result[1].states),
    .res_victim_valid    (bank_result[1].victim_valid),
    .res_victim_tag      (bank_result[1].victim_tag),
    .res_victim_dirty    (bank_result[1].victim_dirty),
    .corrected_count     (corrected_count[1]),
    .uncorrectable_count (uncorrectable_count[1])
  );

  tag_bank u_bank2 (
    .core_clk            (core_clk),
    .core_reset          (bank_reset[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .way_disable         (way_disable),
    .clear_done          (clear_done[2]),
    .op_valid            (op_valid[2]),
    .op_ready            (op_ready[2]),
    .op_kind             (op[2].kind),
    .op_id               (op[2].id),
    .op_entry            (op[2].entry),
    .op_tag              (op[2].tag),
    .op_set              (op[2].set),
    .op_sector           (op[2].sector),
    .op_state            (op[2].state),
    .op_way              (op[2].way),
    .op_pass             (op[2].pass),
    .inject_valid        (inject_valid[2]),
    .inject_sram         (inject_sram),
    .inject_bits         (inject_bits),
    .res_valid           (res_valid[2]),
    .res_kind            (bank_result[2].kind),
    .res_id              (bank_result[2].id),
    .res_entry           (bank_result[2].entry),
    .res_set             (bank_result[2].set),
    .res_sector          (bank_result[2].sector),
    .res_replay          (res_replay[2]),
    .res_conflict        (bank_result[2].conflict),
    .res_error           (bank_result[2].error),
    .res_line_hit        (bank_result[2].line_hit),
    .res_sector_hit      (bank_result[2].sector_hit),
    .res_way             (bank_result[2].way),
    .res_channel         (bank_result[2].channel),
    .res_states          (bank_result[2].states),
    .res_victim_valid    (bank_result[2].victim_valid),
    .res_victim_tag      (bank_result[2].victim_tag),
    .res_victim_dirty    (bank_result[2].victim_dirty),
    .corrected_count     (corrected_count[2]),
    .uncorrectable_count (uncorrectable_count[2])
  );

  tag_bank u_bank3 (
    .core_clk            (core_clk),
    .core_reset          (bank_reset[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .way_disable         (way_disable),
    .clear_done          (clear_done[3]),
    .op_valid            (op_valid[3]),
    .op_ready            (op_ready[3]),
    .op_kind             (op[3].kind),
    .op_id               (op[3].id),
    .op_entry            (op[3].entry),
    .op_tag              (op[3].tag),
    .op_set              (op[3].set),
    .op_sector           (op[3].sector),
    .op_state            (op[3].state),
    .op_way              (op[3].way),
    .op_pass             (op[3].pass),
    .inject_valid        (inject_valid[3]),
    .inject_sram         (inject_sram),
    .inject_bits         (inject_bits),
    .res_valid           (res_valid[3]),
    .res_kind            (bank_result[3].kind),
    .res_id              (bank_result[3].id),
    .res_entry           (bank_result[3].entry),
    .res_set             (bank_result[3].set),
    .res_sector          (bank_result[3].sector),
    .res_replay          (res_replay[3]),
    .res_conflict        (bank_result[3].conflict),
    .res_error           (bank_result[3].error),
    .res_line_hit        (bank_result[3].line_hit),
    .res_sector_hit      (bank_result[3].sector_hit),
    .res_way             (bank_result[3].way),
    .res_channel         (bank_result[3].channel),
    .res_states          (bank_result[3].states),
    .res_victim_valid    (bank_result[3].victim_valid),
    .res_victim_tag      (bank_result[3].victim_tag),
    .res_victim_dirty    (bank_result[3].victim_dirty),
    .corrected_count     (corrected_count[3]),
    .uncorrectable_count (uncorrectable_count[3])
  );

  assign scan_out[27:16] = '0;

  // RESPONSE UNIT
  response_unit u_response (
    .core_clk              (core_clk),
    .core_reset            (response_reset),
    .scan_en               (scan_en),
    .bank_valid            (res_valid),
    .bank_replay           (res_replay),
    .bank_result           (bank_result),
    .result_valid          (result_valid),
    .result                (result),
    .result_bank           (result_bank),
    .lookup_entry          (state_entry),
    .lookup_state          (update_state),
    .lookup_blocked        (lookup_blocked),
    .result_conflict       (result_conflict),
    .result_hit_read       (result_hit_read),
    .result_victim_sectors (result_victim_sectors),
    .result_fill_wait      (result_fill_wait),
    .result_done           (result_done),
    .result_request        (result_request),
    .result_release        (result_release),
    .router_valid          (router_valid),
    .router_status         (router_status),
    .router_id             (router_id),
    .router_data           (router_data),
    .router_taken          (router_taken),
    .pair_valid            (pair_valid),
    .pair_victim           (pair_victim),
    .pair_last             (pair_last),
    .pair_owner            (pair_owner),
    .pair_data             (pair_data),
    .rsp_valid             (rsp_valid),
    .rsp_id                (rsp_id),
    .rsp_status            (rsp_status),
    .rsp_way               (rsp_way),
    .rsp_entry             (rsp_entry),
    .rsp_data              (rsp_data),
    .hit_valid             (hit_valid),
    .hit_id                (hit_id),
    .hit_last              (hit_last),
    .hit_data              (hit_data)
  );

  // CHANNEL SCHEDULER
  channel_scheduler u_scheduler (
    .core_clk              (core_clk),
    .core_reset            (scheduler_reset),
    .scan_en               (scan_en),
    .result_valid          (result_valid),
    .result                (result),
    .result_bank           (result_bank),
    .result_hit_read       (result_hit_read),
    .result_victim_sectors (result_victim_sectors),
    .fill_write_valid      (fill_write_valid),
    .fill_write_entry      (fill_write_entry),
    .fill_write_bank       (fill_write_bank),
    .fill_write_set        (fill_write_set),
    .fill_write_way        (fill_write_way),
    .fill_write_sector     (fill_write_sector),
    .fill_write_accept     (fill_write_accept),
    .write_held            (write_held),
    .write_held_entry      (write_held_entry),
    .requests_in_flight    (requests_in_flight),
    .request_room          (request_room),
    .read_load             (read_load),
    .read_address          (read_address),
    .issue_hit             (issue_hit),
    .issue_victim          (issue_victim),
    .issue_id              (issue_id),
    .victim_allocate       (victim_allocate),
    .victim_entry          (victim_entry),
    .victim_sector         (victim_sector),
    .launch_valid          (launch_valid),
    .launch_channel        (launch_channel),
    .launch_slot           (launch_slot),
    .launch_address        (launch_address),
    .channel_busy          (channel_busy)
  );

  // FILL BUFFER
  fill_buffer u_fill_buffer (
    .core_clk      (core_clk),
    .core_reset    (fill_reset),
    .ready_clear   (core_reset),
    .clear_done    (&clear_done),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_entry    (fill_entry),
    .fill_state    (fill_state),
    .fill_last     (fill_last),
    .fill_data     (fill_data),
    .beat_entry    (beat_entry),
    .beat_expected (beat_expected),
    .first_beat    (first_beat),
    .last_beat     (last_beat),
    .beat_state    (beat_state),
    .read_valid    (fill_read_valid),
    .read_address  (fill_read_address),
    .read_soon     (fill_read_soon),
    .read_data     (fill_read_data)
  );

  // WRITE CROSSBAR
  write_crossbar u_write_crossbar (
    .core_clk        (core_clk),
    .core_reset      (write_crossbar_reset),
    .scan_en         (scan_en),
    .launch_valid    (launch_valid),
    .launch_channel  (launch_channel),
    .launch_slot     (launch_slot),
    .launch_address  (launch_address),
    .channel_busy    (channel_busy),
    .read_valid      (fill_read_valid),
    .read_address    (fill_read_address),
    .read_soon       (fill_read_soon),
    .read_data       (fill_read_data),
    .slot_read       (slot_read),
    .slot_read_entry (slot_read_entry),
    .write_load      (write_load),
    .write_address   (write_address),
    .up_load         (up_load),
    .up_beat         (up_beat)
  );

  // READ CROSSBAR
  read_crossbar u_read_crossbar (
    .core_clk     (core_clk),
    .core_reset   (read_crossbar_reset),
    .scan_en      (scan_en),
    .issue_hit    (issue_hit),
    .issue_victim (issue_victim),
    .issue_id     (issue_id),
    .issue_slot   (victim_slot),
    .down_valid   (down_valid),
    .down_data    (down_data),
    .pair_valid   (pair_valid),
    .pair_victim  (pair_victim),
    .pair_last    (pair_last),
    .pair_owner   (pair_owner),
    .pair_data    (pair_data)
  );

  // VICTIM BUFFER
  victim_buffer u_victim_buffer (
    .core_clk        (core_clk),
    .core_reset      (victim_reset),
    .scan_en         (scan_en),
    .allocate        (victim_allocate),
    .allocate_entry  (victim_entry),
    .allocate_sector (victim_sector),
    .allocate_slot   (victim_slot),
    .pair_valid      (pair_valid),
    .pair_victim     (pair_victim),
    .pair_last       (pair_last),
    .pair_owner      (pair_owner),
    .pair_data       (pair_data),
    .lookup_entry    (address_entry),
    .lookup_tag      (address_tag),
    .lookup_set      (address_set),
    .lookup_bank     (address_bank),
    .sector_sent     (sector_sent),
    .sector_entry    (sector_entry),
    .victim_valid    (victim_valid),
    .victim_ready    (victim_ready),
    .victim_address  (victim_address),
    .victim_last     (victim_last),
    .victim_data     (victim_data)
  );

  // BOND CHANNELS AND BOXES
  logic [3:0]            box_cmd_valid;
  logic [3:0]            box_cmd_write;
  logic [15:0]           box_cmd_address [4];
  logic [127:0]          box_up_data [4];
  logic [3:0]            box_down_valid;
  logic [127:0]          box_down_data [4];

  bond_channel u_chan0 (
    .core_clk        (core_clk),
    .core_reset      (channel_reset[0]),
    .scan_en         (scan_en),
    .read_load       (read_load[0]),
    .read_address    (read_address[0]),
    .write_load      (write_load[0]),
    .write_address   (write_address),
    .up_load         (up_load[0]),
    .up_beat         (up_beat),
    .box_cmd_valid   (box_cmd_valid[0]),
    .box_cmd_write   (box_cmd_write[0]),
    .box_cmd_address (box_cmd_address[0]),
    .box_up_data     (box_up_data[0]),
    .box_down_valid  (box_down_valid[0]),
    .box_down_data   (box_down_data[0]),
    .down_valid      (down_valid[0]),
    .down_data       (down_data[0])
  );

  bond_box u_box0 (
    .clk         (core_clk),
    .cmd_valid   (box_cmd_valid[0]),
    .cmd_write   (box_cmd_write[0]),
    .cmd_address (box_cmd_address[0]),
    .up_data     (box_up_data[0]),
    .down_valid  (box_down_valid[0]),
    .down_data   (box_down_data[0])
  );

  bond_channel u_chan1 (
    .core_clk        (core_clk),
    .core_reset      (channel_reset[1]),
    .scan_en         (scan_en),
    .read_load       (read_load[1]),
    .read_address    (read_address[1]),
    .write_load      (write_load[1]),
    .write_address   (write_address),
    .up_load         (up_load[1]),
    .up_beat         (up_beat),
    .box_cmd_valid   (box_cmd_valid[1]),
    .box_cmd_write   (box_cmd_write[1]),
    .box_cmd_address (box_cmd_address[1]),
    .box_up_data     (box_up_data[1]),
    .box_down_valid  (box_down_valid[1]),
    .box_down_data   (box_down_data[1]),
    .down_valid      (down_valid[1]),
    .down_data       (down_data[1])
  );

  bond_box u_box1 (
    .clk         (core_clk),
    .cmd_valid   (box_cmd_valid[1]),
    .cmd_write   (box_cmd_write[1]),
    .cmd_address (box_cmd_address[1]),
    .up_data     (box_up_data[1]),
    .down_valid  (box_down_valid[1]),
    .down_data   (box_down_data[1])
  );

  bond_channel u_chan2 (
    .core_clk        (core_clk),
    .core_reset      (channel_reset[2]),
    .scan_en         (scan_en),
    .read_load       (read_load[2]),
    .read_address    (read_address[2]),
    .write_load      (write_load[2]),
    .write_address   (write_address),
    .up_load         (up_load[2]),
    .up_beat         (up_beat),
    .box_cmd_valid   (box_cmd_valid[2]),
    .box_cmd_write   (box_cmd_write[2]),
    .box_cmd_address (box_cmd_address[2]),
    .box_up_data     (box_up_data[2]),
    .box_down_valid  (box_down_valid[2]),
    .box_down_data   (box_down_data[2]),
    .down_valid      (down_valid[2]),
    .down_data       (down_data[2])
  );

  bond_box u_box2 (
    .clk         (core_clk),
    .cmd_valid   (box_cmd_valid[2]),
    .cmd_write   (box_cmd_write[2]),
    .cmd_address (box_cmd_address[2]),
    .up_data     (box_up_data[2]),
    .down_valid  (box_down_valid[2]),
    .down_data   (box_down_data[2])
  );

  bond_channel u_chan3 (
    .core_clk        (core_clk),
    .core_reset      (channel_reset[3]),
    .scan_en         (scan_en),
    .read_load       (read_load[3]),
    .read_address    (read_address[3]),
    .write_load      (write_load[3]),
    .write_address   (write_address),
    .up_load         (up_load[3]),
    .up_beat         (up_beat),
    .box_cmd_valid   (box_cmd_valid[3]),
    .box_cmd_write   (box_cmd_write[3]),
    .box_cmd_address (box_cmd_address[3]),
    .box_up_data     (box_up_data[3]),
    .box_down_valid  (box_down_valid[3]),
    .box_down_data   (box_down_data[3]),
    .down_valid      (down_valid[3]),
    .down_data       (down_data[3])
  );

  bond_box u_box3 (
    .clk         (core_clk),
    .cmd_valid   (box_cmd_valid[3]),
    .cmd_write   (box_cmd_write[3]),
    .cmd_address (box_cmd_address[3]),
    .up_data     (box_up_data[3]),
    .down_valid  (box_down_valid[3]),
    .down_data   (box_down_data[3])
  );

endmodule
