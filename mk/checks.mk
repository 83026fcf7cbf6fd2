# Project checks beside sign-off

CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -no_splash -threads $(CHECK_THREADS) -exit
SCAN_DATABASE ?= build/flow/detail_place.odb
GRAY_DATABASE ?= build/flow/detail_place.odb
GRAY_SPEF_SLOW ?=
GRAY_SPEF_FAST ?=
FOUR_STATE_CYCLES ?= 1000

.PHONY: checks scan-sim scan-sim-case four-state four-state-case gray-bus gray-bus-case

checks: scan-sim four-state gray-bus

# Scan shift through every chain of the stitched netlist
scan-sim:
	SCAN_DATABASE=$(SCAN_DATABASE) SCAN_CASE= scripts/scan_shift_sim

# Control outputs known after reset, four-state RTL in Icarus
four-state:
	FOUR_STATE_CYCLES=$(FOUR_STATE_CYCLES) FOUR_STATE_CASE= scripts/four_state_sim

# Gray write pointers against the specification's spread and delay limits
gray-bus:
	GRAY_DATABASE=$(GRAY_DATABASE) GRAY_SPEF_SLOW=$(GRAY_SPEF_SLOW) GRAY_SPEF_FAST=$(GRAY_SPEF_FAST) GRAY_CASE= \
	  $(CHECK_OPENROAD) scripts/gray_bus_report.tcl

# Each check on its bad input, which it must fail with a miss, not with an error
scan-sim-case:
	@mkdir -p build/checks
	@SCAN_DATABASE=$(SCAN_DATABASE) SCAN_CASE=tests/cases/scan_shift/tied_scan_enable.tcl \
	  scripts/scan_shift_sim | tee build/checks/scan_shift_case.log
	@grep -q '^SCAN SHIFT FAIL: the shift simulation did not pass' build/checks/scan_shift_case.log \
	  && grep -q 'SCAN SHIFT FAIL: 1 of 12 chains' build/checks/scan_shift_case.log \
	  && echo "scan-sim failed the tied scan enable, as it must"

four-state-case:
	@mkdir -p build/checks
	@FOUR_STATE_CYCLES=$(FOUR_STATE_CYCLES) FOUR_STATE_CASE=tests/cases/four_state/core_reset_left_out.args \
	  scripts/four_state_sim | tee build/checks/four_state_case.log
	@grep -q 'FOUR-STATE FAIL: [0-9]* of [0-9]* control outputs unknown' build/checks/four_state_case.log \
	  && echo "four-state failed the missing core reset, as it must"

gray-bus-case:
	@mkdir -p build/checks
	@GRAY_DATABASE=$(GRAY_DATABASE) GRAY_SPEF_SLOW=$(GRAY_SPEF_SLOW) GRAY_SPEF_FAST=$(GRAY_SPEF_FAST) GRAY_CASE=tests/cases/gray_bus/far_capture.tcl \
	  $(CHECK_OPENROAD) scripts/gray_bus_report.tcl | tee build/checks/gray_bus_case.log
	@grep -q 'GRAY-BUS FAIL: [0-9]* of [0-9]* bus and corner figures miss' build/checks/gray_bus_case.log \
	  && echo "gray-bus failed the far capture flop, as it must"

# Liberty model of each corner against the flat routed block
.PHONY: check-liberty liberty-case

check-liberty: views
	CHECK_THREADS=$(CHECK_THREADS) scripts/check_liberty

# The check on a model whose clock-to-output table of one port is 100 ps late, which it must fail
liberty-case: views
	@mkdir -p build/checks
	@CHECK_THREADS=$(CHECK_THREADS) LIBERTY_CORNERS=slow LIBERTY_CASE=tests/cases/liberty/shifted_arc.tcl \
	  LIBERTY_SCRATCH=build/checks/liberty_case scripts/check_liberty > build/checks/liberty_case.log 2>&1; \
	  status=$$?; cat build/checks/liberty_case.log; \
	  if [ $$status -eq 0 ]; then echo "check-liberty passed a shifted arc"; exit 1; fi
	@if grep -q '^LIBERTY FAIL: 1 of 12 figures outside the tolerance$$' build/checks/liberty_case.log \
	  && grep -q '^slow  *out_tdata\[0\]  *clock to output rise .* FAIL$$' build/checks/liberty_case.log; then \
	  echo "check-liberty failed the shifted arc, as it must"; \
	else \
	  echo "check-liberty failed the shifted arc for another reason"; exit 1; \
	fi
