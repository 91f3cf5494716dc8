Bank run 15: ECO stage on the routed database
=============================================

The ECO stage (``flow/scripts/eco.tcl``, ``5_eco.odb``) repairs slew and
capacitance, setup and hold on the extracted parasitics of the routed
layout, legalises only the new and resized cells, and routes the changed
nets again among the wires that are kept. It was rewritten after the crash
of :doc:`bank_07_eco` and run on the routed bank of run 15 (commit ec18b14,
``5_route.odb`` copied to a build folder of its own), at three threads.

Cause of the crash
------------------

We ran the old stage's steps again on run 15's routed bank, split into two
sessions at the global route. The repair inserted one buffer, on
``hit_states[7]``, and the detailed router then began as if from scratch
and broke nets that the ECO had not touched::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
        Completing 30% with 238328 violations.
        Completing 60% with 379972 violations.
        Completing 100% with 587818 violations.
    Error: _00005_ 2 pin not visited #guides = 7
    Error: checkConnectivity break, net _00005_
    make: *** [/opt/orfs/flow/Makefile:839: run] Error 139

That is run 7's first trial (363,205 violations at 60%) and its second one
(a broken net, then exit 139) in one run. The router named 3,298 nets with
pins not visited and 406 broken nets, none of them touched by the ECO. Run
7's router had named ``op_way[0]`` first, on its own database.

Neither the guides nor the placement were at fault. After the incremental
global route only the two changed nets had new guides (1,606 nets inside
one gcell had theirs listed twice), no unchanged cell had moved, and the
router read as many shapes as in the main route (399,310 on M1 against
399,301).

The cause is the extraction. ``extract_parasitics`` rewrites every wire of
the database into ordered paths, and the old stage extracted and then
routed in the same database. The router reads the rewritten wires back
wrongly. We checked this on the kit's small example block (``gcd``,
routed by the stock flow in a scratch folder), whose routed database routes
again clean:

.. list-table::
   :header-rows: 1

   * - Before ``detailed_route``
     - Violations after iteration 0
     - Result
   * - nothing
     - 4
     - clean after iteration 3
   * - ``extract_parasitics``
     - 5,698
     - DRT-0206, checkConnectivity error
   * - ``extract_parasitics``, then ``destroyParasitics`` on every net
     - 5,698
     - DRT-0206
   * - every wire copied before extraction and put back after it
     - 4
     - clean after iteration 3

The extraction had rewritten the wire of one of those nets (``_018_``) from
34 paths of one shape each into two ordered paths.

Fix
---

- A copy of every signal wire is taken before extraction
  (``odb::dbWire_create`` and ``append``). Once the SPEF is read at both
  corners, each net's parasitics and extracted wire are destroyed and the
  copy is attached in its place. The stage stops if the timing figures
  change when the wires are put back.
- The routed database is written before the second extraction (the one for
  the figures after the ECO), under a name of its own, and takes the name
  ``5_eco.odb`` only once the figures pass.
- The nets to route again are found by comparing every net's pins (cell,
  master, orientation, place, port) before the repair and after
  legalisation. A new buffer, a resized or removed cell, swapped pins and a
  cloned gate are all caught. A port net split by a buffer keeps its name
  on the port's side and counts as changed like any other.
- Every net without wires must have route guides after the incremental
  global route, or the stage stops before detailed routing.
- Setup repair is bounded (``ECO_SETUP_PASSES`` = 4, no last-gasp pass), and
  hold is repaired with ``scan_en`` free, as in the earlier stages.
- The stage fails on a router violation (beyond ``ROUTE_MAX_VIOLATIONS``,
  which is 0 for the bank), on an unrouted net, and on a violation that is
  larger or more numerous than before (setup WNS and TNS at SS, hold WNS at
  FF, slew and capacitance pins).

``make tag_bank-eco-faults`` damages a copy of the routed database (one net
without wires or guides) and must see the stage stop on that net.

