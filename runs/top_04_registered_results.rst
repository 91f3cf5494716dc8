Top run 4: bank results registered before decode
================================================

This run takes the RTL of commit 55826a5 through the top flow, with the
banks of run bank_05 and timing-driven global placement, which was left off
in run 3 while the mesh groups still had regions.

Run 3's worst paths began at a bank result register in a corner of the slice
and crossed the response unit, the miss queue, the response unit again and
the scheduler into a miss-queue state register in one cycle (1,601 ps). The
RTL now registers every result in the response unit before the decode, and a
read command that finds its channel queue empty passes straight to the pick,
so the read command still leaves at edge 7 (bench: 7.0 cycles). Each unit
also takes the core reset from a register stage of its own, since the reset
net to every register missed by up to 227 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - WNS / TNS after placement (ps)
     - -1,324 / -1,795,717
     - -571 / -641,695
   * - violating endpoints after placement
     - about 3,400
     - 2,225
   * - WNS / TNS after timing repair (ps)
     - -659 / -895,159
     - -201 / -124,288
   * - hold at FF, ideal clocks (ps)
     - -9
     - -6
   * - placed cells (no taps)
     - 54,658
     - 54,929
   * - SLVT share of cells
     - 22.6%
     - 14.8%

The repair still covered only the worst 5% of endpoints. The worst paths
left are of two kinds::

    Startpoint: u_miss_queue/state[0][2]$_SDFFCE_PP1P_
    Endpoint: u_miss_queue/state[9][0]$_SDFFCE_PP0P_
    -201.2   slack (VIOLATED)
    Startpoint: u_response/head[1]$_SDFFE_PP0P_
    Endpoint: u_miss_queue/state[14][0]$_SDFFCE_PP0P_
    -194.4   slack (VIOLATED)

Both end in the fill write hand-over: the miss queue picked its lowest filled
entry, the scheduler accepted it against the result's own pushes, and the
miss queue updated the entry in the same cycle. The second kind also starts
at the FIFO's head multiplexer. The next RTL step (commit 91552e3) registers
the fill write candidate and hands it to a hold register in the scheduler,
loads the result from a register instead of the FIFO's head, and registers
the sent victim sector so that ``victim_ready`` (500 ps input budget) reaches
only the victim output registers.

Not run here: the clock tree, routing and hold repair of the top.
