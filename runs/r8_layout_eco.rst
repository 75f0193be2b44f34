Release 8 layout ECO on the routed base
=======================================

The drop was laid out as an ECO on a routed base of the current RTL (the
base's repair stage at +0.156 ns setup and +0.032 ns hold at the fast
corner, 0 router markers), with ``make r8-layout`` at 4 threads and
``R8_BASE_DB`` naming that base's ``10_eco.odb``, because the stage on
sign-off parasitics that will write the base's ``final.odb`` is not there
yet. Macros, pins and the die area came out identical to the base's, which
the update stage checks before it writes its database.

Synthesis
---------

The patched RTL came to 186,841 cells with the base's operator choices and
to 187,081 without them, against 180,250 for the base. The base's second
synthesis at 4 threads wrote a netlist identical to the one that the base's
layout was built from. Synthesis built 455 of the drop's 544 operators as
the base's run had, and gave 24,781 registers and a cell area of
4,788,308 um2 (4,674,577 for the base) at the same estimated period of
7.40 ns. Each synthesis took about a minute.

What went wrong first
---------------------

Handed the synthesized netlist as it was, the layout tool's netlist update
turned all 23,572 scan flops back into plain ones and tied the
``scan_out`` ports low again, because the netlist has neither. The ECO
therefore first gives the drop's netlist the base's scan structure (scan
flops, chain order, ``scan_out`` gates). The tool's own update of a routed
layout then placed the new cells across the lane slices rather than in the
east strip (median x 2,415 um, strip from 2,798 um), and the placement
estimate had the demapper 2.7 ns late. The ECO places the new cells itself.

The new registers came onto leaves of the clock tree that already had their
8 sinks (one demapper leaf had 263). The gate subtrees that gained sinks
are now built again by the tree builder, and a new sink of the core clock
moves to a leaf with room. In the second run that leaf was the nearest one
of any depth, and new registers on leaves that the base uses for clock
gates got their clock 1 ns early (``u_bias_removal.divide_beta`` at
1.678 ns, 0.959 ns of skew). The third run keeps each new sink to a leaf of
its own kind at the depth that most of those leaves have (depth 11 for
registers, 8 for clock gates).

Runs
----

The base row is the base's routed database timed the same way. Runs 1 and
2 moved new sinks of the core clock to the nearest leaf with room (of any
kind, then of their own kind), run 3 is the stage script of ``28d66cc``.
Timing is the flow's extraction, setup at the slow corner and hold at both.

==========================  ==========  ==========  ==========  ==========
Figure                      Base        Run 1       Run 2       Run 3
==========================  ==========  ==========  ==========  ==========
Cells (no fillers)          202,850                             211,936
Cells added / removed                   12,897 /    13,146 /    12,167 /
                                        3,674       3,975       3,454
Global route overflow                   136         151         175
after the update
Nets routed anew                        38,055      38,196      37,295
Router markers, wiring      0, 0, 0     0, 0, 0     0, 0, 0     0, 0, 0
faults, antennas
Setup WNS, routed (ns)                  -0.642      -0.131      -0.331
Setup WNS, repaired (ns)    +0.156      -0.085      +0.284      +0.242
Hold, fast corner (ns)      +0.032      +0.032      +0.023      +0.025
Hold, slow corner (ns)      +0.171      +0.129      +0.130      +0.102
Core clock latency (ns)     1.954 to    1.533 to    1.678 to    1.959 to
                            2.582       2.700       2.637       2.643
Core clock skew (ns)        0.628       1.167       0.959       0.684
Update stage (s)                        218         297         340
Detailed route stage (s)                90          91          91
Repair stage (s)                        114         114         278
==========================  ==========  ==========  ==========  ==========

A fourth run, with the stage scripts reaching the layout tool's own
commands through the hooks, gave exactly the figures of run 3, and
``make r8-equiv`` passed on its netlist too. Run 3 took 13 min 22 s for
``make r8-layout`` in all, the GDS (325 MB,
written in 63 s after 44 s of reading the DEF) included. The update's
incremental global route ended with overflow, which the detailed router
cleared in every run. The repair kept all three of its rounds in run 3:

