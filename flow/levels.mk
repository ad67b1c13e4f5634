# PARTITION VIEWS
# Each corner's timing view is written in a session of its own, so that it keeps its own clock-to-output. The
# bank's views come from its placed database, or from its floorplan until placement has run.
VIEW_CORNERS := slow typical fast

build/%/views/abstract.done: flow/l2p_top/views.tcl
	@mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_SOURCE=$(firstword $(wildcard build/$*/3_place.odb) build/$*/2_floorplan.odb) VIEW_CORNER=$$corner \
	    LEVEL=$* $(OPENROAD) flow/l2p_top/views.tcl > $(@D)/$$corner.log 2>&1 || { tail -20 $(@D)/$$corner.log; exit 1; }; \
	done
	touch $@

build/l2p_update/views/abstract.done: build/l2p_update/3_place.odb
build/l2p_bank/views/abstract.done: $(firstword $(wildcard build/l2p_bank/3_place.odb) build/l2p_bank/2_floorplan.odb)

views-%: build/%/views/abstract.done ;

# The top reads the partitions as hard blocks.
build/l2p_top/2_floorplan.odb: build/l2p_bank/views/abstract.done build/l2p_update/views/abstract.done

# LAYOUT PICTURES
picture-%: build/%/3_place.odb
	LEVEL=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/l2p_top/picture.tcl > build/$*/logs/picture.log 2>&1

# The partitions' RTL is read whole, since the elaborator stops at a submodule that it can't find, even inside
# a black box.
l2p_top_RTL := rtl/l2p_pkg.sv $(sort $(filter-out rtl/l2p_pkg.sv,$(wildcard rtl/*.sv)))
