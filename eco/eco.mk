# B0 STEPPING
# The B0 sources are a copy of rtl/ and tb/ with the patches below applied, in build/b0/src. rtl/ stays as frozen
# for A0, and every other target still builds from it.
B0_DIR := build/b0
B0_SRC := $(B0_DIR)/src
ECO_PATCHES := eco/eco1_update.patch eco/eco2_top.patch eco/eco1_bench.patch eco/eco2_bench.patch
ECO_RUNS := test=superblock test=host_wait

B0_RTL = $(patsubst rtl/%,$(B0_SRC)/rtl/%,$(BENCH_RTL))
B0_TB = $(patsubst tb/%,$(B0_SRC)/tb/%,$(BENCH_TB))

.PHONY: eco-src bench-b0 bench-a0-eco bench-b0-bad bench-b0-bad-run
.PRECIOUS: $(B0_DIR)/bench/l2p_tb $(B0_DIR)/bad/%/l2p_tb

eco-src: $(B0_SRC)/applied

# A hunk that needs an offset or fuzz fails too, since it no longer meets the lines it was written for.
$(B0_SRC)/applied: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb $(B0_SRC)/
	@for p in $(ECO_PATCHES); do \
	  out=$$(patch -p1 -F0 -N -r - --no-backup-if-mismatch -d $(B0_SRC) < $$p) || { echo "$$out"; echo "$$p: FAIL"; exit 1; }; \
	  echo "$$out"; \
	  if echo "$$out" | grep -q -e offset -e fuzz; then echo "$$p: applies only with an offset or fuzz"; exit 1; fi; \
	done
	touch $@

# BENCH
# The same bench, reference model and run parsing as the A0 bench, at the package's EXTENTS_PER_GROUP
$(B0_DIR)/bench/l2p_tb: $(B0_SRC)/applied
	mkdir -p $(@D)
	$(VERILATOR_BENCH) --top-module l2p_tb --Mdir $(@D)/obj -o ../l2p_tb $(B0_SRC)/rtl/l2p_pkg.sv $(B0_RTL) $(B0_TB) \
	  > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

bench-b0: BENCH_RUNS += $(ECO_RUNS)
bench-b0: $(B0_DIR)/bench/l2p_tb
	$(call bench_run_all,$(B0_DIR)/bench)

# The directed runs of both changes on the A0 bench, where they check A0's merge and grant rules
bench-a0-eco: BENCH_RUNS := $(ECO_RUNS)
bench-a0-eco: $(BENCH_DIR)/epg4/l2p_tb
	$(call bench_run_all,$(BENCH_DIR)/epg4)

# BROKEN B0 COPIES
# Each copy changes one line of the B0 sources and must fail the run named with it. The wait limit moves to 7 and 9,
# the wait count keeps its value across heads, a host grant holds GC off every bank, the superblock terms are
# dropped or the right one compares the neighbour's stored base, and the bench keeps A0's rules.
B0_BAD := wait_7 wait_9 wait_kept gc_held left_term right_term right_stored merge_rule_a0 grant_rule_a0

