Runs 20 and 21: the fill port on the free-running clock, the router's op enable, port-register lead
===================================================================================================

Runs 20 and 21 are the fourth and fifth attempts at the top's closure (after
:doc:`top_13_routed`, :doc:`top_16_routed` and :doc:`top_17_clean`). Both
are ``make signoff FLOW_THREADS=11`` in a clean clone; run 21 is also the
release run of this record. Timing is setup at SS in ``func_aged`` and hold
at FF, as in :doc:`README`.

How the runs were made
----------------------

- Run 20: a clean clone of 93b37b0, whose build folder was a copy of run
  17's, so that make judged every stage by the content of its inputs (the
  content stamps of 93b37b0). The bank's detailed route ran again, since
  dc76b50 had changed one of its inputs; nothing else of the bank did.
- Probe 20p: run 20's settings with the router's op enable (2f68206), four
  threads, from run 20's synthesis on, in a build folder of its own.
- Probes 20q and 20r: from probe 20p's repaired placement, with the
  port-register lead of b9e199e, and 20r also with ``CLOCK_WIRE_LAYER`` M5.
  The machine that ran them was replaced before they ended; no figure of
  either was kept, and neither is in the table.
- Run 21: a clean clone of b9e199e with an empty build folder (``build/``
  a plain folder in the clone), ``make signoff FLOW_THREADS=11`` from 14:20.
  The bank ran from synthesis to its views (14:20 to 14:40) and its
  ``signoff`` run went in the background at four cores; the top's stages
  followed: synthesis 14:40, placement 14:47, repair 14:52, tree 15:05,
  global route 15:11, detailed routing from 15:11.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change (commit)
     - Reason
     - Result
   * - ``u_fill_buffer``'s ``beat_data`` register on the free-running
       ``core_clk``, its clock gate removed (1aab576)
     - behind its gate the register was clocked about 54 ps after the
       port's reference register, and run 17's hold repair put 1,393
       buffers at the ``fill_data`` ports
     - run 20: 1,180 of 3,862 hold buffers still in the 40 um tile x 200
       to 240 um, y 0 to 40 um, on ``fill_data`` to ``beat_data``; the
       register is now clocked at 297.6 ps at FF (late derate, two balance
       buffers, 42 ps, on its leaf) against 235.3 ps early at the port's
       reference register, and hold there stayed -7.1 ps after repair on
       placement parasitics
   * - Box keep-outs off (1aab576)
     - probe 18 (:doc:`top_17_clean`): 58.8 ps worse after the tree's
       repairs with them, for no fewer overflows
     - as probe 18
   * - Each bank's op register enabled whenever the bank's slot is free
       (``!op_valid || op_ready``), a superset of its load (2f68206)
     - run 20's worst setup after the tree was -169 ps at the op gate
       copies' enables, whose path ran through the issue decision
     - probe 20p against run 20: after the tree's repairs -91.8 against
       -62.7 ps, global routes -187.2 against -335.5 ps with 912 against
       1,163 overflows; bench passes (``lock,design,bench``)
   * - Port capture registers (within four cells of an input port) may
       stay 20 ps ahead of the balance floor (b9e199e,
       ``CLOCK_BALANCE_PORT_LEAD``)
     - a port's input delay counts from the mean arrival, and the
       ``fill_data`` registers, balanced late, drew the tile's hold
       buffers
     - run 21: 335 ``core_clk`` and 1 ``fabric_clk`` port registers taken;
       hold buffers 4,107 (probe 20p: 4,106), of them 1,143 in the tile
       (probe 20p: 1,143). No gain: the lead only lets a register stay
       early and does not take balance buffers off a register the tree
       itself clocks late. The cause of the late leaf at ``beat_data`` is
       not yet found; it stays open in signoff/pending

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 20
     - Probe 20p
     - Run 21
   * - placed, before repair
     - -272.0
     - not kept
     - -248.3 (TNS -173.6 ns)
   * - placed, after repair (ideal clocks)
     - -6.1, hold -3.7
     - -40.7
     - -40.7 (TNS -0.8 ns), hold -4.3
   * - gate copies
     - 625
     - not kept
     - 560 on 108 gates
   * - after the tree
     - -113.6, hold -58.3
     - -119.1
     - -119.1, hold -58.6
   * - balance delay buffers (``core_clk``, ``fabric_clk``)
     - 305, 26
     - not kept
     - 235, 16
   * - after the tree's setup and hold repair
     - -62.7 (TNS -24.4 ns), hold -0.8
     - -91.8 (TNS -25.6 ns), hold +2.0
     - -91.8, hold +2.0
   * - hold buffers
     - 4,104
     - 4,106
     - 4,107
   * - global routes: overflow
     - 1,163 (M2 345, M3 106, M4 316, M5 53, M6 239, M7 104)
     - 912 (M2 304, M3 50, M4 226, M5 26, M6 202, M7 104)
     - 919 (M2 302, M3 47, M4 210, M5 21, M6 241, M7 98)
   * - global routes: setup, hold
     - -335.5 (TNS -98.6 ns), -83.5
     - -187.2 (TNS -136.5 ns), -23.1
     - -200.4 (TNS -127.1 ns), -33.1
   * - worst data slew on the global routes
     - 722.8 ps (``wire44737/A``)
     - not kept
     - 362.1 ps (``u_mesh0/load_slew45795/A``)

