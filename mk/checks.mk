# own checks of the clock tree and the routed database

CHECK_THREADS := 2
CHECK_OPENROAD := FLOW_THREADS=$(CHECK_THREADS) openroad -no_splash -threads $(CHECK_THREADS) -exit
ROUTED_DB ?= $(FLOW_BUILD)/final.odb
TREE_DB ?= $(FLOW_BUILD)/cts.odb
CLOCK_DB ?= $(ROUTED_DB)
CLOCK_CORNERS := SS TT FF

.PHONY: check-rules check-rules-selftest check-clocks check-clocks-selftest check-vt check-vt-selftest \
        check-scan-enable check-scan-enable-selftest

check-rules: finish
	CHECK_DB=$(ROUTED_DB) $(CHECK_OPENROAD) flow/check/rules.tcl

# one planted offender for each rule, each of which must be reported under its own rule
check-rules-selftest: finish
	CHECK_DB=$(ROUTED_DB) BAD_DB=$(FLOW_BUILD)/rules_bad.odb $(CHECK_OPENROAD) flow/check/bad_rules.tcl
	@if CHECK_DB=$(FLOW_BUILD)/rules_bad.odb $(CHECK_OPENROAD) flow/check/rules.tcl > $(FLOW_BUILD)/reports/rules_bad_check.txt; then \
	  cat $(FLOW_BUILD)/reports/rules_bad_check.txt; echo "rules check passed a database with planted offenders"; exit 1; \
	fi
	@for plant in clock_layers:selftest_clock_net padding:selftest_padding_cell reserved_tracks:selftest_reserved_net; do \
	  rule=$${plant%%:*}; name=$${plant#*:}; \
	  if ! grep -q "^MISS $$rule:" $(FLOW_BUILD)/reports/rules_bad_check.txt || \
	     ! grep -q "^  $$rule: .*$$name" $(FLOW_BUILD)/reports/rules_bad_rules.txt; then \
	    cat $(FLOW_BUILD)/reports/rules_bad_check.txt; echo "rules check missed $$name under $$rule"; exit 1; \
	  fi; \
	  grep -m1 "^  $$rule: .*$$name" $(FLOW_BUILD)/reports/rules_bad_rules.txt; \
	done
	@echo "rules check rejected every planted offender under its own rule, as it must"

# one openroad session a corner; every corner runs, and any miss fails the target
check-clocks: finish
	@failed=""; \
	for corner in $(CLOCK_CORNERS); do \
	  CHECK_DB=$(CLOCK_DB) CHECK_CORNER=$$corner $(CHECK_OPENROAD) flow/check/clock_check.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock check failed at$$failed"; exit 1; fi

# a flop moved onto the clock port's net must fail skew, named as the earliest sink, a stack bank's write clock
# behind a chain of delay cells must fail skew, named as the latest sink, one cut off the tree must fail as a
# clock pin on no clock, and a corner without Liberty must fail as such; the link only gives that run a report
# of its own
check-clocks-selftest: cts
	CHECK_DB=$(TREE_DB) BAD_DB=$(FLOW_BUILD)/clocks_bad.odb $(CHECK_OPENROAD) flow/check/bad_clocks.tcl
	@if CHECK_DB=$(FLOW_BUILD)/clocks_bad.odb CHECK_CORNER=SS $(CHECK_OPENROAD) flow/check/clock_check.tcl > $(FLOW_BUILD)/reports/clocks_bad_check.txt; then \
	  cat $(FLOW_BUILD)/reports/clocks_bad_check.txt; echo "clock check passed a flop on the port's net"; exit 1; \
	elif ! grep -q '^MISS skew clk_fabric: .* at selftest_early_flop/CLK to ' $(FLOW_BUILD)/reports/clocks_bad_check.txt; then \
	  cat $(FLOW_BUILD)/reports/clocks_bad_check.txt; echo "clock check failed the copy, but not on the early flop's skew"; exit 1; \
	fi
	@grep '^MISS skew clk_fabric' $(FLOW_BUILD)/reports/clocks_bad_check.txt
	CHECK_DB=$(TREE_DB) BAD_DB=$(FLOW_BUILD)/clocks_bad_wclk.odb $(CHECK_OPENROAD) flow/check/bad_wclk.tcl
	@if CHECK_DB=$(FLOW_BUILD)/clocks_bad_wclk.odb CHECK_CORNER=SS $(CHECK_OPENROAD) flow/check/clock_check.tcl > $(FLOW_BUILD)/reports/clocks_bad_wclk_check.txt; then \
	  cat $(FLOW_BUILD)/reports/clocks_bad_wclk_check.txt; echo "clock check passed a late stack bank write clock"; exit 1; \
	elif ! grep -q '^MISS skew clk_core: .* to .* at selftest_late_bank/wclk, limit' $(FLOW_BUILD)/reports/clocks_bad_wclk_check.txt; then \
	  cat $(FLOW_BUILD)/reports/clocks_bad_wclk_check.txt; echo "clock check failed the copy, but not on the late write clock's skew"; exit 1; \
	fi
	@grep '^MISS skew clk_core' $(FLOW_BUILD)/reports/clocks_bad_wclk_check.txt
	CHECK_DB=$(TREE_DB) BAD_DB=$(FLOW_BUILD)/clocks_cut_wclk.odb CUT_MASTER=fakeregfile_128x64 CUT_PIN=wclk CUT_NAME=selftest_cut_bank \
	  $(CHECK_OPENROAD) flow/check/cut_pin.tcl
	@if CHECK_DB=$(FLOW_BUILD)/clocks_cut_wclk.odb CHECK_CORNER=SS $(CHECK_OPENROAD) flow/check/clock_check.tcl > $(FLOW_BUILD)/reports/clocks_cut_wclk_check.txt; then \
	  cat $(FLOW_BUILD)/reports/clocks_cut_wclk_check.txt; echo "clock check passed a write clock cut off the tree"; exit 1; \
	elif ! grep -q '^MISS clock pins: .* 1 not a sink of clk_core or clk_fabric, such as selftest_cut_bank/wclk' $(FLOW_BUILD)/reports/clocks_cut_wclk_check.txt || \
	     [ "$$(grep -c '^MISS' $(FLOW_BUILD)/reports/clocks_cut_wclk_check.txt)" != 1 ]; then \
	  cat $(FLOW_BUILD)/reports/clocks_cut_wclk_check.txt; echo "clock check failed the copy, but not on the cut write clock alone"; exit 1; \
	fi
	@grep '^MISS clock pins' $(FLOW_BUILD)/reports/clocks_cut_wclk_check.txt
	@mkdir -p $(FLOW_BUILD)/no_lib
	@ln -sf $(abspath $(TREE_DB)) $(FLOW_BUILD)/clocks_no_lib.odb
	@if CHECK_DB=$(FLOW_BUILD)/clocks_no_lib.odb CHECK_CORNER=SS CHECK_LIB_DIR=$(FLOW_BUILD)/no_lib $(CHECK_OPENROAD) flow/check/clock_check.tcl > $(FLOW_BUILD)/reports/clocks_no_lib_check.txt; then \
	  cat $(FLOW_BUILD)/reports/clocks_no_lib_check.txt; echo "clock check passed without Liberty"; exit 1; \
	elif ! grep -q '^MISS liberty: 0 cell libraries' $(FLOW_BUILD)/reports/clocks_no_lib_check.txt; then \
	  cat $(FLOW_BUILD)/reports/clocks_no_lib_check.txt; echo "clock check failed without Liberty, but not on the Liberty"; exit 1; \
	fi
	@grep '^MISS liberty' $(FLOW_BUILD)/reports/clocks_no_lib_check.txt
	@echo "clock check rejected the early flop, the late and the cut write clock and the missing corner, as it must"

# scan_en in shift mode, one openroad session a corner: every corner runs, and any miss fails the target
check-scan-enable: finish
	@failed=""; \
	for corner in $(CLOCK_CORNERS); do \
	  CHECK_DB=$(ROUTED_DB) CHECK_CORNER=$$corner $(CHECK_OPENROAD) flow/check/scan_enable_check.tcl || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan enable check failed at$$failed"; exit 1; fi

# with scan_en held at 1, as the shift-mode constraints once held it, the check must fail on every kind of
# pin for want of a timed path (clock-tree database), and with one SRAM enable of the routed database cut off
# scan_en it must fail on that kind alone
check-scan-enable-selftest: finish
	@if CHECK_DB=$(TREE_DB) CHECK_CORNER=SS CHECK_PLANT_CASE=1 $(CHECK_OPENROAD) flow/check/scan_enable_check.tcl > $(FLOW_BUILD)/reports/scan_enable_bad_check.txt; then \
	  cat $(FLOW_BUILD)/reports/scan_enable_bad_check.txt; echo "scan enable check passed with scan_en held constant"; exit 1; \
	fi
	@for kind in "scan flop SE" "clock gate SE" "SRAM enable"; do \
	  for check in setup hold; do \
	    if ! grep -q "^MISS $$check $$kind: no timed path" $(FLOW_BUILD)/reports/scan_enable_bad_check.txt; then \
	      cat $(FLOW_BUILD)/reports/scan_enable_bad_check.txt; echo "scan enable check missed the constant on $$check $$kind"; exit 1; \
	    fi; \
	  done; \
	done
	@grep '^MISS' $(FLOW_BUILD)/reports/scan_enable_bad_check.txt
	CHECK_DB=$(ROUTED_DB) BAD_DB=$(FLOW_BUILD)/scan_enable_cut.odb CUT_MASTER=fakeregfile_128x64 CUT_PIN=wen_in CUT_NAME=selftest_cut_bank \
	  $(CHECK_OPENROAD) flow/check/cut_pin.tcl
	@if CHECK_DB=$(FLOW_BUILD)/scan_enable_cut.odb CHECK_CORNER=SS $(CHECK_OPENROAD) flow/check/scan_enable_check.tcl > $(FLOW_BUILD)/reports/scan_enable_cut_check.txt; then \
	  cat $(FLOW_BUILD)/reports/scan_enable_cut_check.txt; echo "scan enable check passed an SRAM enable cut off scan_en"; exit 1; \
	fi
	@for check in setup hold; do \
	  if ! grep -q "^MISS $$check SRAM enable: 19 of 20 pins timed" $(FLOW_BUILD)/reports/scan_enable_cut_check.txt; then \
	    cat $(FLOW_BUILD)/reports/scan_enable_cut_check.txt; echo "scan enable check missed the cut enable on $$check"; exit 1; \
	  fi; \
	done
	@if [ "$$(grep -c '^MISS' $(FLOW_BUILD)/reports/scan_enable_cut_check.txt)" != 2 ]; then \
	  cat $(FLOW_BUILD)/reports/scan_enable_cut_check.txt; echo "scan enable check failed the cut copy on more than the cut enable"; exit 1; \
	fi
	@grep '^MISS' $(FLOW_BUILD)/reports/scan_enable_cut_check.txt
	@echo "scan enable check rejected scan_en held constant on every kind of pin and the cut SRAM enable, as it must"

check-vt: finish
	CHECK_DB=$(ROUTED_DB) $(CHECK_OPENROAD) flow/check/vt_mix.tcl

# LVT cells swapped to SLVT up to 40% must fail the SLVT share and nothing else
check-vt-selftest: finish
	CHECK_DB=$(ROUTED_DB) BAD_DB=$(FLOW_BUILD)/vt_bad.odb $(CHECK_OPENROAD) flow/check/bad_vt.tcl
	@if CHECK_DB=$(FLOW_BUILD)/vt_bad.odb $(CHECK_OPENROAD) flow/check/vt_mix.tcl > $(FLOW_BUILD)/reports/vt_bad_check.txt; then \
	  cat $(FLOW_BUILD)/reports/vt_bad_check.txt; echo "vt check passed 40% SLVT"; exit 1; \
	elif [ "$$(grep -c '^MISS' $(FLOW_BUILD)/reports/vt_bad_check.txt)" != 1 ] || ! grep -q '^MISS slvt_share' $(FLOW_BUILD)/reports/vt_bad_check.txt; then \
	  cat $(FLOW_BUILD)/reports/vt_bad_check.txt; echo "vt check failed the swapped copy, but not on the SLVT share alone"; exit 1; \
	fi
	@grep '^MISS' $(FLOW_BUILD)/reports/vt_bad_check.txt
	@echo "vt check rejected the SLVT share, as it must"
