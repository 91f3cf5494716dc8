Synthesis run 2: register arrays and the rtl check
===================================================

The bank's full sign-off run failed ``rtl`` while ``equiv`` passed, so the
difference lay between the RTL and the synthesised netlist. We ran the check
on the bank's synthesised netlist alone (linked into a database and given as
the final one) and got the same figures:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 60 s
           fail registers: 51 of 1375 registers' next states differ from the RTL: r_syndrome[1][0], ...
           fail macros: 130 of 556 macro inputs differ from the RTL: u_sram0.u_macro/ce_in, ...
           note: 26 registers of the final netlist have no partner: r_syndrome[0][10], ...

Its ``points.txt`` lists ``r_syndrome[1][0]`` to ``r_syndrome[2][6]`` and
``u_reservation.row_set[1][*]`` and ``row_way[1][*]`` as differing, names up to
``r_syndrome[0][20]``, ``row_set[0][15]`` and ``row_way[0][7]`` as only in the
netlist, and the registers that read them (``inject_armed``, ``s1_available``,
``s1_fallback``, ``r_uncorrectable``) as unmatched or undecided.

Cause
-----

slang reads the unpacked arrays ``r_syndrome`` (12 x 7), ``row_set`` (16 x 8)
and ``row_way`` (16 x 4) as memories. The ``memory`` pass inside ORFS's
``synth`` merged their constant-address write ports and widened them to 3 x 28,
2 x 64 and 2 x 32 before mapping them to flops, so a flop's index is the wide
word's. Tracing the SRAM read bits in each flop's input cone shows that the
netlist's ``r_syndrome[G][7*L+B]`` holds the RTL's ``r_syndrome[4*G+L][B]``.
Fourteen netlist flops thus carry the name of a different RTL register
(``r_syndrome[1][0]`` holds way 4), and the check pairs registers by name.
signoff maps the same arrays without widening, so its names are the RTL's.
Nothing is functionally wrong, and the netlist and the RTL compute the same.

Fix
---

``flow/scripts/register_arrays.tcl`` runs ``memory_collect`` and
``memory_map`` in ORFS's canonicalize step (``SYNTH_CANONICALIZE_TCL``), before
``synth`` can widen the arrays. Every flop then keeps its RTL index.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``rtl`` registers not proved
     - 51 of 1,375
     - 0
   * - ``rtl`` SRAM inputs not proved
     - 130 of 556
     - 0
   * - Compare points on random cycles
     - not reached
     - 9 of 4,792
   * - ``synth_cells``
     - 13,363
     - 13,259
   * - Flops in the netlist
     - 1,374
     - 1,374

After the fix the check passes on the synthesised netlist:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 51 s
           note: not a full proof: 9 of 4792 compare points rest on 20000 random cycles (r_any_error, r_correctable, r_uncorrectable[0] and 6 more)

The nine points that rest on random cycles are the ECC flags and the result
bits that they gate, whose weight logic synthesis restructures.

``gatesim`` also passes on the new netlist (22 of 22 items). The later
stages were not run on it, so the bank's final layout still predates the fix
and its own ``rtl`` check stands until the bank is rebuilt. The top level has
register arrays of its own (the miss queue's) but no final netlist yet, and
its synthesis was not changed.
