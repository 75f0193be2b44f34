Clock leaves of the drop, and its second whole sign-off run
============================================================

The drop's first whole run (record "Whole sign-off run of the drop") failed
on one clock pin: ``u_bias_removal.divide_beta``, a new register in the east
strip, hung on a leaf whose 8x driver stood 1.8 mm away, and saw 316.8 ps of
clock slew at the typical corner against 150 ps. The update stage had taken
the nearest leaf with room at the usual depth, however far, because every
leaf near the register was full.

Fix
---

A new register now takes a leaf with room only within 250 um, at the usual
depth or one level off. Where every leaf that close is full, the nearest full
leaf at the usual depth gets a sibling, a buffer of the same cell placed
beside the register and fed from that leaf's parent, provided the parent
drives fewer than 8 pins (the base's parents drive 1 to 7). The sibling
then takes the next new sinks around it. A gate of a rebuilt subtree whose
suitable leaves within 250 um are all full takes such a sibling before a
leaf farther off. The build also carries the target netlist that keeps the
base's cones outside the changed units (record "The drop's hub strip kept to
the base's cells").

The drop was built again on the same base, in the same clone, at
``4c3e422`` (``make r8-layout THREADS=8``, 20 minutes, then ``make -k
r8-checks r8-equiv r8-rc-report THREADS=4``, 9.5 minutes). A whole sign-off
run of that layout was stopped after 26 minutes, because its ir and frozen
checks could not read the netlist::

    ERROR: Cannot add cell `\r8_clock_leaf_0' because a signal with the same
    name was already created

The update had given each sibling's cell and net the same name. ``8f8b7d5``
names them ``r8_clkbuf_leaf_N`` and ``r8_clknet_leaf_N``, and the drop's
final stage now stops on any cell that has a net's name. On the layout of
``4c3e422`` it stopped as it should (``6 cells have a net's name, such as
r8_clock_leaf_0``). The drop was built once more at ``8f8b7d5`` (18 minutes,
checks 8 minutes at 8 threads), with the same figures below to the last
digit. From the update's log::

    Clock: 37 new sinks moved to core clock leaves with room (7 off the usual depth, 0 farther than 250 um), 3 sibling leaves added, 42 gate subtrees rebuilt in place of 141 buffers
    Clock: 36 gates of rebuilt subtrees moved to other leaves, 11 buffers in front of gates, 6 sibling leaves in all

A scan of every clock net from a buffer into clock pins on the last
round's database found the farthest core sink 503 um from its leaf driver
(a rebuilt gate behind its 8x buffers), against 1,792 um before.

=====================================  ===========  ===========  ===========
Figure                                 ``a929a35``  ``0cff2cc``  ``8f8b7d5``
=====================================  ===========  ===========  ===========
cells added / removed by the update    10,002 /     9,004 /      8,969 /
                                       470          424          424
new sinks off the usual depth          18 of 37     not counted  7 of 37
buffers in front of rebuilt gates      47           not counted  11
farthest core sink from its leaf       1,792 um     1,775 um     503 um
setup, flow's reading, all paths       -0.108 ns    +0.084 ns    +0.035 ns
setup, flow's reading, ``clk``         +0.017 ns    +0.180 ns    +0.141 ns
hold, fast corner, flow's reading      +0.086 ns    +0.086 ns    +0.086 ns
``r8-check-clock`` insertion / skew    2.735 /      2.772 /      2.789 /
                                       0.324 ns     0.361 ns     0.377 ns
hub strip (``r8-utilization``)         80.4% fail   79.5%        79.5%
=====================================  ===========  ===========  ===========

``a929a35`` is the layout of the first whole run, ``0cff2cc`` the kept
cones alone, without a sign-off run. The core clock's worst path is 0.039
ns below the kept cones' layout and the skew 0.016 ns above it. The two
differ only in the clock choices of the update, but we have not compared
their paths one by one.

The flow's worst path at ``8f8b7d5`` is ``test_mode`` into the ring's
status registers (recovery against ``ring_clk``, layout constraints only),
as before. ``r8-scan-flush`` (17 chains, 0 wrong or unknown bits),
``r8-xprop``, ``r8-compare`` and ``r8-equiv`` (EQUIVALENT in both steps)
passed. Sign-off's clock and electrical checks alone on the layout of
``4c3e422`` (``signoff run signoff/lazarette_jd_r8.toml --only
clocks,electrical -j 4``, 48 minutes) passed: the worst clock slew is 57.0 ps at
``u_correlation_builder.read_tag[2][3]``, and none of 24,781 clock pins is
over 150 ps.

Whole run
---------

Then, in the same build, with only a views run of 2 GB beside it::

    signoff run signoff/lazarette_jd_r8.toml --record -j 8

It took 109 minutes and ended::

    SIGNOFF OPEN lazarette_jd_r8 (not signed off): 29 passed; open: mutants;
    not applicable: rebuilt, levels, faults, record

The checks in the order they ended::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  bench        16 of 16 items passed, 175 s
    PASS  structure    6 of 6 items passed, 312 s
    PASS  antenna      1 of 1 items passed, 575 s
    PASS  placement    3 of 3 items passed, 587 s
    PASS  coverage     4 of 4 items passed, 964 s
    PASS  equiv        6 of 6 items passed, 1108 s
    PASS  grid         7 of 7 items passed, 1775 s
    PASS  frozen       4 of 4 items passed, 1999 s
    PASS  macros       7 of 7 items passed, 2456 s
    PASS  crossings    8 of 8 items passed, 2606 s
    PASS  gatesim      24 of 24 items passed, 2606 s
    PASS  parasitics   3 of 3 items passed, 2742 s
    PASS  electrical   28 of 28 items passed, 2742 s
    PASS  slack        57 of 57 items passed, 2758 s
    PASS  corners      15 of 15 items passed, 2759 s
    PASS  power        4 of 4 items passed, 3910 s
    PASS  drc          3 of 3 items passed, 4322 s
    PASS  exceptions   3 of 3 items passed, 4334 s
    PASS  clocks       24 of 24 items passed, 4338 s
    PASS  constrained  26 of 26 items passed, 4339 s
    PASS  sdc          33 of 33 items passed, 4341 s
    PASS  lvs          10 of 10 items passed, 4538 s
    OPEN  mutants      1 of 2 items passed, 4686 s
            fail control: 65 % (at least 70), 13 of 20 caught
    PASS  ir           2 of 2 items passed, 5629 s
    PASS  routing      6 of 6 items passed, 6133 s
    PASS  rtl          7 of 7 items passed, 6479 s
    PASS  goals        3 of 3 items passed, 0 s

=====================================  ===================  ===================
Figure                                 first run            this run
                                       (``a929a35``)        (``8f8b7d5``)
=====================================  ===================  ===================
verdict                                SIGNOFF FAIL         SIGNOFF OPEN
worst clock slew, typical corner       316.8 ps             57.0 ps
setup, func, slow corner               +0.230 ns            +0.229 ns
setup, capture and shift, slow         +0.547 ns            +0.182 ns
hold, every mode, fast corner          +0.107 ns            +0.107 ns
static IR drop, worst rail             0.07% (0.83 mV)      0.07% (0.83 mV)
power, workload at typical             145.2 mW             144.7 mW
placed cells, cell area                215,347,             214,212,
                                       3,497,858 um2        3,485,539 um2
=====================================  ===================  ===================

The worst setup path in func is a factor macro's read into its output
register (``u_factor_mem_4``). Capture and shift now bind on the recovery
check from ``rst_n`` into ``u_lane_array.g_lane[7].u_lane.multiply_valid``
(+0.182 ns, against +0.547 ns on the first run's worst path), through the
test-mode reset bypass and a chain of about 50 repair buffers. In func the
reset comes from its synchronizer, so the path exists in test modes alone.
The worst hold path at the fast corner is inside lane 0 (+0.107 ns), as in
the base. The rtl check proved 22,563 of 24,854 registers' next states and
every output, clock, reset and macro input, and the other registers matched
in 64 random runs of 20,000 cycles. The ``[frozen]`` table held, and the
clock check found none of 24,781 clock pins over 150 ps.

Not run or not checked
----------------------

DRC ran without the kit's extra rules and did not check density. The
control mutants stay open at 13 of 20, with the reasons and attempts in
``signoff/pending``.

The recovery path in the test modes
-----------------------------------

The base's whole run (``64b983c``) binds capture and shift on the same
path, at +0.232 ns, through the same bypass multiplexer (``_3756_``) and the
same chain of repair buffers. Reading the two ``setup.rpt`` files of capture
at the slow corner side by side, and then the drop's stage databases, gives
the two differences:

- The drop's netlist brings a second test-mode reset bypass multiplexer,
  ``_4341_`` (``sg13g2_mux2_1``, its ``A0`` the raw ``rst_n``), for the
  registers that the drop adds. The update stage (``r8_1_update``) joins
  ``A0`` to the base's ``rst_n`` chain after ``load_slew32988``, and its
  electrical repair puts ``load_slew73278`` (``sg13g2_buf_2``) ahead of
  both loads. From the output of ``load_slew32988`` to that of
  ``load_slew34084`` the path takes 0.390 ns against 0.178 ns in the base,
  0.211 ns more, and it is 0.216 ns later than the base's at
  ``load_slew64900``.
- The drop's repair stage (``r8_3_repair``) sizes ``max_cap54855`` near
  the end of the chain from ``sg13g2_buf_1`` to ``sg13g2_buf_2``; with the
  sharper slew into ``load_slew64901`` this takes 0.166 ns back.

The arrival grows from 7.320 ns to 7.370 ns and the slack falls by 0.050 ns,
to +0.182 ns. The buffer and the cell sizes were read from the DEF of each
stage of the drop's build at ``8f8b7d5``.
