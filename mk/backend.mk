# back end: clock trees, routing, ECO, finish and hand-off views

BACKEND := flow/backend.tcl $(COMMON)
VIEW_CORNERS := SS TT FF

.PHONY: cts global_route detail_route eco_route eco finish views views-layout route route-checks-selftest $(addprefix views-,$(VIEW_CORNERS))

cts: detail_place
	@$(STAGE) cts $(FLOW_BUILD)/cts.odb "$(FLOW_BUILD)/detail_place.stamp flow/cts.tcl $(BACKEND)" \
	  $(OPENROAD) flow/cts.tcl

global_route: cts
	@$(STAGE) global_route $(FLOW_BUILD)/global_route.odb "$(FLOW_BUILD)/cts.stamp flow/global_route.tcl flow/route_checks.tcl $(BACKEND)" \
	  $(OPENROAD) flow/global_route.tcl

detail_route: global_route
	@$(STAGE) detail_route $(FLOW_BUILD)/detail_route.odb "$(FLOW_BUILD)/global_route.stamp flow/detail_route.tcl flow/route_checks.tcl $(BACKEND)" \
	  $(OPENROAD) flow/detail_route.tcl

route: detail_route

# the ECO stage's first step repairs with new cells and routes every wire again; its second makes Vt swaps
eco_route: detail_route
	@$(STAGE) eco_route $(FLOW_BUILD)/eco_route.odb "$(FLOW_BUILD)/detail_route.stamp flow/eco_route.tcl flow/route_checks.tcl $(BACKEND)" \
	  $(OPENROAD) flow/eco_route.tcl

eco: eco_route
	@$(STAGE) eco $(FLOW_BUILD)/eco.odb "$(FLOW_BUILD)/eco_route.stamp flow/eco.tcl flow/eco_swaps.tcl flow/route_checks.tcl $(BACKEND)" \
	  $(OPENROAD) flow/eco.tcl

finish: eco
	@$(STAGE) finish $(FLOW_BUILD)/final.gds "$(FLOW_BUILD)/eco.stamp flow/finish.tcl flow/route_checks.tcl $(BACKEND)" \
	  $(OPENROAD) flow/finish.tcl

# one session for the layout views, then one for each corner's timing view
views: $(addprefix views-,$(VIEW_CORNERS))

views-layout: finish
	@$(STAGE) views $(FLOW_BUILD)/views/voxelizer.sdc "$(FLOW_BUILD)/finish.stamp flow/views.tcl $(BACKEND)" \
	  $(OPENROAD) flow/views.tcl

$(addprefix views-,$(VIEW_CORNERS)): views-%: views-layout
	@$(STAGE) views_$* $(FLOW_BUILD)/views/voxelizer_$*.lib "$(FLOW_BUILD)/views.stamp flow/views.tcl $(BACKEND)" \
	  env VIEW_CORNER=$* $(OPENROAD) flow/views.tcl

# the route checks must name every fault planted in memory in the globally routed database
route-checks-selftest: global_route
	$(OPENROAD) flow/route_checks_selftest.tcl

# picture of the routed layout's wires, M2 to M7, from the GDS
.PHONY: layout-picture
layout-picture: finish
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/reports/layout.png
