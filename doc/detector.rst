Detector core
=============

The detector core is the sequencer with its hub (``detect_sequencer``), twelve
multiply-accumulate lanes with their register stages (``lane_array`` of
``mac_lane``) and the pivot unit (``pivot_unit``). The sequencer sends one lane
command a cycle. Every path between the hub and the lanes has a fixed
latency, so the sequencer never waits for an answer: each result that comes
back to the hub is met by a tag that went down a delay line of the same
length. This document is the companion of the specification's Detector
section and describes the microarchitecture as built at LANES = 12.

Lane
----

Lane i owns rows i, i + 12 and i + 24 (groups 0 to 2) of every product and
slot i of the factor store. A command picks an own operand and a second
operand, and the exact complex product either goes to one of the
accumulators or onto the partial-sum path. Conjugation of either operand and
subtraction are flags of the command, and a row range masks rows outside the
product (for example the rows above the column in the Cholesky). Rows 32 to
35 do not exist, so lanes 8 to 11 have groups 0 and 1 only and build no
group-2 accumulator, vector entries or initial value. A transfer of group 2
there gives zero, as it does for any row past 31.

===================  ============  ================================================
Register             Bits          Use
===================  ============  ================================================
accumulators 0 to 2  3 x 76        one per group, exact 38-bit real and imaginary
                                   (2 x 76 in lanes 8 to 11)
vector banks 0, 1    2 x 3 x 32    vector entries of the lane's rows; held values
                                   and the row of L in the Cholesky (2 x 2 x 32
                                   in lanes 8 to 11)
initial values       3 x 32        R0 column or y, added as value x 2**14 at start
                                   (2 x 32 in lanes 8 to 11)
delay line           4 x 32        the factor read, four cycles later
g                    16            the last pivot reciprocal
write data           32            the lane's half of a factor-store write
===================  ============  ================================================

The complex product uses three real multipliers. With a = ar + j ai and
b = br + j bi after any conjugation, the lane registers ar, ai, br and the sums
ar + ai, bi - br and br + bi, multiplies k1 = br (ar + ai), k2 = ar (bi - br)
and k3 = ai (br + bi), and forms re = k1 - k3 and im = k1 + k2 exactly.

The own operand is the factor read, its delayed copy, or a vector entry. The
second operand is the broadcast, a vector entry (for the partial-sum path),
g (real) or the own operand itself (for squared norms). Transfers round an
accumulator to 16 bits (``sat16(rnd(x, s))``, s from the command) into a
vector entry or into the write register, with rows below a limit written as
zero. The transfer shifts first and then adds the last bit shifted out, which
is the same rounding with an incrementer in place of a 41-bit adder in front
of the shifter. Only the 17 bits above the shift and the rounding bit are
shifted down. When a bit above them differs from the sign, the value is out of
range whatever the rounding does, so it saturates straight away.

All vector entries of a lane share one data multiplexer (distribution before
latch before transfer). This relies on the sequencer never writing entries
of one lane from two of these sources in the same cycle, which the assertion
``vector_one_source`` checks. The write register and g sit behind clock gates
of their own, like the accumulators and vector entries.

The products are never combined into re and im on their own. Each is
registered inverted where its sign in the next sum asks for it, with the
carries that complete the negations: re = k1 - k3 is taken as k1, ~k3 and a
carry of 1, and a subtracted term as ~k1, k3 and 1 for re and ~k1, ~k2 and 2
for im. The inversion sits in the product cycle, which has time to spare, and
keeps the accumulate path short. The product registers are 33, 32 and 33 bits
wide, because the operand ranges bound k1 and k3 to [-2**31, 2**31] and k2 to
[-2**31, 2**31 - 2**15]. The accumulate adds these to the accumulator (or the
initial value) in one carry-save sum with one carry chain a part. Which of
these it continues is decoded one cycle early into one select line each. On
the partial-sum path the lane sends the same three operands and carries, and
the column register adds both lanes' terms as one sum of four operands and
the carries.

