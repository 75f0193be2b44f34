Global route to detailed route
==============================

These runs took the placed block from a global route that overflowed by
277,447 tracks to a detailed route without a marker. The first five rows ran
on the netlist of RTL ``6b8e090`` (197,000 cells); the last ones on the
frozen RTL. Each row names the flow commit whose scripts made it, and the
congestion pictures are in this folder (red is vertical, blue horizontal
overflow).

.. list-table::
   :header-rows: 1

   * - Change
     - Flow
     - Overflow
     - Setup WNS at global route (ns)
   * - Metal5 straps over the rails, platform tracks (before)
     - ``44c1522``
     - 277,447
     - -2.53
   * - TopMetal1-only grid over the cells, tracks at the technology's pitches,
       outline at 58% and 1.3:1, channels between the macro columns
     - working copy ahead of ``b726561``
     - 33,424
     - -1.97
   * - scan chains walked row by row
     - working copy ahead of ``b726561``
     - 1,801
     - -5.63
   * - scan enable wired after placement
     - ``b726561``
     - 1,614
     - -5.41
   * - soft blockages over the channels, repair on the global routes
     - ``d565ca7``
     - 14
     - -0.22
   * - frozen RTL, router given every track
     - ``61f7942``
     - 0
     - -1.00

The grid was the first cause. Metal5 straps lay over the Metal1 rails and
were joined to them along their whole length, so a row of stacked vias cut
every vertical track on Metal2 to Metal4 every 90 um. The rails now meet
vertical TopMetal1 straps through via stacks under the straps alone.

The second cause was the wall of the north factor row and the chip row,
which no north-south wire can cross. With the new grid the congestion map
(``global_route_congestion_grid_channels.png``) showed the passage beside C3
and both channels far over capacity. A count of the nets that crossed the
wall found 2,188, and tracing them back found scan links among them in
numbers that no chain order by rows could give. The scan stitch sorted its
units by x first and by row second, so every chain zigzagged from row to row
across its whole part of the die. Sorting by row first took the overflow to
1,801.

What was left sat in the south-west corner and at the south ends of the
channels (``global_route_congestion_scan_rows.png``): the partial-sum column
registers of lane array column 0 had been placed in the dead end beside F0,
and the scan enable, connected before placement to all 24,000 registers,
pulled registers towards its pin. Wiring the scan pins after placement and
soft blockages over the channels and the corner removed nearly all of it. On
the frozen RTL the router was given every track, since the last dozen
overflowing gcells sat under TopMetal1 via stacks and were one track over on
Metal4.

Detailed route
--------------

The detailed router finished in 2 min 10 s at 8 threads (4.6 GB) on the
frozen RTL, with no marker, no wiring fault and no antenna violation by its
own checks. Sign-off's routing check runs OpenROAD's checker afresh on the
written DEF; on the first routed database (flow ``61f7942``) it was still
running after an hour and had written Metal1 and Metal2 spacing and Metal1
minimum-width markers in every strip it finished (about 1,900 in six
strips). That check is therefore left to the whole sign-off run, and CI
stops on the route stage's own markers instead.

Timing
------

The route does not close setup. After the clock tree the worst path is the
correlation builder's product sum (-1.02 ns), level with the lanes'
partial-sum columns and the pivot unit's trial chain. All three are long
chains of single-drive gates: synthesis estimates the pivot chain 2.3 ns out
of reach, and then aims every path of the clock at what it can reach
(FLOW-042 in the synthesis log), so adders elsewhere come out as ripple
chains. Sign-off's timing of the first routed database (``61f7942``, before
the pivot unit went back to its earlier form) read -1.05 ns of setup at the
slow corner in func mode, 465 of 48,270 endpoints missing, and -0.012 ns of
hold at the fast corner on one scan path. The repair rounds on the routed
database close hold but not setup.

Utilization by region
---------------------

``scripts/utilization.tcl`` on the placed database of the frozen RTL with
lane bands packed for 65% (``61f7942``) gave 77.0% in the hub strip against
58% in the lane bands, over its limit of 75%; the lane bands are now packed
for 70%, which gives the hub strip 447 um of height in place of 408 um.
