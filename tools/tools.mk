# Synthesis and layout tools: command lines used by flow.mk

THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl with OUT_DIR SDC RTL_FILES..
SYNTH_COMMAND := gatesyn tools/synth.tcl
SYNTH_VERSION := gatesyn --version

# Lines of the synthesis log with the cell count, area and slack estimate, and
# the self-check of its steps
SYNTH_SUMMARY := grep -E 'FLOW-040|PROOF-001'

# Layout: laypnr runs each stage's OpenROAD Tcl script and exits
LAYOUT_COMMAND := laypnr -exit
LAYOUT_VERSION := laypnr -version
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Synthesis that writes its operator choices and, given the choices of an
# earlier run, builds the operators as that run did:
# gatesyn runs tools/synth_like.tcl with CHOICES|none OUT_DIR SDC RTL_FILES..
SYNTH_LIKE_COMMAND := gatesyn tools/synth_like.tcl
SYNTH_LIKE_SUMMARY := grep -E 'FLOW-040|FLOW-063|PROOF-001'
