Lazarette-JD interface
======================

The detector has three 64-bit valid/ready streams on the core clock (samples
in, descriptors in, LLRs out), a byte-wide register ring on its own clock, and
the test ports. This document gives everything that is seen at those ports, so
that the block can be verified from it. The arithmetic behind the LLRs is in
the specification.

Two revisions share these ports: the base, and the Release 8 drop, which adds
64QAM. Where the drop behaves differently, the text below says so; everything
else holds for both.

Ports
-----

================  ===  =====  ===========  ==================================
Port              Dir  Width  Clock        Function
================  ===  =====  ===========  ==================================
clk               in   1      (clock)      core clock, 128 MHz
rst_n             in   1      async        core reset, active low
ring_clk          in   1      (clock)      ring clock, 20 MHz
ring_rst_n        in   1      async        ring reset, active low
smp_data          in   64     clk          sample beat
smp_valid         in   1      clk          sample beat valid
smp_last          in   1      clk          last beat of a sample packet
smp_ready         out  1      clk          sample beat accepted
dsc_data          in   64     clk          descriptor beat
dsc_valid         in   1      clk          descriptor beat valid
dsc_last          in   1      clk          last beat of a descriptor
dsc_ready         out  1      clk          descriptor beat accepted
llr_data          out  64     clk          LLR beat
llr_valid         out  1      clk          LLR beat valid
llr_last          out  1      clk          last beat of an LLR packet
llr_ready         in   1      clk          LLR beat accepted
ring_in_data      in   8      ring_clk     ring byte from the previous node
ring_in_frame     in   1      ring_clk     first byte of a ring frame
ring_out_data     out  8      ring_clk     ring byte to the next node
ring_out_frame    out  1      ring_clk     first byte of a ring frame
scan_en           in   1      (static)     scan shift enable
test_mode         in   1      (static)     test mode
scan_in           in   17     clk/ring     scan chain inputs
scan_out          out  17     clk/ring     scan chain outputs
================  ===  =====  ===========  ==================================

Chains 0 to 15 are clocked by ``clk`` and chain 16 by ``ring_clk``. In
functional mode (``scan_en`` and ``test_mode`` low) ``scan_out`` is low.

Streams
-------

A beat is transferred in a cycle where valid and ready are both high. A
sender must not wait for ready before raising valid, and must hold a beat
stable until it is transferred. The block follows the same rules on the LLR
stream. A packet ends with the beat that has ``_last`` high.

Sample packets
~~~~~~~~~~~~~~

A sample packet carries one slot: a header beat, then the 367 chips of field
1, then the 367 chips of field 2, 735 beats in all. Each field ends with its
15 tail chips, from which the midamble has been removed.

======  ==========  =========================================================
Beat    Bits        Content
======  ==========  =========================================================
0       7:0         slot number
0       63:8        reserved, ignored
1-734   15:0        antenna 0 chip, real part
1-734   31:16       antenna 0 chip, imaginary part
1-734   47:32       antenna 1 chip, real part
1-734   63:48       antenna 1 chip, imaginary part
======  ==========  =========================================================

The intake holds two slots. It accepts beats back to back until its
four-entry input buffer is full, and then one beat in four cycles, the rate at
which it writes chips into the chip buffer (a header beat needs no write). It
holds ``smp_ready`` low while both slot regions are in use. In on-air timing a
beat arrives every 100 cycles.

Descriptors
~~~~~~~~~~~

A descriptor carries the channel estimator's results for one slot, 34 beats.

======  ==========  =========================================================
Beat    Bits        Content
======  ==========  =========================================================
0       15:0        code mask, bit c set for an active code c
0       31:16       scrambling code, bit q set where chip q is negated
0       39:32       slot number
0       41:40       modulation of stream 0 (0 QPSK, 1 16QAM, 2 64QAM, 3 reserved)
0       43:42       modulation of stream 1
0       63:44       reserved, ignored
1       31:0        noise variance N, unsigned, in squared chip units
1       63:32       reserved, ignored
2-33    63:0        channel taps, two a beat
======  ==========  =========================================================

Estimate e = 2s + a is the channel from transmit stream s to receive antenna
a. Beat 2 + 8e + t/2, for even t, holds tap t in bits 31:0 and tap t + 1 in
bits 63:32, each with the real part in the low 16 bits.

LLR packets
~~~~~~~~~~~

Each detected slot gives one LLR packet: a header beat and then the LLRs.

======  ==========  =========================================================
Beat    Bits        Content
======  ==========  =========================================================
0       7:0         slot number
0       23:8        code mask
0       25:24       modulation of stream 0
0       27:26       modulation of stream 1
0       28          a pivot of this slot was at or below the floor (this
                    includes the pivots of idle channels when the noise
                    loading sits at its floor)
