Bank run 16: clock nets off the trunk layers
============================================

The clock-layer report (``scripts/clock_layer_report.tcl``) fails on bank
run 15's final database. It finds 8 faults on 4 of the 15 nets above the
leaf level. We read run 15's databases to find the cause of each fault,
changed the flow scripts, and built the bank again from its global route.
The build used copies of run 15's databases in a folder of its own, at
three threads. The detailed route of run 16 was stopped, so the report has
not been run on a new final database.

Where the faults come from
--------------------------

The report gives the same 8 faults on run 15's ``5_route.odb``,
``5_eco.odb`` and ``final.odb``::

    FAIL net clknet_0_core_clk has 0.10 um on M3 away from its pins
    FAIL net clknet_0_core_clk has 0.11 um on M4 away from its pins
    FAIL net clknet_3_7__leaf_core_clk has 2.91 um on M4 away from its pins
    FAIL net clknet_3_6__leaf_core_clk has 11.30 um on M4 away from its pins
    FAIL net clknet_3_3__leaf_core_clk has no wire on M5 or M6
    FAIL net clknet_3_3__leaf_core_clk has 6.12 um on M2 away from its pins
    FAIL net clknet_3_3__leaf_core_clk has 36.58 um on M3 away from its pins
    FAIL net clknet_3_3__leaf_core_clk has 6.19 um on M4 away from its pins

The ECO stage of run 15 rerouted no clock net (``eco: 9 nets with changed
pins``, none of them on the clock), so every fault was made by the global
or the detailed router.

* ``clknet_3_3__leaf_core_clk`` drives five leaf buffers and, directly, one
  register (``r_word[2][45]``). The flow's list of trunk nets
  (``clock_trunk_nets.tcl``) counted a net as a leaf net as soon as it
  reached a register, so the trunk-only global route skipped it and its
  guides were on M2 to M4. The report counts it above the leaf level
  because its buffers pass the clock on. The flow found 14 trunk nets, the
  report 15.
* ``clknet_3_6__leaf_core_clk`` and ``clknet_3_7__leaf_core_clk`` had
  guides on M5 and M6 only, apart from their pin gcells. The detailed
  router left them for M4. The 9.3 um piece of ``clknet_3_6`` runs under
  its M6 guide at y = 72.0 um, a gcell row that the M6 power stripes cover
  (71.79 to 72.47 um). The 2.9 um piece of ``clknet_3_7`` cuts across
  between two M5 guides instead of going up to its M6 guide 3 um away.
* ``clknet_0_core_clk`` jogs 0.1 um on M3 and M4 at y = 30.9 um. The tree's
  buffers stand in one column at x = 65.34 um, beside ``u_sram2``, and the
  root net's M5 wire runs along that column. The jog steps around the pin
  of ``clkbuf_3_0__f_core_clk/A``, which belongs to another trunk net.

The detailed router has no layer range for a single net. We routed the
trunk nets of run 15's global route alone, with the guides of every other
net set aside, and the router made the same 11.3 and 2.9 um of M4 and the
same jog. Congestion is therefore not the cause.

Changes
-------

* ``clock_trunk_nets.tcl``: a net is above the leaf level when one of its
  loads passes the clock on. A load passes it on when it is neither a
  register nor a macro and its output net has loads. The rule is now the
  report's. Run 16's global route finds 15 trunk nets, and
  ``clknet_3_3`` gets its guides on M5 and M6. Its repair figures are the
  same as run 15's (setup +19.4 ps, hold +15.1 ps on the global routes,
  standard-cell area 2,132 um\ :sup:`2`, no overflow).
* ``eco.tcl``: a trunk net whose pins change is routed again by the global
  router on the trunk layers only, as in the global route stage. The
  incremental route would otherwise follow the router's own rule, which
  puts a net that reaches a register on the signal layers. Run 15's ECO
  changed no clock net, so this step has not run yet.

Trunk-first detailed route
--------------------------

