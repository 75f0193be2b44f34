Clock trunk against the builder's tree on the routed block
==========================================================

The designed trunk (``flow/cts_trunk.tcl``) and the tree builder's own tree
(``flow/cts.tcl``) were each built on the same placed database, the CI
layout of RTL ``e0924c0``, and taken through global route, detailed route and
the repair stage with the flow at ``819ade0`` (``make CTS_SCRIPT=...``) at 4
threads. The repair stage ran with the reporting of ``86fc2ce``, which only
changes how its summary is extracted. The builder's run reproduced the CI
figures of that layout to the picosecond (tree +0.290 ns, global route
-0.225 ns, repair +0.220 ns), so it is the layout of the pending row for
sign-off setup.

The trunk runs from the corner pin east to the west passage, up it to the
middle of the hub strip, and east to two junctions over the lane block, with
a branch on up the passage to the front-end channel. It feeds nine regional
taps with 5 trunk buffers, and the taps get 31 8x pad buffers to balance
their trees. The stage reported, on placement estimates::

    tap           free  gated  pads    input  free_lo  free_hi gated_lo gated_hi
    hub_east      3058   2112     1    0.969    2.475    2.544    2.457    2.618
    upper_west     111   2572     2    0.963    2.597    2.643    2.571    2.668
    clk_trunk_passage47417                      0.206     251.5     877.0
    clk_trunk_front47420                        0.519     254.9    2086.6

Figures
-------

