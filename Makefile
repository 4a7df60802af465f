# physical flow

FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
FLOW_THREADS := 12
FLOW_SLVT_SHARE := 0.32
export FLOW_BUILD DESIGN_JSON FLOW_THREADS FLOW_SLVT_SHARE

OPENROAD := openroad -no_splash -threads $(FLOW_THREADS) -exit
STAGE := flow/stage.sh
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
COMMON := flow/common.tcl flow/layer_rc.tcl constraints/func.sdc constraints/common.sdc

# a stage reruns when the content of its inputs changes, the previous stage's stamp among them
.PHONY: synth scan floorplan pdn global_place stitch detail_place congestion place report_place picture \
        check-floorplan check-floorplan-selftest flow-clean bench model signoff-function signoff-early \
        scan-sim-stitched signoff ci

synth:
	@test -f $(DESIGN_JSON) || { echo "no $(DESIGN_JSON): the RTL file list is missing"; exit 1; }
	@$(STAGE) synth $(FLOW_BUILD)/synth_yosys.v "$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc.script flow/clock_gate.sv constraints/func.sdc" \
	  yosys -c flow/synth.tcl

scan: synth
	@$(STAGE) scan $(FLOW_BUILD)/scan.odb "$(FLOW_BUILD)/synth.stamp flow/scan.tcl $(COMMON)" \
	  $(OPENROAD) flow/scan.tcl

floorplan: scan
	@$(STAGE) floorplan $(FLOW_BUILD)/floorplan.odb "$(FLOW_BUILD)/scan.stamp flow/floorplan.tcl signoff/voxelizer.limits.toml $(COMMON)" \
	  $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(FLOW_BUILD)/pdn.odb "$(FLOW_BUILD)/floorplan.stamp flow/pdn.tcl $(COMMON)" \
	  $(OPENROAD) flow/pdn.tcl

global_place: pdn
	@$(STAGE) global_place $(FLOW_BUILD)/global_place.odb "$(FLOW_BUILD)/pdn.stamp flow/global_place.tcl $(COMMON)" \
	  $(OPENROAD) flow/global_place.tcl

stitch: global_place
	@$(STAGE) stitch $(FLOW_BUILD)/stitch.odb "$(FLOW_BUILD)/global_place.stamp flow/stitch.tcl $(COMMON)" \
	  $(OPENROAD) flow/stitch.tcl

detail_place: stitch
	@$(STAGE) detail_place $(FLOW_BUILD)/detail_place.odb "$(FLOW_BUILD)/stitch.stamp flow/detail_place.tcl flow/fanout_tree.tcl flow/backend.tcl $(COMMON)" \
	  $(OPENROAD) flow/detail_place.tcl

congestion: detail_place
	@$(STAGE) congestion $(FLOW_BUILD)/reports/congestion.png "$(FLOW_BUILD)/detail_place.stamp flow/congestion.tcl flow/draw.py $(COMMON)" \
	  $(OPENROAD) flow/congestion.tcl

place: congestion
	@$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(FLOW_BUILD)/detail_place.odb

# gate after global placement: unconstrained endpoints, and the worst endpoint of each unit
report_place: global_place
	@$(STAGE) report_place $(FLOW_BUILD)/reports/place_timing.txt "$(FLOW_BUILD)/global_place.stamp flow/report_place.tcl $(COMMON)" \
	  $(OPENROAD) flow/report_place.tcl

picture: global_place
	PICTURE_DB=$(FLOW_BUILD)/global_place.odb PICTURE_BOXES=$(FLOW_BUILD)/reports/place_boxes.txt \
	  $(OPENROAD) flow/picture_dump.tcl
	python3 flow/picture.py $(FLOW_BUILD)/reports/place_boxes.txt $(FLOW_BUILD)/reports/placement.png

# own checks

# chains are checked too, so the check needs a stitched database
CHECK_DB ?= $(FLOW_BUILD)/stitch.odb
check-floorplan: stitch
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check/floorplan_check.tcl

# the check must reject each faulty copy of the stitched database on that fault's own item, and must
# reject the stitched database itself when the die area goal is missing from the limits
FLOORPLAN_FAULTS := rotated:orient die_aspect:die_aspect die_grid:die_grid die_area:die_area core:core \
                    clock_layers:routing_layers chain:chains utilization:utilization