0       31:29       zero
0       47:32       number of LLR beats that follow
0       63:48       zero
1-      63:0        eight LLRs, the first in bits 7:0
======  ==========  =========================================================

The LLRs follow in this order: field 1 then field 2, symbols 0 to 21 of each,
then within a symbol the active channels k = 2c + s in increasing k, and for
each channel its LLRs in bit order (two for QPSK, four for 16QAM, and six for
64QAM in the drop). LLRs are packed without gaps across channels and symbols.
The last beat is padded with zero bytes and has ``llr_last`` high. A slot
with no active code gives the header alone, with ``llr_last`` high on it. At
most 704 LLR beats follow the header in the base (16 codes, both streams in
16QAM), and at most 1,056 in the drop (16 codes, both streams in 64QAM).

In the drop a code takes ``11 * (m0 + m1 + 2)`` LLR beats, where m0 and m1 are
its two streams' modulation codes, so a packet never ends in padding. The
64QAM LLRs carry the SINR scale of their channel, one LSB being half a
natural-log unit, while the QPSK and 16QAM LLRs are the base's. A slot
without 64QAM therefore gives the same packet in both revisions.

Errors and discarded packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  =====================================
Case                                      Outcome
========================================  =====================================
``smp_last`` before beat 734              packet dropped, FRAME_ERR set, error
                                          counted
no ``smp_last`` on beat 734               packet dropped, FRAME_ERR set, error
                                          counted, beats dropped up to and
                                          including the next ``smp_last``
``dsc_last`` before beat 33, or missing   as above, with DSC_ERR
modulation code 2 or 3 in a descriptor    descriptor dropped, DSC_ERR set,
(code 3 only in the drop)                 error counted
slot numbers of the oldest sample slot    the older one is dropped, PAIR_DROP
and descriptor differ                     set, error counted
========================================  =====================================

A dropped packet gives no LLRs and is counted once, even where it has several
faults (a descriptor with a refused modulation code and bad framing, for
example). After a reset the intake and the builder hold
``smp_ready`` and ``dsc_ready`` low until the core has received CONTROL, and
then start in frame, so the next beat is taken as the first beat of a packet.
If the reset cut a packet, its remaining beats arrive as a packet of their own,
fail the framing check (``_last`` too early) and are dropped and counted. A
packet for which ENABLE is sampled low (see Registers) is dropped up to and
including its ``_last`` beat, and is not counted as an error.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. Every byte entering the node
leaves it two ``ring_clk`` cycles later, in order, and the node changes only
the bytes of frames addressed to it. A frame is four bytes, the first with
``ring_in_frame`` high.

======  =====================================================================
Byte    Content
======  =====================================================================
0       bits 7:6 operation (1 write, 2 read, 0 and 3 none), bits 5:0 node
        address
1       register address
2       write data, or the read data returned by the node
3       status: the addressed node sets bit 0 (ACK), and bit 1 (ERR) for an
        unknown address or a write to a read-only register, and passes the
        other bits unchanged
======  =====================================================================

The node address of Lazarette-JD is 0x15. Only read and write frames are
addressed to the node. Any other frame, including one with operation 0 or 3
and this node's address, is forwarded unchanged. A byte with
``ring_in_frame`` high always starts a new frame, so a frame cut short is
forwarded as it came and has no effect. A write takes effect when byte 3 of
its frame arrives, and its byte 2 is forwarded unchanged. A read returns the
register's value when byte 2 passes, and 0x00 for an unknown address. While
``ring_rst_n`` is low, the node
sends zero bytes with ``ring_out_frame`` low. A frame whose first byte
arrives within two ``ring_clk`` cycles after the release has no effect, and
whether its bytes are forwarded is not defined.

Registers
~~~~~~~~~

=======  ===========  ====  =======  ============================================
Address  Name         Type  Reset    Content
=======  ===========  ====  =======  ============================================
0x00     ID           RO    0x4A     block identifier (0x4B in the drop, which
                                     tells the revisions apart)
0x01     CONTROL      RW    0x00     bit 0 ENABLE, bits 7:1 read back as written
0x02     STATUS       RO    0x00     bit 0 CORE_READY, bit 1 BUSY, bit 2
                                     FRAME_ERR, bit 3 DSC_ERR, bit 4 PAIR_DROP,
                                     bit 5 PIVOT_FLOOR
0x03     SLOT_COUNT   RO    0x00     slots detected, modulo 256
0x04     LAST_SLOT    RO    0x00     slot number of the last detected slot
0x05     ERROR_COUNT  RO    0x00     errors and drops, saturating at 255
=======  ===========  ====  =======  ============================================

