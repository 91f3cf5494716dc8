Top run 3: pipelined control paths and the mesh band
====================================================

This run takes the RTL of commit 83547df, whose top control paths were
shortened (registered wake and fill-state candidates, parallel CAM compares,
a registered per-set count), through the top flow with the banks of run
bank_05.

Its first attempt stopped in global placement, as run 2's rerun had::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The middle mesh region oscillated between overflows of 0.15 and 0.2 while the
main region was still at 0.77, with the region 60 um wide as well as 40 um.
The regions are gone: global placement now places the pass-through groups
freely, and ``global_place.tcl`` then draws each group's cells into a 40 um
band on the vertical centre line, keeping their order from west to east,
before legalisation::

    mesh band: 1794 cells within 40.0 um of the centre line

Global placement converged with no divergence, and the floorplan check passes
(ten core chains of at most 853 flops, two fabric chains of 289, channel
11.904 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - WNS / TNS after placement (ps)
     - -1,548 / -2,390,735
     - -1,324 / -1,795,717
   * - WNS / TNS after timing repair (ps)
     - -806 / -1,309,021
     - -659 / -895,159
   * - hold at FF, ideal clocks (ps)
     - -11
     - -9
   * - placed cells (no taps)
     - not counted
     - 54,658
   * - SLVT share of cells
     - not counted
     - 22.6%

The worst path is unchanged in kind: from ``u_bank3/res_replay`` (232 ps
after the clock at the bank pin) into a miss-queue state register, arriving
at 1,601 ps. The bank-result decode into the scheduler, the miss queue and the
victim buffer still takes one cycle, and it is the next RTL step to register
the bank results with that decode done before the register.

With four banks of 14,815 cells, the slice has about 113,900 placed cells
here, above the planned 104,000. The top's repair buffers come largely from
paths that miss setup, so the count is read again once the top meets timing
before ``MISS_ENTRIES`` or the planned size is changed (see
:doc:`synth_01_cell_count`).

Not run: the clock tree, routing, hold repair and the power grid check of the
top.
