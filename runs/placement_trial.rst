First placement at full size
============================

The layout flow ran through global placement, scan stitching, port buffering,
electrical repair and legalization on the full design at LANES = 12, for RTL
commits ``2c1cb8f`` and ``e0d7976`` with the flow at ``6bf6bb3``. Timing is at
the slow corner with ideal clocks, scan flops and clock gates in place, 5%
derates and 0.25 ns of setup uncertainty. No timing repair, clock tree or
routing has run yet.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells placed
     - Cell area (mm2)
     - Core (um)
     - Utilization
     - WNS (ns)
     - TNS (ns)
   * - 2c1cb8f
     - 306,327
     - 4.45
     - 2,897 x 3,863
     - 48.1%
     - -6.03
     - -12,994
   * - e0d7976
     - 280,921
     - 4.07
     - 2,883 x 3,629
     - 47.8%
     - -6.06
     - -13,713

Outline
-------

The design does not fit the first floorplan. Its 4.07 mm2 of placed cells would
fill 96% of the 4.23 mm2 outside the macros of the 2,830 x 2,180 um core. The
floorplan stage therefore sizes each band from the areas of the units that
sit in it, with scan flops and 15% for the tree and repair, at 65% local
density in the lane bands and 60% elsewhere, and keeps the first floorplan's
figures as the least sizes. At ``e0d7976`` the lane bands grow from 450 to
771 um, the hub from 230 to 762 um and the front-end channel from 270 to
549 um, so the core is 0.79:1 instead of 1.3:1. The macro rows, their
orientation and the pin sides are as planned, and the project's floorplan
check passes. The outline will shrink back toward the plan as the RTL does.

Memory read paths
-----------------

In the first runs the capture registers of the macros sat up to a millimetre
from the macro, pulled toward their loads, and placement put two to four
buffers in front of them::

    u_corr_mem_2.u_macro/A_DOUT[40]  6.792  (clock to output, derated)
    rebuffer44179 .. rebuffer50917   1.857  (four inverters, 0.17 pF)
    u_corr_mem_2.read_data[40]/D     8.649  required 7.096  slack -1.553

The macro leaves only about 0.05 ns after its clock-to-output, setup and
uncertainty, so placement now holds every register that a macro output drives
directly in front of that pin during global placement, and fences each
wrapper into the strip along its macro's pin edge.

.. list-table::
   :header-rows: 1

   * - Read capture paths
     - Before
     - After
   * - worst slack (ns)
     - -1.553 (``u_corr_mem_2``)
     - met, all 832
   * - failing macro-to-register families
     - 7 of 13 macros
     - none

Worst paths
-----------

The worst failing path of each register family at ``e0d7976`` (logic depth in
cells, placed, before timing repair):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Depth
     - Endpoint
     - Startpoint
   * - -6.06
     - 94
     - ``u_pivot_unit.product``
     - ``u_pivot_unit.step[1]``
   * - -6.00
     - 84
     - ``u_pivot_unit.square``
     - ``u_pivot_unit.step[1]``
   * - -5.98
     - 95
     - ``u_pivot_unit.root``
     - ``u_pivot_unit.step[1]``
   * - -4.43
     - 61
     - ``u_lane_array.g_lane[*].u_lane.write_data``
     - ``u_lane_array.command_column[3][23]``
   * - -4.34
     - 58
     - ``u_lane_array.g_lane[*].u_lane.vector``
     - ``u_lane_array.command_column[1][28]``
   * - -3.73
     - 60
     - ``u_lane_array.g_lane[*].u_lane.accumulator``
     - ``u_lane_array.g_lane[0].u_lane.real_imag[1]``
   * - -3.60
     - 54
     - ``u_lane_array.sum_imag``
     - ``u_lane_array.sum_west_imag[2]``
   * - -3.40
     - 41
     - ``u_correlation_builder.product_imag``
     - ``u_correlation_builder.factor_y_difference[2][1]``
   * - -3.29
     - 50
     - ``u_detect_sequencer.hub_imag``
     - ``u_detect_sequencer.phase[3]``
   * - -3.27
     - 44
     - ``u_lane_array.g_lane[*].u_lane.real_real``
     - ``u_lane_array.g_lane[10].u_lane.own_real[3]``
   * - -3.06
     - 59
     - ``u_correlation_builder.total_mirror_im``
     - ``u_correlation_builder.pair_im[0][1]``
   * - -2.76
     - 48
     - ``u_bias_removal.product_low``
     - ``u_bias_removal.gram_1[6]``

The full list is ``reports/place_worst_families.rpt`` of each run. The pivot
unit's reciprocal square root step is far out of reach, and synthesis then
builds the whole clock domain for a longer period. In a diagnostic run on
``2c1cb8f``, in which synthesis alone gave the pivot unit 30 ns (never a
result, only to see the rest), the worst other path was -2.08 ns
(``command_column`` to a lane's ``write_data``, depth 38), against -3.42 ns
for the same family without it. The pivot path has to be pipelined first; the
lane command fan-out, the lane multipliers and accumulators, the partial-sum
chain, the builder's products and the sequencer's hub sums follow, all at 35 to
60 cells of depth for a 7.8 ns clock that holds about 30.

Power grid
----------

The grid has Metal1 rails, TopMetal1 straps 6 um wide at a 60 um pitch, and
Metal5 straps 2.4 um wide in VDD and VSS pairs every 24 rows (90.72 um), each
laid over a rail of its own net, so that rails under the straps are fed from
Metal5. The upright macros meet the Metal5 straps across their Metal4 columns.
The standing macro's columns run parallel to Metal5, so the strap phase is
chosen to land on its columns, which gives 3 joints a net. An estimate on the
placed ``2c1cb8f`` design (0.211 W at an activity of 0.1, ideal clocks, sources
along TopMetal1 every 100 um as the chip's TopMetal2 straps would feed them)
gave a worst drop of 2.1% on VDD and 6.8% on VSS. The worst pins are the
clock gates, which drive their whole gated clock without a tree at this
stage. Only 3 of 306,340 VSS pins are above 3%. The estimate also reports 94%
of the standing macro's VSS! metal as unjoined, so its feed needs more joints
before the sign-off drop analysis.

Scan and checks
---------------

Scan stitching built 16 chains of 1,763 to 1,764 registers on ``clk`` and one of
87 on ``ring_clk``, keeping each synchronizer's first stage followed by its
second. ``make check-floorplan`` passes on both runs and fails on the case with
a pin moved to the wrong edge. ``make early`` (the sign-off command's early
run) passed its sdc, constrained and exceptions checks on the placed DEF of the
full design in 8 minutes.

Run times
---------

At 8 threads on ``e0d7976``: synthesis 40 s, floorplan 5 s, scan swap under
1 s, grid 2 s, global placement 98 s, scan stitching 12 s, repair and
legalization 10 s, timing report 4 s, floorplan check 4 s, early sign-off run
8 minutes.

Not run
-------

Timing repair, the clock tree, routing, hold repair, the fast corner and the
sign-off drop analysis. The slack above is pre-tree and unrepaired.