Every sum of the specification fits in 38 bits a part. The longest is the
Cholesky of block rows 1 and 2, with 63 products of at most 2**31 each on an
initial value below 2**29, which stays within 2**37. A transfer or pivot
sign-extends the accumulator to 40 bits. On the partial-sum path a lane's
share of a part is one product part, at most 2**31 in size, so the column
registers keep 34 bits, the two halves of the strip 35 and the total 36,
which the hub gets sign-extended to 40 bits.

Pipeline
~~~~~~~~

Cycles count from the one in which the sequencer's registered command goes
out (cycle 0). The access part (factor address, enables, write slots) is
registered beside each macro in cycle 1; the compute part leaves the
sequencer two cycles later, so that both meet in cycle 3.

=====  =====================================================================
Cycle  Work
=====  =====================================================================
1      factor-store request from the macro's own register
3      read data in the wrapper's capture register; operand select, transfer,
       pivot launch, collection, vector latch
4      operands and their three sums registered
5      three real products registered
5-6    complex sum and accumulate, accumulator valid in cycle 6
6      partial sum registered at the lane column (lanes i and i + 6)
9      partial sum at the hub (two halves of the strip, then the total)
=====  =====================================================================

A transfer or pivot launch reads an accumulator in its cycle 3, so it comes at
least three cycles after the last product into that accumulator. The next
product may then start right away: its first accumulate into the same
accumulator lands in the same cycle as the read, and the register gives the
old value. The substitution and matched-filter schedules rely on this, with
the transfers of group g three to five cycles after the last product.

Hub
---

The hub holds two vector banks of 32 entries with a valid bit each, a
broadcast register, the end of the partial-sum path with a 40-bit complex
accumulator and a three-stage output (round by 14 or 9, multiply by -g for
the inverse, saturate), the distribution register towards the lanes, the
chip-buffer port with a two-word write queue, and the correlation-store
port. The multiplier forms x * -g + 2**9 as ~x * g + g + 2**9, so the
negation and the rounding constant of ``rnd(x * -g, 10)`` are rows of its
sum and only the shift and the saturation follow it. In the back
substitution the initial value z of each partial sum is read from its bank
one cycle before the sum arrives and registered. A loop that broadcasts from a bank stalls while the entry it needs is
not valid, which lets a product start while its vector is still arriving.

Each bank has a single read port that delivers an entry pair. The moves into
the lanes take the pair, and the broadcast and z take one half of it. This
works because the schedule never needs an entry from the bank whose pair is
moving in the same cycle. The write data is chosen once per bank and entry
parity, not at every entry, because a result of the partial-sum path never
meets a collected or chip word in the same bank and parity.

========================  ========================================================
Path                      Stages
========================  ========================================================
broadcast                 hub register, strip register, column register (3 cycles)
distribution              same three stages; each entry names its row or slot
collection                lane, column register (OR of lanes i and i + 6), hub
partial sums              column adder, west and east halves, total (9 cycles)
pivot                     column register, top bits, budget, 4 steps, lane g
========================  ========================================================

Every wire from the hub to a lane passes a register at the lane's column, so
no path crosses more than one lane band and half the hub strip in a cycle.

Clock gates
~~~~~~~~~~~

Each lane runs on a clock gate enabled while a slot is in detection. Inside
it, every accumulator, vector entry and initial value has a gate of its own,
enabled by the write that loads it, and so do the 64 entries of the hub
banks; none of these registers needs a hold multiplexer. Every gate's test
enable is ``test_mode``, so the gates are open in both scan modes.

Pivot path
~~~~~~~~~~

The lane holding row j of the current column drives Re(acc), clamped to the
floor 2**19, onto the pivot path when the pivot command reaches cycle 3. The
column register follows, then five cycles in the pivot unit, and every lane
registers g in the next cycle: eight cycles from the accumulator to g at every
lane.

