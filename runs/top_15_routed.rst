Top run 15: 12 miss-queue entries, the designed tree, routed
============================================================

Run 15 is the first top run at ``MISS_ENTRIES`` 12 (doc/plan.rst, Sizing),
with the fixes of the floorplan and clock-tree review (doc/design_review.rst,
CR-1 to CR-7), the 6.4 um M8/M9 mesh and the clock-gate copies. It was built
from an empty build folder in one checkout, which was moved forward commit by
commit as the fixes below landed; each stage ran again where the content of
its inputs changed. The bank is bank run 15 (:doc:`bank_15_eco`, and its
rebuild below).

Synthesis
---------

At 12 entries the top's own logic is 34,750 cells (34,872 before the router's
entry bits were tied off, see below) and a bank 13,059. The measurement at 12
and 16 entries that chose the size is in doc/plan.rst, Sizing.

Placement
---------

The first placement's slew report had one net far above the rest::

    u_router/op[168]$_DFF_P_/D            100.00 1007.33 -907.33 (VIOLATED)
    u_router/_2058_/Y                     100.00  985.39 -885.39 (VIOLATED)

This is ``load_op[48]``, entry bit 4 of the bank operation, which is a
constant with 12 entries. The miss queue ties it low, but in hierarchical
synthesis the constant does not cross into the router, so one AO21x1 there
computed it for the four operation registers at the bank corners.
``repair_design`` skips constant nets: it found 1,320 slew violations and
repaired 1,319 nets. This was also run 13's 924 ps ``load_op`` miss. The
router now ties the entry bits above the queue's size (commit dd2881b), and
each bank's pin gets its own buffer and tie cell.

.. list-table::
   :header-rows: 1

   * - Figure (SS, ``func_aged``, ideal clocks)
     - Run 14 (16 entries)
     - Run 15, first placement
     - Run 15
   * - WNS after global placement (ps)
     - 
     - -217.9
     - -203.3
   * - WNS after repair (ps)
     - -32.2
     - -25.7
     - -11.5
   * - TNS after repair (ps)
     - -7,000
     - -2,138
     - -85
   * - worst data slew after repair (ps)
     - 
     - 1,007 (``load_op[48]``)
     - 118.6
   * - standard-cell area (um\ :sup:`2`)
     - 
     - 53,717
     - 53,911

Placed timing with scan flops, clock gates, OCV, aging and uncertainty in is
within the -50 ps goal before the tree.

The floorplan check passes on the placed database, with the fill SRAM
12.044 um and the victim SRAM 12.020 um from the box cluster, and its
bad-input case fails as it must, on the fill SRAM turned back to R0 among
the others (``make llc_stack_slice-check-floorplan``, ``-faults``).

The clock tree
--------------

Three probes of the tree stage on the placed databases, each in a build
folder of its own, found three faults before the run's own tree:

- The kit's delay cells were freed for the whole stage, so ``repair_design``
  also took them as long-wire buffers. One clock-gate enable net from
  ``victim_ready`` got 20 ``HB1xp67`` in a row and the tree's worst setup
  was -813.8 ps. The cells are now freed around ``repair_timing -hold``
  only (``hold_repair.tcl``), in both the tree and the global-route stage.
  The probe of run 13's global routes, whose slew repair took setup from
  -240 to -352 ps, ran in a stage that also freed them; that database is
  gone, so this cause was not confirmed on it.
- The balance step placed each delay buffer at the mean of its sinks'
  instance origins. For an SRAM that is its lower-left corner, about 80 um
  from the clock pin, and the pins' slew was 256 ps (fill SRAM) and 189 ps
  (victim SRAM). The buffers now go to the mean of the sink pins.
- Balanced to 80 ps behind the latest register, ``fabric_clk``'s mesh
  registers lay 285 to 383 ps, more than the 50 ps from the mean allowed
  for port registers. The balance spread is 60 ps.

With these fixed, the tree of the second placement (a probe without the
repairs after the tree) came to -407 ps over 1,291 endpoints. The worst
were clock-gate enables of the widely spread gates: ``u_router``'s port gate
(-395 ps, eight copies), ``u_victim_buffer``'s skid gate (-375 ps, 18) and
output gate (-247 ps, 60). Each copy stands among its registers, so the
enable net spans the whole group, and ``repair_design`` had laid it out as
chains of up to 20 ``BUFx2`` long-wire buffers. Register paths lost about
100 ps against the ideal clocks.

The setup repair after the tree (``CTS_SETUP_REPAIR``) then ran 58 minutes
at eight threads on 1,483 endpoints from -398 ps without finishing its first
pass, and was stopped. The hold repair after the first tree had shown no
progress line after 35 minutes. Both are off in run 15, which is routed to
measure the tree, the grid and the routing. Its timing stands as a miss.

The tree stage's own check then failed: the tree builder had warned on 455
of the 674 gated nets handed to it to skip (``STA-0361``, net not found),
every one a name with brackets, because the names kept the database's
escapes. It therefore built its own branches behind those gates. The stage
had written its database, and run 15 goes on from it; the names are fixed
in ``clock_gates.tcl`` (commit after ed58304), which has not yet run through
a tree.

Global routing
--------------

The main pass passed 508 overflows on to the detailed router (M7 198, M3
178, M6 78, M2 24, M4 24, M5 6), most of them in the strip between the fill
SRAM's top edge and the south box row and along the south box row, where
the boxes' down data meet the router's and miss queue's nets. The 12 um
SRAM gap did not clear that strip. The trunk-only pass that follows, with
a trunk net for every gate copy and balance buffer (1,637 trunk nets), then
stopped on overflow (``GRT-0116``), so it now passes overflow on where the
level allows it (commit 9fa32fb) and ended with one. On the global routes
setup was -640.2 ps and hold -114.3 ps; no repair runs at this stage at the
top (``GRT_REPAIR_ROUNDS`` 0).

Detailed routing
----------------

Eleven threads, from the global routes above. Iteration 0 took about 35
minutes and ended with 24,215 markers (run 13: 24,375), and iteration 1 was
at 19,127 markers after 40% of its work when the session's time ran out and
the run was stopped. Nothing after detailed routing (ECO pass-through,
finish, GDS, views, ``signoff``, the own checks) ran on run 15's top, so
it has no routed, extracted or sign-off figure.

What run 16 needs
-----------------

- A tree with the gated nets skipped as intended (the name fix), then the
  enable nets of the widely spread gates built as buffer trees, or those
  gates left uncopied, before any judgement of skew and gate timing.
- A setup repair after the tree that ends: bounded by passes or by the
  worst endpoints, with the gate enables fixed first.
- Hold repair on the balanced tree, with its buffer count before and after.
- The strip between the fill SRAM and the south box row: the 508 overflows
  of run 15 say the 12 um gap alone does not clear it.
- One ``make signoff`` from a clean checkout of one commit, started at the
  beginning of a session, bank before top.
