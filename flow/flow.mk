.SECONDEXPANSION:

# FLOW TOOLS
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit -threads 4
FLOW_LIB := $(wildcard flow/lib/*.tcl)

# RTL BY LEVEL
# The package comes first. At the top the partitions are read for their ports alone.
l2p_bank_RTL := rtl/l2p_pkg.sv $(wildcard rtl/l2p_bank*.sv) rtl/l2p_sram.sv rtl/l2p_icg.sv
l2p_update_RTL := rtl/l2p_pkg.sv $(wildcard rtl/l2p_update*.sv) rtl/l2p_icg.sv
l2p_top_RTL := rtl/l2p_pkg.sv $(wildcard rtl/l2p_top*.sv rtl/l2p_ring*.sv) rtl/l2p_sync.sv rtl/l2p_rst_sync.sv \
	rtl/l2p_icg.sv rtl/l2p_bank.sv rtl/l2p_update.sv
l2p_top_BLACKBOXES := l2p_bank l2p_update

# The top's stages read the partitions' abstracts and timing views.
l2p_top_VIEWS := $(foreach partition,l2p_bank l2p_update,build/$(partition)/views/$(partition).lef \
	$(foreach corner,slow typical fast,build/$(partition)/views/$(partition)_$(corner).lib))

# CONTENT STAMPS
# The checkout is laid anew each session, so file dates say nothing. A stage's stamp holds the md5 of its inputs
# and is rewritten only when one of them changed, and the stage's output depends on the stamp.
define stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: flow-inputs-changed
flow-inputs-changed:

.PRECIOUS: build/%/synth.md5 build/%/floorplan.md5 build/%/place.md5 build/%/cts.md5 build/%/groute.md5 build/%/droute.md5 build/%/eco.md5 \
	build/%/finish.md5 build/%/1_synth.v build/%/2_floorplan.odb build/%/3_place.odb build/%/4_2_cts.odb \
	build/%/5_1_groute.odb build/%/5_2_route.odb build/%/5_3_eco.odb build/%/6_final.odb build/%/6_final.gds

build/%/synth.md5: flow-inputs-changed
	$(call stamp,$($*_RTL) flow/synth.tcl)

build/%/floorplan.md5: build/%/1_synth.v flow-inputs-changed
	$(call stamp,$< $(FLOW_LIB) flow/floorplan.tcl flow/$*/setup.tcl $($*_VIEWS) flow/$*/floorplan.tcl $(wildcard constraints/*.sdc constraints/$*/*))

build/%/place.md5: build/%/2_floorplan.odb flow-inputs-changed
	$(call stamp,$< $(FLOW_LIB) flow/place.tcl flow/$*/setup.tcl $($*_VIEWS) $(wildcard constraints/*.sdc constraints/$*/*))

build/%/cts.md5: build/%/3_place.odb flow-inputs-changed
	$(call stamp,$< $(FLOW_LIB) flow/cts.tcl flow/$*/setup.tcl $($*_VIEWS) $(wildcard constraints/*.sdc constraints/$*/*))

build/%/groute.md5: build/%/4_2_cts.odb flow-inputs-changed
	$(call stamp,$< $(FLOW_LIB) flow/groute.tcl flow/partition_inputs.tcl flow/$*/setup.tcl $($*_VIEWS) $(wildcard constraints/*.sdc constraints/$*/*))

build/%/droute.md5: build/%/5_1_groute.odb flow-inputs-changed
	$(call stamp,$< $(FLOW_LIB) flow/droute.tcl flow/$*/setup.tcl $($*_VIEWS) $(wildcard constraints/*.sdc constraints/$*/*))

build/%/eco.md5: build/%/5_2_route.odb flow-inputs-changed
	$(call stamp,$< $(FLOW_LIB) flow/eco.tcl flow/eco_ports.tcl flow/route_markers.tcl flow/partition_inputs.tcl flow/$*/setup.tcl $($*_VIEWS) $(wildcard constraints/*.sdc constraints/$*/*))

build/%/finish.md5: build/%/5_3_eco.odb flow-inputs-changed
	$(call stamp,$< $(FLOW_LIB) flow/finish.tcl flow/stream.py flow/$*/setup.tcl $($*_VIEWS) $(wildcard constraints/*.sdc constraints/$*/*))