Runs
----

Run 15 is the routed bank as the main build made it, with the settings of
``flow/tag_bank/config.mk``. The trial is a copy of it with the drivers of
the 60 longest signal nets changed to RVT of the same size (same footprint,
so every wire stays connected), run with setup and hold margins of 30 and
20 ps so that every repair acts. Figures are the stage's own, on extracted
parasitics, setup in ``func_aged`` at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15, routed
     - Run 15, after the ECO
     - Trial, before
     - Trial, after
   * - setup WNS at SS (ps)
     - +12.7
     - +12.8
     - +1.6
     - +19.0
   * - hold WNS at FF (ps)
     - +12.8
     - +12.8
     - +12.8
     - +19.5
   * - slew over the limit (pins)
     - 1
     - 1
     - 1
     - 1
   * - capacitance over the limit (pins)
     - 0
     - 0
     - 0
     - 0
   * - cells added or resized
     -
     - 1 (one buffer)
     -
     - 639 (575 buffers, 63 resized, 1 clone)
   * - nets rerouted (wires destroyed / pins changed)
     -
     - 1 / 2
     -
     - 709 / 1,285
   * - router violations (iteration 0, end)
     - 0
     - 18, 0
     - 0 (as run 15)
     - 924, 0
   * - time of the stage
     -
     - 34 min (routing 31)
     -
     - 41 min (routing 38)

The finish stage on the ECO's database reports setup 0.02 ps better than
the main build's finish on the routed one (+12.74), and the same hold and
slew::

    worst slack max 12.76
    tns max 0.00
    worst slack min 12.80
    clkbuf_macro_71020/A                  100.00  100.04   -0.04 (VIOLATED)

The stage passes on the bank and leaves nothing worse, so ``ECO_REPAIR`` is
now on in ``flow/tag_bank/config.mk``. It adds about 34 minutes at three
threads to every bank build.

On run 15 the repair found one slew violation within its 10% margin and
no setup or hold path within 10 ps, so the only change is the buffer on
``hit_states[7]``. The slew miss that stays (``clkbuf_macro_71020/A``,
100.04 ps against 100) is on a clock net, which ``repair_design`` leaves to
the clock tree. Pin access takes 7 minutes of every reroute, and the
router's first two iterations each visit the whole bank (11 and 12 minutes),
however small the change.

The top
-------

The stage has not run at the top. Its size (about 90,000 cells, 391 x 245
um against the bank's 112 x 86 um, ten times the area) and run 13's route
(40 minutes at twelve threads, 35.5 GB) put an ECO reroute at about two
hours of routing at three threads, taking the bank's ratio of ECO routing
to a whole route (1.5 against 2.2 hours of processor time). Pin access and
two extractions come on top. It will need:

- ``ECO_REPAIR = 1`` in ``flow/llc_stack_slice/config.mk`` only once its
  routed database is near closure. At run 13's misses (setup -238 ps, 2,076
  slew pins) the repair is no ECO, and ``repair_timing -setup`` did not
  finish one pass in 50 minutes there (:doc:`top_13_routed`);
- memory for a router near 35 GB, so no other large job alongside;
- its markers kept within ``ROUTE_MAX_VIOLATIONS`` (2,000) and its route
  stopped after ``ROUTE_ITERATIONS`` (11), which the stage takes from the
  level's detailed-route settings.

Not checked
-----------

- ``signoff`` was not run on the ECO's database, so the figures above are
  the stage's own.
- Hold is repaired with ``scan_en`` free, but the table gives hold in
  ``func_aged`` only.
- Only the stock router's behaviour with extracted wires was checked, not
  why it reads them wrongly.
- The faults case covers the check for unrouted nets. The count of router
  violations, the guide check and the comparison of figures have not been
  seen to fail on a bad input.
- The ECO's database is 45.4 MB against the routed one's 37.4 MB, with one
  cell more. The cause was not looked for.