=========  ==========  ==========  ==========  =================
Round      Setup WNS   Setup TNS   Hold (ns)   Pins at or over
           (ns)        (ns)                    a limit
=========  ==========  ==========  ==========  =================
routed     -0.331      -2.179      +0.007      1
1          +0.187      0           +0.024      0
2          +0.239      0           +0.024      1
3          +0.241      0           +0.024      0
=========  ==========  ==========  ==========  =================

The worst setup paths after repair are the base's own lane array sums and
pivot registers, not the drop's logic. The latest clock arrival is now a
new SINR register of bias removal (2.643 ns), 0.061 ns after the base's
latest, so the skew by this report grows from 0.628 to 0.684 ns. Both are
over the specification's 0.6 ns by this report, which counts the SRAM clock
pins, and neither has been measured with the project's clock check.

Each run changed the same logic: 8,888 cells came with the netlist, among
them 1,209 registers and 32 clock gates, and 455 went, among them 52
registers. The cells added and removed in the table also count the tree's
and the repair's buffers. Of the 212,542 nets of run 3, 37,295 were routed
anew. The netlist update opened 1,747 of them, and the tree builder's trial
repair (11,511 nets) and the setup repair after it (11,594) most of the
rest, since both rebuild cones of logic across the block.

The new registers are stitched into the 16 core chains in equal shares, and
every core chain now holds 1,543 or 1,544 registers (1,470 to 1,472 in the
base). Chain 16 on ``ring_clk`` keeps its 87.

Floorplan and scan check
------------------------

The project's floorplan check, run by hand on the drop's databases, passed
the macros, keep-outs, macro orientation, factor rows, pin sides, the 17
chains traced from their ports, scan coverage, chain balance (1,543 to
1,544 registers) and the routing layers. It then stopped at its wire check,
which it runs on placed databases only (``odb::getWireShapes`` is unknown
on a routed one). On the update stage's database, which has no fillers, the
cells fill 60.0% of the core outside the macros, against 54.5% for the
base's placed database and the specification's 63% for the drop. On the
final database the item fails, because it counts the fillers.

Equivalence
-----------

``make r8-equiv`` proved the drop's final netlist equal to the patched RTL
in its two steps (RTL against the synthesized netlist, then that netlist
against the final one with registers paired by name), in about two and a
half minutes. The second step set aside 7 cells of the final netlist that
only load a net. ``make r8-equiv-bad`` turned the first ``sg13g2_nand2_1``
of a copy of the final netlist into a ``sg13g2_nor2_1``, and the second
step found it (exit 1). ``make r8-layout-bad`` moved the factor macro F0 by
one site before the update stage's own comparison, and the stage stopped
with "a macro, a pin or the outline differs from the base" and wrote no
database.

On the base's last repaired stage
---------------------------------

The same stage ran again from ``12_eco_rc`` of the build of ``fc6dd04`` (the
base after its two repair rounds on sign-off's parasitics), at 8 threads,
with the make targets of ``24c83b8`` in 455 s:

==========================  ==========
Figure                      Drop
==========================  ==========
cells added / removed       12,532 / 3,680
registers added / removed   1,209 / 52
nets routed again           37,305 of 213,014
router markers, wiring      0, 0, 0
faults, antennas
setup WNS after repair      +0.245 (-0.217 before)
hold, fast / slow           +0.050 / +0.150
==========================  ==========

``r8-check-floorplan``, ``r8-utilization`` and its bad case,
``r8-compare`` and its bad case and ``r8-equiv`` passed on it.

What was not run
----------------

Sign-off has not run on the drop, so there are no figures yet with its
parasitics and OCV, nor its electrical, antenna, DRC, LVS and IR-drop
checks. The flow's own report on the final database lists no slew,
capacitance or fanout violator. The scan flush was not run on the drop, and
its chain record in ``build/r8/flow/scan_chains.txt`` has not been
simulated. The project's clock check has not been run on the drop either.
The base was the one routed build named above, not a build of this commit.
