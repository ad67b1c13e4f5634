# OWN SIGN-OFF CHECKS
OWN_DIR := build/own
STA ?= sta -no_init -no_splash -threads 4 -exit
OPENROAD ?= openroad -no_init -exit -threads 4

.PHONY: four-state four-state-bad flat-timing flat-timing-bad flat-timing-lumped check-outline-bad

# FOUR-STATE SIMULATION
# Icarus 13 parses neither the RTL's concurrent assertions nor its inside operator, so the bench runs on the
# synthesized netlists with the kit's cell models, whose flops and clock gates turn an unknown clock or enable
# into an unknown output.
FOUR_STATE_DIR := $(OWN_DIR)/four_state
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOUR_STATE_CELLS := $(addprefix $(KIT_VERILOG)/asap7sc7p5t_,SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v \
	AO_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
FOUR_STATE_NETLISTS := build/l2p_top/1_synth.v build/l2p_bank/1_synth.v build/l2p_update/1_synth.v
FOUR_STATE_TOP := scripts/four_state/l2p_top_four_state_tb.sv scripts/four_state/fakeram7_64x256.sv \
	$(FOUR_STATE_NETLISTS) $(FOUR_STATE_CELLS)
FOUR_STATE_MODELS := scripts/four_state/models_tb.sv scripts/four_state/fakeram7_64x256.sv $(FOUR_STATE_CELLS)

four-state: $(FOUR_STATE_NETLISTS)
	scripts/four_state/run.sh $(FOUR_STATE_DIR)/models models_tb "" $(FOUR_STATE_MODELS)
	scripts/four_state/run.sh $(FOUR_STATE_DIR)/top l2p_top_four_state_tb "" $(FOUR_STATE_TOP)

# The bench's own SRAM and clock gate models and the plain flop model (dff.v) must fail the model cases, and the top
# must fail with its resets never asserted.
four-state-bad: $(FOUR_STATE_NETLISTS)
	@mkdir -p $(FOUR_STATE_DIR)
	@if scripts/four_state/run.sh $(FOUR_STATE_DIR)/models_bad models_tb "" scripts/four_state/models_tb.sv \
	  tb/models/fakeram7_64x256.sv tb/models/ICGx2_ASAP7_75t_R.sv $(KIT_VERILOG)/dff.v \
	  > $(FOUR_STATE_DIR)/models_bad.txt; then \
	  echo "model cases passed models that hide unknowns"; exit 1; \
	fi
	grep "^FAIL " $(FOUR_STATE_DIR)/models_bad.txt
	grep -q "^FAIL models_tb: MODELS FAIL" $(FOUR_STATE_DIR)/models_bad.txt
	@if scripts/four_state/run.sh $(FOUR_STATE_DIR)/no_reset l2p_top_four_state_tb +no_reset $(FOUR_STATE_TOP) \
	  > $(FOUR_STATE_DIR)/no_reset.txt; then \
	  echo "four-state bench passed with the resets never asserted"; exit 1; \
	fi
	grep -E "^FAIL [a-z_]+: [1-9][0-9]* unknown" $(FOUR_STATE_DIR)/no_reset.txt

# FLAT TIMING
# Each mode and corner runs in a session of its own on the netlists and parasitics that signoff leaves under
# FLAT_OUT/LEVEL.
FLAT_OUT ?= build/signoff
FLAT_CLOCKS ?= propagated
FLAT_REPORTS ?= $(OWN_DIR)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

flat-timing:
	@mkdir -p $(FLAT_REPORTS)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_REPORTS)/$${mode}_$$corner.log; \
	    FLAT_OUT=$(FLAT_OUT) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORTS=$(FLAT_REPORTS) MODE=$$mode CORNER=$$corner \
	      $(STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E "^(PASS|FAIL|INFO) " $$log; \
	    if ! grep -q "^flat_timing $$mode/$$corner: PASS$$" $$log; then \
	      failed=1; grep -E "^(flat_timing|Error)" $$log || echo "FAIL $$mode/$$corner: no verdict in $$log"; \
	    fi; \
	  done; \
	done; \
	exit $$failed

# Development fixture: the synthesized netlists as final netlists, with a lumped SPEF of every net. Its run
# always fails, on ideal clocks and on the untreed clock nets, and shows only that the script reads everything.
FLAT_LUMPED := $(OWN_DIR)/flat_lumped
FLAT_LEVELS := l2p_top l2p_bank l2p_update
LUMPED_FILES := $(foreach level,$(FLAT_LEVELS),$(FLAT_LUMPED)/$(level)/layout/final.v \
	$(FLAT_LUMPED)/$(level)/parasitics/slow.spef $(FLAT_LUMPED)/$(level)/parasitics/fast.spef)
LUMPED_PARTITIONS_l2p_top := $(FLAT_LUMPED)/l2p_bank/layout/final.v $(FLAT_LUMPED)/l2p_update/layout/final.v

.PRECIOUS: $(FLAT_LUMPED)/%/layout/final.v $(FLAT_LUMPED)/%/parasitics/slow.spef

$(FLAT_LUMPED)/%/layout/final.v: build/%/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

$(FLAT_LUMPED)/%/parasitics/slow.spef: $(FLAT_LUMPED)/%/layout/final.v
	@mkdir -p $(@D)
	LEVEL=$* NETLIST=$(FLAT_LUMPED)/$*/layout/final.v PARTITION_NETLISTS="$(LUMPED_PARTITIONS_$*)" SPEF=$@ \
	  $(STA) scripts/lumped_spef.tcl > $(@D)/lumped.log 2>&1 || (tail -5 $(@D)/lumped.log; exit 1)

$(FLAT_LUMPED)/l2p_top/parasitics/slow.spef: $(LUMPED_PARTITIONS_l2p_top)

$(FLAT_LUMPED)/%/parasitics/fast.spef: $(FLAT_LUMPED)/%/parasitics/slow.spef
	cp $< $@

flat-timing-lumped: $(LUMPED_FILES)
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FLAT_LUMPED) FLAT_CLOCKS=ideal FLAT_REPORTS=$(FLAT_LUMPED)/reports

