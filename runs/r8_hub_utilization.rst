The drop's hub strip kept to the base's cells
=============================================

The hub strip lies between the two lane bands and holds the pivot unit, the
broadcast root, the ends of the lane array's partial sums and the sequencer.
The base fills it to 79.4%, and the drop's layout of ``dd61ad6`` took it to
80.4%, over the utilization check's 80%. The patch changes bias removal, the
demapper, the correlation builder's header check, the block ID in the
package and one wire at the top, and none of these sits in the hub strip.
All runs below are ``make r8-layout`` at 4 threads on the trunk base closed
at sign-off (``12_eco_rc``), with the drop's synthesis of the run in record
"Closing the drop's layout on sign-off's parasitics".

Cause
-----

We compared every cell of the drop's final database with the base's
``12_eco_rc`` and with the drop's stage databases in between. The hub strip
gained 10,547 um2 (1,116 cells added, 58 removed, 130 resized). Each added
cell was given to the unit of the nearest netlist cell on its nets. 9,676
um2 of it belongs to the lane array, 272 um2 to the sequencer and 34 um2 to
the pivot unit, none of which the patch changes. Only 604 um2 belongs to
changed units (register ring 305, bias removal 288, demapper 11).

===================================  =========  ===================================
Stage                                um2        What came
===================================  =========  ===================================
update, netlist and clock            +4,634     2,183 um2 of the drop's own lane
                                                array gates, 1,031 um2 of gates
                                                under the update's own names,
                                                91 um2 of clock buffers, less
                                                484 um2 of the base's gates
update, repair of the new logic      +4,543     3,734 um2 of buffers and 2,627
                                                um2 of rebuilt cones, nearly all
                                                on the lane array
repair stage                         +1,158     533 um2 of buffers and resized
                                                cells, on the lane array
two rounds on sign-off's parasitics  +212       hold buffers
===================================  =========  ===================================

This bears out that record's split (about 3,000, 6,200 and 1,400 um2). The
lane array's RTL is the base's, but flat synthesis of the whole patched
design builds parts of it with other gates. The drop's netlist gives the
lane array 112,334 cells against the base's 112,229, and single lanes differ
by -748 to +1,744 um2. The update found 5,014 inputs of registers, macros
and ports whose signal it could not find in the base's cells, and brought
5,664 gates of the drop's netlist for them. Those cones came in unsized and
on placement estimates, and the update's repair of the new logic then
buffered and rebuilt them.

Fix
---

The drop's target netlist now keeps the base's synthesized cone wherever the
patch leaves the logic alone. For every register input, macro pin and output
port of the drop, ``scripts/merge_netlists.py`` takes the cone of the base's
netlist back to registers, macros and ports. It takes the drop's cone
instead where the sink is new, lies in a changed unit, or where either cone
passes through a changed unit or starts at a register that the drop removes,
and for an output port that either netlist drives straight from a register.
It stops where both cones would drive one net. The changed units are bias
removal, the demapper, the correlation builder and the register ring,
because the ring reads the block ID. The layout's netlist stage then adds
the base's scan structure to that netlist as before.

::

  sinks 79119: base 60316, changed module 15003, new 3723, port on a register 77
  combinational cells: 124633 from the base, 37657 from the drop

We proved that netlist equal to the drop's synthesis, register by
register, with the second step of the proof (9 s), and ``make r8-equiv``
later proved the final netlist equal to the patched RTL in both steps
(exit 0). The update still finds 5,391 inputs whose signal it must bring
in (5,014 before), but it brings 5,272 gates in place of 5,664, and only
258 new cells land outside the east strip, against 842 before. We did not
look into the 377 further inputs.

Results
-------

The timing figures are ``make r8-rc-report``, the flow's timer on the
kit's extraction scaled for the slow corner (setup) and the fast corner
(hold). The base column is the base's ``12_eco_rc`` on the same reading.

===================================  ============  ============  ============
Figure                               Base          Drop,         Drop,
                                                   ``dd61ad6``   this fix
