First placement at full size
============================

The layout flow ran through global placement, scan stitching, port buffering,
electrical repair and legalization on the full design at LANES = 12, for RTL
commits ``2c1cb8f`` and ``e0d7976`` with the flow at ``6bf6bb3``, and for
``abd1615`` with the flow of that commit, which adds setup repair before
legalization. Timing is at the slow corner with ideal clocks, scan flops and
clock gates in place, 5% derates and 0.25 ns of setup uncertainty. No clock
tree or routing has run yet.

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
   * - abd1615, with setup repair
     - 265,400
     - 3.84
     - 2,887 x 3,447
     - 48.0%
     - -1.91
     - -3,186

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

Setup repair
------------

At ``abd1615`` we placed the same netlist with and without the repair step
(``repair_timing -setup``) ahead of legalization. It took about a minute.

.. list-table::
   :header-rows: 1

   * - ``abd1615``
     - WNS (ns)
     - TNS (ns)
     - Failing register families
     - Cell area (mm2)
   * - without repair
     - -5.56
     - -14,285
     - 67
     - 3.87
   * - with repair
     - -1.91
     - -3,186
     - 51
     - 3.84

The placed target is -0.39 ns, so the design is still 1.5 ns short, in the RTL.
At ``9c3bf74`` (196,561 cells at synthesis) the same flow places 229,907 cells
in a 2,896 x 3,119 um core at 48.2% utilization, with a worst slack of
-1.80 ns and TNS of -1,820 ns. Its worst families are the lane partial-sum
column (``sum_column_imag``, depth 54), the pivot unit's ``budget`` (71),
the lanes' ``product_third`` (41), bias removal's ``product_high`` (46) and
the sequencer's ``out3_product_real`` (44).

Worst paths
-----------

The worst failing path of each register family at ``abd1615`` after repair
(logic depth in cells):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Depth
     - Endpoint
     - Startpoint
   * - -1.91
     - 74
     - ``u_pivot_unit.budget``
     - ``u_pivot_unit.scaled_root[8]``
   * - -1.85
     - 76
     - ``u_pivot_unit.scaled_root``
     - ``u_pivot_unit.scaled_root[8]``
   * - -1.77
     - 54
     - ``u_lane_array.g_lane[*].u_lane.accumulator``
     - ``u_lane_array.g_lane[2].u_lane.product_conj_own``
   * - -1.75
     - 57
     - ``u_correlation_builder.total_mirror_im``
     - ``u_correlation_builder.pair_im[0][1]``
   * - -1.73
     - 54
     - ``u_correlation_builder.total_im``
     - ``u_correlation_builder.pair_im[0][0]``
   * - -1.72
     - 48
     - ``u_lane_array.sum_column_real``
     - ``u_lane_array.g_lane[2].u_lane.product_conj_own``
   * - -1.69
     - 45
     - ``u_bias_removal.product_high``
     - ``u_bias_removal.noise_load[2]``
   * - -1.68
     - 45
     - ``u_detect_sequencer.out3_product_imag``
     - ``u_detect_sequencer.column_reciprocal[0]``
   * - -1.64
     - 44
     - ``u_bias_removal.product_low``
     - ``u_bias_removal.noise_load[2]``
   * - -1.61
     - 43
     - ``u_lane_array.g_lane[*].u_lane.real_real``
     - ``u_lane_array.g_lane[9].u_lane.other_real[0]``
   * - -1.59
     - 63
     - ``u_lane_array.sum_column_imag``
     - ``u_lane_array.g_lane[11].u_lane.real_imag[1]``
   * - -1.53
     - 57
     - ``u_correlation_builder.pair_re``
     - ``u_correlation_builder.accumulator_re[2][0]``
   * - -1.48
     - 52
     - ``u_detect_sequencer.hub_imag``
     - ``u_detect_sequencer.phase[4]``

The full list is ``reports/place_worst_families.rpt`` of each run. Every one of
these paths holds 40 to 76 cells, where a 7.8 ns cycle at the slow corner
holds about 30: the pivot unit's recurrence step, the lane accumulate and
partial-sum stages, the builder's complex sums, bias removal's products and
the sequencer's hub sums each need another register stage. At the first two
commits the pivot unit missed by 6 ns. In a diagnostic run on ``2c1cb8f``, in
which synthesis alone gave the pivot unit 30 ns (never a result, only to see
the rest), the worst other path was -2.08 ns against -3.42 ns for the same
family without it, because synthesis relaxes the whole clock while one path
is far out of reach.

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
87 on ``ring_clk`` at ``e0d7976`` (1,660 to 1,663 and 87 at ``abd1615``), keeping each synchronizer's first stage followed by its
second. ``make check-floorplan`` passes on both runs and fails on the case with
a pin moved to the wrong edge. ``make early`` (the sign-off command's early
run) passed its sdc, constrained and exceptions checks on the placed DEF of the
full design, in 8 minutes at ``e0d7976`` and 5 minutes at ``abd1615``.

Run times
---------

At 8 threads on ``abd1615``: synthesis 50 s, floorplan 4 s, scan swap 1 s,
grid 1 s, global placement 73 s, scan stitching 11 s, repair and legalization
72 s, timing report 3 s, floorplan check 4 s, and the early sign-off run about
5 minutes. ``make place check-floorplan check-floorplan-bad`` from a clean
build takes about 4 minutes.

Not run
-------

The clock tree, routing, hold repair, the fast corner and the sign-off drop
analysis. The slack above is before the clock tree. An equivalence check of
the placed netlist against the RTL, with scan enable held at 0 and both
resets named, gave no answer within its 30-minute budget: it found no partner
for 82 register bits of the RTL, the first of them in
``u_detect_sequencer.out1_real``, and left the products of
``u_bias_removal.product_high`` undecided. It is not part of the flow yet.
