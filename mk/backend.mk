# back end: clock trees, routing, ECO, finish and hand-off views

BACKEND := flow/backend.tcl $(COMMON)
VIEW_CORNERS := SS TT FF

.PHONY: cts global_route detail_route eco_route eco eco_hold finish views views-layout route route-checks-selftest $(addprefix views-,$(VIEW_CORNERS)) views-shift \
        check-abstract check-abstract-selftest route-hold-selftest

cts: detail_place
	@$(STAGE) cts $(FLOW_BUILD)/cts.odb "$(FLOW_BUILD)/detail_place.stamp flow/cts.tcl $(BACKEND)" \
	  $(OPENROAD) flow/cts.tcl

global_route: cts
	@$(STAGE) global_route $(FLOW_BUILD)/global_route.odb "$(FLOW_BUILD)/cts.stamp flow/global_route.tcl flow/route_checks.tcl $(BACKEND)" \
	  $(OPENROAD) flow/global_route.tcl

# the trunk first, group by group, then every other net, each routing call in a session of its own
TRUNK_ROUTE := flow/trunk_route.tcl flow/route_session.tcl flow/check/rules.tcl

detail_route: global_route
	@$(STAGE) detail_route $(FLOW_BUILD)/detail_route.odb "$(FLOW_BUILD)/global_route.stamp flow/detail_route.tcl flow/route_checks.tcl $(TRUNK_ROUTE) $(BACKEND)" \
	  $(OPENROAD) flow/detail_route.tcl

route: detail_route

# the ECO stage's first step repairs with new cells and routes every wire again; its second makes Vt swaps
eco_route: detail_route
	@$(STAGE) eco_route $(FLOW_BUILD)/eco_route.odb "$(FLOW_BUILD)/detail_route.stamp flow/eco_route.tcl flow/eco_repair.tcl flow/route_checks.tcl $(TRUNK_ROUTE) $(BACKEND)" \
	  $(OPENROAD) flow/eco_route.tcl

eco: eco_route
	@$(STAGE) eco $(FLOW_BUILD)/eco.odb "$(FLOW_BUILD)/eco_route.stamp flow/eco.tcl flow/eco_swaps.tcl flow/route_checks.tcl $(BACKEND)" \
	  $(OPENROAD) flow/eco.tcl

# the third step mends the hold misses that the reroute leaves, with a delay cell at each pin and only the
# touched nets routed again
eco_hold: eco
	@$(STAGE) eco_hold $(FLOW_BUILD)/eco_hold.odb "$(FLOW_BUILD)/eco.stamp flow/eco_hold.tcl flow/route_checks.tcl $(BACKEND)" \
	  $(OPENROAD) flow/eco_hold.tcl

finish: eco_hold
	@$(STAGE) finish $(FLOW_BUILD)/final.gds "$(FLOW_BUILD)/eco_hold.stamp flow/finish.tcl flow/route_checks.tcl $(BACKEND)" \
	  $(OPENROAD) flow/finish.tcl

# one session for the layout views, then one for each corner's timing view and the shift mode's
# constraints, side by side: each reads the layout views and writes its own files
views: views-layout
	@$(MAKE) --no-print-directory -j4 $(addprefix views-,$(VIEW_CORNERS)) views-shift

views-layout: finish
	@$(STAGE) views $(FLOW_BUILD)/views/voxelizer_func.sdc "$(FLOW_BUILD)/finish.stamp flow/views.tcl flow/abstract.tcl $(BACKEND)" \
	  $(OPENROAD) flow/views.tcl

$(addprefix views-,$(VIEW_CORNERS)): views-%: views-layout
	@$(STAGE) views_$* $(FLOW_BUILD)/views/voxelizer_$*.lib "$(FLOW_BUILD)/views.stamp flow/views.tcl $(BACKEND)" \
	  env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl

views-shift: views-layout
	@$(STAGE) views_shift $(FLOW_BUILD)/views/voxelizer_shift.sdc "$(FLOW_BUILD)/views.stamp flow/views.tcl constraints/shift.sdc $(BACKEND)" \
	  env VIEW_MODE=shift $(OPENROAD) flow/views.tcl

# reserved M6 and M7 tracks left free by the abstract, counted on the routed block's track grid
ABSTRACT_LEF ?= $(FLOW_BUILD)/views/voxelizer.lef
TRACKS_DEF ?= $(FLOW_BUILD)/final.def
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

check-abstract: views-layout
	python3 flow/check/abstract_tracks.py $(ABSTRACT_LEF) $(TECH_LEF) $(TRACKS_DEF)

# the tool's bloated abstract and the flow's abstract without its design-rule width must both fail on
# covered tracks of each layer; the second holds the tracks to the wide spacing of the cover. The faulty
# copies stand in a folder of their own: KLayout's DEF reader in the finish stage reads every LEF beside
# final.def, and stopped on a second voxelizer macro when a copy lay in the build folder (trial 10)
check-abstract-selftest: views-layout
	@mkdir -p $(FLOW_BUILD)/selftest
	CHECK_DB=$(ROUTED_DB) BAD_LEF=$(FLOW_BUILD)/selftest/abstract_bloated.lef $(CHECK_OPENROAD) flow/check/bad_abstract.tcl
	sed 's/ DESIGNRULEWIDTH [0-9.]* ;/ ;/' $(ABSTRACT_LEF) > $(FLOW_BUILD)/selftest/abstract_wide.lef
	@for bad in bloated wide; do \
	  report=$(FLOW_BUILD)/reports/abstract_$${bad}_check.txt; \
	  if python3 flow/check/abstract_tracks.py $(FLOW_BUILD)/selftest/abstract_$$bad.lef $(TECH_LEF) $(TRACKS_DEF) > $$report; then \
	    cat $$report; echo "abstract check passed the $$bad abstract"; exit 1; \
	  fi; \
	  for layer in M6 M7; do \
	    if grep -q '^MISS input' $$report || ! grep -q "^MISS $$layer: .* [1-9][0-9]* covered$$" $$report; then \
	      head -n 20 $$report; echo "abstract check failed the $$bad abstract, but not on covered $$layer tracks"; exit 1; \
	    fi; \
	  done; \
	  grep '^MISS' $$report; \
	done
	@echo "abstract check rejected the bloated abstract and the wide cover, as it must"

# the route checks must name every fault planted in memory in the globally routed database
route-checks-selftest: global_route
	$(OPENROAD) flow/route_checks_selftest.tcl

# the wires that the routing sessions hold come back unchanged, and two planted faults are refused
route-hold-selftest: detail_route
	$(OPENROAD) flow/route_hold_selftest.tcl

# picture of the routed layout's wires, M2 to M7, from the GDS
.PHONY: layout-picture
layout-picture: finish
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/layout.png