# A copy of the fixture without the update partition's slow SPEF must be refused.
FLAT_BAD := $(OWN_DIR)/flat_bad

flat-timing-bad: $(LUMPED_FILES)
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/l2p_update/parasitics
	ln -s $(abspath $(FLAT_LUMPED))/l2p_top $(abspath $(FLAT_LUMPED))/l2p_bank $(FLAT_BAD)/
	ln -s $(abspath $(FLAT_LUMPED))/l2p_update/layout $(FLAT_BAD)/l2p_update/layout
	ln -s $(abspath $(FLAT_LUMPED))/l2p_update/parasitics/fast.spef $(FLAT_BAD)/l2p_update/parasitics/fast.spef
	@if FLAT_OUT=$(FLAT_BAD) FLAT_REPORTS=$(FLAT_BAD)/reports MODE=func CORNER=slow $(STA) scripts/flat_timing.tcl \
	  > $(FLAT_BAD)/func_slow.log 2>&1; then \
	  echo "flat timing ran without the update partition's parasitics"; exit 1; \
	fi
	grep "^FAIL func/slow inputs: 1 of 6 .*l2p_update/parasitics/slow.spef" $(FLAT_BAD)/func_slow.log

# OUTLINE AND FLOORPLAN TARGETS
# The final database by default; OUTLINE_STAGE=3_place checks the placed one, OUTLINE_DB any other.
OUTLINE_STAGE ?= 6_final
OUTLINE_DIR := $(OWN_DIR)/outline

check-outline-%:
	@mkdir -p $(OUTLINE_DIR)
	LEVEL=$* OUTLINE_DB=$(if $(OUTLINE_DB),$(OUTLINE_DB),build/$*/$(OUTLINE_STAGE).odb) \
	  $(OPENROAD) scripts/check_outline.tcl > $(OUTLINE_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|check_outline)" $(OUTLINE_DIR)/$*.log; \
	  grep -q "^check_outline $*: PASS$$" $(OUTLINE_DIR)/$*.log && [ $$status -eq 0 ]

