Top run 2: ten core chains and the middle mesh region
=====================================================

The RTL now has ten core scan chains on ``scan_in[25:16]`` and the fabric
chains on ``[27:26]``, and the top has 9,083 flops after the scan swap. The
flow stitches to that, and every chain is within the limit::

    scan chain 16 on core_clk: 851 flops
    scan chain 26 on fabric_clk: 289 flops

The first placement of this netlist stopped again, now in plain global
placement::

    Error: global_place.tcl, 27 GPL-0307

In run 1 the middle mesh group's region never got below an overflow of 0.2.
That region spanned the whole 11.9 um gap between the box rows, including the
boxes' 1 um keep-outs, where the rows are cut. The region now stops at those
keep-outs (10.0 um high), and global placement converged to an overflow of
0.099 with no divergence. The floorplan check passes, and fails on the damaged
copy with each fault named::

    check_floorplan: llc_stack_slice passes

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - flops after the scan swap
     - 8,945
     - 9,083
   * - longest core chain
     - 1,395
     - 851
   * - final overflow of global placement
     - 0.246 (reverted)
     - 0.099
   * - buffers from electrical repair
     - 13,950
     - 17,643
   * - WNS / TNS after placement (ps)
     - -1,732 / -2,463,285
     - -1,548 / -2,390,735
   * - WNS / TNS after timing repair (ps)
     - not run
     - -806 / -1,309,021
   * - hold at FF, ideal clocks (ps)
     - not run
     - -11
   * - standard-cell area (um\ :sup:`2`)
     - 7,510
     - 8,156

Timing repair was limited to the worst 5% of the failing endpoints
(``TNS_END_PERCENT``), because in run 1 repairing all of them ran for over ten
minutes without finishing a pass. It took 16 minutes here.

The paths that the floorplan sets are met at placement:

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival (ps)
     - Slack (ps)
   * - router ``op_valid[2]`` to ``u_bank2``
     - 416
     - +244
   * - core reset synchroniser to ``hit_valid`` (hit-data register)
     - 841
     - +100
   * - ``mesh_in[575]`` to its ``u_mesh2`` flop
     - 858
     - +317
   * - fabric chain 27 to ``scan_out[27]``
     - 805
     - +7

The failures are again in the top's own logic. After repair the worst path
runs from ``u_bank1/res_replay`` (231 ps clock-to-output in the bank view)
into a miss-queue state register at -806 ps. At placement the failing
endpoints were in ``u_scheduler`` (1,332), ``u_miss_queue`` (754),
``u_router`` (218), ``u_victim_buffer`` (106), ``u_response`` (91),
``u_read_crossbar`` (59), three core ``scan_out`` ports and one ``u_bank2``
input. The scheduler and miss-queue paths need pipelining in the RTL. The
``scan_out`` ports fail because each chain ends wherever its slice of the
placement ends, up to 190 um from its south-edge pin, against a 400 ps
budget; the stitch should end each chain at the flop nearest its pin.

A rerun on the next RTL change diverged again (GPL-0307), with the middle
region's overflow held at 0.22, so the region fix is not yet robust: the
figures above are from the run that converged.

Also open: 87 slew violations after timing repair, the worst 1,122 ps on
``u_router/op[228]$_DFF_P_/D``, which was not traced, and hold, which waits
for the clock tree. The bank views come from a placed, unrouted
bank with ideal clocks, so every figure that crosses a bank pin is an
estimate.
