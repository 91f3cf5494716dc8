Top run 9: 30 um margins, a 162.7 um centre column
=================================================

Run 9 is run 8 with the south and north margins widened from 11.9 to
29.952 um (commit fcfc226 and the two before it), so that the die grows at
1.6:1 to 391.3 x 244.6 um and the centre column from 104.7 to 162.4 um
(:doc:`top_08_routed`). RTL, synthesis and the bank views are those of
run 8.

The wider column eased placement as much as routing. The allocation path
that had missed setup by 180 ps since run 5 is now 43 ps short, with the
logic around the router and the miss queue no longer packed between the
box cluster and the banks:

.. list-table::
   :header-rows: 1

   * - Figure (SS, ``func_aged``)
     - Run 8
     - Run 9
   * - setup WNS / TNS after placement and repair, ideal clocks (ps)
     - -179.7 / -135,531
     - -43.1 / -4,984
   * - standard-cell and tap area after repair (um\ :sup:`2`)
     - 8,187
     - 8,605
   * - setup WNS / TNS after the tree and hold repair (ps)
     - -316.0 / -297,907
     - -171.0 / -67,821
   * - hold after the tree and hold repair (ps)
     - -6.1
     - -3.4
   * - hold buffers
     - 7,743
     - 6,591
   * - cells and area after the tree, no taps (um\ :sup:`2`)
     - 65,788 / 9,028
     - 66,102 / 9,293
   * - ``core_clk`` at the top's registers (ps)
     - 333 to 402
     - 338 to 412, median 368
   * - ``core_clk`` at the bank pins (ps)
     - 230 to 238
     - 236 to 281
   * - ``fabric_clk`` at its registers (ps)
     - 220 to 295
     - 206 to 282

The balance step leaves a bank pin alone once its registers come after
the median, and ``u_bank1``'s pin arrives at 281 ps, 30 to 45 ps after the
other three. With 112 to 187 ps inside the bank, its registers then span up
to about 468 ps against the top's 338 ps, so the flat spread on
``core_clk`` is about 130 ps, over the 100 ps target. A late bank pin must
be raised up the tree like a late clock gate. That is not yet done.

The floorplan check passes on the placed database (channel between the
bank rows 11.904 um, every box on its grid and orientation, pins in their
channels).

Global routing
--------------

Global routing passed pin access and ran its overflow iterations at 20 s
to a minute each. It was stopped after 26 of 50, and the clock-tree
database was routed again with three congestion iterations and the
overflow allowed, at the flow's layer adjustment of 0.25::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1347454        549272           40.76%            14 /  2 / 20853
    M3             1737577        482517           27.77%             1 / 14 / 22252
    M4             1332000        325583           24.44%             9 /  2 / 11736
    M5             1313584        233597           17.78%             1 /  7 / 13010
    M6              878219        132134           15.05%             7 /  2 / 13120
    M7              880615         61731            7.01%             1 /  8 / 4066
    Total          7489449       1784834           23.83%            33 / 35 / 85037

The column is now wide enough, and the overflow lies on the boxes
themselves (``top_09_congestion.png``): of the congested cells inside the
cluster, 10,586 have no capacity at all. The nets listed there are mostly
those of ``u_mesh1``, the middle mesh group, then the read crossbar (its
clock nets too), the response unit and the scheduler. The middle group's
channel runs between the rows of boxes, but the mesh band of global
placement moves its cells only across, onto the centre line, where the
boxes stand above and below the channel. Legalisation then put them beside
the boxes, and their nets cross the boxes to reach them.

Run 10 keeps the middle group's cells inside the channel and spreads them
over the width of the column (``MESH_MIDDLE_BAND_WIDTH``).

Not run: detailed routing, finish and sign-off of this outline.