# A copy of the top with u_bank1 moved 5 um west, which widens its channel to the update partition, must fail.
check-outline-bad:
	@mkdir -p $(OUTLINE_DIR)
	SOURCE_DB=build/l2p_top/$(OUTLINE_STAGE).odb INSTANCE=u_bank1 MOVE_X=-5 MOVE_Y=0 \
	  MOVED_DB=$(OUTLINE_DIR)/l2p_top_moved.odb $(OPENROAD) scripts/move_partition.tcl > $(OUTLINE_DIR)/moved.log 2>&1 \
	  || (tail -5 $(OUTLINE_DIR)/moved.log; exit 1)
	@if LEVEL=l2p_top OUTLINE_DB=$(OUTLINE_DIR)/l2p_top_moved.odb $(OPENROAD) scripts/check_outline.tcl \
	  > $(OUTLINE_DIR)/l2p_top_moved.log 2>&1; then \
	  echo "check_outline passed a channel widened by 5 um"; exit 1; \
	fi
	grep "^FAIL l2p_top channel u_bank1 to u_update" $(OUTLINE_DIR)/l2p_top_moved.log

# HOLD BUFFER REPORT
# Where a routed level's hold buffers stand, by start and end point class, into build/own/hold_buffers.
hold-buffers-%: build/%/6_final.odb
	@mkdir -p $(OWN_DIR)/hold_buffers
	HOLD_REPORT=$(OWN_DIR)/hold_buffers/$*.txt LEVEL=$* $(OPENROAD) scripts/hold_buffers.tcl \
	  > $(OWN_DIR)/hold_buffers/$*.log 2>&1 || (tail -20 $(OWN_DIR)/hold_buffers/$*.log; exit 1)
	@cat $(OWN_DIR)/hold_buffers/$*.txt

# CUT SPACING
# The kit's design rule manual asks 33 nm between V4 or V5 cuts and 45 nm between V6 or V7 cuts, in any direction.
# The sign-off command's drc reads only some windows of a die this large, so this check measures every cut of V4
# to V7 in the whole GDS (scripts/cut_spacing.py). Below M7 a level has no V6 or V7, and no level routes above M7.
CUT_DIR := $(OWN_DIR)/cuts
CUT_EMPTY_l2p_bank := V6,V7
CUT_EMPTY_l2p_update := V6,V7
CUT_EMPTY_l2p_top := V7

.PHONY: check-cuts-bad
check-cuts-%: build/%/6_final.gds
	@mkdir -p $(CUT_DIR)
	python3 scripts/cut_spacing.py $* $< --allow-empty $(CUT_EMPTY_$*) --report $(CUT_DIR)/$*.txt

# The fixture's good GDS, with cuts at the rules' spacings, must pass; its bad one, with two V6 pairs 45 nm short
# (one corner to corner), must fail on those two pairs.
check-cuts-bad:
	@mkdir -p $(CUT_DIR)/fixture
	python3 scripts/cut_spacing_fixture.py $(CUT_DIR)/fixture
	python3 scripts/cut_spacing.py fixture_good $(CUT_DIR)/fixture/good.gds
	@if python3 scripts/cut_spacing.py fixture_bad $(CUT_DIR)/fixture/bad.gds > $(CUT_DIR)/fixture/bad.txt; then \
	  cat $(CUT_DIR)/fixture/bad.txt; echo "cut_spacing passed V6 cuts 42.4 and 44 nm apart"; exit 1; \
	fi
	grep "^FAIL V6 .* 2 pairs closer (least 42.4 nm)" $(CUT_DIR)/fixture/bad.txt
	grep -q "^cut_spacing fixture_bad: FAIL$$" $(CUT_DIR)/fixture/bad.txt

# The router keeps the cut spacing rules of the database that the flow reads. The flow's copy of the technology
# LEF must pass the flow's check of those rules (check_cut_spacing), and the kit's LEF, whose V6 table holds
# 34 nm in every cut class pair, must fail it.
.PHONY: check-cut-rules check-cut-rules-bad
check-cut-rules:
	CUT_RULES_LEF=flow $(OPENROAD) scripts/cut_rules.tcl

