Run 29: the set-hold change laid out
====================================

Run 29 is ``make signoff`` of 046442f, the commit that changes the set hold
and the retirement of finished entries in ``miss_queue`` (commit message of
046442f). The flow and its settings are run 28's (:doc:`top_28`); the bank's
RTL and flow are unchanged. Timing is setup at SS in ``func_aged`` and hold
at FF, as in :doc:`README`, unless a row says otherwise.

How the run was made
--------------------

- Run 29: a clean clone of 046442f with an empty build folder, ``make
  signoff FLOW_THREADS=14 SIGNOFF_RECORD=1`` from 04:05, in one start (run
  28 ran at 11 threads, so placement and routing are not repeats of its
  thread count). Its record went to the clone's ``runs/signoff.csv``.
- ``make check`` on 046442f in the project's checkout, beside the run: lock,
  design, bench (16 of 16), coverage (lines 100%, branches 99.75%) and
  mutants (96.7% of 30, 100% of 20 in control) passed at the slice; lock,
  design and bench at the bank.
- ``make handoff`` and ``make check-handoff`` in the same clone after the
  run, from 08:22 to 08:38: the views of both levels were written; every
  hand-off SDC file read in plain OpenSTA without an error; the bank's
  views against the flat bank at the top differ by at most +41.2 ps in
  ``func_aged`` at SS (``u_bank1/inject_bits[7]``, one of 859 pins over
  the 40 ps limit), +31.8 ps in ``func_fresh`` at SS and +25.4 ps at FF.
  ``make`` stopped at that failure, so the checks after it were not run.
- CI (``.ci/run`` with an empty ``HOME``) on a second clean clone of
  046442f, from 04:18, beside the run: 7 passed, 0 failed, 15 min 35 s.
- Probes: ``report_checks`` in OpenROAD at one thread on run 29's
  ``3_repair.odb`` (placement parasitics, ideal clocks), ``4_cts.odb``
  (placement parasitics, propagated clocks) and ``5_grt.odb`` (parasitics
  from the global routes), SS views, paths to register inputs. They are not
  part of the flow.

Run 29
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage or check
     - Figure (run 28, then run 25, in brackets)
   * - Bank, ``signoff``
     - SIGNOFF PASS, 27 passed, the same figures as runs 25 and 28 (setup
       +10.5 ps, hold +12.6 ps, 25.3 mW)
   * - Top, synthesis and ``signoff`` function checks
     - bench 16 of 16, coverage lines 100% and branches 99.75%, mutants
       96.7% of 30 and 100% of 20 in control, gate-level bench 24 of 24,
       equivalence 6 of 6
   * - Top, placed
     - -289.7 ps before repair (-246.1; -246.1), -38.1 ps after (TNS
       -5,402 ps; -8.2 ps with TNS -345), hold -5.1 ps (-4.8)
   * - Top, tree
     - bank pins tapped from level 1 at 107.4 to 108.2 ps (target
       127.1 ps); -132.5 ps (-102.5; -101.3), hold -58.2 ps; after the
       tree's repairs -103.6 ps (-85.3; -68.0), TNS -73,726 ps, hold
       +2.5 ps, 4,511 hold buffers (3,943; 4,125); 209 ``core_clk`` balance
       delay buffers (229; 270), none for ``fabric_clk``; 108 clock gates
       with 578 copies (603)
   * - Top, global routes
     - 320 overflows (462; 666); -373.1 ps (-258.5; -207.3), hold -55.6 ps
       before the repair round. Slew repair: 1,253 pins over, 2,114 buffers
       on 1,252 nets, 266 cells resized; then 43 buffers on 36 nets;
       largest legalisation move 4.2 um. After the incremental route:
       -386.0 ps (-283.8), TNS -194,959 ps, hold -11.0 ps
   * - Top, detailed routing
     - 24,693 markers after iteration 0 (27,595; 25,865), 4,866 after
       iteration 1, 93 after iteration 11 (236; 90): 91 of them at the west
       corners of the box cluster's crossing, 72 at ``u_box2``'s south-east
       corner near (183.5, 134) um and 19 at ``u_box0``'s north-east corner
       near (183.5, 110) um, and 2 near (180, 80) um; 56 shorts, 18
       end-of-line keep-outs, 8 metal spacing, 6 cut spacing, 4 end-of-line
       spacing and 1 cut short, on M2 to M4 for 81 of them
   * - Top, final report
     - setup -375.3 ps (-303.1; -239.7), TNS -169,020 ps, hold -17.5 ps
       (-6.8), 407 pins in the slew list at SS, worst 468 ps at
       ``place25524/A``; design area 54,507 um\ :sup:`2` (54,720; 54,480),
       59% utilisation
   * - Top, ``signoff``
     - SIGNOFF OPEN, 23 passed (``signoff run -j 14 --record``, from about
       06:30 to 08:05); open, each on the pending list: routing (93
       markers), drc (6 markers: M4.S.2 four times, V4 and V6 spacing, at
       ``u_box2``'s south-east corner), lvs (13 shorts; no untapped
       n-well), slack (setup -375.3 ps at SS aged over 1,630 endpoints,
       -300.4 ps fresh over 1,200, -20.4 ps at TT aged over 18; hold
       -7.3 ps at FF aged over 50 endpoints, ``scan_in[22]`` to
       ``u_fill_buffer``'s ``beat_data[231]`` SI, -2.7 ps at TT over 2 at
       ``req_data[38]``, -0.7 ps at FF fresh over 1), clocks (60.6 ps at TT
       at ``u_miss_queue/g_entry[9].entry_id[4]``, 3 of 8,840 clock pins)
       and electrical (395, 159 and 142 data pins over at SS, TT and FF,
       worst 468 ps at ``place25524/A``). IR passes (VDD 1.22%, VSS 1.60%
       at ``u_bank3``), power 155.0 mW; bench 16 of 16, gate-level bench,
       coverage, mutants, equivalence, crossings, placement, grid, power,
       parasitics, corners, sdc, constrained, exceptions, macros, levels
       and goals passed
   * - Own checks
     - ``make own-checks`` fails on the clock-layer report (bank 6 faults,
       top 215) and on flat timing (setup -375.3 ps at SS aged over 1,603
       endpoints, hold -6.3 ps at FF aged over 34, 395 slew pins at SS);
       ``core_clk`` skew 95.7 ps flat at SS aged (93.4 ps fresh), within
       100 ps, insertion 421.7 ps, ``fabric_clk`` skew 15.9 ps; scan shift
       (4 and 28 chains), reset X and the Vt mix (top SLVT 12.9% of 57,489
       cells) pass
   * - Picture
     - runs/top_29_routed.png, the routed GDS of run 29, drawn by
       ``scripts/layout_picture.py``