Insertion and skew come from ``scripts/check_clock.tcl`` on the repaired
database (``10_eco``) with extracted wires, at the slow corner, over all
23,550 sinks of ``clk``. Setup and hold are the repair stage's summary on the
flow's extraction. Clock buffers and power come from
``scripts/clock_power.tcl`` at the typical corner (1.20 V, 25 C), with the
timer's default activity, so the power is the clock group of the power
report (the tree's buffers and the clock gates with their nets), not a
workload figure. Sign-off figures are its slack and electrical checks, in
func mode at the slow corner for setup and at the fast corner for hold.

.. list-table::
   :header-rows: 1

   * -
     - Builder's tree
     - Trunk
   * - insertion, latest sink (ns)
     - 2.432
     - 2.667
   * - skew over all sinks (ns)
     - 0.360
     - 0.257
   * - skew over the registers alone (ns)
     - 0.310
     - 0.257
   * - earliest sink
     - ``u_factor_mem_0`` clock, 2.072
     - a lane register, 2.410
   * - setup WNS, slow (ns)
     - +0.220
     - +0.255
   * - hold WNS, slow / fast (ns)
     - +0.171 / +0.032
     - +0.052 / +0.022
   * - clock buffers (16x / 8x)
     - 4,576 (433 / 4,143)
     - 5,031 (3,801 / 1,230)
   * - clock group power, typical (mW)
     - 25.95
     - 31.72
   * - cell area without fillers (um2)
     - 3,249,685
     - 3,320,512
   * - sign-off setup, func, slow (ns)
     - -0.068 (3 endpoints)
     - -0.129 (2 endpoints)
   * - sign-off hold, fast (ns)
     - +0.021
     - +0.001
   * - sign-off electrical
     - 2 port buffers over the capacitance limit
     - clean

Sign-off ran its slack and electrical checks on both layouts (about 30
minutes each at 4 jobs), and gave the builder's tree the figures of run record
"Setup closure on the routed block" again. The stages before the repair read
as follows.

.. list-table::
   :header-rows: 1

   * -
     - Builder's tree
     - Trunk
   * - insertion / skew after the tree, placement estimates (ns)
     - 2.321 / 0.254
     - 2.511 / 0.197
   * - setup WNS after the tree (ns)
     - +0.290
     - -0.179
   * - setup WNS at global route (ns)
     - -0.225
     - +0.002
   * - global route overflow, router markers
     - 0, 0
     - 0, 0

Cause of the differences
------------------------

The trunk meets the skew limit with more room than the builder's tree, and
the routed wires widen its spread by 0.06 ns against 0.11 ns. The builder's
tree clocks the SRAMs early (its earliest sink is a factor macro, 0.36 ns
ahead of the latest register), while the trunk's taps take the macros with
their region. The trunk is later by 0.235 ns at the latest sink, because
every tap waits for the slowest one. Beyond the root each trunk stage costs
0.28 to 0.44 ns at the slow corner, and the two small taps (``hub_west`` and
``front_east``) take ten 8x pad buffers each to come up to the others.

The trunk has 455 more clock buffers and draws 22% more clock power. Each
tap and each gated net gets a tree of its own without skew, and the builder
sizes most leaves of those small trees at 16x (2,596 of its 3,485 leaf
buffers), where its single tree uses 8x leaves. The clock buffers alone
take 84,000 um2 more (201,400 against 117,400), which is more than the whole
difference in cell area.

On the flow's extraction the trunk closes setup with 0.035 ns more and hold
with 0.010 ns less. Sign-off reads the trunk's layout worse. Its two late
endpoints are the correlation macros' capture registers into the sequencer::

    u_corr_mem_2.read_data[19]$_DFF_P_ -> u_detect_sequencer.corr_data[19]$_DFF_P_  -0.1292
    u_corr_mem_1.read_data[58]$_DFF_P_ -> u_detect_sequencer.corr_data[58]$_DFF_P_  -0.0047

Extraction for the timer
------------------------

The layout tool's plain extraction keeps its result from the timer, so the
clock check and the repair stage's report now extract for timing. On the
trunk's layout the check read 1.916 ns of insertion and 0.457 ns of skew
with the plain extraction, against 2.667 ns and 0.257 ns extracted for
timing. The "before" column of earlier repair summaries was read that way
(the CI layout of ``e0924c0`` showed +0.365 ns there, against +0.156 ns
extracted).

On the closed database
----------------------

Both layouts then took the two repair rounds on sign-off's parasitics
(``11_eco_rc`` and ``12_eco_rc``, run record "Repair on sign-off's
parasitics"), the builder's tree at 8 threads in the build of ``fc6dd04``
and the trunk at 8 threads from its repair stage above. Sign-off's slack and
electrical checks on the two results:

=====================================  ===============  ===============
Sign-off, ``12_eco_rc``                Builder's tree   Trunk
=====================================  ===============  ===============
setup, func, slow (ns)                 +0.220           +0.235
setup, capture and shift, slow (ns)    +0.330           +0.232
hold, fast, every mode (ns)            +0.096           +0.089
electrical                             clean            clean
=====================================  ===============  ===============

The flow's own reading of the trunk's rounds on the kit's extraction kept a
recovery path into ``u_register_ring.status_snapshot[23]`` at -0.049 ns,
which sign-off reads as met.

Decision
--------

On the closed database the trunk meets insertion (2.667 ns against 3.0),
skew (0.257 ns against 0.6), setup (+0.235 ns) and hold (+0.089 ns at the
fast corner), so by the rule it is to become the production stage. Its
price is 455 clock buffers, 5.8 mW of clock power at the typical corner and
2.2% of cell area. The production stage is still the builder's tree at this
commit, because the whole sign-off run of the block was made on that layout
and the trunk's layout has had only the slack and electrical checks, at 4
threads for the stages before the rounds. The change is
``CTS_SCRIPT ?= flow/cts_trunk.tcl`` in ``flow.mk``, followed by a whole
sign-off run of its build and the clock tree section of the specification
and the README's clock row taken to these figures.

Not run or not checked
----------------------

One placement and one run of each tree were compared. Clock slew was not
measured at every pin of either tree, and the fast corner's insertion and
skew were not read. The clock power rests on default activity, not on the
testbench's workload. The whole sign-off was not run on either layout. The
trunk stage's leaf sizing was not tuned.
