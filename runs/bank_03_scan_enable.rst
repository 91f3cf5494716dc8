Bank run 3: scan enable tree, port buffers and the M5 straps
=============================================================

This run followed the RTL change that takes ``op_ready`` from registers only.
Global placement and repair then left one failing endpoint, still
``op_ready``, now reached from the replay register::

    Startpoint: replay_valid[0]$_SDFFE_PP0P_
    Endpoint: op_ready (output port clocked by core_clk)
                                 -30.4   slack (VIOLATED)

The same report showed every ``SE`` pin far over the 100 ps limit::

    r_syndrome[2][6]$_DFF_PP_/SE         100.00 7538.20 -7438.20 (VIOLATED)

``scan_en`` drove all 1,308 scan flops with no buffer. The mode SDC holds it
by case analysis, which makes the net a constant, and ``repair_design`` skips
constant nets. In a scratch session on the placed database the same
``repair_design`` fixed 11 nets with the case analysis in place and left the
1,308 pins, and after ``unset_case_analysis [get_ports scan_en]`` it inserted
184 buffers on that one net and left no slew violation. The placement and
repair scripts now free ``scan_en`` after reading the SDC, and the placement
script runs ``buffer_ports`` before ``repair_design``, so that every port that
switches has its own buffer (96 input and 117 output buffers).

The same run moved the bank's M5 straps. With an offset of 0.3 um one strap
pair crossed the east end of the supply bars of ``u_sram0``, 40 nm inside
them, and pdngen placed no via there::

    [WARNING PDN-0110] No via inserted between M4 and M5 at (17.7120, 1.4880) - (17.7520, 1.5840) on VDD

With an offset of 1.6 um every pair lies at least 0.5 um from a bar end, and
the warning count fell from 218 to 0. The SRAMs were also raised from the
core's edge (1.080 um) to 1.104 um, the next multiple of 0.048 um, so their M4
pins lie on the M4 tracks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``SE`` pins over the slew limit
     - 1,308 (7.5 ns)
     - 0
   * - slew violations after repair
     - 1,316
     - 4 (at most 111 ps)
   * - PDN-0110 warnings
     - 218
     - 0
   * - WNS / TNS after repair (ps)
     - -30 / -30
     - -44 / -44
   * - hold at FF, ideal clocks (ps)
     - -8
     - +2
   * - standard-cell area (um\ :sup:`2`)
     - 1,907
     - 1,955

The worst path got 14 ps worse because ``op_ready`` now leaves through its
own output buffer. The path is still twelve levels of logic behind the replay
register (a set compare and an OR tree), and needs another RTL change. The
four remaining slew violations appear after ``repair_timing`` and are left to
the clock-tree stage's repair. Not checked: the scan shift paths' hold, which
waits for the clock tree.
