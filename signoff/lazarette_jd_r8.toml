include = ["signoff/lazarette_jd.limits.toml", "signoff/lazarette_jd.power.toml"]
design = "eco/r8/design.json"
patience = 3

# Drop's netlist and layout, from the ECO on the base's routed database
[files]
synth = "build/r8/synth/lazarette_jd.v"
def = "build/r8/flow/final.def"
gds = "build/r8/flow/final.gds"

# Base's routed layout as the start
# The drop must keep the base's ports, pin shapes, pin order and outline. A
# functional ECO can keep none of the other kinds:
# netlist and logic, because the patch adds the 64QAM demapper and the SINR
# scale and changes the fan-in cones of their registers;
# clock_tree, because the new scale and demapper registers are new sinks on
# the core clock;
# placement and base_layers, because dead gates are swept, new cells are
# placed in the east strip and legalizing them moves their neighbours;
# layers, because incremental routing rewires the changed nets and their
# neighbours on every signal layer.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 8 drop, a functional ECO on the base's routed database in the base's outline and pin plan"

[[mode]]
name = "func"
sdc = ["constraints/lazarette_jd_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lazarette_jd_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lazarette_jd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

[decks]
extra_rules = false

# Crossings between clk and ring_clk: toggle handshakes in both directions
[[crossing]]
scheme = "synchroniser"
from = ["u_register_ring.control_request", "u_register_ring.control_acknowledge", "u_register_ring.status_request", "u_register_ring.status_acknowledge"]
reason = "request and acknowledge toggles of the CONTROL and status handshakes, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_register_ring.control_hold", "u_register_ring.status_hold"]
reason = "holding registers, loaded only while their handshake is idle and sampled after the synchronized request toggles"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture", "shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds both resets static while it shifts and captures"

# Coverage: points that no sample, descriptor or ring input reaches
[[coverage.exclude]]
module = "sample_intake"
text = ["end else if (region_free) begin"]
reason = "smp_ready is held low while both regions are busy and the next beat can open a packet, so a header that ENABLE admits reaches the framing state machine only with a region free. A short packet that takes a region ahead of it is dropped, and frees the region, before the header behind it reaches the head of the beat FIFO. The arm that holds such a header is a guard that no sample stream reaches."

# Registers whose next states the rtl check finds unlike the RTL's, and that
# the base's equivalence proof shows equal; the drop leaves the sequencer as it is
[[retimed]]
registers = ["u_detect_sequencer.hub_real*", "u_detect_sequencer.hub_imag*", "u_detect_sequencer.gram_valid", "u_detect_sequencer.out1_real*", "u_detect_sequencer.out1_imag*", "u_detect_sequencer.out1_valid", "u_detect_sequencer.sum_tag_valid*"]
reason = "the rtl check on the base's build of e0924c0 found the next-state logic of the hub's partial-sum ends and their valid flags unlike the RTL's, register by register, while the sequential equivalence proof of the final netlist against the RTL from reset shows them equal; the drop's patch does not touch the sequencer"
