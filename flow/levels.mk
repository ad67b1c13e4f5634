# PARTITION VIEWS
# Each corner's timing view is written from the routed database in sessions of its own, so that it keeps its
# own clock-to-output: setup constraints at VIEW_INPUT_TRANSITION (ps), and hold constraints and arcs at an
# ideal transition, merged into one view with the partition's on-chip derates added to the inputs' constraints
# (flow/l2p_top/views.tcl, flow/merge_views.py).
VIEW_CORNERS := slow typical fast
VIEW_PASSES := setup hold
# At 60 ps, 150 bank inputs of the top read up to 97.6 ps on its global routes, and the repair on global routes
# took about 3.5 minutes for each net that it buffered (r21, stopped after 50 minutes).
VIEW_INPUT_TRANSITION := 100

build/%/views/abstract.done: build/%/6_final.odb flow/l2p_top/views.tcl flow/merge_views.py flow/levels.mk
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  for pass in $(VIEW_PASSES); do \
	    VIEW_CORNER=$$corner VIEW_PASS=$$pass VIEW_INPUT_TRANSITION=$(VIEW_INPUT_TRANSITION) LEVEL=$* \
	      $(OPENROAD) flow/l2p_top/views.tcl > $(@D)/$${corner}_$$pass.log 2>&1 \
	      || { tail -20 $(@D)/$${corner}_$$pass.log; exit 1; }; \
	  done; \
	  python3 flow/merge_views.py $(@D)/$*_$$corner.lib $(@D)/passes/$*_$${corner}_setup.lib \
	    $(@D)/passes/$*_$${corner}_hold.lib $(VIEW_INPUT_TRANSITION) \
	    $(@D)/passes/$*_$${corner}_setup_derate.txt $(@D)/passes/$*_$${corner}_hold_derate.txt || exit 1; \
	done
	touch $@

views-%: build/%/views/abstract.done ;

# The top reads the partitions as hard blocks.
build/l2p_top/floorplan.md5: build/l2p_bank/views/abstract.done build/l2p_update/views/abstract.done

# LAYOUT PICTURES
picture-%: build/%/3_place.odb
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/l2p_top/picture.tcl > build/$*/logs/picture.log 2>&1

# The partitions' RTL is read whole, since the elaborator stops at a submodule that it can't find, even inside
# a black box.
l2p_top_RTL := rtl/l2p_pkg.sv $(sort $(filter-out rtl/l2p_pkg.sv,$(wildcard rtl/*.sv)))

# HAND-OFF VIEWS
# GDS, abstract, timing views by corner, netlist, parasitics and the SDC of each mode, in build/LEVEL/handoff.
HANDOFF_MODES := func shift

# The written SDC of each mode must hold scan_en by its case analysis, and the check must refuse a copy without it.
define handoff_sdc_bad
	sed '/^set_case_analysis/d' $(1) > $(1).bad
	if python3 scripts/check_handoff_sdc.py func $(1).bad; then echo "check_handoff_sdc passed an SDC without case analysis"; exit 1; fi
	rm $(1).bad
endef

handoff-%: build/%/6_final.gds build/%/views/abstract.done
	@mkdir -p build/$*/handoff
	for mode in $(HANDOFF_MODES); do \
	  MODE=$$mode LEVEL=$* $(OPENROAD) flow/handoff_sdc.tcl > build/$*/handoff/$$mode.log 2>&1 || { tail -20 build/$*/handoff/$$mode.log; exit 1; }; \
	  python3 scripts/check_handoff_sdc.py $$mode build/$*/handoff/$*_$$mode.sdc || exit 1; \
	done
	$(call handoff_sdc_bad,build/$*/handoff/$*_func.sdc)
	cp build/$*/6_final.gds build/$*/handoff/$*.gds
	cp build/$*/views/$*.lef $(foreach corner,$(VIEW_CORNERS),build/$*/views/$*_$(corner).lib) build/$*/handoff/
	cp build/$*/final.v build/$*/handoff/$*.v
	cp build/$*/final.spef build/$*/handoff/$*.spef
	ls -l build/$*/handoff

handoff: $(addprefix handoff-,$(LEVELS)) handoff-b0