BAD_FILE_wait_7 := rtl/l2p_top_request_xbar.sv
BAD_EDIT_wait_7 := s/HOST_WAIT_CYCLES = 8;/HOST_WAIT_CYCLES = 7;/
BAD_RUN_wait_7 := test=host_wait
BAD_FILE_wait_9 := rtl/l2p_top_request_xbar.sv
BAD_EDIT_wait_9 := s/HOST_WAIT_CYCLES = 8;/HOST_WAIT_CYCLES = 9;/
BAD_RUN_wait_9 := test=host_wait
BAD_FILE_wait_kept := rtl/l2p_top_request_xbar.sv
BAD_EDIT_wait_kept := s/if (!rst_n || host_grant) begin/if (!rst_n) begin/
BAD_RUN_wait_kept := test=host_wait
BAD_FILE_gc_held := rtl/l2p_top_request_xbar.sv
BAD_EDIT_gc_held := s/gc_take = gc_request & ~host_ahead;/gc_take = gc_request \& ~{BANKS{|host_ahead}};/
BAD_RUN_gc_held := test=host_wait
BAD_FILE_left_term := rtl/l2p_update_back.sv
BAD_EDIT_left_term := s/assign left_superblock = .*;/assign left_superblock = 1'b1;/
BAD_RUN_left_term := test=superblock
BAD_FILE_right_term := rtl/l2p_update_back.sv
BAD_EDIT_right_term := s/assign right_superblock = .*;/assign right_superblock = 1'b1;/
BAD_RUN_right_term := test=superblock
BAD_FILE_right_stored := rtl/l2p_update_back.sv
BAD_EDIT_right_stored := s/assign right_superblock = .*;/assign right_superblock = right_extent.base[PPA_W-1:SUPERBLOCK_LSB] == update_new_ppa[PPA_W-1:SUPERBLOCK_LSB];/
BAD_RUN_right_stored := test=superblock
BAD_FILE_merge_rule_a0 := tb/l2p_ref_pkg.sv
BAD_EDIT_merge_rule_a0 := s/SUPERBLOCK_RULE = 1'b1;/SUPERBLOCK_RULE = 1'b0;/
BAD_RUN_merge_rule_a0 := test=superblock
BAD_FILE_grant_rule_a0 := tb/l2p_ref_pkg.sv
BAD_EDIT_grant_rule_a0 := s/HOST_WAIT_RULE = 1'b1;/HOST_WAIT_RULE = 1'b0;/
BAD_RUN_grant_rule_a0 := test=host_wait

$(B0_DIR)/bad/%/l2p_tb: $(B0_SRC)/applied
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(B0_SRC) $(@D)/src
	sed -i "$(BAD_EDIT_$*)" $(@D)/src/$(BAD_FILE_$*)
	! cmp -s $(B0_SRC)/$(BAD_FILE_$*) $(@D)/src/$(BAD_FILE_$*)
	$(VERILATOR_BENCH) --top-module l2p_tb --Mdir $(@D)/obj -o ../l2p_tb $(@D)/src/rtl/l2p_pkg.sv \
	  $(patsubst $(B0_SRC)/%,$(@D)/src/%,$(B0_RTL) $(B0_TB)) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

