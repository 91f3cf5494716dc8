Top run 12, routed
==================

Commits: detailed routing, finish, GDS, the views and the top's
``signoff`` run at 6042002 (the flow of run 12 with the route stage's
changes below); the bank's repeated ``signoff`` run at 11c734e;
the trials on the placement at 6042002 with trial settings that were not
kept; run 13's tree and global routes at c7997ef.

Run 12's global routes (:doc:`top_12_box_gap`) were taken through detailed
routing again, this time to a database, and on to finish, GDS, the views
and the top's first whole ``signoff`` run. Nothing before detailed routing
changed: the placement, the tree (without hold repair) and the global
routes are run 12's.

Detailed routing
----------------

The router runs at twelve threads and repeats exactly at that count: the
markers after iterations 0 to 11 were those of run 12 (24,912, 5,728,
3,807, 487, 388, 303, 298, 291, 286, 242, 241, 228). A first attempt ran to
iteration 12 (``ROUTE_ITERATIONS`` = 12; the router runs iterations 0 to
that number), which again left 228 markers. Its route stage then stopped
in the clock-layer check before it wrote the database: after detailed
routing, 38 of the top's 1,424 trunk nets had a piece over 2 um below M6
(20 on M3 up to 2.6 um, 11 on M4 up to 7.2 um, 6 on M5 up to 3.7 um, 1 on
M2), where the global routes had none. The stage now writes the
routed database before its checks, the top lists those nets without
stopping (``ROUTE_CLOCK_LAYERS_FATAL`` = 0; the clock-layer report judges
them on the final database), and routing stops after iteration 11.

Of the 228 markers of the first attempt, 206 lie in one 10 x 10 um square
(x 180 to 190 um, y 70 to 80 um): the pinch between the south-west box's
lower east corner (183.6, 78.3) and the fill SRAM's upper west corner
(179.0, 72.2), where the boxes' down data meets the response unit's and the
router's nets (Short 97, end-of-line keep-out 65, metal spacing 36, cut
spacing 12, end-of-line spacing 11, cut short 7). This is the place that
global routing left over capacity.

Hold repair
-----------

Hold repair after the tree had reported no progress in an hour in run 12.
A probe on run 12's tree database, with placement parasitics, repaired it
once the repair may worsen failing setup paths (``repair_timing -hold
-allow_setup_violations``, hold margin 5 ps, three threads): 5,912
endpoints, 6,416 hold buffers in 44 minutes, hold from -120.4 ps to
+5.0 ps, and setup from -257.9 ps to -296.9 ps (TNS -82,292 ps to
-102,735 ps). Without that option the repair may add no buffer that
lowers a setup slack below its margin, and with most of the top's paths
failing setup it found almost none to add. The probe's database was not
kept; the flow's hold repair at the top stays off for this routed pass.

Trials on the placement
-----------------------

Two changes aimed at the pinch were placed and routed globally like the
trials of run 12 (ten congestion iterations, adjustment 0.25, overflow
allowed), against run 12's placement at 388:

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup after placement, before repair (ps)
     - Overflow
   * - run 12
     - -295.8
     - 388
   * - soft placement blockages between the box rows and each SRAM
       (x 173 to 218 um, 14 um high)
     - -369.7
     - 462
   * - fill SRAM mirrored (MY), its pins to the east
     - -256.9
     - 248

The blockages kept cells out of the pinch, but the overflow stayed there,
on the same down-data, response and router nets, so it is wiring and not
cell area. With the fill SRAM's pins on its east edge, the fill buffer's
SRAM traffic no longer meets the down data at the west corner, and both
overflow and setup improved. That is taken into run 13
(``FILL_SRAM_ORIENTATION``). Not run on the trials: repair, the tree and
routing.

Finish, GDS and views
---------------------

