Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below comes with a
concrete failing case. The plan was changed as stated, and the last column
names the test or run that shows the fix. A second reading of the plan found
the three cases at the end of the first table.

========  ==========================================  ========  =============================================  ==============================================
Number    Failing case                                Severity  Fix                                            Covered by
========  ==========================================  ========  =============================================  ==============================================
1         At 12 lanes, back substitution needs        high      A pipelined partial-sum path along each lane   LLRs bit-exact against the model in every
          L21^H d(m+1). Output 5 needs column 5 of              row into the hub, so back substitution costs   bench run; ``FIGURE detect_cycles`` of the
          L21, but slot 5 holds only rows 5, 17 and             the same as forward substitution.              workload run
          29. Broadcasting one entry a cycle makes
          the back half 34,144 cycles and the slot
          73,000, over 58,300.
2         With one channel group in the               medium    Row groups innermost: each broadcast chip      all 32 channels bit-exact at 16 codes (bench
          accumulators at a time, group 0's outputs             feeds three factor reads into three            run ``codes``); RTL assertion that a chip word
          of symbols 0 to 3 land in chip words that             accumulators, so a symbol's outputs exist      is written only after its last read
          groups 1 and 2 still read.                            before its words are rewritten.
3         At 9 or 10 lanes, or at 12 with the next    high      Second interlock: the b copy waits until the   bench run ``back_to_back`` with every
          descriptor waiting, the next b copy lands             previous slot's back substitution and bias     descriptor offered early; RTL assertion on the
          while back substitution still reads the               products end; the demapper keeps each slot's   factor store's ownership
          factor blocks.                                        header until its last LLR.
4         One code whose two streams see the same     medium    Noise loading clamped to 32 LSB, pivots from   bench run ``numerics`` (rank-one channel at
          channel at 40 dB: the shifted loading is              the unrounded accumulator, inverse blocks in   40 dB, bit-exact); the model's comparison
          1.6 LSB, the second pivot rounds to a few             Q6.9 (range 64), the pivot unit's output at    with floating-point MMSE
          LSB and the inverse reaches 181.                      the floor fixed at 23170.
5         ``ring_rst_n`` falls while the core loads   medium    Holding registers outside the domain reset,    bench run ``reset_sweep`` (resets alone and
          a control word that the request has just              loaded only while the handshake is idle; only  together, in each cycle of a transfer); the
          qualified, and the core keeps a mixed                 request, acknowledge and synchronizer flops    sign-off crossings check
          word.                                                 are reset; the core takes CONTROL again
                                                                after its own reset.
6         With 105,000 cells at 12 lanes the rule     medium    LANES stays 12; it moves only if area, cell    trial synthesis at 9, 12 and 16 lanes, counts
          "nearest 108,000" picks 13 lanes, which               ceiling or latency is missed, and then only    recorded in runs/
          take the same three passes as 12.                     to a value that changes the pass count.
7         Lane bands of 380 um run at 79% and the     high      Lane bands of 460 um, hub 230 um, front-end    density map of the trial placement; the
          hub overflows with the drop's 8,400 cells.            channel 270 um, an east strip for bias         project's utilization script by region
                                                                removal, the demapper and the drop.
8         Scan, the tree and repair bring the cell    medium    First core of 2,830 x 2,180 um; the outline    the project's utilization script on the
          area to 2.29 to 2.58 mm2, 59 to 67% in                is fixed at RTL freeze from the first routed   routed base and drop
          the planned outline.                                  run and the drop's synthesized size.
9         The last symbol of a field reaches chip     high      Each field carries its 15 tail chips (367      bench run ``numerics`` (tail-chip case: one
          366, but only 352 chips were stored. With             chips, midamble removed upstream); two slots   path at tap 4, 16 codes, no noise, every
          one path at tap 4 and 16 codes, symbol 21             take 1,468 of the 1,536 words.                 symbol exact)
          keeps 12 of 16 chips, a 4.8 dB SIR with no
          noise.
10        A core reset at chip 100 of slot N makes    high      An 8-bit slot number in the sample header and  bench run ``reset_core`` (reset inside a
          intake drop that slot, and descriptor N               in the descriptor; only equal numbers pair,    sample packet, later slots checked) and run
          then pairs with slot N+1's samples, and so            and the older unmatched item is dropped.       ``framing`` (mismatched numbers)
          on, with no error.
11        The bias from the column norms of           medium    G adds the column norms of the next block row  bench run ``numerics`` (bias case); the
          Lambda2 alone is right only for the last              of the inverse factor, M1 = Lambda2 L21        model's comparison with the exact diagonal of
          symbol. One channel on code 0, paths at               Lambda2, with the cycles in the budget. The    the full inverse
          taps 0 and 15, noise 0.1 of the diagonal:             two terms give 0.850; further terms are
          interior bias 0.826, but 0.883 computed.              dropped.
========  ==========================================  ========  =============================================  ==============================================

Lesser points
-------------

================================================  ================================================  ======================================
Case                                              Fix                                               Covered by
================================================  ================================================  ======================================
Forming b takes 16,384 complex terms, about       budget corrected, now 50,700 cycles at 12 lanes   ``FIGURE detect_cycles``
4,100 cycles; R0 and R1 take 16,600
Abutted macros break the 0.21 um Metal2 spacing   at least 2 um between macros, coordinates from    the floorplan check script; DRC
                                                  the LEF
The sign-off figure utilisation_pct counts the    the 58% and 63% are measured by the project's     the utilization script
macros                                            own script over the area outside them
A 16QAM slot drains 704 LLR beats, a 64QAM slot   the drain overlaps nothing in the base; the       the drop's bench
1,056                                             drop's budget counts it
================================================  ================================================  ======================================

Review of the changes after RTL freeze
--------------------------------------

The two-bit pivot unit and the builder's product stage change the schedule
by one cycle a slot, so the changed plan and RTL were read again before the
layout ran on them. The reading compared the new pivot unit with the old one
and with the definition of g on every pivot below 2**20 and about 400,000
chosen ones (no mismatch, six cycles every time), and ran the workload at
the head of the change (56,756 cycles, every beat bit-exact).

======  ==========================================  ========  =============================================  ==============================================
Number  Failing case                                Severity  Fix                                            Covered by
======  ==========================================  ========  =============================================  ==============================================
R1      The pivot unit's load cycle now holds 127   medium    Read the path from the column registers to     sign-off setup on the routed block: the paths
        compares behind the wire from the column              ``top`` and ``top_square`` after routing; if   that miss are the SRAM inputs, not this one
        registers along the hub strip, which no               it is short, move the compares into the
        layout had timed.                                     column stage.
R2      Pivots below the floor 2**19 give a         low       Add p = 0, 1, 2**18 - 1, 2**18 and 2**19 - 1   the unit bench, 167,347 checks
        saturated g of 32767, which no test pins              with their expected values to the unit bench.
        down.
R3      A builder drain with one stage more keeps   low       Assert that ``complete`` comes only in the      open
        6 spare cycles of D_DRAIN where it kept 7;            phases that expect it.    
        a further stage would need a longer drain.
R4      The documents gave 56,755 cycles, a phase   medium    Figures corrected; the phase table is marked   README and detector document
        table ending at 56,791, and the size of               as measured at an earlier schedule.
        the three-bit pivot unit.
R5      The specification's on-air latency of       low       Measure the on-air latency again and correct   open
        about 43,000 cycles is below the 53,459               the figure or the schedule.
        that the workload run gives.
======  ==========================================  ========  =============================================  ==============================================

The new pivot registers have no reset, as before, and each is written on the
pivot's load or its budget cycle before it is read. The builder's reuse of
an accumulator, its tile registers and its handshakes keep their distances,
since every one of them passes the added stage.