check-cut-rules-bad:
	@mkdir -p $(CUT_DIR)
	@if CUT_RULES_LEF=kit $(OPENROAD) scripts/cut_rules.tcl > $(CUT_DIR)/rules_bad.txt 2>&1; then \
	  cat $(CUT_DIR)/rules_bad.txt; echo "check_cut_spacing passed the kit's V6 spacing of 34 nm"; exit 1; \
	fi
	grep -o "cut spacing below the manual's (dbu): {V6 default 34} {V6 Vx/0 Vx/0 34}" $(CUT_DIR)/rules_bad.txt

# EDGE SPACING OF M1 TO M3
# The design rule manual sets the spacing of M1 to M3 by the lengths of the facing edges (S.1 to S.5) and corner
# to corner (S.6). The deck that sign-off's drc runs misses some of these gaps at short edges, and sign-off reads
# only some windows of a large die, so this check measures every facing pair of edges in the whole GDS
# (scripts/edge_spacing.py).
# Stock classes: the flow's own gcd example for this kit, laid out by the stock flow and measured by the same
# script (make stock-edges), breaks M1.S.2, M1.S.4, M1.S.5 and M1.S.6 (between the kit's cells and the vias onto
# their pins) and M3.S.2 (the supply grid's via stacks from M2 beside signal wires); the requirements allow no
# class of error beyond a stock block's, so those are counted and not judged.
EDGE_DIR := $(OWN_DIR)/edges
EDGE_STOCK := M1.S.2,M1.S.4,M1.S.5,M1.S.6,M3.S.2

.PHONY: check-edges-bad stock-edges
check-edges-%: build/%/6_final.gds
	@mkdir -p $(EDGE_DIR)
	python3 scripts/edge_spacing.py $* $< --stock $(EDGE_STOCK) --report $(EDGE_DIR)/$*.txt

# The fixture's good GDS, with one pair a rule at its spacing on M1 to M3, must pass; its bad one, which adds on
# M2 one pair a rule 1 nm short, must fail on each of the six rules.
check-edges-bad:
	@mkdir -p $(EDGE_DIR)/fixture
	python3 scripts/edge_spacing_fixture.py $(EDGE_DIR)/fixture
	python3 scripts/edge_spacing.py fixture_good $(EDGE_DIR)/fixture/good.gds
	@if python3 scripts/edge_spacing.py fixture_bad $(EDGE_DIR)/fixture/bad.gds > $(EDGE_DIR)/fixture/bad.txt; then \
	  cat $(EDGE_DIR)/fixture/bad.txt; echo "edge_spacing passed M2 pairs 1 nm under each rule"; exit 1; \
	fi
	@for rule in 1 2 3 4 5 6; do grep "^FAIL M2.S.$$rule " $(EDGE_DIR)/fixture/bad.txt || exit 1; done
	@if grep -q "^FAIL M[13]" $(EDGE_DIR)/fixture/bad.txt; then echo "edge_spacing failed M1 or M3 of the fixture"; exit 1; fi
	grep -q "^edge_spacing fixture_bad: FAIL$$" $(EDGE_DIR)/fixture/bad.txt

# The stock baseline: the flow's gcd example for this kit, built by the stock flow in build/stock, measured with
# no rule left out. Not part of sign-off or CI; it decides EDGE_STOCK.
STOCK_DIR := $(abspath build/stock)
stock-edges:
	@mkdir -p $(STOCK_DIR)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(STOCK_DIR) \
	  NUM_CORES=2 FLOW_VARIANT=base > $(STOCK_DIR)/gcd.log 2>&1 || (tail -20 $(STOCK_DIR)/gcd.log; exit 1)
	-python3 scripts/edge_spacing.py stock_gcd $(STOCK_DIR)/results/asap7/gcd/base/6_final.gds \
	  --report $(STOCK_DIR)/gcd_edges.txt
