Top run 16: gate copies before the placement's repair, data enables at the pin edges
=====================================================================================

Run 16 takes up what run 15 left (:doc:`top_15_routed`): the enables of the
widely spread clock gates, the strip between the fill SRAM and the south box
row, and the setup repair after the tree. It starts from run 15's synthesis
and bank (bank run 15) in a build folder of its own, and each stage ran again
where the content of its inputs changed. Three placements were made (16a to
16c); 16c goes on to routing.

The bank was rebuilt at the same time from an empty build folder in a clean
checkout of bf8f36d at four threads. Its whole ``signoff`` run
gives the same figures as bank run 15, so the bank's flow repeats exactly:

.. list-table::
   :header-rows: 1

   * - Bank figure (``signoff``)
     - Bank run 15
     - Clean rebuild (bf8f36d)
   * - setup, SS ``func_aged`` (ps)
     - +14.3
     - +14.3
   * - hold, FF ``func_aged`` (ps)
     - +11.2
     - +11.2
   * - clock skew (ps)
     - 59.6
     - 59.6
   * - IR drop
     - 0.59%
     - 0.59%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (28 passed)

Its routing stage lists the same two clock nets with M4 pieces as run 15
(``clknet_3_7`` 2.94 um, ``clknet_3_6`` 2.04 and 9.31 um).

Floorplan
---------

Run 15's last congestion report placed 55 of its 242 overflows in the strip
under the south-west box's south-east corner (x 180 to 200 um, y 60 to 80
um) and none south of the fill SRAM. The sector SRAMs now stand 20 um off
the box cluster (``BOX_SRAM_GAP``), which leaves 11 um below the fill SRAM.

Clock gates and placement
-------------------------

Run 15 copied the clock gates per register cluster only when the tree was
built, after the placement's setup repair, so nothing repaired the copies'
enable wires. Run 16 makes the copies in the repair stage, ahead of the
setup repair (``flow/scripts/repair.tcl``), and the tree stage only lists
the gated nets for the tree builder to skip.

16a (bf8f36d) copied every gate: 112 gates, 595 copies. The placement's
repair stopped at -158.0 ps. The worst path is the router's port-gate
enable: 777 ps of logic from the miss queue's address compare, then a chain
of 15 ``BUFx6f`` wire buffers (290 ps) along eleven copies spread over
177 um of the south edge, where the port registers sit beside their
``req_data`` pins::

    u_router/_2894_/Y (AOI21x1)                 788.0
    wire41161/Y (BUFx6f)                        1076.5
    u_router/u_port_gate/u_icg/ENA (ICGx1)      1077.0
    slack (VIOLATED)                            -158.0

The repair works on the worst quarter of the failing endpoints, so the gate
enables that it could not mend also kept it from the rest.

16b (b11d904) left the five gates whose registers spread over 120 um on
the tree, one instance each. Placement then reached -36.3 ps. On the tree,
these gates are clocked ahead of their registers by their own subtrees,
whose registers arrived up to 464.8 ps against a median of 334.7 ps. The
balance step delayed 3,050 sinks to meet them, and the setup repair's first
line read -378.7 ps at the router's port-gate enable over 1,483 endpoints.
The run was stopped.

16c (57b703b) gives the three failing register groups data enables in the
RTL: the router's port and skid registers (73 each) and the victim
buffer's skid registers (301), whose loads come late from ``req_valid``,
the miss queue and ``victim_ready`` (500 ps input delay). Every other gate
keeps its copies. Synthesis grew from 34,750 to 36,759 cells. The bench
passes on the changed RTL (``signoff run --only bench``).

.. list-table::
   :header-rows: 1

   * - Figure (SS, ``func_aged``, ideal clocks)
     - Run 15
     - 16a
     - 16b
     - 16c
   * - gates copied, copies
     - at the tree
     - 112, 595
     - 107, 434
     - 109, 453
   * - WNS after global placement (ps)
     - -203.3
     - -207.0
     - -207.0
     - -283.9
   * - WNS after repair (ps)
     - -11.5
     - -158.0
     - -36.3
     - -15.9
   * - TNS after repair (ps)
     - -85
     - -23,664
     - -5,166
     - -35.5

The tree
--------

16c's tree is balanced with 439 delay buffers on ``core_clk`` and 26 on
``fabric_clk`` (3,050 in 16b). The registers' median arrival is 352.6 ps
with the latest at 394.6 ps before balancing. The banks are tapped at 137
to 139 ps for a target of 148.9 ps.

Setup after the tree was -148.2 ps over 1,194 endpoints, the worst at an
enable of a copy of the router's bank-operation gate
(``u_router/g_bank[1].u_op_gate``). The setup repair, bounded to 300
iterations, logged no iteration past its first in 20 minutes and was
stopped. Run 16 goes on without repairs after the tree (ad8d305), as run 15
did, so its hold is not repaired.

