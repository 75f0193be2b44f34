Both revisions by one ``make signoff`` from a clean clone
=========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
``ef5d7b2`` whose ``build`` folder was empty, alone on the build machine. It
built the base from synthesis to the GDS, ran the project's checks of it and
its whole sign-off run, then built the drop by its ECO on that base to the
GDS, ran the drop's equivalence proof and project checks, and its whole
sign-off run. The base's part ended 115 minutes after the start. The kernel
stopped the drop's whole run for memory after 3,028 s (gatesim had
passed; DRC, LVS and a routing tile ran beside sign-off's own process of
19 GB), and make ended with status 2. The drop's project checks had all
passed before that run began. The drop's whole run was then made again by
its command in the same clone, with only ``make views`` beside it for its
first three minutes::

    signoff run signoff/lazarette_jd_r8.toml --record -j 6

Its memory, sampled every 20 s, peaked at 40.2 GB of 47 GB. ``make
signoff`` now runs both whole runs at ``SIGNOFF_JOBS`` jobs, 6 by default.

==========================================  ==========
Part                                        Minutes
==========================================  ==========
base: synthesis to the GDS, project checks  16
base: whole sign-off run                    99
drop: ECO stage to the GDS, proof, checks   23
drop: whole sign-off run, at 6 jobs         141
==========================================  ==========

The base's whole run ended::

    SIGNOFF OPEN lazarette_jd (not signed off): 28 passed; open: mutants;
    not applicable: frozen, rebuilt, levels, faults, record

and the drop's::

    SIGNOFF OPEN lazarette_jd_r8 (not signed off): 29 passed; open: mutants;
    not applicable: rebuilt, levels, faults, record

In each, the only open check is the control mutants (13 of 20 caught
against 14, with the same seven survivors), which ``signoff/pending``
lists with its three attempts.

The base reproduces the earlier build
-------------------------------------

