Bank run 1: first floorplan at the plan's size
==============================================

The first bank run used the plan's outline of about 135 x 86 um (core 133.056
x 84.24 um), sized for the estimate of 22,000 cells, and went through global
placement and repair at 1.0 ns in ``func_aged`` at SS with ideal clocks.

Synthesis gave 12,725 cells, so the outline was far too large::

    [INFO GPL-0018] Movable instances area:       1867.636 um^2
    [INFO GPL-0019] Utilization:                    36.756 %

After repair one endpoint still failed::

    worst slack max -190.06
    tns max -190.06

The failing path runs from the ``core_reset`` input (400 ps input delay)
through three gates to the ``op_ready`` output (650 ps output delay). The
interface calls ``op_ready`` a function of registers only, so this is an RTL
fault, not a placement one: no layout can fit 1,050 ps of port budgets into
one cycle. Every register-to-register path met timing. The worst path out of
the SRAMs ends on the correctable-error flag (clock to output 254 ps with the
typical-view derate, slack +54 ps); the compare and hit path is better.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
   * - core (um)
     - 133.056 x 84.24
   * - utilisation, standard cells over core less macros
     - 33%
   * - WNS / TNS after repair (ps)
     - -190 / -190 (``core_reset`` to ``op_ready`` only)
   * - worst path from an SRAM (ps)
     - +54

Decided: the outline is sized from measured area (run 2), and the
``core_reset`` to ``op_ready`` path goes back to the bank RTL. Not checked:
hold (clocks are ideal before the tree) and routing.