check-floorplan-selftest: stitch
	@mkdir -p $(FLOW_BUILD)/reports
	@for fault in $(FLOORPLAN_FAULTS); do \
	  kind=$${fault%%:*}; name=$${fault#*:}; report=$(FLOW_BUILD)/reports/floorplan_$${kind}_check.txt; \
	  CHECK_DB=$(FLOW_BUILD)/stitch.odb BAD_KIND=$$kind BAD_DB=$(FLOW_BUILD)/floorplan_$$kind.odb \
	    $(OPENROAD) flow/check/bad_floorplan.tcl > $$report 2>&1 || { cat $$report; echo "no $$kind copy written"; exit 1; }; \
	  if CHECK_DB=$(FLOW_BUILD)/floorplan_$$kind.odb $(OPENROAD) flow/check/floorplan_check.tcl >> $$report 2>&1; then \
	    cat $$report; echo "floorplan check passed the $$kind copy"; exit 1; \
	  elif ! grep -q "^MISS $$name[ :]" $$report; then \
	    cat $$report; echo "floorplan check failed the $$kind copy, but not on $$name"; exit 1; \
	  fi; \
	  rm -f $(FLOW_BUILD)/floorplan_$$kind.odb; \
	  grep "^MISS $$name[ :]" $$report; echo "floorplan check rejected the $$kind copy on $$name, as it must"; \
	done
	@grep -v die_area_um2 signoff/voxelizer.limits.toml > $(FLOW_BUILD)/reports/limits_without_die.toml
	@report=$(FLOW_BUILD)/reports/floorplan_limits_check.txt; \
	if CHECK_LIMITS=$(FLOW_BUILD)/reports/limits_without_die.toml CHECK_DB=$(FLOW_BUILD)/stitch.odb \
	  $(OPENROAD) flow/check/floorplan_check.tcl > $$report 2>&1; then \
	  cat $$report; echo "floorplan check passed without a die area goal"; exit 1; \
	elif ! grep -q "^MISS die_area: .*no goal" $$report; then \
	  cat $$report; echo "floorplan check failed without a die area goal, but not on die_area"; exit 1; \
	else \
	  grep "^MISS die_area" $$report; echo "floorplan check rejected limits without a die area goal, as it must"; \
	fi

flow-clean:
	rm -rf $(FLOW_BUILD)/*.stamp $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/synth_yosys.v $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports

# simulation, model and sign-off

SIGNOFF_CONFIG := signoff/voxelizer.toml

bench:
	tb/run.sh

model:
	python3 -m unittest discover model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

signoff-early: global_place
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) --early $(FLOW_BUILD)/global_place.odb

# from a clean checkout to GDS and the views, then the sign-off command in both modes and every own check;
# each runs even when an earlier one fails, and the target fails if any did. SIGNOFF_ARGS=--record writes
# the run's figures to runs/signoff.csv. The own checks run beside the sign-off command, OWN_CHECK_JOBS at
# a time, since they read the same finished build and write only their own reports and copies: run one
# after another they added 25 minutes to the release run of release 1.0 (runs/route-9-signoff.txt). A
# check whose exit status was not written counts as failed.
SIGNOFF_ARGS ?=
OWN_CHECK_JOBS ?= 3
OWN_CHECKS := check-floorplan check-floorplan-selftest check-rules check-rules-selftest check-clocks \
              check-clocks-selftest check-vt check-vt-selftest scan-sim scan-sim-selftest four-state-sim \
              four-state-sim-selftest four-state-sim-netlist four-state-sim-netlist-selftest check-abstract \
              check-abstract-selftest route-hold-selftest check-scan-enable check-scan-enable-selftest
signoff: finish views
	@mkdir -p build/signoff
	@rm -f $(addprefix build/signoff/,$(addsuffix .rc,$(OWN_CHECKS)))
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_BUILD) $(SIGNOFF_ARGS) > build/signoff/run.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory -j$(OWN_CHECK_JOBS) $(addprefix own-,$(OWN_CHECKS)); \
	wait $$command; \
	tail -n 3 build/signoff/run.log; \
	tail -n 1 build/signoff/run.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  [ "$$(cat build/signoff/$$check.rc 2>/dev/null)" = 0 ] || failed="$$failed $$check"; \
	  echo "$$check: $$(tail -n 1 build/signoff/$$check.log 2>/dev/null)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: the sign-off command and every own check passed"

# one own check on the finished database, its output and exit status kept for the signoff target
.PHONY: $(addprefix own-,$(OWN_CHECKS))
$(addprefix own-,$(OWN_CHECKS)): own-%:
	@$(MAKE) --no-print-directory $* CHECK_DB=$(FLOW_BUILD)/final.odb > build/signoff/$*.log 2>&1; \
	echo $$? > build/signoff/$*.rc

# later stages and own checks
include $(wildcard mk/*.mk)

# scan shift through every chain of the stitched netlist, which stands in for the routed one in CI
scan-sim-stitched: stitch
	@$(MAKE) --no-print-directory scan-netlist SCAN_DB=$(FLOW_BUILD)/stitch.odb
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=build/sims/netlist/stitch.v

# the test command of continuous integration
ci: model signoff-function report_place check-floorplan check-floorplan-selftest signoff-early \
    four-state-sim four-state-sim-selftest scan-sim-stitched