bench-b0-bad-%: $(B0_DIR)/bad/%/l2p_tb
	@if $(MAKE) --no-print-directory bench-b0-bad-run BAD=$* BENCH_RUNS=$(BAD_RUN_$*); then \
	  echo "$*: $(BAD_RUN_$*) passed a broken copy"; exit 1; \
	fi
	@grep -h -m 3 -e "^ERROR" $(B0_DIR)/bad/$*/*.log
	@echo "$*: $(BAD_RUN_$*) fails as it should"

bench-b0-bad-run:
	$(call bench_run_all,$(B0_DIR)/bad/$(BAD))

bench-b0-bad: $(addprefix bench-b0-bad-,$(B0_BAD))

# FUNCTION SIGN-OFF
# The B0 designs read build/b0/src, so the patches are applied first.
ci-function-b0-%: $(B0_SRC)/applied
	signoff run signoff/$*_b0.toml --only design,bench,mutants,coverage --out build/ci/$*_b0-function

# B0 LEVELS
# The B0 levels are built by the project's own scripts and rules in a tree whose rtl/ and tb/ are the patched
# copies and whose build/ holds A0's bank and the B0 folders of the update partition and the top. Make runs in
# that tree with the ECO databases taken as given (-o), so that it never routes a B0 level from scratch.
B0_TREE := $(B0_DIR)/tree
B0_TREE_LINKS := flow constraints scripts eco signoff designs model tests Makefile
B0_MAKE = $(MAKE) --no-print-directory -C $(B0_TREE) -o build/l2p_bank/6_final.gds \
	-o build/l2p_bank/views/abstract.done -o build/l2p_update/5_3_eco.odb -o build/l2p_top/5_3_eco.odb

$(B0_TREE)/ready: $(B0_SRC)/applied
	rm -rf $(B0_TREE)
	mkdir -p $(B0_TREE)/build/signoff build/l2p_update_b0/logs build/l2p_top_b0/logs
	ln -s $(CURDIR)/$(B0_SRC)/rtl $(CURDIR)/$(B0_SRC)/tb $(addprefix $(CURDIR)/,$(B0_TREE_LINKS)) $(B0_TREE)/
	ln -s $(CURDIR)/build/l2p_bank $(B0_TREE)/build/l2p_bank
	ln -s $(CURDIR)/build/l2p_update_b0 $(B0_TREE)/build/l2p_update
	ln -s $(CURDIR)/build/l2p_top_b0 $(B0_TREE)/build/l2p_top
	ln -s $(CURDIR)/$(SIGNOFF_DIR)/l2p_bank $(B0_TREE)/build/signoff/l2p_bank
	ln -s $(CURDIR)/$(SIGNOFF_DIR)/l2p_update_b0 $(B0_TREE)/build/signoff/l2p_update
	ln -s $(CURDIR)/$(SIGNOFF_DIR)/l2p_top_b0 $(B0_TREE)/build/signoff/l2p_top
	touch $@

# SYNTHESIS
# The patched RTL through the project's synthesis script; the stamps in the B0 folders keep it from running again.
.PHONY: b0-synth-l2p_update b0-synth-l2p_top
build/l2p_update_b0/1_synth.v: b0-synth-l2p_update ;
build/l2p_top_b0/1_synth.v: b0-synth-l2p_top ;
# Phony targets take no pattern rule, so each level's synthesis target is named.
b0-synth-l2p_update b0-synth-l2p_top: $(B0_TREE)/ready
	$(B0_MAKE) build/$(patsubst b0-synth-%,%,$@)/1_synth.v

# ECO STAGES
# Static pattern rules, so that make never takes the A0 stages' rules for these files: a pattern rule whose
# prerequisite is not yet built loses to one whose prerequisite exists, and the A0 rule for 5_3_eco.odb ran in
# build/l2p_top_b0 once ECO 2's stamp was written (r31).
B0_ECO_LEVELS := l2p_update l2p_top
# Levels whose close stage is followed by the Vt stage (below)
B0_VT_LEVELS := l2p_top
B0_OUTPUTS_5_2 := $(B0_ECO_LEVELS:%=build/%_b0/5_2_route.odb)
B0_OUTPUTS_5_3 := $(B0_ECO_LEVELS:%=build/%_b0/5_3_eco.odb)
B0_OUTPUTS_FINAL := $(B0_ECO_LEVELS:%=build/%_b0/6_final.odb)
B0_OUTPUTS_GDS := $(B0_ECO_LEVELS:%=build/%_b0/6_final.gds)
B0_OUTPUTS_VIEWS := $(B0_ECO_LEVELS:%=build/%_b0/views/abstract.done)

# Each ECO script runs on its level's routed A0 database and netlist, and on the B0 netlist.
B0_ECO_INPUTS = build/$(1)/6_final.odb build/$(1)/1_synth.v build/$(1)/final.spef build/$(1)/reports/scan_chains.txt \
	build/$(1)_b0/1_synth.v eco/eco_b0.tcl eco/eco_proof.tcl $(FLOW_LIB) flow/$(1)/setup.tcl flow/route_markers.tcl \
	$(wildcard constraints/*.sdc constraints/$(1)/*)

.PRECIOUS: build/%_b0/eco.md5 build/%_b0/5_2_route.odb build/%_b0/5_3_eco.odb build/%_b0/6_final.odb build/%_b0/6_final.gds

build/l2p_update_b0/eco.md5: build/l2p_update_b0/1_synth.v build/l2p_update/6_final.gds flow-inputs-changed
	$(call stamp,$(call B0_ECO_INPUTS,l2p_update))

# The top's ECO times the B0 update partition by its views, and waits for A0's top sign-off, whose run needs the
# memory that its route would take.
build/l2p_top_b0/eco.md5: build/l2p_top_b0/1_synth.v build/l2p_top/6_final.gds build/l2p_update_b0/views/abstract.done \
  flow-inputs-changed | $(SIGNOFF_DIR)/l2p_top.verdict
	$(call stamp,$(call B0_ECO_INPUTS,l2p_top) $(wildcard build/l2p_update_b0/views/*.lib build/l2p_update_b0/views/*.lef))

# ECO 2 copies 217 gates and adds 4 flops, and the patch stage's setup repair then put in 80 buffers, 323 cells in
# all against the 300 that an ECO may add (r31): its setup is mended by Vt swaps and sizing alone.
ECO_ENV_l2p_top := ECO_SETUP_BUFFERS=0

$(B0_OUTPUTS_5_2): build/%_b0/5_2_route.odb: build/%_b0/eco.md5
	cd $(B0_TREE) && LEVEL=$* A0_DIR=$(CURDIR)/build/$* $(ECO_ENV_$*) $(OPENROAD) eco/eco_b0.tcl > build/$*/logs/5_2_eco_b0.log 2>&1 \
	  || (tail -20 build/$*/logs/5_2_eco_b0.log; exit 1)

