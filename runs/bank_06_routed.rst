Bank run 6: clock tree, routing and GDS
=======================================

This run takes the bank of run 5 (RTL and placement unchanged) through the
new clock-tree, global-route, detailed-route and finish stages to
``final.odb`` and ``final.gds``, writes the views for the top from the routed
bank, and runs ``signoff`` on it. Changing how the floorplan hashes its
settings reran floorplan to repair once, and ``3_repair.odb`` came out
byte for byte as before (+23 ps).

Clock tree
----------

The tree has 83 buffers and 6 dummy loads from ``clock_tree_synthesis``
(LVT, BUFx12f root and trunk, BUFx8 leaves, clusters of 20 within 30 um),
with clock wires estimated on M5. Three things were changed from the tree
builder's own result:

- The four SRAM clock pins are taken off the clock before the tree and put
  back after it. Hung straight on a leaf net, each SRAM pin (25 fF) slowed its
  leaf buffer and was clocked 70 ps after the registers::

      90.37         network latency r_tag_check[1]$_DFF_P_/CLK
             228.05 network latency u_sram0/u_macro/clk

  Each SRAM now has a BUFx12f of its own, fed from two levels above the leaf
  of the nearest register. That clocks the SRAMs 10 to 60 ps ahead of the
  registers at SS, which the compare paths use and hold buffers at the SRAM
  inputs pay for. One level above the leaf left the compare paths 25 ps short
  at global route.
- The wire from ``core_clk`` to the root buffer was left unbuffered and had
  61.7 ps of slew at SS against the 60 ps clock limit. A buffer now stands at
  the port. ``repair_clock_nets`` was tried first and rebuffered the whole
  tree (337 ps of insertion, 224 ps of skew), so it is not used.
- The bank has no clock gates, so no gated subtree was built here.

Clock trunk layers
------------------

Global routing with ``set_routing_layers -clock M5-M6`` still put parts of
three trunk nets on M3 and M4, where their branches are short::

    FAIL clock net clknet_3_5__leaf_core_clk off the trunk layers: {M4 8.55 um at 100.32 19.95} ...
    FAIL clock net clknet_3_0__leaf_core_clk off the trunk layers: {M4 5.13 um at 20.52 28.50} ...

A lower layer adjustment (0.10) removed the router's overflow iterations but
not the M4 branches, and an incremental reroute of the trunk nets gave the
same routes. The global-route stage now ends by routing the 15 trunk nets
again on their own, on M5 and M6 only, with every other net held as special
so that its routes stay. After detailed routing the check reads the wires::

    clock trunk layers: 15 trunk nets, 74 leaf nets, trunk layers M5-M6
      M2 1.9 um
      M3 11.2 um
      M4 16.0 um
      M5 527.3 um
      M6 447.5 um

The metal on M2 to M4 is the stubs down to the buffer pins, none longer than
2 um.

Routing
-------

Global routing ends with no overflow on M2 to M6. Repair on the global
routes runs twice, since legalising the first round's hold buffers and
rerouting their nets took setup from +20 to -16 ps. Detailed routing
converged in five iterations (4,339, 505, 293, 1 and 0 violations) and took
about 25 minutes on 8 threads, most of it in the first two iterations.

Sign-off
--------

The first ``signoff`` run on this layout failed ``electrical`` on 14 pins at
SS, up to 123.6 ps against 100 ps::

    fail slew/func_aged/SS: 14 pins over; worst _11358_/A1 0.1236 ns (at most 0.1)

They sit on two long nets that cross the bank from the west SRAMs on BUFx5
repair buffers (25 fF of wire each) and on one BUFx10 net of 44 loads.
Global routing had estimated them under the 90 ps that ``repair_design``
aimed at, and the last timing repair ran after the last slew repair. The
global-route stage now repairs slew with a 25 ps margin and repeats the slew
repair after the timing repairs of each round.

That was not enough. The rerun routed clean again, with the trunk nets on
M5 and M6, but 7 pins at SS are still over the limit, by up to 6.9 ps, on
the same kind of long nets::

    _20558_/A2                            100.00  106.86   -6.86 (VIOLATED)

The extracted wire loads these nets about a third more than the global
routes do, and a margin does not cover that reliably. The next step is a
repair of the routed bank on its extracted parasitics (``repair_design``
after ``read_spef``, then an incremental route), or a wire-length limit on
the long nets at global route. ``signoff`` was not run again on this layout.

The first run's ``signoff`` passed
placement, macros, grid, routing, drc, lvs, slack, clocks, sdc,
constrained, exceptions, corners, parasitics, power and ir. Its figures:
setup +14.7 ps at SS in ``func_aged`` (+70.9 ps in ``func_fresh``), hold
+13.2 ps at FF, clock latency 172 ps and skew 27.7 ps at SS, clock slew
29.4 ps, port skew 14.4 ps, static drop 0.70% (limit 1.0%), 25.3 mW, no
router or DRC marker. Besides ``electrical`` it failed checks outside the
back-end flow: ``design`` (the bench reaches inside the design), ``mutants``
(83.3% of 85%), ``gatesim`` (a bond-box assertion on the synthesised
netlist too), ``rtl`` (51 registers and 130 SRAM inputs of the synthesised
and final netlists differ from the RTL, while ``equiv`` proves the final
netlist equal to the synthesised one) and ``record`` (no row in
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (placement)
     - Run 6, first route
     - Run 6, slew fix
   * - setup WNS / TNS at SS, ``func_aged`` (ps)
     - +23 / 0, ideal clocks
     - +14.7 / 0
     - +14.8 / 0
   * - hold at FF (ps)
     - +0.1, ideal clocks
     - +13.2
     - +9.7
   * - insertion at SS, registers (ps)
     - not built
     - 160 to 188 (207 with the aged derate)
     - not measured
   * - skew at SS, registers (ps)
     - not built
     - 28
     - not measured
   * - global-route overflow
     - not run
     - 0
     - 0
   * - router violations
     - not run
     - 0
     - 0
   * - slew over 100 ps at SS (pins)
     - 4
     - 14
     - 7, up to 106.9 ps
   * - standard-cell area (um\ :sup:`2`)
     - 1,983
     - 2,024
     - 2,042
   * - cells, no fill or taps
     - 14,815
     - 15,914
     - 16,086

Timing is from the finish stage, with parasitics extracted by OpenRCX and
both corners loaded in one session. Insertion and skew are the spread of
the registers' clock arrival with the derates taken off (SRAMs aside),
from the first route. Paths
that touch the SRAMs rest on their typical-only view with its 10% derate,
so their slack is an estimate.

Insertion and skew of the second route were not measured. Its views were
written from its ``final.odb`` with its extracted parasitics.