The unit finds g, the largest value with g*g*p <= 2**48, from the top. In the
cycle that loads the pivot, the top seven bits of g come from compares of p
against the fixed thresholds 2**32 / k**2 for k from 1 to 127, so the top
bits are the largest k that passes. The next cycle forms the budget
R = 2**48 - g*g*p from k*k*p, together with Q = 2**(b+1) g p and
P = 2**(2b) p for bit b = 7. Four cycles then decide two bits each. Bit b
stays when Q + P <= R, and bit b - 1 is tried against R - Q/2 - P/4 after a
0 or against R - 3Q/2 - 9P/4 after a 1. The three trials are formed side by
side, so a cycle holds one multi-operand sum and two selections. The new Q is
Q/4 + c P/4 for the two new bits c, and its four values are formed beside the
trials. Every shift is exact because Q is a multiple of 2**(2b+2) and P of
2**(2b).

We chose this split from the whole-block synthesis estimate. The earlier
unit decided three bits a cycle for five cycles, with seven trials of up to
seven terms each. It met the clock when synthesized alone, but in the whole
block, with the builder's products registered, its trial chain was built as
a ripple carry and was the longest path, 2.64 ns short, so synthesis relaxed
the whole clock. The compares of the load
cycle need no carry chain, and the two-bit steps have five terms at most.

The unit's testbench checks g against its definition on the floor, five
pivots below it, both range ends, every step of g from 724 to 23170 with the
pivots on either side of it, and 100,000 random pivots, 167,347 in all
(``tests/core``).

Schedule of a slot
------------------

A slot starts when the oldest complete sample slot and the oldest
descriptor carry the same number. Otherwise the older one is dropped (the
samples at a distance of exactly 128), PAIR_DROP pulses, and the pairing is
tried again three cycles later. ENABLE and CONTROL received are needed to
start. The sample slot leaves the intake's queue at the start, and its chip
region is released after the drain.

The figures are from the workload case at LANES = 12 with the descriptor
sent right after the last sample beat, measured in cycles after the last
sample beat. The correlation builder sets the pace up to R1.

==================  ======  ======  =====================================================
Phase               Start   Cycles  Lanes and hub
==================  ======  ======  =====================================================
wait for b          0       3,339   (builder forms b)
copy b              3,339   1,005   one C0 or C1 word a cycle into two factor macros
matched filter      4,344   8,446   chip x broadcast, 3 groups; y to the chip buffer
                                    under the next symbol
block row 0         12,840  2,969   Cholesky with the inverse, under the builder's R1
wait for R1         15,809  5,198   (builder forms R1)
copy R1             21,007  525     rows 384 to 479, one C3 word a cycle
L10                 21,532  1,964   columns in pairs
block row 1         23,496  5,109   P = L10
L21                 28,605  1,964   columns in pairs
block row 2         30,569  5,109   P = L21
bias products       35,678  5,205   N, M1 and G per column; header and G to bias removal
forward             40,883  7,227   both fields interleaved
back                48,110  7,260   both fields interleaved
drain               55,370  1,414   d in natural order to bias removal
last LLR beat               56,791  the specification's limit is 58,333
==================  ======  ======  =====================================================

After the correlation builder's R1, the detector's own work takes 35,784
cycles. The top-level testbench's workload run measures 56,756 cycles for
its worst slot. The phase table was measured at an earlier revision of the
schedule and has not been measured again, so its last beat lies 35 cycles
after the run's.

A slot without an active code gives its header alone. Every diagonal of R0
is then nl and every pivot nl x 2**14, so the sequencer skips the products,
sends the header with the floor flag nl <= 32 and 32 values of G as zero,
and ends the slot; the stream of d follows as zeros after it, so that bias
removal and the demapper see the usual sequence.

Copies
~~~~~~

A correlation word holds two entries for one factor macro, so consecutive
words are taken from channel pairs 2P and 2P + 1 (b) or rows r and r + 2 (R1),
which lie in different macros. Each cycle writes the low entry of the new
word and the high entry of the previous one, over two write channels of the
factor access. ``b_copied`` pulses when the last write has gone out.

Matched filter
~~~~~~~~~~~~~~