CONTROL lives in the ring domain and is sent to the core by a request and
acknowledge handshake, again and again, so the core takes a new CONTROL
within 8 ``ring_clk`` cycles of byte 3 of the write. STATUS and the counters
live in the core domain and are sent to the ring the same way, so a read
returns a snapshot at most 8 ``ring_clk`` cycles old. The one exception is the
first snapshot after a ring reset, which holds the core's status from the
start of that reset. CORE_READY is high once the core is out
of reset and has received CONTROL. BUSY rises when a paired slot starts (with
ENABLE high), and a descriptor that waits for its samples does not raise it.
It stays high until the slot's last LLR beat has been transferred, and
SLOT_COUNT and LAST_SLOT change at that same point. FRAME_ERR, DSC_ERR,
PAIR_DROP and PIVOT_FLOOR are sticky. PIVOT_FLOOR is set while a slot is
factorized, before its LLR header (with bit 28 set) is transferred. The
sticky bits and the counters are cleared only by the core reset.
ENABLE gates new work only: it is sampled for a packet when the core takes in
its first beat (one cycle after the transfer for a descriptor, and for a sample
packet when the header leaves the four-entry input buffer, at most 16 cycles
after its transfer) and when a slot starts, and a slot in detection always
completes. A paired slot whose start finds ENABLE low waits until ENABLE is
high again.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain. Both clocks must run while a reset is
asserted. In capture mode (``test_mode`` high, ``scan_en`` low) both
synchronizers are bypassed, so a release takes effect at the next clock edge
of its domain, two edges sooner than in functional mode. In shift mode the
bypass holds too, so both resets must stay released while the chains shift,
or they clear the registers that hold the pattern.

==========  ===========================  ==================================================
Reset       Minimum length               Effect
==========  ===========================  ==================================================
rst_n       16 ``clk`` cycles and 4      Clears the core: slots, descriptors and an LLR
            ``ring_clk`` cycles (200 ns  packet in progress are lost (``llr_valid`` falls
            in func)                     at once, without ``llr_last``). ``smp_ready``,
                                         ``dsc_ready`` and ``llr_valid`` are low from the
                                         assertion until two ``clk`` cycles after the
                                         release. The ring node keeps running and CONTROL
                                         keeps its value. The core accepts no sample or
                                         descriptor beat before it has received CONTROL
                                         again, so ``smp_ready`` and ``dsc_ready`` stay low
                                         until then. STATUS reads
                                         return the last snapshot until the first one after
                                         the reset arrives.
ring_rst_n  4 ``ring_clk`` cycles        Clears the ring node and CONTROL (ENABLE low).
                                         The node sends idle bytes. The core receives the
                                         reset CONTROL within 8 ``ring_clk`` cycles of the
                                         release, finishes the slot in detection and
                                         starts no new one. STATUS and the counters read
                                         0x00 until the first snapshot after the release
                                         arrives.
both        the longer of the two        Both of the above.
==========  ===========================  ==================================================

The minimum lengths come from the crossings. The holding registers of both
directions are not reset, so a transfer that is cut by a reset cannot change
the word while the other side samples it. A core reset clears the core's
acknowledge, and the ring side must see that before the core leaves reset,
which takes three ``ring_clk`` cycles through its synchronizer. A ring reset
needs three ``clk`` cycles for the same reason, far less than its own two
cycles of synchronizer.

Concurrent requests
-------------------

===================================================  ====================================================
Case                                                 Outcome
===================================================  ====================================================
ring write to CONTROL while a slot is detected       the slot completes; the new ENABLE applies to the
                                                     next packet and the next slot
two writes to CONTROL in quick succession            the core ends with the last value; an intermediate
                                                     value may never reach it
descriptor offered while a slot is detected          accepted once the correlation store is free (after
                                                     the previous slot's Cholesky and bias products);
                                                     ``dsc_ready`` is low until then and high within
                                                     16 cycles of the store being freed
sample packet offered while both regions are in use  ``smp_ready`` low until the oldest slot's last
                                                     estimate has been read out of the chip buffer for
                                                     bias removal (with ``llr_ready`` low, a few beats
                                                     before its last LLR beat leaves, and with
                                                     ``llr_ready`` high at most 28 cycles after it, or
                                                     after the header of a slot without codes), and
                                                     high within 16 cycles of that
``llr_ready`` low                                    the detector stalls at the LLR drain; samples are
                                                     still accepted while a region is free
sample and descriptor beats in the same cycle        independent
reset during a ring-to-core transfer                 see Resets: the core ends with either the old or
                                                     the new CONTROL, never a mix of the two
===================================================  ====================================================
