Setup closure on the routed block
=================================

The whole sign-off run on the build of ``04c8ae7`` missed setup at the slow
corner by 1.164 ns on 176 endpoints, and had 4 slew and 6 capacitance
violations on the lane array's distribution nets. These runs take the new
synthesis (run record "Whole-block synthesis after RTL freeze") through the
flow, and read sign-off's slack and electrical checks on each routed layout.
All ran at 8 threads unless noted.

Runs
----

======================  ==========  ==========  ==========  ==========  =============  ==========  ================
Layout                  Tree WNS    Global WNS  Repair WNS  Sign-off    Sign-off hold  Electrical  Endpoints missed
                        (flow)      (flow)      (flow)      setup       (fast)         (slow)
======================  ==========  ==========  ==========  ==========  =============  ==========  ================
``04c8ae7`` (before)    -0.775      -1.00       -1.018      -1.164      +0.073         4 slew,     176
                                                                                       6 cap
``47bf960``             +0.302      -0.038      +0.190      -0.319      +0.056         2 cap       4
``47bf960``, repair     +0.302      -0.038      +0.245      -0.153      +0.056         2 cap       2
aiming at 0.5 ns
``e0924c0`` (CI)        +0.290      -0.225      +0.156      -0.380      +0.021         3 cap       3
``e0924c0``, repair     +0.290      -0.225      +0.220      -0.068      +0.021         2 cap       3
aiming at 0.5 ns
(``3e599fe``)
======================  ==========  ==========  ==========  ==========  =============  ==========  ================

The flow's columns are its own reports (tree, global route, repair stage)
with the flow's extraction; sign-off's are its slack and electrical checks
with its own extraction and 5% OCV, at the slow corner in func mode for
setup (capture and shift pass with 0.49 ns and more). ``47bf960`` is the RTL
before the arrays change and ``e0924c0`` after it; the netlists have the
same cell count. The last row is the CI layout of ``e0924c0`` with the
repair stage of ``3e599fe``, which a clean build of that commit reproduces.

Paths
-----

On ``47bf960`` the four endpoints that sign-off finds late are SRAM inputs::

  u_sample_intake.chip_phase[1] -> u_chip_mem_2.u_macro        slack -0.319
  u_sample_intake.chip_phase[1] -> u_chip_mem_2.u_macro        slack -0.216
  u_correlation_builder.back_index[2] -> u_corr_mem_2.u_macro  slack -0.161
  u_correlation_builder.back_index[2] -> u_corr_mem_2.u_macro  slack -0.147

The flow's own report after repair puts the chip buffer's write enable first
too, at +0.19 ns, so sign-off reads these macro paths about 0.5 ns slower
than the flow does. The capacitance violations are the capture register of
``u_corr_mem_3`` bit 13 (313.8 fF against 300) at the slow corner, in all
three modes.

Fixes and what they did
-----------------------

The new synthesis took the tree's slack from -0.775 to +0.30 ns and
sign-off's from -1.164 to -0.319 ns, with 4 endpoints left instead of 176.
The repair before routing now keeps 10% of the slew and capacitance limits in
hand, and the distribution nets of the lane array no longer appear.

A repair stage against limits 10% under the library's (set on the design
for the rounds only) found 499 capacitance violations against those limits,
left 61 router violations in its first round, took 913 cells back and ended
with 186 pins over the tighter limits, some of them at 590 fF. It was not
kept.

A repair stage that aims at 0.5 ns of setup slack ended its first round at
+0.245 ns by the flow's extraction on ``47bf960`` and took sign-off's setup
from -0.319 to -0.153 ns. On ``e0924c0`` it took it from -0.380 to
-0.068 ns. The paths left there::

  u_correlation_builder.g_result[1].value[24] -> u_corr_mem_2.u_macro     slack -0.068
  u_corr_mem_2.read_data[38] -> u_detect_sequencer.corr_data[38]         slack -0.059
  u_correlation_builder.g_result[1].value[24] -> u_corr_mem_2.u_macro     slack -0.053

On ``47bf960`` the worst of them was driven through two ``sg13g2_inv_1``
repeaters on 209 and 231 fF with 1.5 ns of slew, which the flow's extraction
reads much lighter. The capacitance violations on ``e0924c0`` are two port
buffers (``input29868`` at 314 fF, ``input29861`` at 302 fF).

Not done
--------

The whole sign-off run was not repeated on these layouts, so drc, lvs,
routing, antenna, power, IR drop, gate-level simulation and crossings are
last known from ``04c8ae7``. The designed clock trunk was not tried on them.