For each field and symbol m, x runs over 62 chip halves (antenna 0, chips 0
to 30, then antenna 1) and over the three groups: the lane reads b at
62g + x and accumulates conj(b) times the broadcast chip into accumulator g.
The chip reader keeps chip x in bank 0 at x mod 32, at most 31 ahead of the
loop. After the symbol, the transfers (shift sh + 2) and 16 collections of
y pairs run under the next symbol's products, one pair every other cycle, and
the pairs go to words 16m to 16m + 15 of the field.

Block Cholesky and inverse
~~~~~~~~~~~~~~~~~~~~~~~~~~

Column j of a block row runs over the 32 entries of P (blocks 1 and 2) and
the j entries of L already known, for the groups holding rows >= j. The read
of the pivot row's group also carries the element of row j, which lane j
mod 12 puts on the collection; the hub moves it straight to the broadcast,
four cycles after the read, and the lanes take their own operand from the
delay line for that column, so no read is spent on fetching row j. Lane k
mod 12 latches element k of row j into vector bank 1 for the inverse.

====  =========================================================================
Post  Work after the last product of column j
====  =========================================================================
3     pivot launch; transfers of the accumulators (shift 14) to vector bank 0
3     the inverse row j starts on the partial-sum path: for c < j, the rows
      c to j - 1 of Lambda times row j of L, stalled in cycles 11 to 13 and
      17 to 19
11    g times the held values into the accumulators (g registered at post 14)
14    transfers (shift 10, rows below j zero) to the write registers
17    column j written to the three row groups
14+   row j of Lambda written into slot j mod 12, each entry once the hub has
      it; the next column's initial accumulators go out meanwhile
====  =========================================================================

The hub forms each Lambda entry as ``sat16(rnd(sat16(rnd(t, 14)) * -g, 10))``
and writes ``rnd(g, 1)`` on the diagonal. R0 of the next column is read from
C2 while the column runs, once its initial values have been taken.

Blocks below the diagonal
~~~~~~~~~~~~~~~~~~~~~~~~~

L10 and L21 are formed from R1 in rows 384 to 479 and the inverse of the
block above. Columns go in pairs: one read of the inverse gives rows c and
c + 1 (slots c and c + 1 of one row group) into the two banks, and column
c + 1's products run under the transfers and writes of column c.

Bias products
~~~~~~~~~~~~~

For each column c the hub fetches column c of Lambda2 into bank 0, the lanes
form N column c from L21 rows, and its rounded values go to C0 (entry
32r + c) and to bank 1, while M1 column c already runs on bank 1's valid
bits. The squared norms of M1 column c and of Lambda2 column c go over the
partial-sum path, and the hub sends G to bias removal. The header goes out
when the phase starts, with the pivot-floor flag of all three blocks.
``correlation_release`` pulses at the end of the phase.

Substitution
~~~~~~~~~~~~

Both fields are interleaved product by product, so that each field's
rounding, collection and moves run under the other field's products. Field
f uses bank f in the hub and vector bank f in the lanes.

Forward, for each symbol: v (y times 2**14 minus L times z of the previous
symbol) and z (Lambda times w). After each product the transfers and
collections of the results run under the next product; z pairs also go to
the chip buffer. y is loaded into the initial-value registers once the
running product has taken its own.

Back, for each symbol from 21 down: u on the partial-sum path with z from
the hub bank as the initial value, then d from w. A mover waits for the
results of a product, distributes the hub bank into the lanes' vector bank,
and after d loads z of the next symbol from the chip buffer. d pairs go to
the chip buffer as the even channel comes out.

Hazards
-------

==========================================  ===================================================
Hazard                                      How it is avoided
==========================================  ===================================================
chip buffer in phase 3                      requests go out only when the next cycle is not
                                            phase 3 (assertion ``chip_phase_three``)
y over chips still to be read               y of symbol m is written while symbol m + 1 runs,
                                            below its first chip (assertion ``chip_word_order``)
chip write queue overflow                   collections into the chip buffer every other cycle
                                            (assertion ``chip_queue_room``)
one access per factor macro                 writes of a post script stall the loop in those
                                            cycles; the two copy writes use different macros
                                            (assertion ``copy_macros``)
next slot's b over a factor in use          a slot starts only after the previous drain
                                            (assertion ``factor_ownership``)
