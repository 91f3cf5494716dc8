Bank run 8: register arrays named as in the RTL, slew closed on the global routes
================================================================================

The bank was rebuilt from synthesis at commit e87de0b (RTL of the freeze)
with two changes, and went through a whole ``signoff`` run with the bench of commit 7ae1cbd.

- Synthesis maps unpacked register arrays to flip-flops before Yosys's
  memory pass (``flow/scripts/register_arrays.tcl``, see
  :doc:`synth_02_register_arrays`). The pass had merged ``r_syndrome``,
  ``row_set`` and ``row_way`` into wider words, so 51 registers and the 130
  SRAM inputs that they feed carried the names of other RTL registers, and
  ``rtl`` could not pair them.
- Slew is repaired on the global routes with a 40% margin (60 ps) instead of
  25%. At 25%, seven long nets came out of extraction at up to 106.9 ps
  against the 100 ps limit (:doc:`bank_07_eco`). The ECO stage stays off.

The run::

    detailed route: 0 violations
    worst slack max 6.00
    worst slack min 11.85
    PASS  rtl          7 of 8 items passed
    PASS  electrical   25 of 26 items passed
    SIGNOFF FAIL tag_bank (not signed off): 25 passed; failed: rtl, electrical, record

``rtl`` and ``electrical`` failed only on their pending rows, which had
nothing left to list, and ``record`` on the cell area against the figure of
run 7. The rows are gone and the record is renewed, so the bank has no open
item. Every other check passed: ``mutants`` at 90% and 75%, ``gatesim``,
``equiv``, ``drc``, ``lvs`` and ``ir``.

.. list-table::
   :header-rows: 1

   * - Figure (``signoff``)
     - Run 7
     - Run 8
   * - setup WNS at SS, ``func_aged`` (ps)
     - +14.8
     - +6.0
   * - hold at FF (ps)
     - +9.7
     - +11.9
   * - slew over 100 ps (pins)
     - 7, up to 106.9 ps
     - 0
   * - registers not proved equal to the RTL
     - 51
     - 0
   * - clock latency / skew at SS (ps)
     - 172 / 27.7
     - 166 / 43.1
   * - synthesised cells
     - 13,363
     - 13,259
   * - placed cells / standard-cell area (um\ :sup:`2`)
     - 16,086 / 2,041
     - 17,279 / 2,165
   * - IR drop
     - 0.70%
     - 0.73%
   * - power (mW, with the four SRAMs)
     - 25.3
     - 25.4

The wider slew margin costs about 1,200 cells (6% of the cell area) and
8.8 ps of setup slack. The SRAM paths rest on the typical-only SRAM view
with a 10% derate, so the setup figure is an estimate.

Not run on this database: the own checks (scan shift, Vt mix, clock-layer
report). The cts.tcl edit that followed this run for the top
(``CLOCK_BALANCE``) leaves the bank's path through the script unchanged, so
the bank's stages from the clock tree on were not rerun for it.
