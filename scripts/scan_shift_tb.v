// Scan shift testbench that measures the length and inversion of every chain.
`timescale 1ns/10ps

module scan_shift_tb;

  parameter CHAINS = 4;
  parameter MAX_CYCLES = 4096;
  parameter CORE_HALF = 5.0;
  parameter FABRIC_HALF = 6.5;   // apart from core_clk, so that a chain that changes clock shows
  parameter MIN_COMPARED = 64;

  reg                core_clk = 1'b0;
  reg                fabric_clk = 1'b0;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  // DESIGN
  // Functional inputs are left open: with scan_en high every flop takes its
  // scan input and every clock gate is open.
`ifdef LEVEL_TOP
  llc_stack_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  tag_bank dut (
    .core_clk   (core_clk),
    .core_reset (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // PATTERNS
  reg [MAX_CYCLES-1:0] shifted_in [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] shifted_out [0:CHAINS-1];
  reg [CHAINS-1:0]     fabric_mask;
  integer              cycles;
  integer              core_seed = 11;
  integer              fabric_seed = 23;
  reg                  core_done = 1'b0;
  reg                  fabric_done = 1'b0;

  // Each cycle drives the next bit of every chain on this clock, samples
  // scan_out once the bit has passed any chain without flops, then clocks.
  task automatic shift_cycle(input reg fabric, input integer cycle, inout integer seed);
    integer chain;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (fabric_mask[chain] == fabric)
          scan_in[chain] = $random(seed);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (fabric_mask[chain] == fabric) begin
          shifted_in[chain][cycle] = scan_in[chain];
          shifted_out[chain][cycle] = scan_out[chain];
        end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("fabric_mask=%h", fabric_mask)) begin
      $display("scan_shift: FAIL, +cycles and +fabric_mask are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, %0d cycles are more than %0d", cycles, MAX_CYCLES);
      $finish;
    end
  end

  // CORE_CLK CHAINS
  initial begin : core_shift
    integer cycle;
    #1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      shift_cycle(1'b0, cycle, core_seed);
      #(CORE_HALF - 1) core_clk = 1'b1;
      #(CORE_HALF) core_clk = 1'b0;
    end
    core_done = 1'b1;
  end

  // FABRIC_CLK CHAINS
  initial begin : fabric_shift
    integer cycle;
    #1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      shift_cycle(1'b1, cycle, fabric_seed);
      #(FABRIC_HALF - 1) fabric_clk = 1'b1;
      #(FABRIC_HALF) fabric_clk = 1'b0;
    end
    fabric_done = 1'b1;
  end

  // LENGTH AND INVERSION
  // A chain of length L that inverts I times shows each input bit at
  // scan_out L cycles later, inverted when I is odd. Every lag is tried, and
  // a lag counts only if all later samples agree with it.
  initial begin : measure
    integer chain;
    integer lag;
    integer cycle;
    integer found;
    integer fits;
    reg     inversion;
    reg     agree;
    wait (core_done && fabric_done);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = -1;
      fits = 0;
      for (lag = 0; lag + MIN_COMPARED <= cycles; lag = lag + 1) begin
        inversion = shifted_out[chain][lag] ^ shifted_in[chain][0];
        agree = (inversion === 1'b0 || inversion === 1'b1);
        for (cycle = lag; agree && cycle < cycles; cycle = cycle + 1)
          agree = (shifted_out[chain][cycle] === (shifted_in[chain][cycle - lag] ^ inversion));
        if (agree) begin
          if (found < 0)
            found = lag;
          fits = fits + 1;
        end
      end
      if (fits == 1)
        $display("scan_shift chain %0d %0s length %0d inversion %0d", chain,
                 fabric_mask[chain] ? "fabric_clk" : "core_clk", found,
                 shifted_out[chain][found] ^ shifted_in[chain][0]);
      else
        $display("scan_shift chain %0d %0s no length within %0d cycles (%0d lags fit)", chain,
                 fabric_mask[chain] ? "fabric_clk" : "core_clk", cycles - MIN_COMPARED, fits);
    end
    $display("scan_shift done, %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
