Run 30: the line chain and the flags of the line check laid out
===============================================================

Run 30 is ``make signoff`` of the commit that gives each miss-queue entry
the flags that the line check reads (c5ff995) and of the testbench commit
after it (35294cb), with run 28's and run 29's flow. c5ff995 lets an issued
PROBE or UPDATE to a valid state chain nothing on its line, reads three
registered flags an entry in place of its state, kind and UPDATE state,
checks the port request and the woken request side by side with the
router's choice taken last, and takes the line check's answer into the port
register's load enable through its last gates. Timing is setup at SS in
``func_aged`` and hold at FF, as in :doc:`README`, unless a row says
otherwise.

How the run was made
--------------------

- The build folder was a copy of run 29's (:doc:`top_29`). The bank's RTL,
  constraints, flow and settings are the same by content, so ``make`` ran
  none of its stages; every stage of the top ran from synthesis on, at 14
  threads as in run 29.
- First start, from 15:25, on c5ff995 in a clean clone: synthesis to the
  global routes ran to the end. Its detailed routing was killed by the
  kernel at 17:05 for want of memory: a probe of the ECO stage (below) held
  34 GB beside the router. ``make`` then went on to sign-off with run 29's
  routed databases, which the copy still held, and that sign-off was
  stopped before it wrote anything used here.
- Second start, from 17:13, on 35294cb (c5ff995 and the testbench change)
  in a new clean clone on the same build folder: ``make signoff
  FLOW_THREADS=14 SIGNOFF_RECORD=1``. The stages up to the global routes
  were up to date by content and did not run again; detailed routing ran
  from the global routes of the first start, and every step after it ran.
  Its record went to the clone's ``runs/signoff.csv``.
- CI (``.ci/run`` with an empty ``HOME``) on a clean clone of c5ff995,
  beside the first start: 7 passed, 0 failed, 821 s.
- Probes, not part of the flow: the synthesis comparison below, and
  ``report_checks`` in OpenROAD at one thread on ``5_grt.odb`` (parasitics
  from the global routes, propagated clocks).

Synthesis comparison
--------------------

