Bank run 5: ``op_ready`` from a register
========================================

The bank RTL now drives ``op_ready`` from a register, and has 1,374 flops.
The run used the flow of runs 3 and 4 unchanged, and every endpoint met
timing after repair::

    worst slack max 22.98
    tns max 0.00
    worst slack min 0.08

The worst paths are the compare paths from the SRAMs to the result register
(``u_sram3`` to ``res_error`` and ``u_sram0`` to ``res_channel[3]``, both
+23 ps). They rest on the typical-only SRAM view with its 10% derate and the
aged factor, so the figure is an estimate. The floorplan check passes::

    utilisation 54.2% of the core less macros, 81.9% with macros
    check_floorplan: tag_bank passes

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - flops
     - 1,313
     - 1,374
   * - WNS / TNS at placement (ps)
     - -167 / -891
     - -32 / -155
   * - WNS / TNS after repair (ps)
     - -90 / -90
     - +23 / 0
   * - hold at FF, ideal clocks (ps)
     - +3
     - +0.1
   * - standard-cell area (um\ :sup:`2`)
     - 1,990
     - 1,983

Four slew violations of up to 130 ps remain after ``repair_timing``, which
runs after the last ``repair_design``. They are left to the clock-tree stage's
repair. The views for the top were written from this run.
