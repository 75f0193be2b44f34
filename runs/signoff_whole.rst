Whole sign-off run
==================

``signoff run signoff/lazarette_jd.toml -j 6 --record`` on the build of
commit ``04c8ae7`` (RTL ``0ef4dfb``, frozen outline), 2 h 5 min. The verdict
was SIGNOFF FAIL: 25 checks passed, setup slack was open, and mutants, rtl
and electrical failed; the last three are in ``signoff/pending`` since.

Report excerpts::

    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed   (130.85 mW, clock 32.2 mW)
    PASS  ir           2 of 2 items passed   (0.096%, 1.15 mV)
    FAIL  electrical   22 of 28 items passed
        slew/func/slow: 4 pins over; worst u_lane_array._20976_/B 2.606 ns (at most 2.507)
        capacitance/func/slow: 6 pins over; worst u_lane_array.distribution_column[0][38] 311.2 fF (at most 300)
    FAIL  mutants      control 65% (13 of 20, at least 70)
    ERROR rtl          read_slang: cells in no Liberty file: $mem_v2 (reset arrays)
    slack  setup/func/slow_1p08V_125C: -1.1642 ns, u_pivot_unit.scaled_root[38] to
           u_pivot_unit.scaled_root[54]; 176 of 48290 endpoints miss; hold +0.073 ns

The worst setup paths are the pivot unit's trial chain, the builder's product
sum and the lanes' partial-sum columns, all built by synthesis for a relaxed
clock (see the detector document, size and timing). Not run in the session:
a second whole run after the floorplan check fix, which changes no layout.
