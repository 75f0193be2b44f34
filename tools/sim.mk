# Four-state simulator: command and options, used by bench.mk

SIM4_COMMAND := poppy sim
# RTL runs leave the memory models' timing checks off, since every delay is zero
SIM4_OPTIONS := --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 -nospecify
SIM4_TOP := --top
SIM4_INCLUDE = -I$(1)
SIM4_DEFINE = -D$(1)

# random start state of every register of one module
SIM4_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# gate-level runs take the kit's cell models as libraries
SIM4_LIBRARY = -v $(1)
