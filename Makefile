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
include flow/levels.mk

# CI
# The function checks need only the sources; the flow runs the bank through global placement and the other
# levels through synthesis, for the early sign-off of each level's constraints.
CI_FUNCTION := lock,design,bench,mutants

.PHONY: test ci-function-% ci-early-%
test:
	$(MAKE) -k -j6 $(addprefix ci-function-,$(LEVELS)) ci-place-l2p_bank check-floorplan-bad-l2p_bank \
	  $(addprefix ci-early-,$(LEVELS))

ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) --out build/ci/$*-function

ci-early-l2p_bank: build/l2p_bank/3_place.odb
	signoff run signoff/l2p_bank.toml --early $< --out build/ci/l2p_bank-early

ci-early-%: build/%/1_synth.v
	signoff run signoff/$*.toml --early $< --out build/ci/$*-early
