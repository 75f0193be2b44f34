Release 1.2
===========

Release 1.2 hands off Lazarette-JD in two revisions of one outline: the
base, for the current stepping, and the Release 8 drop with 64QAM, for the
next. Its design files, scripts and records are those of commit
``40140cb``, except the interface specification, which is that of
``d10f55c``: it states when ENABLE is sampled for a packet (section
Registers) and when a slot's sample region is freed with ``llr_ready``
high (section Concurrent requests), and changes no design file. The
commit that names them changes nothing but this note. Neither revision
is signed off, so the release carries the open items below. Sign-off's
release run (``signoff run --release``) was not made, since its bars admit
nothing open.

Changes since release 1.1
-------------------------

Release 1.1 (commit ``dd4d609``) had the same RTL. Its base filled 59.82% of
the core outside the macros against the specification's 58%, and its hub
strip 80.3%, because the clock tree builder had sized every buffer behind
the clock gates up to 16x. The trees behind the gates are now held as built
and sized by how far their registers spread, the taps' trees end in 4x
leaves, and the layout's repairs price area at the rate for a block that is
held to its utilization. The base now fills 57.70% and its hub strip 77.1%.
Its setup slack rose from +0.170 to +0.247 ns, and its power at the workload
fell from 144.7 to 131.3 mW (run record "Base's routed utilization brought
under 58%"). Both revisions were laid out again, so views of release 1.1
must not be used with those of 1.2.

Builds and runs
---------------

Both revisions were built and signed off by one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of ``73c83c4`` with an empty
build folder, and their views by ``make views-base`` and ``make r8-views``
in the same clone. Later commits change no layout input.

========================  ===================================  ===================================
Item                      Base                                 Drop
========================  ===================================  ===================================
whole sign-off run        ``73c83c4``, SIGNOFF OPEN            ``73c83c4``, SIGNOFF OPEN
setup, slow corner        +0.247 ns                            +0.240 ns
hold, fast corner         +0.080 ns                            +0.079 ns
routed utilization        57.70%                               60.44%
clock insertion / skew    2.727 / 0.345 ns                     2.730 / 0.272 ns
power, workload, typical  131.3 mW                             131.8 mW
static IR drop            0.05%                                0.05%
DRC, LVS                  clean, clean                         clean, clean
macros and pins           -                                    equal to the base's
========================  ===================================  ===================================

Views
-----

Each revision is one set of views, and a top level must take all the views
of one revision together. ``make views`` writes them, and the integration
notes (section Views) give each file with its figures.

===========================  ================================  =====================================
View                         Base                              Drop
===========================  ================================  =====================================
GDS                          ``build/flow/final.gds``          ``build/r8/flow/final.gds``
abstract                     ``build/views/lazarette_jd.lef``  ``build/r8/views/lazarette_jd.lef``
netlist without fillers      ``build/views/lazarette_jd.v``    ``build/r8/views/lazarette_jd.v``
Liberty, slow, typ and fast  ``lazarette_jd_CORNER.lib``       ``lazarette_jd_CORNER.lib``
SPEF, slow, typ and fast     ``lazarette_jd_CORNER.spef``      ``lazarette_jd_CORNER.spef``
SDC of each mode             ``lazarette_jd_MODE.sdc``         ``lazarette_jd_MODE.sdc``
===========================  ================================  =====================================

Open items
----------

Control mutants, both revisions. Sign-off catches 13 of 20 control mutants
against the bar of 14, in each revision (the drop's survivors are the
base's seven). Each survivor had three different tests, from random start
states, with resets inside tile writes, stalls at new seeds, and the kit's
own SRAM model, and every run passed. "Lazarette-JD testbench" (section
Mutants) gives each survivor, the reason that no input the interface
specification allows reaches it, and the tests tried. They stay in
``signoff/pending``.

16QAM and 64QAM bit mappings. They have not been checked against TS 25.223,
clauses 5A.2.3 and 5A.2.4 (specification, section Demapping).
