First clock tree and global route
=================================

The clock tree and global route stages ran on the placed database of RTL
``9c3bf74`` (196,561 cells at synthesis, 229,907 placed, core 2,896 x
3,119 um), with the flow at ``85ef3c5`` for the first tree, ``38b8984`` for the
second tree and ``44c1522`` for the second tree with the rebuffer chains
removed and for the global route. Timing is at the slow corner with
5% derates for setup, and at both corners for hold. The clock figures are
those of ``scripts/check_clock.tcl`` on placement estimates.

Clock tree
----------

``clk`` has 24,126 sinks: 24,113 registers and 13 SRAM clock pins, with 289
clock gates in between. The first tree was built with the 16x, 8x and 4x
buffers and the default clock layers. It met both limits, but its latest
register was only 0.09 ns under 3.0 ns, and the tree was 14 to 17 buffers
deep::

    CTS-0901  Latency 2648.6 - 2915.9 ps, skew 267.2 ps, largest slew at a register 95.1 ps
    clkbuf_0_clk .. clkbuf_leaf_234_clk   15 buffers, 2.959 ns at the register (late, derated)

Most of that depth is the way from the south-west corner to the far sinks, so
we tried the tree options on their own, without repair, in a session with
the slow corner only:

.. list-table::
   :header-rows: 1

   * - Buffers
     - Clock layers above the leaves
     - Other
     - Latency (ns)
     - Skew (ns)
   * - 16x, 8x, 4x
     - Metal4 and Metal5
     -
     - 2.33 to 2.65
     - 0.31
   * - 16x, 8x, 4x
     - Metal4 and Metal5
     - 600 um between buffers
     - 2.79 to 2.98
     - 0.19
   * - 16x, 8x
     - Metal4 and Metal5
     -
     - 2.20 to 2.45
     - 0.25
   * - 16x
     - Metal4 and Metal5
     -
     - 2.16 to 2.45
     - 0.28

The stage now builds with the 16x and 8x buffers, with the nets above the
leaves on Metal4 and Metal5. With both corners loaded the builder gives a
slightly later tree than in the trial (2.39 to 2.66 ns), 12 to 14 buffers
deep, with 402 16x and 4,217 8x buffers over both clocks. The earliest sink is
an SRAM clock pin, 0.25 ns ahead of the latest register, so the SRAMs are
clocked early within the skew limit.

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - First tree
     - Second tree
     - Chains removed
   * - insertion, latest sink (ns)
     - 2.908
     - 2.629
     - 2.630
   * - skew over all sinks (ns)
     - 0.278
     - 0.254
     - 0.255
   * - earliest sink
     - ``u_factor_mem_3`` clock, 2.630
     - ``u_factor_mem_5`` clock, 2.375
     - ``u_factor_mem_5`` clock, 2.375
   * - setup WNS, slow (ns)
     - -1.718
     - -1.579
     - -1.548
   * - setup TNS, slow (ns)
     - -1,393
     - -1,330
     - -931
   * - hold WNS, slow / fast (ns)
     - 0.142 / 0.069
     - 0.125 / 0.062
     - 0.127 / 0.062
   * - hold buffers
     - 708
     - 843
     - 1,013
   * - cells
     - 240,263
     - 236,210
     - 240,016
   * - stage run time
     - 3 min 16 s (6 threads)
     - 2 min 29 s (4 threads)
     - 3 min 31 s (4 threads)

The placed design carries 38,700 ``rebuffer`` cells from the setup repair at
placement, about 20,700 of them buffers, in chains of more than a dozen cells
on one path::

    u_correlation_builder.read_tag[2][14]$_DFF_PP0_/Q   0.677
    rebuffer57497 .. rebuffer36801                      5.260  (18 buffers and inverters)

The stage now removes those buffers once the tree stands, repairs slew and
fanout again, and then repairs setup. That cut TNS by 30% for 3,800 more cells
and left the clock as it was. The remaining setup misses are those of the
placed design (-1.80 ns there), in the lane partial sums, the pivot unit and
the correlation builder. The clock gates are reached about 1.24 ns before the
last register, which the skew report counts against the gating checks, not
against the registers. ``ring_clk`` has a tree of 24 buffers over its 87
registers, 0.82 ns deep with 3 ps of skew. No slew, capacitance or fanout
limit is broken after the stage.

Global route
------------

With 95% of the tracks of Metal2 to Metal5 given to the router, the die
overflows by 277,447 tracks on the last tree (302,232 on the tree of
``38b8984``), and the stage stops there as it should. The router took 2 min
23 s and the stage 2 min 31 s::

    Metal2         1579149        674251           42.70%             0 / 16 / 105765
    Metal4         1825226       1214651           66.55%             0 / 20 / 168840
    Total          8687072       3771574           43.42%            18 / 36 / 277447
    GRT-9011 Tightest area (264.6, 2532.6) (289.8, 2557.8) um: 1965% of what detailed routing can fill

Nearly all of it is on the two vertical layers. The map below shows the
crowded gcells of the report (the 12,071 it lists), with the SRAMs in blue.
Most of them lie in rows across the whole die every 90.72 um, which is the
pitch of the Metal5 strap pairs. The grid joins each strap to the Metal1 rail
under it with a stack of via rows that runs along the strap wherever no macro
is under it, up to the full core width (88 rows on each via level from
``via1_2`` to ``via4_5``, the longest of 7,064 cuts). Every level of that
stack puts metal on Metal2 and Metal4 over the full length, so no vertical
wire can cross a strap row there. 74% of the reported vertical overflow is on
gcells at a strap row, which cover about a sixth of the die.

.. image:: global_route_congestion_9c3bf74.png

To size this, we removed 320 of the 352 long via rows (keeping the stacks
under the TopMetal1 straps and over the SRAMs) in a scratch copy of the
database of ``38b8984`` and routed it again. The overflow fell from 302,232 to
101,541 tracks, and the lane bands and the hub came out nearly clean. This
copy is not a valid grid, because the rails then hang only on the stacks
under the TopMetal1 straps, every 60 um.

.. image:: global_route_congestion_9c3bf74_no_strap_vias.png

What remains sits over the north factor row and the chip buffer row, and in
the west passage beside the standing correlation macro (tightest at 138.6,
2,343.6 um). There the front end and the hub exchange their buses across two
rows of macros that block Metal2 to Metal4, with TopMetal1 kept for the grid,
so every vertical wire between them must use the passage or the east strip.

Timing on the overflowing routes is not a fair figure, but it shows the cost
of the detours: setup WNS -2.526 ns, hold WNS -0.563 ns at the slow corner
and -0.876 ns at the fast one, and the latest register's clock at 4.294 ns
(late, derated), a capture register of ``u_factor_mem_4``.

Not run or not checked
----------------------

Detailed routing was not started, because global routing overflows, and the
stage for it is not written yet. The trunk that the specification plans, up
the west strip and along the hub strip, was not placed by hand, because the
builder's tree with its inner nets on Metal4 and Metal5 meets both limits with
0.37 ns and 0.35 ns to spare on placement estimates. The clock figures come
from placement estimates, and the check has not yet run on a routed tree.
Clock slew was not measured at every pin of the tree by a script of the
project. The maps were drawn from the congestion report and the DEF's macro
outlines, and show only the gcells that the report lists.