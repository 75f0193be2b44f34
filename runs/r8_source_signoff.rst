Drop's source checks in sign-off
================================

``signoff run signoff/lazarette_jd_r8.toml --only lock,design,bench,mutants
-j 4`` on the drop's patched copy of the base at ``f0eefdb``, with the
patches of that commit, first without a pending row for the drop. Lock,
design and bench passed, and the mutants check failed on its control draw
only, as the base's does::

    PASS  bench        16 of 16 items passed, 96 s
    FAIL  mutants      1 of 2 items passed, 1384 s
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
    figures: bench_detect_cycles=56759 bench_lanes=12

The seven control survivors are the base's seven, drawn from the same
expressions with three numbers shifted (the drop's 98, 102 and 108 are the
base's 99, 103 and 109). The Mutants section of the testbench document gives
for each the reason why no input that the interface specification allows
shows it at the ports, and none lies in bias removal or the demapper. The
draw over all modules caught 28 of 30. Its two survivors are the base's pivot
constant (5) and the inverted clock of the gate of bias removal's scale entry
19 (10), which moves that entry's update by half a cycle and which no run
shows.

We ran the nine survivors once more on the check's own mutated bench, with
eight runs that the draw does not use: stalls at seeds 2 to 5, mixed at seed
2, reset_core at seeds 7 and 8, and reset_sweep at seed 9. All 72 runs
passed. On the same bench mutant 0 failed the framing run (967 of 1,057
beats differ) and mutant 109 hung in reset_sweep, as in the check, so the
mutants were switched on. The control draw is therefore listed in
``signoff/pending`` under ``lazarette_jd_r8:mutants:control``, and the same
run again gave::

    OPEN  mutants      1 of 2 items passed, 1381 s
    SIGNOFF PARTIAL lazarette_jd_r8 (not signed off): 3 passed; open: mutants

``--only coverage`` then passed in 121 s with 99.9% of lines and 99.7% of
branches, with the base's one exclusion in sample intake.

=======================  ===============  ===============
Check                    First run        With the row
=======================  ===============  ===============
lock, design, bench      pass             pass
mutants, all modules     28 of 30 (pass)  28 of 30 (pass)
mutants, control         13 of 20 (FAIL)  13 of 20 (open)
coverage                 not run          99.9%, 99.7%
=======================  ===============  ===============

Not run here: the layout checks of the drop, since its ECO stage had not yet
run. The project's checks of the drop's layout (``make r8-checks``,
``r8-compare`` and their bad cases) and ``make r8-views`` were run with a
routed layout of the base (the flow of ``e0924c0``) in the drop's
place, which only shows that they run and read the right files. There, every check passed,
the comparison found the 13 macros and 261 pins equal, its bad case printed
the moved macro, and the utilization comparison failed as it should with the
east strip's free area changed.
