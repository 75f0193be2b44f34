Integration notes
=================

Lazarette-JD is delivered as one hardened block, ``lazarette_jd``, for the
modem's top level. These notes give what the integrator needs beyond the
interface specification: pins, supplies and feed points, clocks, resets,
modes, scan chains and the views. The block is not signed off yet; the README
lists what is open.

Pins
----

============================  ============  =========================================
Pins                          Edge          Notes
============================  ============  =========================================
``smp_*``, ``dsc_*``          west          below the standing correlation macro
``llr_*``                     east
``ring_*``, ``rst_n``,        south         on the west strip
``ring_rst_n``, ``scan_*``,
``test_mode``
``clk``                       south-west    within 100 um of the corner, toward the
                                            modem's clock divider
============================  ============  =========================================

Signals use Metal1 to Metal5 inside the block. The pins sit on Metal3 (east
and west edges) and Metal2 (south edge). Every input drives one port buffer
and every output is driven by a register through a port buffer.

Supplies and feed points
------------------------

The block has one supply pair, VDD and VSS at 1.2 V nominal, and the SRAM
array supply joined to VDD. The block's grid ends on vertical TopMetal1
straps, 6 um wide at a pitch of 60 um, which are also the block's supply pins.
TopMetal2 is the chip's. The block is fed where the chip's horizontal
TopMetal2 straps cross its TopMetal1 straps. The block's drop analysis assumes
TopMetal2 straps of each net 10 um wide at a pitch of 100 um, with a via array
at every crossing. A coarser chip grid moves the drop budget between the
levels, because the drops of the two levels add up.

Clocks
------

=============  ========  ==========================  ===================================
Clock          Port      Period                      Source
=============  ========  ==========================  ===================================
``clk``        clk       7.8125 ns, 40 ns in test    the modem's divider, south-west
``ring_clk``   ring_clk  50 ns, 40 ns in test        the control ring
=============  ========  ==========================  ===================================

The two clocks are asynchronous to each other. The block's insertion delay of
``clk`` is at most 3.0 ns at the slow corner, and the neighbours that branch
from the same divider are balanced to it. The port budgets (samples 2.8 ns,
descriptors 3.9 ns, LLRs 4.2 ns, ring 20 ns) count from the mean arrival of
the clock at the block's registers.

Resets and modes
----------------

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and released
inside the block through a synchronizer of their own domain. Their minimum
lengths and what each does alone are in the interface specification. In test
mode both synchronizers are bypassed.

=========  ===========  =============  ===================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ===================================
func       0            0              operation
capture    0            1              scan capture at 25 MHz
shift      1            1              scan shift at 25 MHz
=========  ===========  =============  ===================================

Scan chains
-----------

The block has 17 mux-D scan chains: chains 0 to 15 on ``clk`` (about 1,500
registers each) and chain 16 on ``ring_clk`` (under 100 registers).
``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it. Chains are ordered by
location, no chain mixes clocks, and none ends on the first stage of a
synchronizer. The chain lengths are printed by the layout flow's floorplan
check.

Views
-----

The hand-off views are the GDS with the macros merged, the LEF abstract,
Liberty for the slow, typical and fast corners (each written in a session
with that corner alone), the final netlist, the SPEF of each corner, and the
SDC of each mode. They come from the routed layout, which is not built yet,
so the Makefile has no target for them so far. The constraints of each mode
are in ``constraints/`` today.
