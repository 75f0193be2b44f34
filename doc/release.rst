Release 1.0
===========

Release 1.0 hands off Lazarette-JD in two revisions of one outline: the
base, for the current stepping, and the Release 8 drop with 64QAM, for the
next. Its design files, scripts and records are those of commit
``7f29d14``, and the commit that names it changes nothing but this note.
Neither revision is signed off, because sign-off's control mutants are
still open in both, so the release carries them as open items. Sign-off's release run (``signoff run
--release``) was not made, since its bars admit nothing open.

Builds and runs
---------------

Both revisions were built and signed off by one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of ``ef5d7b2`` with an empty
build folder (run record "Both revisions by one make signoff from a clean
clone"). The drop's whole run, stopped once by the kernel for memory at 8
jobs, was made again by its command at 6 jobs in the same clone, and make
now runs sign-off at 6 jobs. Later commits change no layout input, bench or
sign-off configuration, only the order in which CI runs its steps and the
jobs of its sign-off runs. Both final DEFs, and the views of both, equal those
of the earlier builds byte for byte.

========================  ===================================  ===================================
Item                      Base                                 Drop
========================  ===================================  ===================================
whole sign-off run        ``ef5d7b2``, SIGNOFF OPEN            ``ef5d7b2``, SIGNOFF OPEN
run record                "Both revisions by one make signoff  the same
                          from a clean clone"
setup, slow corner        +0.232 ns (func +0.235 ns)           +0.182 ns (func +0.229 ns)
hold, fast corner         +0.089 ns                            +0.107 ns
clock insertion / skew    2.668 / 0.257 ns                     2.789 / 0.377 ns
static IR drop            0.07%                                0.07%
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