# STAGES
build/%/1_synth.v: build/%/synth.md5
	@mkdir -p build/$*/logs
	LEVEL=$* RTL="$($*_RTL)" BLACKBOXES="$($*_BLACKBOXES)" $(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/synth.tcl

build/%/2_floorplan.odb: build/%/floorplan.md5
	@mkdir -p build/$*/logs
	LEVEL=$* $(OPENROAD) flow/floorplan.tcl > build/$*/logs/2_floorplan.log 2>&1 || (tail -20 build/$*/logs/2_floorplan.log; exit 1)

build/%/3_place.odb: build/%/place.md5
	@mkdir -p build/$*/logs
	LEVEL=$* $(OPENROAD) flow/place.tcl > build/$*/logs/3_place.log 2>&1 || (tail -20 build/$*/logs/3_place.log; exit 1)

build/%/4_2_cts.odb: build/%/cts.md5
	@mkdir -p build/$*/logs
	LEVEL=$* $(OPENROAD) flow/cts.tcl > build/$*/logs/4_cts.log 2>&1 || (tail -20 build/$*/logs/4_cts.log; exit 1)

build/%/5_1_groute.odb: build/%/groute.md5
	@mkdir -p build/$*/logs
	LEVEL=$* $(OPENROAD) flow/groute.tcl > build/$*/logs/5_1_groute.log 2>&1 || (tail -20 build/$*/logs/5_1_groute.log; exit 1)

build/%/5_2_route.odb: build/%/droute.md5
	@mkdir -p build/$*/logs
	LEVEL=$* $(OPENROAD) flow/droute.tcl > build/$*/logs/5_2_droute.log 2>&1 || (tail -20 build/$*/logs/5_2_droute.log; exit 1)

build/%/5_3_eco.odb: build/%/eco.md5
	@mkdir -p build/$*/logs
	LEVEL=$* $(OPENROAD) flow/eco.tcl > build/$*/logs/5_3_eco.log 2>&1 || (tail -20 build/$*/logs/5_3_eco.log; exit 1)

build/%/6_final.odb: build/%/finish.md5
	@mkdir -p build/$*/logs
	LEVEL=$* $(OPENROAD) flow/finish.tcl > build/$*/logs/6_finish.log 2>&1 || (tail -20 build/$*/logs/6_finish.log; exit 1)

# GDS
# Cells come from the kit's GDS of each Vt, partitions from their own GDS. The SRAM models have no layout.
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
l2p_top_GDS := build/l2p_bank/6_final.gds build/l2p_update/6_final.gds
l2p_top_LEF := build/l2p_bank/views/l2p_bank.lef build/l2p_update/views/l2p_update.lef

build/%/6_final.gds: build/%/6_final.odb flow/stream.py $$($$*_GDS)
	klayout -zz -rd design=$* -rd def_file=build/$*/6_final.def -rd gds_file=$@ \
	  -rd lef_files="$(CELL_LEF) $($*_LEF)" -rd gds_files="$(CELL_GDS) $($*_GDS)" \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd allow_empty='fakeram7_.*' \
	  -r flow/stream.py > build/$*/logs/6_stream.log 2>&1 || (tail -20 build/$*/logs/6_stream.log; exit 1)

cts-%: build/%/4_2_cts.odb
	@cat build/$*/reports/cts_wns.txt

groute-%: build/%/5_1_groute.odb
	@cat build/$*/reports/groute_wns.txt

route-%: build/%/5_2_route.odb ;

final-%: build/%/6_final.gds
	@cat build/$*/reports/final_wns.txt

synth-%: build/%/1_synth.v
	@cat build/$*/synth_cells.txt

floorplan-%: build/%/2_floorplan.odb ;

place-%: build/%/3_place.odb
	@cat build/$*/reports/place_wns.txt

# CHECKS
vt-share-%: build/%/3_place.odb
	LEVEL=$* $(OPENROAD) scripts/vt_share.tcl

check-floorplan-%: build/%/3_place.odb
	LEVEL=$* $(OPENROAD) scripts/check_floorplan.tcl

# A copy of the placed bank with one macro turned to R180 must fail the floorplan check.
check-floorplan-bad-%: build/%/3_place.odb
	@mkdir -p build/flow
	LEVEL=$* $(OPENROAD) scripts/rotate_macro.tcl
	if LEVEL=$* CHECK_DB=build/flow/$*_rotated.odb $(OPENROAD) scripts/check_floorplan.tcl > build/flow/$*_rotated.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; \
	else \
	  grep "^FAIL" build/flow/$*_rotated.log; \
	fi

ci-place-%: build/%/3_place.odb
	LEVEL=$* MODE=func $(OPENROAD) scripts/check_place.tcl
	LEVEL=$* MODE=shift $(OPENROAD) scripts/check_place.tcl
	LEVEL=$* $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=$* $(OPENROAD) scripts/vt_share.tcl

early-%: build/%/3_place.odb
	signoff run signoff/$*.toml --early build/$*/3_place.odb --out build/signoff_early_$*

build/%/place.png: build/%/3_place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=$* openroad -no_init -no_splash -gui -exit scripts/place_image.tcl > build/$*/logs/place_image.log 2>&1
	test -s $@