correlation macro not owned                 reads follow ``core_owns`` (assertion
                                            ``correlation_owned``)
accumulator reuse between products          transfers three to five cycles after the last
                                            product, before the next one's first accumulate
vector entry not yet there                  valid bits of the hub banks stall the loop
two writers of a hub bank                   assertion ``one_writer``
a move and an entry read in one bank        z reads and moves use different fields' banks, and
                                            broadcasts never meet a move (``bank_read_apart``)
a sum and a port write in one bank parity   assertion ``bank_write_apart``
pivot latency                               assertion in every lane and in the pivot unit
pivot beyond 2**29                          assertion ``pivot_range``
accumulator beyond 38 bits                  assertion ``accumulator_range``
group 2 in lanes 8 to 11                    accumulates and transfers of a row of the lane
                                            name its own group (assertions
                                            ``accumulator_exists``, ``transfer_exists``)
two sources for lane vector entries         one source a cycle (assertion
                                            ``vector_one_source``)
==========================================  ===================================================

Interface notes
---------------

``slot_pop`` pulses when a slot starts and ``region_release`` after its
drain. ``b_copied``, ``correlation_release``, ``slot_header_valid`` and
``gram_valid`` are one-cycle pulses. While C0 holds N, N[r][c] is entry
32r + c. LANES is a package parameter; values from 9 to 16 elaborate for the
trial synthesis, and the schedule and the factor-store layout are those of
12 lanes.

Size and timing
---------------

Each unit was synthesized alone at the slow corner with the core clock,
4 threads and every register kept, and the whole block with the layout
constraints. The block is under the specification's ceiling of 216,000 cells.

=================================  =======  =========  ==============  =========================
Unit                               Cells    Registers  Planned cells   Estimated slack, alone
=================================  =======  =========  ==============  =========================
``mac_lane``, lanes 0 to 7         8,094    915        6,000           met, 0.16 ns to spare
``mac_lane``, lanes 8 to 11        7,461    742        6,000           met, 0.07 ns to spare
lane array with its 12 lanes       105,232  12,559     74,000          met, 0.16 ns to spare
``detect_sequencer``               18,050   4,532      5,000           met, 0.11 ns to spare
``correlation_builder``            25,591   2,469      16,000          met, 0.09 ns to spare
``pivot_unit``                     10,010   184        3,500           met, 0.03 ns to spare
whole block at RTL freeze          173,148  23,191     108,000         2.28 ns short
=================================  =======  =========  ==============  =========================

Lanes 8 to 11 hold only two row groups, since rows 32 to 35 do not exist. A
lane is larger than planned because the complex product needs three
16 x 18 multipliers (about 3,700 cells), the transfer a rounding unit for any
shift up to 28 (sh + 2 in the matched filter), and the Cholesky a four-deep
delay line. The hub's two banks are 2,048 registers. The pivot unit's row
is the three-bit unit of the freeze. The two-bit unit, with its 127
compares and two small multipliers, takes 8,389 cells alone at a 4.5 ns
clock and 9,102 in the whole level.

At RTL freeze the builder formed its twelve products and their four-unit
sum in one stage, and that sum was the longest path of the whole-block
estimate (2.28 ns short). With the products registered again (one cycle more
per slot) the pivot unit's trial chain came next (2.64 ns short), and with
the two-bit pivot unit the estimate is 1.54 ns short, led by the lanes'
partial sums east of the hub and the lanes' own products. Synthesis still
aims every path of the clock at what is in reach, so these paths come out as
long chains of single-drive gates. The run record "Whole-block synthesis
after RTL freeze" has the figures.

Verification
------------

``tests/core/core_tb.sv`` runs one case through the top level and compares
the correlation store, the factor store after every block, and y, z and d in
the chip buffer with the reference model's dump, then every LLR beat with
the case's expected packet, and can send a second slot after the first. All
twelve cases give bit-exact LLRs and memory images, and so does a second
slot. ``tests/core/pivot_unit_tb.sv`` checks the pivot unit. See
``tests/core/README.rst``.
