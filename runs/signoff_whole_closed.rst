Whole sign-off run of the closed layout
=======================================

``make signoff THREADS=8`` on a clean clone of ``fc6dd04`` built the block
from synthesis to the GDS, ran the project's checks of the layout and then
``signoff run signoff/lazarette_jd.toml -j 8``. The layout is that of the
record "Repair on sign-off's parasitics" (``12_eco_rc``); the build repeated
its repair stage byte for byte. The project's checks all passed:

==============================  ==================================================
Check                           Result
==============================  ==================================================
``check-floorplan``             13 macros, pins, 17 chains traced, utilization
                                54.5% outside the macros
``check-clock`` (``7_cts``)     insertion 2.321 ns, skew 0.254 ns
``utilization``                 every region at or below 75.0%
``scan-flush``                  17 chains, 0 wrong bits
``equiv-final``                 ``12_eco_rc`` equal to the RTL in both steps
==============================  ==================================================

The clock check of the last stage (``make check-clock`` with its present
default, ``12_eco_rc`` on extracted wires) read 2.433 ns of insertion and
0.360 ns of skew on the same build.

Sign-off's process was stopped by the machine's memory limit 51 minutes in,
while the routing, drc and lvs checks ran beside another sign-off run of
slack and electrical checks on another layout. By then these had passed::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  macros       7 of 7 items passed
    PASS  electrical   28 of 28 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        57 of 57 items passed
    PASS  corners      15 of 15 items passed
    PASS  power        4 of 4 items passed

Setup is +0.220 ns at the slow corner in func mode and +0.330 ns in capture
and shift; hold is +0.096 ns at the fast corner in every mode. No slew,
capacitance or fanout limit is broken.

The other checks ran in a second run on the same layout, alone on the
machine, with the testbench of ``644d8ed`` (the mutant tests of record
"Mutants" in the testbench README; the RTL and the layout are unchanged):
``signoff run signoff/lazarette_jd.toml --only bench,coverage,mutants,gatesim,
rtl,routing,ir,drc,lvs,clocks,sdc,constrained,exceptions,levels,goals,faults
-j 6``::

    PASS  bench        16 of 16 items passed
    PASS  coverage     4 of 4 items passed
    PASS  lvs          10 of 10 items passed
    ERROR gatesim      12 of 13 items passed
        error synth/build: make exited with 2: Bus error
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       24 of 24 items passed
    PASS  sdc          33 of 33 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    OPEN  mutants      1 of 2 items passed
        fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The gate-level simulation of the synthesized netlist failed to build: its
archive was cut short ("file too short") while the machine's disk was full
for some minutes, and the simulation of the final netlist passed. A run of
gatesim alone on the same build was started again and had not ended at this
commit, and neither had the rtl, levels, goals and faults checks of the
second run. DRC ran without the kit's extra rules (sign-off leaves them out
above 10,000 cells) and did not check density. Static IR drop is 0.07% on
VDD and 0.04% on VSS.

Both runs together are no single whole run, and the rtl check of this
layout has still to finish. The verdict of one whole run of this layout is
still to be made; the control mutants stay open.