The project's synthesis target (``make llc_stack_slice-synth``) on each
commit, then OpenSTA with the long-life SS views, the bank's slow view of
run 29 and ``constraints/llc_stack_slice/func_aged.sdc``, ideal clocks and
no wires. Worst ``core_clk`` slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path
     - 6464a56 (run 28's RTL)
     - 046442f (run 29)
     - c5ff995 (run 30)
     - c5ff995 against 6464a56
   * - Worst of all
     - -234.6
     - -316.0
     - -133.4
     - +101.2
   * - Into ``u_miss_queue/state``, from ``u_miss_queue/reissue_valid``
       through the router's choice, the line check and the issue decision
     - -234.6
     - -316.0
     - -25.7
     - +208.9
   * - Into any register of ``u_miss_queue`` (at c5ff995 the worst ends at
       ``holds_set[7]``)
     - -234.6
     - -316.0
     - -49.8
     - +184.8
   * - ``u_router/port_data`` to ``u_router/port_data`` (the request port's
       loop, run 29's worst routed path)
     - +154.1
     - +110.0
     - +186.9
     - +32.8
   * - From ``u_response/lookup_entry`` (run 28's worst routed path class;
       at c5ff995 the worst of all, into ``u_victim_buffer/slot_entry``)
     - -114.6
     - -193.4
     - -133.4
     - -18.8

The ``lookup_entry`` paths run through the miss queue's lookup multiplexers,
which neither change touched, and through ``u_response``, ``u_scheduler``
and the crossbars; between the three netlists they move by up to 79 ps
with the mapping. On 046442f's path into ``state`` the router's choice
(``reissue_valid``) passed through about 330 ps of buffers and inverters
before the first compare gate, and the line check's answer reached the
router at 816 ps; at c5ff995 the choice selects only the few results of the
two checks.

Run 30
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage or check
     - Figure (run 29, then run 28, in brackets)
   * - Top, placed
     - -227.9 ps before repair (-289.7; -246.1), +26.8 ps after (-38.1;
       -8.2), TNS 0, hold -4.6 ps (-5.1)
   * - Top, tree
     - -105.5 ps (-132.5; -102.5), hold -54.7 ps; after the tree's repairs
       -39.8 ps (-103.6; -85.3), TNS -9,749 ps, hold +2.6 ps, 4,497 hold
       buffers (4,511; 3,943); 396 ``core_clk`` balance delay buffers (209;
       229), none for ``fabric_clk``
   * - Top, global routes
     - 568 overflows (320; 462); -281.4 ps (-373.1; -258.5), hold -56.6 ps
       before the repair round. Slew repair: 1,669 buffers on 832 nets, 278
       cells resized; then 63 buffers on 59 nets. After the incremental
       route: -348.9 ps (-386.0; -283.8), TNS -150,487 ps, hold -21.8 ps
   * - Top, detailed routing
     - 27,711 markers after iteration 0 (24,693; 27,595), 307 after
       iteration 11 (93; 236), 306 of them between x 180 and 190 um and
       y 70 and 80 um, at ``u_box0``'s south-east corner by the fill SRAM: 125 shorts, 99
       end-of-line keep-outs, 33 metal spacing, 24 end-of-line spacing, 18
       cut spacing and 8 cut shorts, on M2 to M7
   * - Top, final report
     - setup -308.6 ps (-375.3; -303.1), TNS -147,191 ps, hold -3.2 ps
       (-17.5; -6.8); design area 54,741 um\ :sup:`2` (54,507; 54,720),
       59% utilisation
   * - Top, ``signoff``
     - SIGNOFF OPEN (``signoff run -j 14 --record``, from about 18:35);
       open, each on the pending list: routing (307 markers), drc (31
       markers in 8 rules at ``u_box0``'s south-east corner: M4, M5 and
       M7 spacing, V3, V4 and V6 spacing, M4 bends), lvs (9 shorts there),
       slack (setup -308.6 ps at SS aged over 1,829 endpoints, -235.9 ps
       fresh over 925, TT passes; hold -3.2 ps at FF aged over 12
       endpoints, -1.2 ps fresh over 2, -0.8 ps at SS and TT aged over 1,
       all from ``u_response/result[2]`` to the scan input of
       ``u_response/fifo[182]``), clocks (80.3 ps at TT at
       ``u_mesh0/mesh_out[183]``, 14 of 8,876 clock pins) and electrical
       (374, 140 and 121 data pins over at SS, TT and FF, worst 334 ps at
       ``place30639/A``). Bench 16 of 16, gate-level bench 24 of 24,
       coverage, mutants, equivalence, crossings, placement, grid, power,
       IR, parasitics, corners, sdc, constrained, exceptions and macros
       passed
   * - Bank, ``signoff``
     - SIGNOFF PASS, 27 passed (``signoff run -j 4 --record``, beside the
       top's stages)
   * - Own checks
     - ``make own-checks`` fails on the clock-layer report (bank 6 faults,
       top 402; run 29: 215) and on flat timing (setup -291.5 ps at SS aged
       over 1,744 endpoints, hold -3.8 ps at FF aged over 15, 374 slew
       pins at SS, and ``core_clk`` skew 107.4 ps flat at SS aged, 104.4 ps
       fresh, over 100 ps: ``u_fill_buffer/beat_data[51]`` at 337.5 ps
       against ``u_bank0``'s registers at 444.9 ps; run 29: 95.7 ps);
       ``fabric_clk`` skew 45.5 ps, insertion 302.5 ps; scan shift (4 and
       28 chains), reset X and the Vt mix (top SLVT 13.3% of 59,513 cells)
       pass. ``make signoff`` ended at 20:28 (exit 2, for the open items)
   * - Picture
     - runs/top_30_routed.png, the routed GDS of run 30, drawn by
       ``scripts/layout_picture.py``

Where the worst path is
-----------------------

The routed worst path (the flow's final report and ``signoff`` agree at
-308.6 ps) starts in the bank: ``u_bank3/op_ready`` leaves the bank's view
at 628.3 ps, 417.9 ps after the bank's clock pin. It then takes 265 ps of
wire repeaters (``u_router/place36093`` to ``place36095`` and
``wire49080`` to ``wire49492``) to the router's ``bank_free`` and issue
decision, about 160 ps of fan-out buffers from the decision, and 280 ps of
repeaters from there to bank 1's operation register ``u_router/op[90]``.
From the last repeater before the router's logic (893.8 ps) to the
decision's last gate (1,283.9 ps) the path takes 390 ps, of which about
160 ps are fan-out buffers. On the global routes the same path
gave -337.2 ps in the probe at one thread; the request port's loop, run
29's worst, is not among the four worst paths of that probe.

The ECO stage at the top
------------------------

``ECO_REPAIR`` is off at the top. As a probe, the ECO stage
(``flow/scripts/eco.tcl``) was run at four threads with ``ECO_REPAIR=1``
on a copy of run 29's ``5_route.odb``, in a folder of its own, from 16:34.
On the extracted parasitics it read setup -375.3 ps and hold -17.5 ps
before the repair; its setup repair reached -200.4 ps (1,155 cells
resized, 312 pin swaps, 27 clones) and its hold repair inserted 670
buffers. Its detailed routing of the changed nets held 34 GB and was
still in its first pass when run 30's own router was killed beside it for
memory (above), and the probe was stopped, so neither its routed timing
nor its markers are known.

What the run leaves
-------------------

- Function: a request behind an issued PROBE or UPDATE to a valid state
  of its own line is answered one or two cycles after it, as for another
  line of the set (``directed_set_hold_kinds``, 56 cases, every bank).
- Setup is 66.7 ps better than run 29's and 5.5 ps short of run 28's
  -303.1 ps, which the issue that asked for this change set as the mark;
  the mark is not met. Hold and data slew are better than both; routing
  and the flat ``core_clk`` skew (107.4 ps against 95.7 ps) are worse
  (307 markers against 93 and 236), at a new place, by the fill
  SRAM, on more global-route overflows (568 against 320 and 462).
- The worst path class moved from the request port's loop to the banks'
  ``op_ready`` into the router: a path from a bank's output across the die
  to the router and on to another bank's operation register, which RTL of
  the miss queue does not shorten. Next steps: the ECO stage at the top,
  in a run of its own with the machine's memory to itself, and the
  placement of the router's issue logic between the banks' ``op_ready``
  pins and their operation registers.
- No ECO and no metal change was made on this layout; the ECO stage is
  off at the top.
