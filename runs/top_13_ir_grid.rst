Top run 13: the M8/M9 mesh at 6.4 um
====================================

Once each bank drew its own run's 25.37 mW, the top's static drop on routed
run 13 failed its 2.0% share on both rails::

    fail drop/VDD: 2.1369 % (at most 2), 15 mV at u_bank0 (58.293, 72.429)
    fail drop/VSS: 2.7163 % (at most 2), 19 mV at u_bank1 (332.991, 72.045)
    note: static, with ideal supplies: VDD at the 530 points of power.sources; VSS at the 486 points of power.sources

Cause
-----

The worst points are the banks. Each bank sits under the M8/M9 mesh as one
36 mA load spread over its 160 M6 to M7 via arrays per net, and the vias
from M9 down to the bank pins add little: the 160 V6 arrays of 28 cuts at
8.2 ohm are about 2 milliohm in parallel, 0.07 mV at 36 mA, and the 40 to 50
V7 and 24 to 30 V8 arrays over a bank are of the same order. The resistance
lies in the mesh. M8 and M9 have 0.401 ohm per square, and with
1.6 um straps on a 20 um pitch each net's mesh had 5.0 ohm per square on
each layer, so the current spread out from each bump through only a few
narrow straps. M7 (0.544 um at most) and M8 and M9 (2 um at most, by the
tech LEF and the DRC deck) can't be made wider.

The bump plan made VSS worse on the east banks. Bumps were centred on every
second M9 strap of their net, starting at the west edge, so VSS had nine
columns ending at x = 347.16 um, and the east banks (x 276.9 to 389.1 um)
had two VSS columns over them against three for the west banks. Each pad
fed one strap only.

Fix
---

- ``flow/scripts/top_pdn.tcl``: M8 and M9 straps stay 1.6 um wide with
  1.6 um spacing, on a 6.4 um pitch (was 20 um). Each net's mesh has 1.6 ohm
  per square on each layer. V7 arrays per net rise from 438 to about 1,350,
  and V8 arrays from about 230 to 2,220.
- ``scripts/bump_sources.tcl``: bump sites lie on a 20 um lattice centred on
  the die, VDD at even and VSS at odd indices in both directions, so each net
  is still on a 40 um grid with VSS offset by half a pitch. A pad feeds every
  strap of its net that lies wholly under it (two or three at this pitch).
  That gives 60 VDD bumps (1,242 points) and 54 VSS bumps (1,080 points).

Nothing changes on M7 or below: M1 to M7 and their vias have the same shapes
as before, and the new V7 arrays sit inside the existing M7 straps. No
placement site or signal track is lost.

Results
-------

The grid was evaluated on a copy of routed run 13's ``final.odb``: its VDD
and VSS wires and pins were removed and the grid commands of the changed
``top_pdn.tcl`` were run on it, which gives the same shape counts per layer
as the changed stage gives from ``2_scan.odb``. ``signoff run
signoff/llc_stack_slice.toml --only ir`` was then run on that copy, with
the regenerated bump file and the bank's own sign-off report. Its
``report.json`` gives both items as passed::

    drop/VDD: 1.2259 % (at most 2), 8.58 mV at u_bank3 (332.991, 170.733)
    drop/VSS: 1.6084 % (at most 2), 11.3 mV at u_bank3 (332.991, 170.349)
    note: static, with ideal supplies: VDD at the 1242 points of power.sources; VSS at the 1080 points of power.sources

The pending row for the top's IR check is removed, since nothing fails under
it on the new grid. Run 13's own database keeps the old mesh, and the new
bump points lie off its straps, so its IR check passes only once the flow
is run again from ``2_scan.odb``.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M8/M9 at 20 um, bumps on every second strap
     - 2.137% (15.0 mV at ``u_bank0``)
     - 2.716% (19.0 mV at ``u_bank1``)
   * - M8/M9 at 6.4 um, lattice bumps
     - 1.226% (8.58 mV at ``u_bank3``)
     - 1.608% (11.3 mV at ``u_bank3``)

The PDN stage was run alone with the changed script on a copy of run 13's
``2_scan.odb`` (ORFS ``run`` target, as ``mk/flow.mk`` calls it). It
finishes in 23 s, and ``flow/scripts/check_supplies.tcl`` passes. pdngen
gives the same three PDN-0195 warnings as before (VSS vias between M2 and
M5 at the fill SRAM's row, y = 77.212 um).

Not checked
-----------

- Placement, routing, DRC and LVS were not run with the new mesh. The top
  routes no signal on M8 or M9, and the straps keep the width and spacing
  that passed DRC on run 13, but the denser V7 and V8 arrays have not been
  through the DRC deck.
- The east banks still drop more than the west banks on both rails (in a
  quick PSM probe on the same grid, about 8.6 against 6.4 mV on VDD and
  11.3 against 6.5 mV on VSS). The bumps over both are alike, and the cause
  was not found.
- The figures rest on the given macro powers and each bank's own run, so
  they are estimates.