===================================  ============  ============  ============
hub strip utilization                79.4%         80.4%         79.5%
hub strip cell area (um2)            807,677       818,224       808,941
whole core outside the macros        60.2%         63.1%         63.0%
east strip                           26.4%         44.4%         44.3%
cells (no fillers)                   205,275       215,347       214,419
update: cells added / removed                      10,002 / 470  9,004 / 424
nets routed again                                  12,138        10,347
repair stage setup, router's                       +0.210        +0.257
extraction (ns)
setup before the rounds (ns)                       -0.108        +0.064
setup, core clock paths (ns)         +0.130        +0.017        +0.180
setup, all paths (ns)                -0.049        -0.108        +0.084
hold, fast corner (ns)               +0.086        +0.086        +0.086
slew, capacitance, fanout            none          none          none
router markers, wiring, antennas     0, 0, 0       0, 0, 0       0, 0, 0
clock insertion / skew (ns)          2.668 /       2.735 /       2.772 /
                                     0.257         0.324         0.361
===================================  ============  ============  ============

The hub strip now gains 1,264 um2 over the base, of which 145 um2 lies on
the lane array. The rest is buffers on the register ring (434 um2), bias
removal, the sequencer and the core reset synchronizer. The worst core
clock path now runs from the lane array's pivot column into the pivot unit
(+0.180 ns), and the worst of all paths is still the recovery check from
``test_mode`` into the ring's ``status_snapshot`` resets (+0.085 ns), which
only the layout's constraints hold. Clock skew grew by 0.037 ns, and the
latest sink is a new SINR register of bias removal::

  earliest 2.411 ns at u_lane_array.g_lane[2].u_lane.g_bank[0].g_entry[2].value[21]$_DFF_P_/CLK
  latest   2.772 ns at u_bias_removal.g_sinr[4].entry_sinr[0]$_DFF_P_/CLK
  PASS clock skew: 0.361 ns, limit 0.600 ns

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
``r8-utilization``         pass: hub strip 79.5% (base 79.4%), every region at or
                           below 80%
``r8-check-clock``         pass: insertion 2.772 ns, skew 0.361 ns over 24,707 sinks
``r8-rc-report``           setup +0.084 ns, TNS 0, hold +0.272 ns slow and +0.086 ns
                           fast, no slew, capacitance or fanout violation
``r8-compare``             pass: 13 macros and 261 pins equal the base's
``r8-scan-flush``          pass: all 17 chains (1,543 and 1,544 registers, and 87),
                           0 wrong and 0 unknown bits
``r8-equiv``               pass: RTL against the synthesized netlist, then that
                           netlist against ``final.v`` (exit 0 in both steps)
``r8-check-floorplan``     pass: 62.0% outside the macros, 17 chains, pins, macros,
                           layers
``r8-merge-bad``           the merge stops on a port that both cones would drive
``r8-layout-bad``,         each fails as it should (moved macro, changed gate,
``r8-equiv-bad``,          changed free area, moved macro)
``r8-utilization-bad``,
``r8-compare-bad``
=========================  ==========================================================

Run times and what was not run
------------------------------

``make r8-layout`` took 19 min 36 s at 4 threads with a peak of 3.6 GB. The
merge took 40 s (0.8 GB), ``r8-rc-report`` 5 min 51 s (2.0 GB),
``r8-equiv`` 3 min 13 s at 2 threads (3.4 GB), ``r8-layout-bad`` 3 min 22 s
(3.6 GB), ``r8-check-clock`` 42 s and ``r8-scan-flush`` 12 s.

The base was not rebuilt, and the drop's synthesis was not run again. Both
came from the build of that record's run. No sign-off run was made, so the
drop's own setup, hold, electrical, DRC, LVS and IR figures at sign-off are
still to come. ``r8-xprop`` was not run again, since the RTL did not
change, and neither were CI, the views or the integration notes' figures.