The base's earlier figures come from a ``make signoff-base`` build of
``c4c1d1c`` and a whole run at ``64b983c`` (record "Whole sign-off run of
the trunk's build"). Of the 103 figures in the two runs' ``report.json``,
102 are equal to the last digit; the one that differs is the wall time of
the bench's simulation (73.1 s against 75.0 s). The project's clock check
reads the same insertion and skew (2.668 ns and 0.257 ns), and
``--record`` rewrote the base's rows of ``runs/signoff.csv`` with the same
values.

The drop's final DEF and final netlist equal those of the build at
``8f8b7d5`` byte for byte, and 107 of the 108 figures of its
``report.json`` equal that build's whole run (record "Clock leaves of the
drop, and its second whole sign-off run"); the other is again the bench's
wall time (100.7 s against 118.0 s). ``make views`` in the same clone took
162 s for both revisions, and every view that was compared (the LEF
abstracts, netlists, slow and fast Liberty and typical SPEF of both) equals
the earlier build's byte for byte, so the figures of the integration notes
stand.

Project checks
--------------

====================================  ==================================  ==================================
Check                                 Base                                Drop
====================================  ==================================  ==================================
floorplan check                       13 macros, 17 chains traced,        13 macros, 17 chains traced,
                                      54.5% outside the macros (placed)   61.9% outside the macros (routed)
clock insertion / skew, every core    2.668 / 0.257 ns,                   2.789 / 0.377 ns,
sink, slow corner                     ``ring_clk`` 1.117 / 0.023 ns       ``ring_clk`` 1.119 / 0.022 ns
utilization by region                 every region at or below 75%        every region at or below 80%,
                                      (hub strip 73.1% placed)            hub strip 79.5%, east strip
                                                                          44.2% against 26.4%
scan flush                            17 chains, 0 wrong or unknown bits  17 chains, 0 wrong or unknown bits
four-state check                      no control output unknown after     no control output unknown after
                                      reset                               reset
final netlist against the RTL         equivalent, both steps              equivalent, both steps
macros and pins against the base      -                                   13 macros and 261 pins equal
====================================  ==================================  ==================================

Sign-off
--------

The base's checks in the order they ended, with the seconds from the
start::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  placement    3 of 3 items passed, 123 s
    PASS  bench        16 of 16 items passed, 139 s
    PASS  structure    6 of 6 items passed, 160 s
    PASS  grid         7 of 7 items passed, 289 s
    PASS  antenna      1 of 1 items passed, 313 s
    PASS  macros       7 of 7 items passed, 350 s
    PASS  coverage     4 of 4 items passed, 412 s
    PASS  crossings    8 of 8 items passed, 571 s
    PASS  equiv        6 of 6 items passed, 721 s
    PASS  parasitics   3 of 3 items passed, 1551 s
    PASS  electrical   28 of 28 items passed, 1564 s
    PASS  slack        57 of 57 items passed, 1640 s
    PASS  corners      15 of 15 items passed, 1642 s
    PASS  exceptions   3 of 3 items passed, 2391 s
    PASS  constrained  26 of 26 items passed, 2394 s
    PASS  clocks       24 of 24 items passed, 2395 s
    PASS  sdc          33 of 33 items passed, 2396 s
    PASS  gatesim      24 of 24 items passed, 3068 s
    PASS  power        4 of 4 items passed, 3248 s
    PASS  drc          3 of 3 items passed, 3540 s
    PASS  lvs          10 of 10 items passed, 4396 s
    OPEN  mutants      1 of 2 items passed, 4461 s
    PASS  routing      6 of 6 items passed, 4680 s
    PASS  ir           2 of 2 items passed, 4772 s
    PASS  rtl          7 of 7 items passed, 5937 s

The drop's::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 73 s
    PASS  bench        16 of 16 items passed, 199 s
    PASS  structure    6 of 6 items passed, 279 s
    PASS  antenna      1 of 1 items passed, 502 s
    PASS  grid         7 of 7 items passed, 598 s
    PASS  coverage     4 of 4 items passed, 872 s
    PASS  equiv        6 of 6 items passed, 1170 s
    PASS  macros       7 of 7 items passed, 1329 s
    PASS  crossings    8 of 8 items passed, 1472 s
    PASS  placement    3 of 3 items passed, 1767 s
    PASS  frozen       4 of 4 items passed, 1805 s
    PASS  power        4 of 4 items passed, 2728 s
    PASS  electrical   28 of 28 items passed, 2758 s
    PASS  parasitics   3 of 3 items passed, 2761 s
    PASS  slack        57 of 57 items passed, 2773 s
    PASS  corners      15 of 15 items passed, 2776 s
    PASS  gatesim      24 of 24 items passed, 4595 s
    PASS  exceptions   3 of 3 items passed, 4625 s
    PASS  constrained  26 of 26 items passed, 4627 s
    PASS  clocks       24 of 24 items passed, 4628 s
    PASS  sdc          33 of 33 items passed, 4629 s
    PASS  drc          3 of 3 items passed, 4633 s
    PASS  lvs          10 of 10 items passed, 5508 s
    PASS  ir           2 of 2 items passed, 5595 s
    PASS  routing      6 of 6 items passed, 6459 s
    OPEN  mutants      1 of 2 items passed, 6513 s
            fail control: 65 % (at least 70), 13 of 20 caught
    PASS  rtl          7 of 7 items passed, 8470 s

Main figures of the two runs (``report.json``):

=====================================  ======================  ======================
Figure                                 Base                    Drop
=====================================  ======================  ======================
setup, worst of all modes, slow         +0.232 ns               +0.182 ns
hold, every mode, fast corner          +0.089 ns               +0.107 ns
static IR drop, worst rail             0.07%                   0.07%
power, workload at typical             143.9 mW (44.6 clock)   144.7 mW (45.1 clock)
synthesized cells                      180,237                 186,828
placed cells, cell area                205,275,                214,212,
                                       3,334,624 um2           3,485,539 um2
wire length, vias                      13.73 m, 1,622,956      14.29 m, 1,711,836
DRC violations, router violations      0, 0                    0, 0
=====================================  ======================  ======================

Not run or not checked
----------------------

DRC ran without the kit's extra rules (sign-off leaves them out above 10,000
cells) and did not check density. Crossings in shift mode were not searched,
since that mode only shifts the chains. The bench's runs took 73 s (base)
and 101 s (drop) inside the whole runs, against the 40 s that
sign-off advises, with other checks sharing the machine; the testbench
README gives 39.7 s for the base alone on a lightly loaded machine. The
views were built afterwards by ``make views`` in the same clone (section
Views of the integration notes). ``signoff run --release`` was not run,
since its bars admit nothing open.
