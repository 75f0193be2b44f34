Trial synthesis at 9, 12 and 16 lanes
=====================================

We synthesized the full design at LANES = 9, 12 and 16 from a copy of the
package with only the parameter changed, at two RTL commits: ``2c1cb8f``, the
first complete RTL, and ``e0d7976``, which drops the hold registers and the
fourth accumulator of each lane. Synthesis ran at the slow corner with the
layout constraints, keeping every register of the RTL, as ``make synth`` does.
Cell area excludes the 13 macros (1.95 mm2).

.. list-table::
   :header-rows: 1

   * - Commit
     - LANES
     - Cells
     - Registers
     - Cell area (mm2)
     - Estimated slack (ns)
   * - 2c1cb8f
     - 9
     - 224,411
     - 26,713
     - 3.18
     - -5.18
   * - 2c1cb8f
     - 12
     - 264,946
     - 31,048
     - 3.74
     - -5.19
   * - 2c1cb8f
     - 16
     - 317,777
     - 36,807
     - 4.46
     - -6.42
   * - e0d7976
     - 9
     - 204,079
     - 24,712
     - 2.91
     - -5.17
   * - e0d7976
     - 12
     - 241,661
     - 28,297
     - 3.42
     - -5.28
   * - e0d7976
     - 16
     - 289,613
     - 33,056
     - 4.07
     - -6.31

At ``e0d7976`` each lane costs about 12,200 cells with its share of the lane
array (11,100 in ``mac_lane`` alone, against 6,000 planned), and the design
without lanes about 94,000. At 12 lanes the block is 241,661 cells, over the
specification's ceiling of 216,000 and 2.2 times the planned 108,000. Only
LANES = 9 stays under the ceiling, and its pass count is four, not three.

Where the cells go at 12 lanes (``e0d7976``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Planned cells
   * - 12 lanes
     - 133,659
     - 12,600
     - 1,774,423
     - 72,000
   * - ``u_correlation_builder``
     - 36,327
     - 4,998
     - 539,690
     - 16,000
   * - ``u_detect_sequencer``
     - 30,265
     - 4,595
     - 471,121
     - 5,000
   * - ``u_lane_array`` outside the lanes
     - 14,899
     - 2,505
     - 238,892
     -
   * - ``u_pivot_unit``
     - 11,793
     - 139
     - 120,232
     - 3,500
   * - ``u_bias_removal``
     - 7,746
     - 1,197
     - 122,839
     - 2,000
   * - ``u_llr_demapper``
     - 3,151
     - 794
     - 61,188
     - 3,000
   * - memory wrappers
     - 1,920
     - 832
     - 49,542
     - 6,000 with buses
   * - ``u_sample_intake``
     - 1,054
     - 477
     - 28,947
     - 1,500
   * - ``u_register_ring``
     - 520
     - 152
     - 10,723
     - 2,000
   * - total
     - 241,648
     - 28,297
     - 3,420,624
     - 111,000

The slack is the synthesis estimate. The pivot unit misses the clock by over
5 ns (``step`` to ``square``, ``product`` and ``root``), so synthesis relaxes
the whole clock and builds the rest of the design for the
longer period as well. Every figure of area and slack above carries that
relaxation, and the cell counts will move once the pivot path is pipelined.

Not checked here: the detection latency at 9 or 16 lanes, and whether the
counts hold after layout repair, which adds 15 to 20% of area.
