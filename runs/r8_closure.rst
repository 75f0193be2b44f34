Closing the drop's layout on sign-off's parasitics
==================================================

The drop's layout ECO had stopped at its repair stage, which repairs on the
router's own extraction. The base closes only after two more rounds on the
parasitics that sign-off extracts (record "Repair on sign-off's
parasitics"), so the drop now gets the same two rounds (``r8_4_eco_rc`` and
``r8_5_eco_rc``), and its ``final.odb``, ``final.def`` and ``final.v`` come
from the last one. All runs below are ``make r8-layout r8-rc-report`` at 4
threads on the trunk base closed at sign-off (``12_eco_rc`` of the trunk's
build, ``R8_BASE_DB``), with the drop's synthesis and target netlist of
``660f2dd``. The flow's figures are its own timer on the kit's extraction,
scaled for the slow corner (setup) and the fast corner (hold), as
``make r8-rc-report`` reads them.

What failed
-----------

With only the rounds added (``098de54``), the drop did not close. Setup on
the scaled extraction was -0.438 ns before the rounds and still -0.305 ns
after them, on the base's own paths (the sequencer's ``broadcast``, the
lane array and the pivot unit). The project's clock check failed too::

  earliest 2.255 ns at u_bias_removal.quotient[2]$_DFFE_PP_/CLK
  latest   2.933 ns at u_bias_removal.g_sinr[8].entry_sinr[15]$_DFF_P_/CLK
  FAIL clock skew: 0.678 ns, limit 0.600 ns

Cause
-----

Setup. The update stage repairs the new logic on placement estimates, but
its repair ran over the whole block. It resized 24,332 of the base's cells
(8,002 of them down) and took out 3,978 buffers, and so undid what the
base's rounds had closed on extracted wires. The router's extraction, on
which the repair stage works, reads about 10% less capacitance than the
kit's rules, so the repair stage's own figure (-0.003 ns) hid the loss.

Clock. Each of the 42 gates whose subtree is built again under the drop
kept its leaf, or for a new gate took a leaf of the usual depth nearby. A
subtree's latency from its gate depends on its size, though (0.55 ns for the
16 registers of an SINR entry, 0.9 ns for the 399 of bias removal's datapath
gate). The rebuilt datapath subtree therefore came 0.2 ns early. Four new SINR gates
found no gate leaf with room nearby and went to one 1.8 mm away, whose wire
alone made them 0.28 ns late.

Fix
---

The update stage holds the base's unchanged cells out of its repair (they
stay free for the repair stage and the rounds, which work on extracted
wires). It first measures the base's clock arrivals on the base's extracted
wires, and then gives each gate of a rebuilt subtree a leaf within 250 um
whose arrival, with the subtree's latency, puts the subtree's registers in
the middle of the base's window, with 8x buffers in front of the gate where
the leaves nearby are early. 32 gates moved and 47 buffers went in
(``reports/r8_clock_gates.rpt``).

Results
-------

===================================  ============  ============  ============
Figure                               Base          Drop,         Drop,
                                                   ``098de54``   ``dd61ad6``
===================================  ============  ============  ============
update: base cells resized /                       24,332 /      none, held
buffers removed                                    3,978
repair stage setup, router's                       -0.003        +0.210
extraction (ns)
setup before the rounds (ns)                       -0.438        -0.108
setup, core clock paths (ns)         +0.130        -0.305        +0.017
setup, all paths (ns)                -0.049        -0.305        -0.108
hold, fast corner (ns)               +0.086        +0.085        +0.086
slew, capacitance, fanout            none          none          none
router markers, wiring, antennas     0, 0, 0       0, 0, 0       0, 0, 0
clock insertion / skew (ns)          2.668 /       2.933 /       2.735 /
                                     0.257         0.678         0.324
hub strip utilization                79.4%         79.4%         80.4%
===================================  ============  ============  ============

The base column is the base's ``12_eco_rc`` on the same reading. The
clock and utilization figures of ``098de54`` are of its repair stage,
before the rounds. Its setup read -0.619 ns after the first round and
-0.305 ns after the second.

The worst path of every reading, base and drop alike, runs from the
``test_mode`` port into the resets of the ring's ``status_snapshot``
registers (a recovery check under the one-period bound between the
clocks). Its cells and wires are the base's and time the same in both,
but its input delay counts from a register whose clock arrives 0.06 ns
later in the drop. That register is picked before the parasitics are
read. The path exists in the layout's constraints only, because every
sign-off mode holds ``test_mode`` by case analysis. The worst core clock
paths of the drop are the lane array sums (``u_lane_array.sum_column_*``),
whose cones the drop's netlist builds anew in part.

Project checks on ``dd61ad6``
-----------------------------

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
``r8-check-clock``         pass: insertion 2.735 ns, skew 0.324 ns over 24,707 sinks
``r8-check-floorplan``     pass: 62.2% outside the macros, 17 chains, chains of 1,543
                           and 1,544 registers, pins, macros, layers
``r8-utilization``         fail: hub strip 80.4% against the limit of 80% (base 79.4%)
``r8-utilization-bad``     fails as it should
``r8-scan-flush``          pass: all 17 chains, 0 wrong and 0 unknown bits
``r8-xprop``               pass on the patched RTL
``r8-compare``             pass, and ``r8-compare-bad`` fails as it should
``r8-equiv``               pass: RTL against the synthesized netlist, then that
                           netlist against ``final.v`` (exit 0 in both steps)
=========================  ==========================================================

The hub strip is the one miss. The base leaves it only 0.6 points below the
limit, and the drop adds about 10,900 um2 there: some 3,000 um2 of cells
that come with the drop's netlist (inverters, ties and rebuilt gates of the
lane array sums, and a few registers and clock buffers of bias removal),
6,200 um2 of buffers and rebuilt cones from the update's setup repair of
those sums, and 1,400 um2 from the repair stage and the rounds.

Three other ways of repairing in the update were tried. The utilization is
that of the repair stage (of the update alone in the second row):

===========================================  ================  ==================
Update's repair                              Hub strip         Setup after
                                                               the stage
===========================================  ================  ==================
base cells held (this commit)                80.4%             +0.210 (router)
base cells and the nets between them held    80.2%             +0.020 (router),
                                                               -0.150 after the
                                                               rounds
setup aimed at -0.2 ns on estimates          80.2%             +0.182 (router)
no rebuilt cones and no gate copies          80.2%             -0.145 (router)
===========================================  ================  ==================

A power and area recovery on a last round's parasitics changed no cell.
The limit was set when the base's hub strip stood at 77.1% under the
builder's tree. The trunk's base stands at 79.4%.

Run times and what was not run
------------------------------

``make r8-layout r8-rc-report`` took 24 min at 4 threads (peak 3.7 GB).
The update took 3 min, detailed route 1 min, the repair stage 2 min, each
of the three extractions 5 to 6 min and each round about a minute. CI's
``r8-layout`` runs two of the extractions and both rounds, about 13 min
more than before. ``r8-equiv`` took 1.5 min (3.7 GB) and ``r8-scan-flush``
10 s. The last build repeated the figures of an earlier one of the same
scripts exactly.

No sign-off run was made of the drop, so its own setup, hold, electrical,
clock, DRC, LVS and IR figures are still to come. The base was not rebuilt.
The drop was built on the trunk's closed base from ``R8_BASE_DB`` with the
synthesis of ``660f2dd``.