A path at -116.5 ps shows where the tree takes the time (SS, ``func_aged``,
on the tree's estimate)::

    clkbuf_leaf_10_core_clk/Y (BUFx8)                      298.5
    u_miss_queue/g_entry[11].u_result_gate/u_icg/GCLK      387.0   (ICGx4, 28 loads, 84 ps slew)
    u_miss_queue/g_entry[11].entry_victim_own/CLK          390.3   launch
    u_miss_queue/state[4][0]/D                            1363.1   arrival
    clkbal_57980_147601/Y (BUFx2, 20 loads)               1275.4
    u_miss_queue/state[4][0]/CLK                          1276.2   capture
    slack (VIOLATED)                                      -116.5

The data path is the same 970 ps as at placement. The launch register sits
behind a gate copy with 28 loads, although a copy is meant for at most 16,
because the copies are placed by k-means over the registers and a cluster
may grow past the size. The capture register hangs on a balance buffer
(``BUFx2``) with 20 loads. With the late derate on the launch clock and the
early derate on the capture clock, the two arrive 114 ps apart, and the
common path ends 109 ps from the clock pin, so pessimism removal gives back
only 18.3 ps.

A probe of the setup repair on 16c's tree, at two threads with
``-max_iterations 20`` and ``-verbose``, ran 255 s, logged 319 moves and
took the tree from -146.9 ps (TNS -56,363 ps) to -108.2 ps (TNS -37,057
ps). The stage's own repair had ``-max_iterations 300`` and logs only its
first line without ``-verbose``, so when it was stopped after 20 minutes it
was most likely still working, at about 15 times the probe's bound.

Routing
-------

Global routing passed 714 overflows on (run 15: 508). Its last congestion
report has 62 in the strip under the south-west box (the 20 um gap did not
clear it), 139 in the column between the box rows, and 151 in one column
over ``u_bank1`` at x 320 to 340 um, where a trunk net runs on M7 under a
power stripe. Setup on the global routes was -306.1 ps and hold -100.0 ps.

Detailed routing took 1 hour 37 minutes at eleven threads (peak 36 GB),
18.5 minutes of it in iteration 0::

    iteration   0      1      2    3    4    5    6    7    8    9   10   11
    markers  27,489  6,505  4,932  886  529  452  313  302  302  276  219  167

The 167 markers stay in the database; ``signoff``'s trace of the layout
finds 18 shorts among them (below). The stage's clock-layer check listed 6
trunk nets with about 2 um below M6 (run 13: 38 nets).

Finish and sign-off
-------------------

The flow's own report on the extracted layout read setup -271.4 ps (TNS
-148,159 ps) and hold -90.6 ps in ``func_aged``.

Flat timing across the hierarchy (``make own-checks``, both levels'
extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (routed)
     - Run 16
   * - setup, SS ``func_aged`` (ps)
     - -238.0
     - -271.4 (1,349 endpoints)
   * - hold, FF ``func_aged`` (ps)
     - -62.3
     - -49.5 (1,697 endpoints, no hold repair)
   * - ``core_clk`` skew, SS (ps)
     - 143.3
     - 92.3 over 13,550 flops
   * - ``core_clk`` insertion, SS (ps)
     - 512.8
     - 433.9
   * - ``fabric_clk`` skew, SS (ps)
     -
     - 53.2 over 578 flops
   * - data pins over the slew limit, SS
     - 2,076
     - 2,174
   * - clock-layer report faults
     - 695
     - 430

The whole ``signoff`` run of run 16 had reached these groups when the
session ended; the rest (slack, clocks, electrical, IR, routing and the
record) had not reported, so run 16 has no verdict::

    PASS  size, structure, design, equiv, bench, coverage, gatesim,
          placement, mutants, rtl, crossings
    FAIL  lvs          6 of 7 items passed
          fail shorts: 18 shorts: VDD to u_mesh0/net40925, ...
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed

Skew and insertion now meet their limits flat at SS. Most clock-layer
faults are the short nets between the balance step's delay buffers
(``clkbal_*``), which the report counts above the leaf level and which have
no wire on M6 or M7.

Hand-off
--------

``make handoff`` ran in 20 minutes at three threads on run 16's top and
bank run 15, and wrote every view of both levels: the GDS with the bank
merged, LEF, Liberty for SS aged, SS fresh, TT and FF, the netlist, SPEF at
three corners, SDC for the four modes, the box views, the long-life scripts
and the clock-layer reports (8 faults at the bank, 430 at the top). In
``make check-handoff``, every hand-off SDC read in plain ``sta`` without an
error. The bank-view comparison at the top failed on six of 859 bank pins
in ``func_aged`` at SS, up to 50.9 ps against its 40 ps limit, while each
path group's worst slack was the same flat and on the views
(doc/integration.rst).

What run 17 needs
-----------------

- The setup repair after the tree, bounded so that it ends
  (``-max_iterations`` of about 20 took 255 s in the probe), then hold
  repair on the balanced tree with its buffer count.
- Gate copies held to their cluster size, balance buffers stronger than
  ``BUFx2`` where they carry many loads, and a tighter balance window, so
  that less of the derate falls outside the common clock path.
- The strip under ``u_box0``, the column between the box rows and the
  trunk column over ``u_bank1`` in global routing.
- The clock-layer rule for the short nets between balance delay buffers.
- One ``make signoff`` of one commit from an empty build folder at the
  start of a session.
