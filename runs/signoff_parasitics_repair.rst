Repair on sign-off's parasitics
===============================

After the repair stage aimed at 0.5 ns, sign-off still found three late
endpoints at the slow corner in func mode (-0.068 ns), and two port buffers
over the 300 fF limit. The repair stage's own report said +0.220 ns. These
runs find where the two readings part and close the gap with two more repair
rounds on the parasitics that sign-off extracts. All layouts are the CI
layout of ``e0924c0`` with the repair stage of ``3e599fe``, at 8 threads.

Cause
-----

The worst path, as sign-off reads it, runs from the builder's result
register to a data input of ``u_corr_mem_2``::

  g_result[1].value[24]/Q   sdfrbpq_1   129 fF   0.82 ns
  _4028_/Y                  nand4_1      73 fF   1.21 ns
  rebuffer28742/Y           inv_1       228 fF   1.78 ns   (835 um of wire)
  rebuffer28743/Y           inv_1       213 fF   1.87 ns
  u_corr_mem_2.u_macro/A_DIN[56]                 slack -0.068

Two inverters of the smallest size drive 0.8 mm of wire each. The repair
rounds left them because their timing saw the path as easy. We timed the same
database with three sets of parasitics:

=============================================  ===========  ===========  =============
Parasitics                                     Path slack   Block WNS    net28742 wire
=============================================  ===========  ===========  =============
Router's extraction, as the repair's report    +6.94        +0.365       0 fF
reads it (no parasitics reached the timer)
Router's extraction, exact, handed to the      +0.640       +0.220       200 fF
timer
Sign-off's SPEF, read by the flow's timer      -0.139       -0.139       230 fF
Sign-off itself                                -0.068       -0.068
=============================================  ===========  ===========  =============

Three things add up. The repair stage's closing report extracted without
handing the result to the timer, so its figures were those of the design
without wires. The router's extraction reads about 10% less wire capacitance
than the kit's extraction rules give in openroad. And sign-off reads the
slow corner with 12% more wire capacitance and the fast corner with 12% less
(its max and min RC), which the flow did not model at all. The SPEF that
sign-off writes for its typical corner is byte for byte the one that
``flow/extract_rc.tcl`` writes, and the slow and fast files differ from it in
the ``*C_UNIT`` line alone.

Fix
---

Two repair rounds now follow the repair stage (``11_eco_rc`` and
``12_eco_rc``, make target ``eco-rc``). Each round extracts the routed stage
in openroad with the kit's rules and the technology LEF's cut resistances,
scales the capacitance for the slow and fast corners, and reads both files
into the flow's timer. It then repairs slew and capacitance with 10% in
hand, setup to 0.15 ns and hold to 0.03 ns, legalizes the new and resized
cells into the room of the fillers, and routes the touched nets again
incrementally. ``make rc-report`` times the last round on its own
extraction. The repair stage's report now hands its extraction to the timer.

Results
-------

=======================  ===========  =============  ===========  ==============  ============
Layout                   Flow setup   Flow hold      Sign-off     Sign-off hold   Electrical
                         (slow)       (fast)         setup        (fast)          (slow)
=======================  ===========  =============  ===========  ==============  ============
``10_eco`` (before)      -0.139       +0.012         -0.068       +0.021          2 cap
``11_eco_rc``            +0.192       -0.010         +0.220       +0.072          none
``12_eco_rc``            +0.192       +0.082         +0.220       +0.096          none    
=======================  ===========  =============  ===========  ==============  ============

The flow's columns are the flow's timer on the kit's extraction of each
stage, sign-off's are its slack and electrical checks (capture and shift
pass with more). Round 1 resized two cells on the late path and added 7
buffers and 14 resizes for capacitance, and 246 hold buffers. Its one hold
miss in the flow's reading, ``dsc_data[34]`` into the builder's port
register at -0.010 ns, came from the port buffer that the capacitance repair
had enlarged; sign-off reads that path with +0.072 ns. Round 2 added 62 hold
buffers and left setup alone. Both rounds routed with no router markers, no
wiring faults and no antenna violations, in about a minute each; each
extraction takes about 6 minutes.

What was not checked here: drc, lvs, IR drop and the other sign-off checks
of these layouts, which the whole run covers.
