# scan shift and four-state reset simulations

SIMS_BUILD := build/sims
SIMS_OPENROAD := openroad -no_splash -threads 3 -exit
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_DB ?= $(FLOW_BUILD)/detail_place.odb
FOUR_STATE_NETLIST ?= $(SCAN_NETLIST)

.PHONY: scan-netlist scan-sim scan-sim-selftest four-state-sim four-state-sim-selftest \
        four-state-sim-netlist four-state-sim-netlist-selftest

# until the routed netlist exists, a stitched database can stand in for it:
#   make scan-netlist SCAN_DB=build/base/detail_place.odb
#   make scan-sim SCAN_NETLIST=build/sims/netlist/detail_place.v
scan-netlist:
	@mkdir -p $(SIMS_BUILD)/netlist
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST_OUT=$(SIMS_BUILD)/netlist/$(basename $(notdir $(SCAN_DB))).v \
	  $(SIMS_OPENROAD) tb/scan/write_netlist.tcl

# fails on a chain that does not shift and on any memory enable not held low in shift
scan-sim:
	tb/scan/scan_sim.sh $(SCAN_NETLIST) $(SIMS_BUILD)/scan

# in a broken copy, one chain cut short by swapped scan inputs, one with a flop out of shift
# and a memory whose chip enable follows scan_en must fail
scan-sim-selftest:
	tb/scan/selftest.sh $(SCAN_NETLIST) $(SIMS_BUILD)/scan_selftest

four-state-sim:
	tb/four_state/run.sh $(SIMS_BUILD)/four_state

# an egress skid register without reset must fail on out_valid
four-state-sim-selftest:
	tb/four_state/selftest.sh $(SIMS_BUILD)/four_state_selftest

four-state-sim-netlist:
	NETLIST=$(FOUR_STATE_NETLIST) tb/four_state/run.sh $(SIMS_BUILD)/four_state_netlist

four-state-sim-netlist-selftest:
	NETLIST=$(FOUR_STATE_NETLIST) tb/four_state/selftest.sh $(SIMS_BUILD)/four_state_netlist_selftest
