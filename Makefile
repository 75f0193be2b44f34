# Lazarette-JD block build
# Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
export ROOT := $(CURDIR)
BUILD := build
NAME := lazarette_jd
CONFIG := signoff/$(NAME).toml

.PHONY: all test signoff signoff-ci early clean picture

all: place

# tool command lines, then the fragments of each part of the flow
-include tools/tools.mk
-include tools/sim.mk
-include model.mk
-include bench.mk
-include tests/units/units.mk
-include tests/pivot/pivot.mk
-include flow.mk
-include flow/gds.mk
-include flow/views.mk
-include tests/scan/scan.mk
-include tools/equiv.mk
-include eco/eco.mk
-include eco/r8_signoff.mk

# checks of the source only, as CI runs them. Sign-off's runs in CI take
# SIGNOFF_CI_JOBS jobs, since CI runs them beside the layout's THREADS.
SIGNOFF_CI_JOBS ?= 6

signoff-ci:
	signoff run $(CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci -j $(SIGNOFF_CI_JOBS)

SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

test:
	bash scripts/run_tests.sh

clean:
	rm -rf $(BUILD)/*

# Floorplan picture for the README, from the placed DEF
# Highlights and labels exist only in the viewer, so openroad runs with -gui on
# the offscreen platform. A palette of 128 colours keeps the file small, and
# -strip leaves out the time stamps so that a rebuild gives the same file.
LAYOUT_DEF ?= $(BUILD)/flow/6_detail_place.def
picture:
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/layout_picture.tcl
	convert $(BUILD)/layout.png -strip -alpha off +dither -colors 128 PNG8:doc/layout.png
