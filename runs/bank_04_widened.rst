Bank run 4: outline widened for the repaired cell area
======================================================

A new synthesis of the bank (1,313 flops) placed at the old core width of
107.784 um failed the floorplan check::

    utilisation 58.1% of the core less macros, 84.0% with macros
    FAIL utilisation 58.1% is off the 54% target by more than 3 points

The port buffers and the ``scan_en`` tree of run 3 add about 190 um\ :sup:`2`,
and the check reads the database after electrical repair, not the scan-swapped
netlist that the outline was first sized from. The core was widened by 43
sites to 110.106 um, so that the standard cells after repair fill 54% of the
core less the macros. The two compare regions keep 12.96 um, and the interface
strip grows from 15.0 to 17.3 um. The die is now 112.266 x 86.4 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - core (um)
     - 107.784 x 84.24
     - 110.106 x 84.24
   * - utilisation at placement
     - 58.1%
     - 54.3%
   * - WNS / TNS at placement (ps)
     - -149 / -613
     - -167 / -891
   * - WNS / TNS after repair (ps)
     - -44 / -44
     - -90 / -90
   * - hold at FF, ideal clocks (ps)
     - +2
     - +3
   * - standard-cell area (um\ :sup:`2`)
     - 1,955
     - 1,990

The floorplan check passes, and fails as it should on the damaged copy::

    check_floorplan: tag_bank passes

The only failing endpoint is again ``op_ready`` (-90 ps), reached from
``replay_valid[0]`` through twelve levels of logic in the new RTL. The worst
register paths meet timing: ``res_kind[0]`` to ``s1_fallback[6]`` at +21 ps and
``u_sram3`` to ``res_replay`` at +27 ps. The compare paths from the SRAMs use
the 254 ps clock-to-output of the typical-only view with the aged 1.166
derate, so their slack is an estimate.

The timing views and the abstract were written from this run, one corner a
session (``tag_bank_slow.lib``, ``tag_bank_typical.lib``, ``tag_bank_fast.lib``
and ``tag_bank.lef``). The slow view gives 197 ps from the clock to
``res_valid`` and the fast view 101 ps, both with ideal clocks. These views
rest on placement parasitics and no clock tree, so the top's figures that use
them are estimates. The first attempt stopped in the SDC, whose switch for timing
views called ``remove_from_collection``, which OpenSTA does not have::

    Error: func_aged.sdc, 11 invalid command name "remove_from_collection"

The SDC now takes ``all_inputs -no_clocks`` there, and the views were written
with that change.
