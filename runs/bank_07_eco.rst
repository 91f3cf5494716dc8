Bank run 7: rebuilt from the clock tree, and a slew ECO that failed
===================================================================

The scripts of run 6 were edited while it ran (the repair switches of the
clock-tree and global-route stages), so the bank was rebuilt from the clock
tree with the committed scripts (commit e22305d and later, RTL unchanged).
The routed layout came out as run 6's second route: no overflow, detailed
routing clean after its iterations, and the same seven pins over the data
slew limit::

    detailed route: 0 violations
    worst slack max 14.76
    worst slack min 9.67
    _20558_/A2                            100.00  106.86   -6.86 (VIOLATED)

ECO on the routed layout
------------------------

A new stage between detailed routing and finish (``flow/scripts/eco.tcl``)
extracts the routed layout, reads the extraction back as SPEF, and repairs
slew on it, so that the long nets carry their real wire load. On the bank it
found four slew violations and inserted three buffers on four nets::

    [INFO RSZ-0034] Found 4 slew violations.
    eco: 3 new or resized cells
    eco: 3 nets rerouted

Only the new cells are legalised, the nets of the changed cells lose their
wires, and the layout is routed again. In the first trial the router began
from scratch (363,205 violations at 60% of its first iteration), and in the
run in the flow it stopped on a net it found broken and then crashed::

    Error: checkConnectivity break, net op_way[0]
    make[1]: *** [/opt/orfs/flow/Makefile:839: run] Error 139

The repair itself works, but the reroute of a routed database needs the
recipe of an incremental route (the changed nets only, the others held), and
that is not written yet. ``ECO_REPAIR`` is off for the bank, the stage passes
the routed database on unchanged, and the seven slew misses stay open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6, second route
     - Run 7
   * - setup WNS at SS (finish report, ps)
     - +14.8
     - +14.8
   * - hold at FF (finish report, ps)
     - +9.7
     - +9.7
   * - slew over 100 ps at SS (pins)
     - 7, up to 106.9 ps
     - 7, up to 106.9 ps
   * - router violations
     - 0
     - 0
