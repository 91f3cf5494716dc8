Top run 6, clock tree and global route: first attempts
======================================================

Run 6 (commit 2c27a14, see :doc:`top_05_fill_hold`) was taken on from its
repaired placement to the clock tree and global routing. Three attempts
stopped, and each changed the flow.

Bank views from an unbuilt clock
--------------------------------

The first tree was built against the bank views of run bank_05, written from
the placed bank with ideal clocks. Their ``core_clk`` pin carried the whole
register load of the bank::

    pin("core_clk") { ... capacitance : 734.9570;

and the tree builder drove four such pins, which took the latency of the
top's registers up to 1,535 ps and the skew to 1,373 ps. The top's tree now
waits for views written from a bank with its own tree (2.4 fF at the pin,
147 to 242 ps of clock tree path inside).

Repair after the tree
---------------------

With those views the tree gave::

    core_clk: latency 214.54 to 546.94 ps, skew 332.40
    hold skew -387.30 (u_bank2/core_clk at 168 ps, top registers to 542 ps)
    [INFO RSZ-0046] Found 8841 endpoints with hold violations.

Setup repair after the tree made no visible progress in ten minutes on the
clock-gate enables (worst ``u_router/u_port_gate/u_icg/ENA`` at -402 ps), and
hold repair did not finish its first pass in twenty. The tree builder clocks
the bank pins and the bond boxes on a macro tree of their own and the gated
groups below their gates, and does not balance the banks' inner 150 to
240 ps against the top's registers. Until that is done by hand, the top
skips repair after the tree and at global route (``CTS_SETUP_REPAIR``,
``CTS_HOLD_REPAIR``, ``GRT_SETUP_REPAIR``, ``GRT_HOLD_REPAIR`` set to 0),
so that it reaches routing and sign-off with these misses on record.

Pin access at the boxes
-----------------------

Global routing then stopped at pin access::

    [ERROR DRT-0073] No access point for u_box0/up_data[0] (bond_box).
    [ERROR DRT-0073] No access point for u_box1/up_data[0] (bond_box).
    [ERROR DRT-0073] No access point for u_box2/up_data[0] (bond_box).
    [ERROR DRT-0073] No access point for u_box3/up_data[0] (bond_box).

Every box pin on M4 sits in a notch of the box's M4 obstruction, between
bars 0.072 um wide, except the first one, which had the 1.9 um corner block
below it. ``scripts/bond_box_views.tcl`` now gives the outermost pins on both
edges a bar and an open slot like the others, and the top's floorplan hash
now includes the views, so the placement was rebuilt as run 7 with the new
abstract (commit 2fb55d3 and later, :doc:`top_07_placed`).

That was not the cause. Run 7 stopped at the same four pins. In tests on
its clock-tree database the error stays with every obstruction of the
bond-box master deleted (M4 only, M5 only, and all layers), and with
``pin_access -min_access_points 1``. With ``up_data[0]`` taken off its net,
the same error moves to ``up_data[1]``, with ``up_data[0]`` to ``[3]`` off
it moves to ``up_data[4]``, and with only ``up_data[1]`` off it stays on
``up_data[0]``: it is always the lowest connected input on the box's west
edge, in every orientation. Lengthening that pin to 0.384 and 0.768 um
changed nothing. Nothing of the top's
grid, rows or tracks lies near those pins (M4 tracks every 48 nm from
12 nm, the pins on them). The cause is not found, so the top is not routed
in this run. The next step is to reproduce it on a small block with one box
and try a different pin pitch or layer for the box inputs.