The routed database (228 router markers, 206 of them in the pinch) went
through the ECO stage unchanged (``ECO_REPAIR`` is off at the top), finish
(extraction, netlist, DEF) and the GDS, which merges the bank's GDS and
leaves the SRAMs and bond boxes as empty cells. The top then has 58,996
cells without taps and fillers (8,711 um\ :sup:`2`), 59% of its core with
the macros counted. Finish's own report, on the extracted parasitics:
setup -346.4 ps (TNS -161,243 ps), hold -129.7 ps; ``core_clk`` sinks
from 188.9 ps to 556.9 ps (the fill SRAM's clock pin last),
``fabric_clk`` from 109.4 to 243.6 ps. The hand-off views of the top
(Liberty at three corners, each written in a session of its own, LEF,
netlist, SPEF, the four modes' SDC) were written from it; the top's
configuration lacked its typical Liberty list until then.

Sign-off
--------

``signoff run signoff/llc_stack_slice.toml`` ran on the routed top, every
check, at twelve cores.

Its most important finding is a flow fault: the sector SRAMs' clock pins
differ from the RTL (``equiv`` and ``rtl``, macros). The tree stage hangs
each SRAM's clock pin on the branch two levels above the nearest register
on its clock, and in run 12 those registers sat behind other units' clock
gates: the fill SRAM hung below ``u_miss_queue/g_entry[7].u_result_gate``
and the victim SRAM below ``u_victim_buffer/u_skid_gate``, so each SRAM was
clocked only when that gate opened. Every gate-level test fails on the final
netlist (``gatesim``: wrong hit data and write-back data), and so the power
and IR checks, which run the workload on that netlist, could not run. The
tree stage now takes only registers on the SRAM's own clock net through
buffers (run 13's tree hangs both SRAMs on ``clknet_2_2_0_core_clk``,
behind ``core_clk`` and no gate). The fault was present in the earlier top
trees too; no earlier run reached a final netlist.

The other results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, design, bench, coverage, mutants
     - pass
   * - placement, grid, macros, parasitics, corners
     - pass (their pending rows held nothing and were removed)
   * - antenna
     - nothing to judge (the kit has no antenna rules)
   * - structure
     - seven unread inputs, ``req_data[78:72]``: configuration payload
       bits 20 to 26, which no request uses; now listed under
       ``[[allow]]`` with that reason
   * - crossings
     - the reset synchronisers pass; the entry for the shift modes matched
       nothing, since signoff searches no crossing in a mode that only
       shifts, and was removed
   * - lvs
     - 13 shorts, all from router markers in the pinch
   * - drc (200 of 1,000 windows)
     - 15 markers in five spacing rules (M4, M5, M7, V5, V6), all at
       x 183.7 to 184.2 um, y 76.6 to 78.1 um, the pinch
   * - electrical
     - slew over its limit on 2,618 pins at SS (worst 1.117 ns on the
       router's ``op`` register inputs), one pin over its capacitance
       limit (``u_box0/down_data[59]``, 45.9 fF against 40)
   * - slack
     - setup -346.4 ps at SS ``func_aged`` (response unit's lookup register
       to a scheduler clock gate's enable, 1,428 of 20,130 endpoints);
       hold -129.7 ps at SS and -97.5 ps at FF, worst from the fill buffer's
       registers into the fill SRAM, whose clock came late behind the miss
       queue's gate
   * - clocks
     - clock slew up to 170.2 ps at TT against 60 ps on 1,810 of 9,257
       clock pins, the scheduler's gated registers worst
   * - routing
     - 31 rule groups with the router's markers, all in the pinch
   * - sdc, constrained, exceptions
     - pass (their pending rows held nothing and were removed)
   * - levels
     - read the bank's stored report, an earlier failing run of the bank;
       the bank's whole run was then repeated on bank run 8 and gives
       SIGNOFF PASS (28 passed, six not applicable)
   * - record
     - the top's figures are not yet in ``runs/signoff.csv``
   * - goals
     - pass

The verdict line of the run::

    SIGNOFF FAIL llc_stack_slice (not signed off): 8 passed; failed: placement,
    macros, grid, antenna, corners, parasitics, sdc, constrained, exceptions,
    record; open: gatesim, equiv, rtl, structure, crossings, routing, power,
    ir, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen,
    faults

The failed checks other than ``record`` failed only because their pending
rows held nothing; those rows are removed.

Own checks on the routed databases
----------------------------------

``make own-checks`` on routed run 12 and bank run 8:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - passes: bank 4 chains; top 28 chains on the top's final netlist,
       chains 0 to 15 through the banks
   * - reset (Icarus, four-state)
     - passes: 21 control signals known in every cycle on the RTL and the
       synthesised netlists
   * - Vt mix
     - passes: bank SLVT 16.0% of 17,279 cells, top 14.5% of 58,996
   * - clock-layer report
     - fails: bank 4 faults (the port stub), top 1,123 faults over 1,435
       nets above the leaf level (824 with no wire on M6 or M7, 299 pieces
       below M6 away from the pins)
   * - flat timing (both netlists, both levels' SPEF, four modes, SS and FF)
     - fails: setup -346.4 ps at SS ``func_aged`` (-276.6 ps
       ``func_fresh``), hold -97.5 ps at FF ``func_aged`` and -23.9 ps in
       ``shift_aged``; ``core_clk`` skew 116.7 ps and insertion 497.7 ps at
       SS over 14,175 flops, ``fabric_clk`` skew 48.7 ps and insertion
       243.6 ps; 2,618 slew misses at SS

Run 13: tree and global routing
-------------------------------

Run 13 takes the fill SRAM mirrored (``FILL_SRAM_ORIENTATION = MY``), hold
repair after the tree allowed to lower failing setup slacks
(``HOLD_ALLOW_SETUP_VIOLATIONS``), the SRAM clock pins kept on their own
clock net, and, after a first attempt, the balance step's clean-up: that
attempt's global-route stage stopped at its clock-layer check on
``clkbuf_leaf_23_core_clk``, a leaf buffer left with no load when the
balance step raised the clock gates below it one level. The balance step
now takes such a buffer out, and the tree was built again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - placement and repair
     - -55.6
     - -15.7
     -
   * - tree, balance, hold repair (placement parasitics)
     - -201.1 (-199.9 before hold repair)
     - -13.6 (-80.5 before)
     - 7,984 hold buffers; both SRAMs hung on ``clknet_2_2_0_core_clk``,
       behind ``core_clk`` alone
   * - global routes (ten congestion iterations)
     - -268.5 (TNS -141,573)
     - -111.2
     - overflow 466 (run 12: 1,221); 9,153 um\ :sup:`2` of cells

In the global router's own report the overflow beside the fill SRAM's
upper west corner fell from 336 to 89 (of 632 and 172 in all); what is
left there is still the boxes' down data with the response unit's, the
router's and the scheduler's nets. Hold on the global routes reads
-111.2 ps in the stage's report (with ``scan_en`` free) after a repair to
+5 ps margin on placement parasitics. Read again on the global routes with
the mode's case analysis, the worst hold path is -90.5 ps at FF, from
``u_chan3``'s down-data register through one hold buffer to the victim
buffer's ``pipe_last`` register: the data takes 57 ps, but the capturing
register's clock arrives at 356.6 ps against the launching register's
211.3 ps. The miss is clock skew that the routed clock wires bring to the
victim buffer's gated registers, not a short data path; the tree was
balanced on estimated wires. ``fabric_clk``'s worst is -19.7 ps on
``u_mesh0`` scan inputs. Run 13 is routed in :doc:`top_13_routed`.