# The patched layout's repair sees estimated wires on the changed nets: ECO 1 read +5.7 ps there and -21.5 ps
# once routed (r28). The level's ECO stage then closes it on extracted wires, as it closed A0, with Vt swaps on
# failing paths, buffers for slew and hold, and every net routed again.
B0_CLOSE_INPUTS := flow/eco.tcl flow/eco_ports.tcl flow/extract.tcl flow/partition_inputs.tcl flow/route_markers.tcl

$(filter-out $(B0_VT_LEVELS:%=build/%_b0/5_3_eco.odb),$(B0_OUTPUTS_5_3)): build/%_b0/5_3_eco.odb: build/%_b0/5_2_route.odb $(B0_CLOSE_INPUTS) | $(B0_TREE)/ready
	cd $(B0_TREE) && LEVEL=$* $(OPENROAD) flow/eco.tcl > build/$*/logs/5_3_eco.log 2>&1 \
	  || (tail -20 build/$*/logs/5_3_eco.log; exit 1)

# VT STAGE
# The close stage's full route moves delays after its Vt swaps: ECO 2 read -9.1 ps at SS before that route and
# -17.1 ps after it (r31). On the top, eco/eco_vt.tcl then swaps Vt on the routed database's own extracted wires,
# which needs no new route: the close stage's database is kept as 5_3_close.odb, and the Vt stage writes
# 5_3_eco.odb, which the finish reads. ECO 1 finishes from its close stage, as laid out and signed off in r30.
B0_OUTPUTS_CLOSE := $(B0_VT_LEVELS:%=build/%_b0/5_3_close.odb)
.PRECIOUS: build/%_b0/5_3_close.odb

$(B0_OUTPUTS_CLOSE): build/%_b0/5_3_close.odb: build/%_b0/5_2_route.odb $(B0_CLOSE_INPUTS) | $(B0_TREE)/ready
	cd $(B0_TREE) && LEVEL=$* $(OPENROAD) flow/eco.tcl > build/$*/logs/5_3_eco.log 2>&1 \
	  || (tail -20 build/$*/logs/5_3_eco.log; exit 1)
	mv build/$*_b0/5_3_eco.odb $@

$(B0_VT_LEVELS:%=build/%_b0/5_3_eco.odb): build/%_b0/5_3_eco.odb: build/%_b0/5_3_close.odb eco/eco_vt.tcl | $(B0_TREE)/ready
	cd $(B0_TREE) && LEVEL=$* $(OPENROAD) eco/eco_vt.tcl > build/$*/logs/5_3_vt.log 2>&1 \
	  || (tail -20 build/$*/logs/5_3_vt.log; exit 1)

# FINISH, GDS AND VIEWS
# The level's own scripts run in the tree, called here and not through the tree's make rules: make would follow a
# B0 database's stamps back through the A0 stages and route the level from scratch (r27), even with -o.
$(B0_OUTPUTS_FINAL): build/%_b0/6_final.odb: build/%_b0/5_3_eco.odb | $(B0_TREE)/ready
	cd $(B0_TREE) && LEVEL=$* $(OPENROAD) flow/finish.tcl > build/$*/logs/6_finish.log 2>&1 \
	  || (tail -20 build/$*/logs/6_finish.log; exit 1)

