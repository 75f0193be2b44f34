Whole-block synthesis after RTL freeze
======================================

Synthesis of the frozen RTL (``0ef4dfb``) missed the core clock by 2.28 ns
in its layout estimate and then relaxed the whole clock, so the routed
design missed setup by 1.164 ns on paths that are not the cause. These runs
look for the path that is out of reach, one change at a time. Each is the
project's synthesis script with the layout constraints, at 5 or 8 threads,
with the estimate report written beside it. Only the estimate was read; none
of these netlists was placed.

Runs
----

==========================================  ========  ==========  ====================================================
RTL                                         Cells     Estimate    Longest path of the estimate
==========================================  ========  ==========  ====================================================
freeze                                      173,148   -2.28 ns    builder ``factor_xr`` to ``unit_sum_im``
builder products registered                 172,494   -2.64 ns    pivot unit ``scaled_pivot`` to ``scaled_root``
two-bit pivot unit, builder as at freeze    169,382   -2.14 ns    builder ``factor_yr`` to ``unit_sum_im``
both                                        170,957   -1.54 ns    lane array ``sum_column_real`` to ``sum_east_real``
==========================================  ========  ==========  ====================================================

Next paths of the last run::

  u_lane_array/sum_column_real[5][1] -> u_lane_array/sum_east_real[34]          slack -1.540
  u_lane_array/command_column[0][57] -> g_lane[6].u_lane/other_difference[16]   slack -1.498
  g_lane[0].u_lane/own_imag[1] -> g_lane[0].u_lane/term_third[30]               slack -1.489
  g_lane[10].u_lane/product_valid -> u_lane_array/sum_column_imag[4][31]        slack -1.466
  llr_ready -> u_llr_demapper/symbol_ready                                      slack -1.354

Diagnosis
---------

The builder's twelve products and their four-unit sum had been put into one
stage to save 396 product registers. That sum of eight products and a carry
chain is longer than a cycle in the whole block, so the products are
registered again, which costs one cycle a slot (56,756 cycles in the
workload run against 56,755).

The pivot unit's three-bit step met the clock when synthesized alone, even
at 4.5 ns, but in the whole block its trials were built as ripple carries
(a chain of about 60 cells) and it was the longest path once the builder was
mended. The two-bit unit decides the top seven bits from fixed compares in
the load cycle and keeps five terms at most in a step. Alone it meets 4.5 ns
with 8,389 cells against 11,100 for the three-bit unit at that clock.

With both changes the clock is still relaxed. The paths that lead now are
the lanes' partial sums, a lane's own products and the LLR port's ready
input, all within 0.2 ns of each other, and all built as ripple chains. That
is the mark of the relaxed aim rather than of one path out of reach.

A run with a free period, which weighs area against the period, shows it.
The same RTL reaches 7.01 ns with 184,299 cells, led by the chip buffer's
macro read, because under a free period the estimate takes the figures of a
layout after the tree and repair (stronger port buffers, a lower price of
pins). Under the given clock it takes those before, finds the clock out of
reach and relaxes every path. The synthesis script now aims at a free period
of at least 7.4 ns, which keeps 5% of the clock for what the layout loses
(commit ``47bf960``).

==========================================  ========  ==========  ====================================================
Aim                                         Cells     Period      Longest path of the estimate
==========================================  ========  ==========  ====================================================
free period                                 184,299   7.01 ns     chip buffer macro read
free period, at least 7.4 ns                180,250   7.40 ns     lane ``product_valid`` to ``sum_column_imag``
==========================================  ========  ==========  ====================================================

Not done
--------

The layout's own figures on the new netlist are in ``runs/runs.csv`` under
the commit that carries them. The estimates above are of synthesis only.
