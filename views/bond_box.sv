// Behavioural model of one upper-die data channel behind its bond field.
module bond_box (
  input  logic         clk,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_address,  // {bank, set, way, sector}
  input  logic [127:0] up_data,
  output logic         down_valid,
  output logic [127:0] down_data
);
  import bond_box_pkg::*;

  localparam int READ_DELAY = 3;
  localparam int COMMAND_SPACING = 4;

  typedef struct {
    longint due;
    longint command_edge;
    int beat;
    logic [127:0] data;
    logic [15:0] address;
    logic [511:0] sector;
  } beat_t;

  logic [511:0] sectors [logic [15:0]];
  beat_t beats [$];
  int channel = -1;
  longint edge_count = 0;
  longint last_read = -100;
  longint last_write = -100;

  bit trace = 0;
  bit clock_reported = 0;
  realtime offset;
  realtime phase;
  bit writing = 0;
  int write_beat = 0;
  longint write_edge = 0;
  logic [15:0] write_address = '0;
  logic [511:0] write_sector = '0;
  bit held_known = 0;
  logic held_write;
  logic [15:0] held_address;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 5 < path.len(); i++)
      if (path.substr(i, i + 4) == "u_box")
        channel = path.getc(i + 5) - "0";
    down_valid = 1'b0;
    down_data = '0;
    trace = $test$plusargs("box_trace");
  end

  function automatic void fail(string message);
    errors++;
    $error("bond_box channel %0d at %0t: %s", channel, $realtime, message);
  endfunction

  // Sectors never written read as a pattern of their own address.
  function automatic logic [511:0] stored(logic [15:0] address);
    if (sectors.exists(address))
      return sectors[address];
    return {32{address ^ 16'h5a5a}};
  endfunction

  // Commands take effect in issue order. A read issued after a write that is still taking its
  // beats returns the new data, and a read issued before it keeps the old data.
  function automatic void take_write_beat(logic [127:0] data);
    write_sector[128 * write_beat +: 128] = data;
    foreach (beats[i])
      if (beats[i].address == write_address && beats[i].command_edge > write_edge) begin
        beats[i].sector[128 * write_beat +: 128] = data;
        if (beats[i].beat == write_beat)
          beats[i].data = data;
      end
    write_beat++;
    if (write_beat == 4) begin
      sectors[write_address] = write_sector;
      writing = 0;
    end
  endfunction

  always @(posedge clk) begin
    edge_count++;

    // CLOCK ALIGNMENT
    if (core_period > 0.0 && !clock_reported) begin
      offset = $realtime - core_origin;
      phase = offset - core_period * $floor(offset / core_period + 0.5);
      if (phase > core_period / 100 || phase < -core_period / 100) begin
        clock_reported = 1;
        fail($sformatf("clk rose %0.3f ns away from a rising edge of core_clk", phase));
      end
    end

    // WRITE BEATS
    if (writing)
      take_write_beat(up_data);

    // COMMANDS
    if (trace && cmd_valid === 1'b1)
      $display("box %0d at %0t: %s %h", channel, $realtime, cmd_write ? "write" : "read", cmd_address);
    // Registers start unknown at power-up, and the slice's synchronous reset
    // needs a few edges to reach its command registers, so commands count
    // only once the testbench has seen that reset take effect.
    if (cmd_valid === 1'b1 && commands_on) begin
      if ($isunknown({cmd_write, cmd_address}))
        fail("command with unknown write flag or address");
      if (cmd_address[5:2] > 4'd11)
        fail($sformatf("command to way %0d", cmd_address[5:2]));
      if (channel >= 0 && (int'(cmd_address[5:2]) + int'(cmd_address[1:0])) % 4 != channel)
        fail($sformatf("command for way %0d sector %0d on the wrong channel",
                       cmd_address[5:2], cmd_address[1:0]));
      if (cmd_write && writes_barred)
        fail("write command after a core reset and before any fill");
      if (cmd_write) begin
        if (edge_count - last_write < COMMAND_SPACING)
          fail($sformatf("write %0d cycles after the previous write", edge_count - last_write));
        last_write = edge_count;
        writes++;
        writing = 1;
        write_beat = 0;
        write_edge = edge_count;
        write_address = cmd_address;
        write_sector = stored(cmd_address);
        take_write_beat(up_data);
      end else begin
        logic [511:0] sector;
        if (edge_count - last_read < COMMAND_SPACING)
          fail($sformatf("read %0d cycles after the previous read", edge_count - last_read));
        last_read = edge_count;
        sector = (writing && write_address == cmd_address) ? write_sector : stored(cmd_address);
        for (int beat = 0; beat < 4; beat++)
          beats.push_back('{due: edge_count + READ_DELAY + beat, command_edge: edge_count, beat: beat,
                            data: sector[128 * beat +: 128], address: cmd_address, sector: sector});
      end
    end

    // PINS BETWEEN COMMANDS
    if (cmd_valid === 1'b0 && held_known && hold_checked && (cmd_write !== held_write || cmd_address !== held_address))
      fail($sformatf("write flag or address changed from %b %h to %b %h without a command",
                     held_write, held_address, cmd_write, cmd_address));
    held_known = hold_checked;
    held_write = cmd_write;
    held_address = cmd_address;

    // READ BEATS
    while (beats.size() > 0 && beats[0].due < edge_count)
      void'(beats.pop_front());
    if (beats.size() > 0 && beats[0].due == edge_count) begin
      down_valid <= 1'b1;
      down_data <= beats[0].data;
      if (beats[0].beat == 0) begin
        read_record_t record;
        record.channel = channel;
        record.address = beats[0].address;
        record.first_beat = $realtime;
        record.data = beats[0].sector;
        record.used = 0;
        reads.push_back(record);
      end
      void'(beats.pop_front());
    end else begin
      down_valid <= 1'b0;
      down_data <= {4{32'hdead_beef}};
    end
  end

endmodule
