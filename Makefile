# Map engine: RTL checks, models, flow and sign-off
SHELL := /bin/bash
export TMPDIR ?= /tmp

LEVELS := l2p_bank l2p_update l2p_top

.PHONY: all help
all: help

help:
	@echo "make test       CI checks (bench, flow through global placement of l2p_bank, early sign-off)"
	@echo "make model      Murphi models of the slot protocol and the bank pipeline"
	@echo "make bench-epg4 the top-level bench built at EXTENTS_PER_GROUP = 4"
	@echo "make synth-LEVEL / place-LEVEL   flow stages of one level"

include tb/bench.mk
include model/model.mk
include flow/flow.mk
