Top runs 5 and 6: registered result, fill write hold and review fixes
=====================================================================

Run 5 takes the RTL of commit 91552e3, run 6 that of commit 2c27a14, both
with the banks of run bank_05 and timing repair over the worst quarter of the
failing endpoints (run 4 repaired the worst 5%).

Run 5 loads the bank result from a register, hands fill writes from a
registered miss-queue candidate to a hold register in the scheduler, and
registers the sent victim sector. Run 6 adds the two fixes of the review of
that change: the ports close from the reset synchroniser, and a fill state
write waits while its fill write is held.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
     - Run 6
   * - WNS / TNS after placement (ps)
     - -571 / -641,695
     - -627 / -436,713
     - -550 / -338,853
   * - WNS / TNS after timing repair (ps)
     - -201 / -124,288
     - -189 / -104,336
     - -216 / -66,530
   * - hold at FF, ideal clocks (ps)
     - -6
     - -8
     - -5
   * - placed cells (no taps)
     - 54,929
     - 56,854
     - 56,047
   * - SLVT share of cells
     - 14.8%
     - 14.3%
     - 13.2%

The fill write and result decode paths of run 4 are gone from the worst
list. What is left is the router's decision at edge 2::

    Startpoint: u_router/port_data[41]$_DFF_P_
    Endpoint: u_miss_queue/state[8][0]$_SDFFCE_PP0P_
    -216.4   slack (VIOLATED)

The request in the port register is compared with all sixteen miss-queue
entries (bank, set and tag, about 350 ps with the wires), the compares are
reduced to the set hold, conflict and chain tail (to about 690 ps), the router
decides to issue or chain (to about 840 ps), and the allocation writes the
chosen entry's state, predecessor and wake bit (to about 1,130 ps). Each unit
is synthesised on its own, so the miss queue's allocation inputs are mapped
as if they arrived at the clock edge, and the late ``allocate`` ends up deep
in each entry's next-state logic. The next steps are to restructure the
entry update so that the allocation selects last, or to write the allocation
a cycle later with the pending entry forwarded to the line check.

Run 6 is the one taken on to the clock tree and routing.
