Whole sign-off run of the trunk's build
=======================================

With the placed clock trunk as the production tree (``c4c1d1c``), ``make
signoff-base THREADS=8`` on a clean clone built the block from synthesis to
the GDS, ran the project's checks of the layout and then the whole sign-off.
That first sign-off run was stopped after 22 minutes, because the pending
list still held a row for the rtl check, which by then passed (its run on the
layout of ``fc6dd04``, alone at two jobs, passed 7 of 8 items in 45 minutes
and failed only on that row). The clone was then moved to ``64b983c``, which
takes the row out and lets make pass ``--record`` to sign-off; make found
the layout up to date, ran the project's checks again and then::

    signoff run signoff/lazarette_jd.toml --record -j 8

It took 108 minutes at 8 jobs, alone on the machine, and ended::

    SIGNOFF OPEN lazarette_jd (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

The layout is that of the record "Clock trunk against the builder's tree on
the routed block": the stages reproduced its insertion and skew (2.668 ns and
0.257 ns) and its setup at sign-off within 3 ps.

Project checks
--------------

==============================  ==================================================
Check                           Result
==============================  ==================================================
``check-floorplan``             13 macros, 259 pins, 17 chains traced,
                                utilization 54.5% outside the macros
``check-clock``                 ``12_eco_rc``: insertion 2.668 ns, skew 0.257 ns
                                over every core sink, ``ring_clk`` 1.117 ns and
                                0.023 ns
``utilization``                 every region at or below 75.0% placed
``scan-flush``                  17 chains, 0 wrong or unknown bits
``xprop``                       no control output unknown after reset
``equiv-final``                 ``12_eco_rc`` equivalent to the RTL, both steps
==============================  ==================================================

Sign-off
--------

The checks in the order they ended, with the seconds from the start::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  bench        16 of 16 items passed, 114 s
    PASS  placement    3 of 3 items passed, 191 s
    PASS  structure    6 of 6 items passed, 197 s
    PASS  grid         7 of 7 items passed, 364 s
    PASS  coverage     4 of 4 items passed, 415 s
    PASS  antenna      1 of 1 items passed, 418 s
    PASS  equiv        6 of 6 items passed, 670 s
    PASS  crossings    8 of 8 items passed, 680 s
    PASS  macros       7 of 7 items passed, 1493 s
    PASS  parasitics   3 of 3 items passed, 1878 s
    PASS  electrical   28 of 28 items passed, 1880 s
    PASS  slack        57 of 57 items passed, 1918 s
    PASS  corners      15 of 15 items passed, 1961 s
    PASS  power        4 of 4 items passed, 2873 s
    PASS  gatesim      24 of 24 items passed, 2992 s
    PASS  exceptions   3 of 3 items passed, 3293 s
    PASS  clocks       24 of 24 items passed, 3296 s
    PASS  constrained  26 of 26 items passed, 3296 s
    PASS  sdc          33 of 33 items passed, 3300 s
    PASS  drc          3 of 3 items passed, 4168 s
    PASS  ir           2 of 2 items passed, 4614 s
    PASS  lvs          10 of 10 items passed, 4761 s
    OPEN  mutants      1 of 2 items passed, 4892 s
            fail control: 65 % (at least 70), 13 of 20 caught
    PASS  routing      6 of 6 items passed, 5430 s
    PASS  rtl          7 of 7 items passed, 6472 s
    PASS  goals        3 of 3 items passed, 0 s

Main figures of the run (``report.json``):

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
setup, func, slow corner               +0.235 ns
setup, capture and shift, slow corner  +0.232 ns
hold, every mode, fast corner          +0.089 ns
clock arrival of ``clk``, slow         2.704 ns, skew 0.383 ns
clock slew, worst                      57 ps
static IR drop, worst rail             0.07% (0.82 mV)
power, workload at typical             143.9 mW, 44.6 mW of clock
synthesized cells                      180,237 (168,068 logic)
placed cells, cell area                205,275, 3,334,624 um2
wire length, vias                      13.73 m, 1,622,956
DRC violations, router violations      0, 0
=====================================  ==========================

The slack check's skew is the spread of clock arrival over the timed
registers at the slow corner with sign-off's derating, so it reads wider than
the project's clock check on the flow's extraction. The gate-level
simulation of both the synthesized and the final netlist passed from three
random starts and from all ones. The rtl check proved 72,597 of 74,752
compare points and left 2,155 (the bias removal's partial sums and the
hub's retimed registers) to 20,000 random cycles, which matched.

``--record`` wrote the run's main figures to ``runs/signoff.csv``, so later
runs compare against them (within 2%); this run itself compared nothing
there.

Not run or not checked
----------------------

DRC ran without the kit's extra rules (sign-off leaves them out above 10,000
cells) and did not check density. The control mutants stay open at 13 of 20
against 14, with the attempts listed in the testbench README. Crossings in
shift mode were not searched, since that mode only shifts the chains.
