Bank run 2: outline sized from synthesis
========================================

The core was cut to 107.784 x 84.24 um, so that the 1,868 um\ :sup:`2` of
standard cells after the scan swap fill 54% of the core less the macros
(doc/floorplan.rst). The compare regions were first 14.04 um wide, then
12.96 um to give the interface strip 15 um.

Global placement reached the target::

    utilisation 54.2% of the core less macros, 82.5% with macros

but legalisation after the electrical repair failed both times::

    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [INFO DPL-0035]  r_syndrome\[3\]\[5\]$_DFFE_PP_
    [ERROR DPL-0036] Detailed placement failed.

and, once the displacement limit was raised, on the endcaps::

    [WARNING DPL-0004] Placed in rows check failed (1248).

Diagnosis: the floorplan put a half-density placement blockage on a 3 um
strip in front of each SRAM pin edge, to keep room for hold buffers. The
detailed placer treats every blockage as hard, partial or not: it counted the
endcaps under those strips as outside the rows (1,248 of them, the ends of
the compare-region rows) and could not legalise the cells that global
placement had left there. Creating the blockages after ``tapcell`` did not
change that. Fix: the pin-edge blockages are gone, and room for hold buffers
is left to the clock-tree stage.

With the blockages gone the run passed repair, and the floorplan check
passed on the placed design::

    utilisation 56.2% of the core less macros, 83.3% with macros
    check_floorplan: tag_bank passes

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - core (um)
     - 133.056 x 84.24
     - 107.784 x 84.24
   * - utilisation at placement
     - 35%
     - 56.2%
   * - WNS / TNS at placement (ps)
     - -232 / -249
     - -136 / -645
   * - WNS / TNS after repair (ps)
     - -190 / -190
     - -182 / -182
   * - hold at FF, ideal clocks (ps)
     - -7
     - -9

After repair the only failing endpoint is still ``op_ready``, reached from the
``core_reset`` input, which needs an RTL change. Not checked: hold with a
clock tree, routing, and the share of SLVT cells after repair.