Where the worst paths are
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Stage
     - Worst path to a register
     - Slack (ps)
   * - ``3_repair``, ideal clocks
     - ``u_miss_queue/g_entry[4].entry_victim_own`` through the victim-line
       compare of the line check, the router's issue decision and the
       allocation into ``u_miss_queue/state[10]``
     - -38.1
   * - ``4_cts``, propagated
     - ``u_response/lookup_entry[0]`` through ``u_miss_queue``'s lookup,
       ``u_response``'s decode and ``u_scheduler`` into
       ``u_victim_buffer/slot_sector``, the path class of runs 25 to 28; the
       launch register is clocked through a gate copy
       (``u_response/u_result_gate/u_icg_copy4``) at 354.9 ps, the capture
       register at 272.1 ps
     - -103.6
   * - ``5_grt``, global routes after the slew repair
     - ``u_router/port_data[45]`` (the request tag in the port register,
       along the south edge) through the line check's tag compare in
       ``u_miss_queue``, the router's issue decision and the port register's
       load enable into ``u_router/port_data[36]``; 1,298 ps from the
       launch register's clock pin to D, of which about 300 ps are wire
       repeaters between the south edge and the miss queue
     - -385.9

The paths read at the three stages pass through the line check's tag or
victim-tag compare and the lookup of the result's entry; the terms that
046442f adds to the set hold (an entry's kind and its UPDATE state) and to
the retirement (the draining entries' pick) come from registers, and none
of them is named on those paths. That does not clear them: synthesised
with ideal wires, 046442f's netlist is 81 ps slower than 6464a56's into
``u_miss_queue/state`` and its port loop 44 ps slower, because the two
changes together are mapped into a deeper line check (the synthesis
comparison in :doc:`top_30`). Run 28's worst path class (``lookup_entry`` to
the scheduler and the crossbars) is the worst after the tree here as well.

The bank-view miss
------------------

Probe 29c, on 24 December after the run, read the one failing bank pin
with ``report_checks`` in plain ``sta``, in copies of the comparison's flat
and view sessions (``func_aged``, SS) on run 29's hand-off, and ran ``make
check-bank-abstract-alone`` in the same build (all four cases pass, widest
+29.8 ps at ``op_valid``). Excerpt, ``u_router/inject_bits[7]`` to
``u_bank1``:

.. code-block:: text

   flat:   u_router/_1779_/Y (INVx4)   slew 83.4  fanout 4
           u_bank1/inject_bits[7]      slew 84.4        507.3
           u_bank1/hold5833/Y (BUFx2)  delay 49.4
           u_bank1/inject_pattern[7]/D                  676.0
           u_bank1/inject_pattern[7]/CLK               1294.4
           library setup time          -23.2            slack 584.3
   views:  u_bank1/inject_bits[7]                       507.2
           u_bank1/core_clk                            1154.4
           library setup time          -10.7            slack 625.5
   alone:  inject_bits[7] (in)         slew 12.6
           u_bank0/hold5833/Y (BUFx2)  delay 28.8 (fresh)

The view's setup arc is one scalar value, taken at the 12.6 ps slew of the
bank's own constraints; at the top the router's inverter drives the pin in
all four banks and its edge arrives at 84.4 ps. That, and the on-chip
variation and aging that the view does not split, make the +41.2 ps
(doc/integration.rst). Nothing was changed for it.

What the run leaves
-------------------

- The layout of the set-hold change is routed and signed off as far as
  the rows above say; the bank, whose RTL and flow did not change, passes.
- Setup is worse than run 28's at every stage from placement on (-38.1
  against -8.2 ps placed, -103.6 against -85.3 ps after the tree, -375.3
  against -303.1 ps routed), with a changed netlist and another thread
  count; the same structural cause stands: logic that fits on the
  placement's estimate loses 250 to 300 ps on routes round and through the
  box cluster and between the south edge's port registers and the miss
  queue. The next steps named in :doc:`top_28` still apply.
- Routing is better than run 28's: 320 overflows and 93 markers (run 25:
  666 and 90), all but two at the crossing's west corners.
- No ECO and no metal change was made on this layout; the ECO stage is off
  at the top, as in run 28.