B0_GDS_l2p_top := build/l2p_bank/6_final.gds build/l2p_update/6_final.gds
B0_LEF_l2p_top := build/l2p_bank/views/l2p_bank.lef build/l2p_update/views/l2p_update.lef

build/l2p_top_b0/6_final.gds: build/l2p_update_b0/6_final.gds build/l2p_update_b0/views/abstract.done
$(B0_OUTPUTS_GDS): build/%_b0/6_final.gds: build/%_b0/6_final.odb flow/stream.py
	cd $(B0_TREE) && klayout -zz -rd design=$* -rd def_file=build/$*/6_final.def -rd gds_file=build/$*/6_final.gds \
	  -rd lef_files="$(CELL_LEF) $(B0_LEF_$*)" -rd gds_files="$(CELL_GDS) $(B0_GDS_$*)" \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd allow_empty='fakeram7_.*' \
	  -r flow/stream.py > build/$*/logs/6_stream.log 2>&1 || (tail -20 build/$*/logs/6_stream.log; exit 1)
	@cat build/$*_b0/reports/eco_b0_cells.txt build/$*_b0/reports/final_wns.txt

$(B0_OUTPUTS_VIEWS): build/%_b0/views/abstract.done: build/%_b0/6_final.odb flow/l2p_top/views.tcl flow/merge_views.py
	@mkdir -p $(@D)
	cd $(B0_TREE) && for corner in $(VIEW_CORNERS); do \
	  for pass in $(VIEW_PASSES); do \
	    VIEW_CORNER=$$corner VIEW_PASS=$$pass VIEW_INPUT_TRANSITION=$(VIEW_INPUT_TRANSITION) LEVEL=$* \
	      $(OPENROAD) flow/l2p_top/views.tcl > build/$*/views/$${corner}_$$pass.log 2>&1 \
	      || { tail -20 build/$*/views/$${corner}_$$pass.log; exit 1; }; \
	  done; \
	  python3 flow/merge_views.py build/$*/views/$*_$$corner.lib build/$*/views/passes/$*_$${corner}_setup.lib \
	    build/$*/views/passes/$*_$${corner}_hold.lib $(VIEW_INPUT_TRANSITION) \
	    build/$*/views/passes/$*_$${corner}_setup_derate.txt build/$*/views/passes/$*_$${corner}_hold_derate.txt || exit 1; \
	done
	touch $@

eco-%: build/%_b0/6_final.gds ;

# SIGN-OFF AND OWN CHECKS
B0_LEVELS := l2p_update_b0 l2p_top_b0
$(SIGNOFF_DIR)/l2p_top_b0.verdict: $(SIGNOFF_DIR)/l2p_bank.verdict $(SIGNOFF_DIR)/l2p_update_b0.verdict

.PHONY: own-checks-b0 handoff-b0
own-checks-b0: $(B0_TREE)/ready
	$(B0_MAKE) -k own-checks

# HAND-OFF
# B0's views of the update partition and the top, in build/l2p_update_b0/handoff and build/l2p_top_b0/handoff.
handoff-b0: $(addprefix handoff-b0-,l2p_update l2p_top)

handoff-b0-%: build/%_b0/6_final.gds build/%_b0/views/abstract.done
	@mkdir -p build/$*_b0/handoff
	cd $(B0_TREE) && for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode LEVEL=$* $(OPENROAD) flow/handoff_sdc.tcl > build/$*/handoff/$$mode.log 2>&1 \
	    || { tail -20 build/$*/handoff/$$mode.log; exit 1; }; \
	  python3 $(CURDIR)/scripts/check_handoff_sdc.py $$mode build/$*/handoff/$*_$$mode.sdc || exit 1; \
	done
	cp build/$*_b0/6_final.gds build/$*_b0/handoff/$*.gds
	cp build/$*_b0/views/$*.lef $(foreach corner,$(VIEW_CORNERS),build/$*_b0/views/$*_$(corner).lib) build/$*_b0/handoff/
	cp build/$*_b0/final.v build/$*_b0/handoff/$*.v
	cp build/$*_b0/final.spef build/$*_b0/handoff/$*.spef
	ls -l build/$*_b0/handoff
