// Read records that the bond-box model leaves for the testbench.
package bond_box_pkg;

  typedef struct {
    int channel;
    logic [15:0] address;
    realtime first_beat;  // time of the edge that drove beat 0
    logic [511:0] data;
    bit used;
  } read_record_t;

  read_record_t reads[$];
  int unsigned errors = 0;
  realtime core_origin = 0.0;  // a rising edge of core_clk, set by the testbench
  realtime core_period = 0.0;
  bit commands_on = 0;         // set by the testbench once the first core reset has taken effect
  bit writes_barred = 0;       // set by the testbench from a core reset until the first fill after it
  bit hold_checked = 0;        // set by the testbench while no core reset can load the command registers
  int unsigned writes = 0;     // write commands taken by all boxes

  // Drop records older than the window the testbench can still ask about.
  function automatic void trim(realtime oldest);
    while (reads.size() > 0 && reads[0].first_beat < oldest)
      void'(reads.pop_front());
  endfunction

endpackage