We tried routing the trunk nets first and alone in ``detail_route.tcl``
(commit 494b487), then every other net around them. The guides of the other
nets are written to a file and cleared for the first pass, then read back.
Holding those nets as special instead stopped the router on their guides
(DRT-0218), and with their guides cleared as well it crashed with signal 11
in ``updateDbAccessPoints``. The layers below the trunk layers are blocked
for the first pass, except for windows around the trunk nets' pins. The
windows are shared by all trunk nets, while the report accepts wire below
the trunk layers only within 1 um of a net's own pins.

The report on the database after the first pass, before the main route:

.. list-table::
   :header-rows: 1

   * - Net
     - Run 15, final
     - Alone, no blockage (run 15 guides)
     - 0.8 um windows, M3 and M4 blocked
     - 0.5 um windows, M2 to M4 blocked
   * - ``clknet_0_core_clk``
     - 0.10 um M3, 0.11 um M4
     - 0.10 um M3, 0.11 um M4
     - 0.10 um M3, 0.05 um M4
     - 0.10 um M3, 0.11 um M4
   * - ``clknet_3_7__leaf_core_clk``
     - 2.91 um M4
     - 2.91 um M4
     - none
     - none
   * - ``clknet_3_6__leaf_core_clk``
     - 11.30 um M4
     - 11.30 um M4
     - none
     - none
   * - ``clknet_3_3__leaf_core_clk``
     - no M5 or M6, 6.12 um M2, 36.58 um M3, 6.19 um M4
     - no M5 or M6, 6.12 um M2, 37.17 um M3, 6.19 um M4
     - 4.46 um M2, 0.06 um M3, 0.27 um M4
     - 0.19 um M4
   * - Faults
     - 8
     - 8
     - 5
     - 3

With M2 open, ``clknet_3_3`` came down in the window of
``clkbuf_0_core_clk/Y`` and ran 4.5 um of M2 to a leaf buffer. The three
faults left at 0.5 um all lie in windows of other trunk nets in the buffer
column: the root net's jog beside ``clkbuf_3_0__f_core_clk/A``, and
``clknet_3_3``'s M4 pieces beside ``clkbuf_0_core_clk/Y`` and
``clkbuf_3_1__f_core_clk/Y``.

The stage then ran with that pass. The pass took about 20 minutes, and the
main route after it had reached 10% of its first iteration after
15 minutes (40 s in run 15)::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:15:19, memory = 4045.37 (MB).

Nothing more came in the next 11 minutes, and we stopped it. The router
read back about as many guides as in run 15 (158,193 against 158,176, and
2,949 against 2,940 guide regions on M5), so the guides do not explain the
slowdown, and its cause is not known. The trunk-first pass was taken
out again (commit f7cb1cc). An earlier start of the stage stopped at
``read_guides`` with ``invalid command name "readLED"``, because the
script was edited while it ran. OpenROAD reads its script in 4 KB blocks,
so a script must never be changed under a running stage.

What was run
------------

* The report on run 15's ``5_route.odb``, ``5_eco.odb`` and ``final.odb``.
* The global route stage of run 16, with the new ``clock_trunk_nets.tcl``.
* The trunk pass alone, three times, in a scratch folder.
* The detailed route stage with the trunk pass, stopped in its main route.

Not run: the detailed route, ECO and finish stages with the kept changes,
the report on a new final database, and ``signoff``. The top has not been
built with the new trunk-net rule. Its trunk-only global route will now
take every net that reaches both registers and buffers, which may add to
the overflow that stopped its run 15 in that pass.

Open
----

* ``clknet_3_6`` and ``clknet_3_7`` keep their M4 runs until the detailed
  router is held to the trunk layers at an affordable run time.
* The root net and ``clknet_3_3`` run over the pins of other clock buffers
  in the column at x = 65.34 um. A tree with its buffers spread apart would
  remove those jogs.
* At the top, a net that feeds a bank's clock pin is still a leaf net for
  the flow and a trunk net for the report, since the flow treats every
  macro as a clock sink.
