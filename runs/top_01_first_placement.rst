Top run 1: first floorplan and global placement
===============================================

The first top run placed the four banks from their run-4 views, the four
bond boxes and the two sector SRAMs as described in :doc:`../doc/floorplan`,
swapped and stitched the top's 8,945 flops and went through global placement
and electrical repair at 1.0 ns in ``func_aged`` at SS, with ideal clocks.
Four faults stopped the flow on the way, each fixed in the scripts.

- The netlist keeps the bank's parameters on each black-boxed ``tag_bank``
  instance, which OpenSTA cannot read::

      [ERROR STA-0171] build/llc_stack_slice/1_synth.v line 60911, syntax error

  The synthesis rule now drops that parameter list when it copies the netlist.

- ``check_setup`` lists the first stage of each reset synchroniser as
  unconstrained, though the SDC bounds both reset pins with
  ``set_max_delay`` (983 ps of slack). ``signoff run --early`` passes the same
  SDC and notes both pins as timed by ``set_max_delay`` alone. The floorplan
  stage now takes an endpoint as open only when it also has no finite slack.

- Global placement diverged twice with the mesh regions in place::

      [INFO GPL-1012] Total routability artificial inflation: 4426.86 (+76.18%)
      [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

  first in the routability pass, then in the timing pass. The region of the
  middle mesh group, in the 11.9 um gap between the box rows, never got below
  an overflow of 0.2. In scratch sessions, timing-driven placement without
  regions finished (-1,170 ps before repair) but spread the mesh flops along
  the whole width of their channels, and plain placement with the regions
  reverted to its best iteration (overflow 0.246) and kept each group at the
  centre line. The top now uses plain placement and leaves timing to repair.

- ``place_macro`` moved the mirrored boxes by 16 nm. The boxes are now placed
  in the database directly, and the floorplan check then still failed on
  them::

      FAIL u_box1 has its corner off the 0.096 um grid

  A box is 32 um wide, which is not a whole number of 0.096 um steps, so two
  boxes 12 um apart cannot both be on the grid. The gap is now 11.968 um.

Scan
----

The netlist of this run had six core chains on ``scan_in[21:16]`` for 8,367
core flops, so each chain held 1,395 flops, above the 1,200 limit. The stitch
script stops on that, so the run was made with ``SCAN_MAX_LENGTH=1400`` on the
command line, and the floorplan check failed as it should::

    scan chain 16: 1395 flops on core_clk
    FAIL chain 16 has 1395 flops

The RTL and SDC now have ten core chains on ``scan_in[25:16]`` and the fabric
chains on ``[27:26]``, and the flow stitches to that (run 2). The fabric
chains had 289 flops each, and neither ended on a synchroniser's first stage.

Timing after placement
----------------------

Electrical repair added 14,018 buffers on 4,116 nets (the long wires across
the column and the 100 ps slew limit) and 2,144 port buffers. The paths that
the floorplan sets are met with room to spare:

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival (ps)
     - Slack (ps)
   * - router ``op_valid[3]`` to the far bank ``u_bank3`` (8 repeaters)
     - 360
     - +330
   * - ``u_chan0`` down register to the hit-data register
     - 715
     - +231
   * - ``mesh_in[191]`` to its ``u_mesh0`` flop (650 ps outside)
     - 859
     - +318
   * - ``u_mesh2`` flop to ``mesh_out``
     - 361
     - +201
   * - fabric chain 23 to ``scan_out[23]`` (north group to south pin)
     - 774
     - +38

The failures are in the top's own logic, not in its wires::

    worst slack max -1907.46
    tns max -2896892.50

.. list-table::
   :header-rows: 1

   * - Module of the failing endpoint
     - Endpoints
   * - ``u_miss_queue``
     - 1,555
   * - ``u_scheduler``
     - 1,332
   * - ``u_router``
     - 330
   * - ``u_response``, ``u_victim_buffer``, ``u_read_crossbar``
     - 92

The worst path runs from a miss-queue state register through the line
compare, out to the router's issue decision and back into the miss queue's
victim count, 30 levels of logic and 2,853 ps. A bank result path
(``res_replay`` to a miss-queue state register) takes 2,511 ps, of which the
bank's clock-to-output is 219. Every repeater on these paths is short, so no
placement closes them: the miss queue, the scheduler and the router need
pipelining in the RTL.

Not run or not checked: the clock tree, hold, routing and the power grid
check of the top. The bank views come from a placed, unrouted bank with ideal
clocks, so every figure that crosses a bank pin is an estimate.
