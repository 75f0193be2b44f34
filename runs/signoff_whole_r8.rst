Whole sign-off run of the drop
==============================

The drop's layout was built on the base of record "Whole sign-off run of
the trunk's build", in the same clone, with the ECO of ``a929a35`` (``make
r8-layout r8-equiv THREADS=8``, 929 s, both proof steps EQUIVALENT). Then,
alone on the machine apart from the project's checks of the drop and a
layout run of at most 4 GB::

    signoff run signoff/lazarette_jd_r8.toml --record -j 8

It took 111 minutes and ended::

    SIGNOFF FAIL lazarette_jd_r8 (not signed off): 28 passed; failed: clocks;
    open: mutants; not applicable: rebuilt, levels, faults, record

The drop's project checks on the same layout:

==============================  ==================================================
Check                           Result
==============================  ==================================================
``r8-check-floorplan``          62.2% outside the macros, 17 chains traced
``r8-check-clock``              insertion 2.735 ns, skew 0.324 ns
``r8-utilization``              FAIL: hub strip 80.4% against 80% (base 79.4%)
``r8-scan-flush``               17 chains, 0 wrong or unknown bits
``r8-xprop``                    no control output unknown after reset
``r8-compare``                  13 macros and 261 pins equal to the base's
``r8-equiv``                    equivalent to the patched RTL in both steps
==============================  ==================================================

Sign-off
--------

The checks in the order they ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  bench        16 of 16 items passed, 168 s
    PASS  structure    6 of 6 items passed, 234 s
    PASS  antenna      1 of 1 items passed, 440 s
    PASS  grid         7 of 7 items passed, 605 s
    PASS  placement    3 of 3 items passed, 636 s
    PASS  coverage     4 of 4 items passed, 821 s
    PASS  equiv        6 of 6 items passed, 966 s
    PASS  crossings    8 of 8 items passed, 1667 s
    PASS  frozen       4 of 4 items passed, 1854 s
    PASS  macros       7 of 7 items passed, 2433 s
    PASS  gatesim      24 of 24 items passed, 2473 s
    PASS  electrical   28 of 28 items passed, 2594 s
    PASS  parasitics   3 of 3 items passed, 2599 s
    PASS  corners      15 of 15 items passed, 2621 s
    PASS  slack        57 of 57 items passed, 2621 s
    PASS  power        4 of 4 items passed, 2960 s
    PASS  exceptions   3 of 3 items passed, 4062 s
    FAIL  clocks       21 of 24 items passed, 4065 s
            fail slew/func/typ_1p20V_25C: 316.83 ps (at most 150),
            u_bias_removal.divide_beta$_DFFE_PP0P_/CLK (and the same in capture and shift)
    PASS  constrained  26 of 26 items passed, 4066 s
    PASS  sdc          33 of 33 items passed, 4067 s
    PASS  drc          3 of 3 items passed, 4376 s
    PASS  lvs          10 of 10 items passed, 4402 s
    OPEN  mutants      1 of 2 items passed, 4724 s
            fail control: 65 % (at least 70), 13 of 20 caught
    PASS  ir           2 of 2 items passed, 5248 s
    PASS  routing      6 of 6 items passed, 6130 s
    PASS  rtl          7 of 7 items passed, 6600 s
    PASS  goals        3 of 3 items passed, 0 s

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
setup, func, slow corner               +0.230 ns
setup, capture and shift, slow corner  +0.547 ns
hold, every mode, fast corner          +0.107 ns
static IR drop, worst rail             0.07% (0.83 mV)
power, workload at typical             145.2 mW, 45.5 mW of clock
synthesized cells                      186,828 (173,950 logic)
placed cells, cell area                215,347, 3,497,858 um2
=====================================  ==========================

The rtl check proved 75,947 of 78,229 compare points and left 2,282 (bias
removal's divider and partial sums, the hub's retimed registers) to 20,000
random cycles, which matched. The bench ran 56,759 cycles at the worst slot,
against the bar of 58,333, and covered 99.9% of lines and 99.7% of branches.
The ``[frozen]`` table held: the drop keeps the base's ports, pin shapes,
pin order and outline.

Cause of the clock failure
--------------------------

One clock pin breaks the clock slew limit of 150 ps at the typical corner
(316.8 ps in all three modes): ``u_bias_removal.divide_beta``, a register
that the drop adds in the east strip at (2,979.8, 786.2) um. The update
stage moved it onto the leaf ``clknet_leaf_7_clk_tap_upper_east46019``,
whose 8x driver stands at (1,936.3, 1,534.7) um, about 1.8 mm away, because
no leaf at the usual depth nearby had room. The leaf's other five sinks sit
beside its driver. The fix belongs in the update's choice of leaf: bound the
distance, and where no leaf within it has room, give the new sinks a leaf
buffer of their own on a parent with room. Sign-off's slack check passed on
this layout, since the long wire only adds latency to one register.

Not run or not checked
----------------------

DRC ran without the kit's extra rules and did not check density. The drop's
control mutants stay open at 13 of 20. The hub strip miss is listed in
``tests/listed_misses.tsv``.
