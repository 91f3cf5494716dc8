Top runs 10 and 11: the middle mesh group kept to its channel
=============================================================

In run 9, 263 cells of the middle mesh group (``u_mesh1``) lay outside the
channel between the bank rows, beside the box cluster, and their nets
crossed the boxes (:doc:`top_09_widened`). Global placement now keeps the
group's cells inside that channel, which runs between the rows of boxes,
and spreads them across a band of ``MESH_MIDDLE_BAND_WIDTH``. Everything
else is as in run 9.

Runs 10 and 11 were judged on their placed databases (``3_place.odb``),
routed globally with three congestion iterations and the overflow allowed,
at the flow's adjustment of 0.25. Before the tree and hold repair the
router has about 8,700 fewer cells to reach than in run 9's figure, which
came from the clock-tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (tree)
     - Run 10 (placed)
     - Run 11 (placed)
   * - ``u_mesh1`` band
     - 40 um, not kept to the channel
     - 150 um, in the channel
     - 300 um, in the channel
   * - ``u_mesh1`` cells outside the channel
     - 263 of 2,635
     - 0 of 2,379
     - 0 of 2,000
   * - setup WNS / TNS after repair (ps)
     - -43.1 / -4,984
     - -43.1 / -4,469
     - -43.1 / -4,441
   * - global-route overflow
     - 85,037
     - 23,167
     - 23,488

In run 10 the overflow moved off the boxes and onto the channel between
the box rows, where half of the group's 2,379 cells now stood, and onto the
gap between the south boxes (``top_10_congestion.png``). Every wire of the
group crosses the cluster in that 12 um channel anyway, so its cells are
spread over most of the die's width in run 11, which leaves about a quarter
of them in the gap.

Run 11 changed nothing (23,488, ``top_11_congestion.png``), so the group's
cells were not the cause. The overflow stays in two places, and the nets
listed there show why:

- In the 12 um channel between the box rows, the middle group's wires
  (about 13,000 entries of the report) share the channel with the read
  crossbar, the response unit, ``pair_data``, the victim buffer and the
  bond channels, all crossing between the west and east halves of the
  column. The group alone needs 384 horizontal tracks there (192 bits in
  and 192 out), about half of what M2, M4 and M6 offer in 12 um.
- Below the gap between the south boxes, the scheduler's and ``u_chan1``'s
  nets, with the boxes' output data.

The placement does not send that east-west traffic around the cluster, and
the box rows stand 12 um apart as the plan sets them. The next step is to
keep the channel for the mesh: move the read crossbar, the response unit
and the bond channels so that their traffic goes round the cluster
(fences north and south of it), or give the box rows more room, which
changes the plan's 12 um spacing and needs its review.

Not run: the clock tree, detailed routing, finish and sign-off of these
runs.
