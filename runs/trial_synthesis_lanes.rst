Trial synthesis at 9, 12 and 16 lanes
=====================================

We synthesized the full design at LANES = 9, 12 and 16 from a copy of the
package with only the parameter changed, at three RTL commits: ``2c1cb8f``, the
first complete RTL, ``e0d7976``, which drops the hold registers and the fourth
accumulator of each lane, and ``abd1615``, with the pivot unit rebuilt as a
fixed-shift recurrence and the lanes' 32-bit collection. Synthesis ran at the slow corner with the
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
   * - abd1615
     - 9
     - 193,316
     - 23,512
     - 2.76
     - -5.62
   * - abd1615
     - 12
     - 227,046
     - 26,676
     - 3.20
     - -5.58
   * - abd1615
     - 16
     - 274,837
     - 30,853
     - 3.82
     - -5.88

At ``abd1615`` each lane costs about 11,600 cells with its share of the lane
array (9,400 in ``mac_lane`` alone, against 6,000 planned), and the design
without lanes about 88,500. At 12 lanes the block is 227,046 cells, 11,046
over the specification's ceiling of 216,000 and 2.1 times the planned 108,000.
Only LANES = 9 stays under the ceiling, and its pass count is four, not three.
At ``e0d7976`` the same figures were 12,200 cells a lane and 241,661 at 12
lanes. At ``9c3bf74`` (12 lanes only) the block is down to 196,561 cells,
24,200 registers and 2.83 mm2, under the ceiling for the first time.

Where the cells went at 12 lanes at ``e0d7976`` (at ``abd1615`` the pivot unit
is 4,739 cells and the lane array outside the lanes 27,105):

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

The slack is the synthesis estimate. At the first two commits the pivot unit
missed the clock by over 5 ns (``step`` to ``square``, ``product`` and
``root``). At ``abd1615`` the latest path runs from the lane array's
``command_column`` to a lane's ``write_data``. While any path misses by that
much, synthesis relaxes the whole clock and builds the rest of the design for
the longer period as well, so every figure of area and slack above carries that
relaxation, and the counts will move again once the long paths are pipelined.

Not checked here: the detection latency at 9 or 16 lanes, and whether the
counts hold after layout repair, which adds 15 to 20% of area.
