Bank run 15: rebuilt at 12 entries, clock pin on M6
===================================================

Bank run 15 is the first bank run since the bank's ``core_clk`` pin moved to
M6 on the east edge, with its root buffer beneath it (``bank_pins.tcl``), and
the first at ``MISS_ENTRIES`` 12, which narrows the bank's miss-queue fields.
It was built from an empty build folder, first to the views that the top's
floorplan reads, then again from the tree with the SRAM clock buffer below.

First build
-----------

Detailed routing ended clean (0 violations) and then stopped on the
clock-layer check of the stage::

    FAIL clock net clknet_3_7__leaf_core_clk off the trunk layers: {M4 2.94 um}
    FAIL clock net clknet_3_6__leaf_core_clk off the trunk layers: {M4 2.04 um} {M4 9.31 um}

Both are leaf nets that also feed SRAM clock buffers, so the check counts
them above the leaf level. The bank now lists such nets at this stage, as the
top does (``ROUTE_CLOCK_LAYERS_FATAL`` 0), and the clock-layer report judges
them on the final database. The routing was run again, with the same result.

The whole ``signoff`` run of that build failed two checks::

    fail slew/func_aged/SS: 1 pins over; worst clkbuf_macro_71020/A 0.1 ns (at most 0.1)
    fail timed_endpoints: 13252, recorded as 13668 (within 273)
    fail wire_length_um: 1.2545e+05, recorded as 1.2823e+05 (within 2.56e+03)

The slew miss (100.04 ps) is at the input of an SRAM clock buffer, on the
branch net that three of the four SRAM buffers share. The record rows were
those of bank run 8, at 16 entries.

Rebuild from the tree
---------------------

The SRAM clock buffers are ``BUFx8`` in place of ``BUFx12f``
(``CLOCK_MACRO_BUFFER``), which takes input load off that branch, and the ECO
stage of :doc:`bank_15_eco` is on. The tree, routing, ECO and finish were
built again at four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build
     - Rebuild
   * - setup WNS at SS, finish report (ps)
     - +12.7
     - +14.3
   * - hold WNS at FF, finish report (ps)
     - +12.8
     - +11.2
   * - pins over the slew limit
     - 1 (100.04 ps)
     - 0
   * - router violations
     - 0
     - 0
   * - clock nets off M5/M6 at routing
     - 2
     - 2
   * - standard-cell area (um\ :sup:`2`)
     - 2,135
     - 2,132

On the extracted parasitics the ECO stage found setup +3.7 ps before its
repair and +14.3 ps after it, with two cells resized and no net rerouted
(1,501 s at four threads).

The whole ``signoff`` run of the rebuild, built from commit bc3a319 (the bank's inputs are unchanged to ed58304)
(run with ``--record``, which wrote the bank's rows of runs/signoff.csv):

.. code-block:: text

    PASS  electrical   25 of 25 items passed
    PASS  slack        72 of 72 items passed
    PASS  clocks       20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS tag_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +14.3 ps at SS, hold +11.2 ps at FF, 17,159 placed cells,
25.32 mW in the workload run, IR drop 0.59%, clock skew 59.6 ps, insertion
170.5 ps, clock slew up to 32.0 ps, port-register spread 34.2 ps, mutants
90% (control 75%), coverage 100% of lines and branches. The run was made in
a checkout outside the project folder, where the lock has nothing to compare
(N/A); ``signoff lock`` in the project passes.

The own checks on the final database: scan shift passes on all four chains,
SLVT is 17.6% of 17,159 cells, and the clock-layer report fails with 8
faults on 4 of the 15 nets above the leaf level::

    FAIL net clknet_0_core_clk has 0.10 um on M3 away from its pins
    FAIL net clknet_0_core_clk has 0.11 um on M4 away from its pins
    FAIL net clknet_3_7__leaf_core_clk has 2.91 um on M4 away from its pins
    FAIL net clknet_3_6__leaf_core_clk has 11.30 um on M4 away from its pins
    FAIL net clknet_3_3__leaf_core_clk has no wire on M5 or M6
    FAIL net clknet_3_3__leaf_core_clk has 36.58 um on M3 away from its pins

The port stub of bank run 8 (2.1 um on M2 to M4) is gone: the root net now
leaves the M6 pin with 0.2 um below M5. The three leaf nets feed SRAM clock
buffers as well as registers, so they count above the leaf level, and the
router took their short branches to the M4 pins below the trunk layers.
