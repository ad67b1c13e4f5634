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

.PRECIOUS: build/%/synth.md5 build/%/floorplan.md5 build/%/place.md5 build/%/1_synth.v build/%/2_floorplan.odb \
	build/%/3_place.odb

build/%/synth.md5: flow-inputs-changed
	$(call stamp,$($*_RTL) flow/synth.tcl)

build/%/floorplan.md5: build/%/1_synth.v flow-inputs-changed
	$(call stamp,$< $(FLOW_LIB) flow/floorplan.tcl flow/$*/setup.tcl flow/$*/floorplan.tcl $(wildcard constraints/*.sdc constraints/$*/*))

build/%/place.md5: build/%/2_floorplan.odb flow-inputs-changed
	$(call stamp,$< $(FLOW_LIB) flow/place.tcl flow/$*/setup.tcl $(wildcard constraints/*.sdc constraints/$*/*))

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
