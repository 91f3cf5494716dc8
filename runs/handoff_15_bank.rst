Hand-off views of the routed bank, run 15
=========================================

``make tag_bank-handoff`` ran on copies of the bank's final database, SPEF,
netlist and GDS of run 15, then the hand-off checks on the bank alone. The
slice had no final database yet, so its hand-off was not built.

Aged view
---------

The first plan was to write the SS aged view in a session that reads the
``func_aged`` constraints. ``write_timing_model`` takes no derate from the
constraints: on a three-cell test design, a model written after
``set_timing_derate -cell_delay -late 1.2 -early 0.8`` was identical to one
written without it, while ``report_checks`` moved from 95.71 to 114.85 ps.
The aged view is therefore written on copies of the slow Liberty whose
``cell_rise`` and ``cell_fall`` values are times 1.06
(``scripts/aged_liberty.tcl``). Against the fresh view its arcs are about
5.7% longer (``clear_done``: 346.2 against 327.4 ps at the smallest load),
and its clock tree reaches 204 ps against 195 ps.

The SS fresh, TT and FF views and the LEF are the same, line for line past
the library name, as the views that the flow writes for the top
(``build/tag_bank/tag_bank_slow.lib`` and the others).

Parasitics read twice
---------------------

The first comparison of the bank's views with the routed bank put the flat
bank up to 73 ps behind its views on every output. The session had read
the bank's SPEF with ``read_spef -path u_bank0``, then the constraints, then
the SPEF again, with no timing update between the two reads. The second
read added to the first::

    read once                        res_set[1] (output)  470.0  482.3  -12.3
    read twice, no update between    res_set[1] (output)  470.0  574.8 -104.8

The comparison now reads each SPEF once, after the constraints, and so do
the view sessions. ``scripts/flat_timing.tcl`` also reads twice, but its
constraints time the design between the reads (``at_mean_arrival``), and a
read with a timing update between gave 482.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-handoff-sdc`` (four modes, SS and FF)
     - passes, 430 port delays on 215 ports in each file, all against a
       register clock pin
   * - hand-off SDC against the committed constraints, plain ``sta`` on the
       extracted bank at SS
     - ``func_aged``: setup +12.7 ps and hold +38.9 ps with either file;
       ``shift_fresh``: setup 5,534.1 against 5,532.0 ps (the reference
       register is chosen with the parasitics in place)
   * - ``check-bank-abstract-alone``
     - passes at 40 ps: widest +30.0 ps (``op_valid``, ``func_aged`` setup),
       -23.3 ps (``res_victim_tag[15]``, ``func_fresh`` setup), +25.8 ps
       (``op_ready``, hold at FF)
   * - clock-layer report
     - 15 nets above the leaf level, 8 faults on 5 of them (up to 30.76 um
       on M3 on ``clknet_3_3__leaf_core_clk``)
   * - scan chains (placed database)
     - bank 331, 331, 331, 329 flops; slice chains 16 to 24 827, chain 25
       823, chains 26 and 27 289
   * - bad inputs (SDC, GDS, report, bank view)
     - each fails as expected

The flow's own bank views, which the top's stages and sign-off read, are
written in ``func_aged`` but carry no aging for the same reason. Timed on
the SS fresh hand-off view, which equals them in that respect, with the
constraints' 1.113 on its delay arcs, the bank alone was 43.8 ps optimistic
on ``op_valid`` against flat in ``func_aged`` at SS, against 30.0 ps with the
aged view.

GDS of the slice
----------------

The flow streams the slice with the bank's GDS in ``GDS_FILES``, after the
kit's. KLayout adds the shapes of a cell that is read twice, so every kit
cell that both levels use is drawn twice: ``SDFHx1_ASAP7_75t_L`` has 299
shapes from the kit and 598 after the bank's GDS is read over it. A
stand-in streamed the same way held 20,504 repeated shapes in 184 cells,
and the shape-for-shape comparison with the bank would have failed on it.
The hand-off copy erases exact repeats before comparing.

Not run
-------

The slice's hand-off views, its GDS merge, its SDC check and the comparison
of the bank's views inside the slice (``check-bank-abstract``). As a trial,
a ``func_aged`` SDC and an SS aged view were written from the slice's placed
database, the SDC passed the check, and the comparison ran on it with no
clock tree (doc/integration.rst).