Run 21's ``core_clk`` after balance: 152.2 to 372.9 ps at SS (220.7 ps
across registers and the banks' pins together; the banks are tapped at
140.3 ps, 160.2 ps inside them, target 146.6 ps). Run 21's figures come
from the stage logs of its build (``3_place.log``, ``3_repair.log``,
``4_cts.log``, ``5_grt.log``) and from ``openroad`` on its ``4_cts.odb``
for the hold-buffer tiles.

Detailed routing
----------------

Markers after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 9
     - 10, 11
   * - run 16 (714 overflows, converged to 167 after iteration 11)
     - 27,489
     - 6,505
     - 4,932
     - 886
     - 529, 452, 313, 302, 302, 276
     - 219, 167
   * - run 20 (1,163 overflows, stopped at 09:30 after iteration 3)
     - 32,821
     - 11,889
     - 10,255
     - 4,220
     - not run
     - not run
   * - run 21 (919 overflows)
     - 30,883
     - 10,824
     - 9,735
     - 5,148
     - 4,280, 4,129, 3,958, 3,729, 3,572, 3,328
     - 3,107, 2,946

Run 21's iterations took about eight minutes each at 11 threads (30 GB).
From iteration 4 on the count fell by 150 to 250 an iteration, and the
stage ended after iteration 11 (``ROUTE_ITERATIONS``, 17:21) with 2,946
markers, above its 2,000-marker limit (``ROUTE_MAX_VIOLATIONS``): it kept
``5_route_unchecked.odb`` and no routed database, so run 21 gives no routed
top either. The top's ``signoff`` run then judged what had no layout input
(``design``, ``size`` and the function groups) and failed at the missing
final database (``equiv``: no ``final.odb``). Its overflows (919) sit between run
16's (714) and run 20's (1,163), and the markers track the overflows: M2,
M4 and M6 carry three quarters of them, and a third of the hold buffers
lie in one 40 um tile at the fill port, where the overflow map of run 17
had its densest spot (:doc:`top_17_clean`). The next attempt has to take
those buffers away at their cause (the late clock leaf at
``u_fill_buffer``'s ``beat_data`` register) before it routes.

The bank in run 21
------------------

The bank's ``signoff`` run in run 21's build: SIGNOFF PASS (28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults), setup
+10.5 ps, hold +12.6 ps, 13,059 synthesised cells, cell area 2,131.6
um\ :sup:`2`, die 9,699.8 um\ :sup:`2`, 25.3 mW, the same figures as runs
17 and 20.
