// Victim SRAM of 32 sector slots and the victim port.
module victim_buffer
  import llc_stack_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // SLOT ALLOCATION AT VICTIM READ ISSUE
  input  logic                  allocate,
  input  logic [ENTRY_BITS-1:0] allocate_entry,
  input  logic [1:0]            allocate_sector,
  output logic [4:0]            allocate_slot,

  // BEAT PAIRS FROM THE DOWN CHANNELS
  input  logic                  pair_valid,
  input  logic                  pair_victim,
  input  logic                  pair_last,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            pair_owner,     // victim slot in the low bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]          pair_data,

  // SECTOR ADDRESS FROM THE MISS QUEUE
  output logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic [TAG_BITS-1:0]   lookup_tag,
  input  logic [7:0]            lookup_set,
  input  logic [1:0]            lookup_bank,

  // SECTOR SENT
  output logic                  sector_sent,
  output logic [ENTRY_BITS-1:0] sector_entry,

  // VICTIM PORT
  output logic                  victim_valid,
  input  logic                  victim_ready,
  output logic [38:0]           victim_address,
  output logic                  victim_last,
  output logic [255:0]          victim_data
);

  logic [ENTRY_BITS-1:0] slot_entry [VICTIM_SLOTS];
  logic [1:0]            slot_sector [VICTIM_SLOTS];
  logic [6:0]            write_pointer;   // words landed, in slot order
  logic [6:0]            read_pointer;    // words read for the port
  logic                  read_go;
  logic [4:0]            read_slot;
  logic [ENTRY_BITS-1:0] read_entry;      // entry of the slot being read
  logic [255:0]          read_data;
  logic                  write_valid;

  logic                  pipe_valid;
  logic [38:0]           pipe_address;
  logic                  pipe_last;
  logic [ENTRY_BITS-1:0] pipe_entry;

  logic                  skid_valid;
  logic [38:0]           skid_address;
  logic                  skid_last;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic [255:0]          skid_data;
  logic [ENTRY_BITS-1:0] output_entry;

  logic                  output_full;        // the output register holds a beat, offered or not
  logic                  output_free;
  logic                  output_full_next;
  logic                  skid_valid_next;
  logic                  output_last_next;
  logic                  taken;
  logic                  output_load;
  logic                  skid_load;
  logic                  output_clk;
  logic                  pipe_clk;
  logic [1:0]            tokens;

  // SLOT ALLOCATION
  always_ff @(posedge core_clk) begin
    if (core_reset)
      allocate_slot <= '0;
    else if (allocate)
      allocate_slot <= allocate_slot + 5'd1;
  end

  always_ff @(posedge core_clk) begin
    if (allocate) begin
      slot_entry[allocate_slot] <= allocate_entry;
      slot_sector[allocate_slot] <= allocate_sector;
    end
  end

  assign write_valid = pair_valid && pair_victim;

  // WORD POINTERS
  // Victim reads return in issue order, so words land in slot order.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + 7'd1;
      if (read_go)
        read_pointer <= read_pointer + 7'd1;
    end
  end

  // PORT READS
  // A read starts only when the output and skid registers can take its word
  // without looking at victim_ready. Writes from the down channels come first.
  assign tokens = 2'(output_full) + 2'(skid_valid) + 2'(pipe_valid);
  assign read_go = !write_valid && write_pointer != read_pointer && tokens <= 2'd1;
  assign read_slot = read_pointer[5:1];

  // The entry of the slot being read is registered, because it selects the
  // sector address among all miss-queue entries. A slot is allocated at
  // least four cycles before its first word lands, so the register is
  // current by the time the slot is read.
  always_ff @(posedge core_clk) begin
    if (read_go && read_pointer[0])
      read_entry <= slot_entry[5'(read_slot + 5'd1)];
    else
      read_entry <= slot_entry[read_slot];
  end

  assign lookup_entry = read_entry;

  sram_64x256 u_victim_sram (
    .clk          (core_clk),
    .chip_enable  (write_valid || read_go),
    .write_enable (write_valid),
    .address      (write_valid ? {pair_owner[4:0], pair_last} : read_pointer[5:0]),
    .write_data   (pair_data),
    .read_data    (read_data)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset)
      pipe_valid <= 1'b0;
    else
      pipe_valid <= read_go;
  end

  clock_gate u_pipe_gate (
    .clk         (core_clk),
    .enable      (read_go),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    pipe_address <= {lookup_tag, lookup_set, lookup_bank, slot_sector[read_slot]};
    pipe_last <= read_pointer[0];
    pipe_entry <= read_entry;
  end

  // OUTPUT AND SKID REGISTERS
  // The first beat of a sector is offered only once the second is in the skid
  // register, so the two beats follow each other while victim_ready stays high.
  assign taken = victim_valid && victim_ready;
  assign output_free = !output_full || taken;
  assign output_load = output_free && (skid_valid || pipe_valid);
  assign skid_load = pipe_valid && (output_free ? skid_valid : 1'b1);
  assign output_full_next = output_free ? skid_valid || pipe_valid : 1'b1;
  assign skid_valid_next = output_free ? skid_valid && pipe_valid : skid_valid || pipe_valid;
  assign output_last_next = !output_load ? victim_last : skid_valid ? skid_last : pipe_last;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      output_full <= 1'b0;
      skid_valid <= 1'b0;
      victim_valid <= 1'b0;
    end else begin
      output_full <= output_full_next;
      skid_valid <= skid_valid_next;
      victim_valid <= output_full_next && (output_last_next || skid_valid_next);
    end
  end

  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    victim_address <= skid_valid ? skid_address : pipe_address;
    victim_last <= skid_valid ? skid_last : pipe_last;
    output_entry <= skid_valid ? skid_entry : pipe_entry;
    victim_data <= skid_valid ? skid_data : read_data;
  end

  // The skid load follows victim_ready, which arrives 500 ps into the cycle,
  // and its 301 registers spread over about 180 um. A clock gate's copies
  // took it 108 ps past its setup, so the skid loads through a data enable.
  always_ff @(posedge core_clk) begin
    if (skid_load) begin
      skid_address <= pipe_address;
      skid_last <= pipe_last;
      skid_entry <= pipe_entry;
      skid_data <= read_data;
    end
  end

  // SECTOR SENT
  // Registered, so that victim_ready reaches only the output registers. The
  // miss queue and the router see a sector leave one cycle late, which only
  // holds its line and its victim room a cycle longer.
  always_ff @(posedge core_clk) begin
    if (core_reset)
      sector_sent <= 1'b0;
    else
      sector_sent <= taken && victim_last;
  end

  always_ff @(posedge core_clk) begin
    sector_entry <= output_entry;
  end

endmodule
