# Project checks beside sign-off

CHECK_THREADS ?= 4
CHECK_OPENROAD := openroad -no_splash -threads $(CHECK_THREADS) -exit
SCAN_DATABASE ?= build/flow/detail_place.odb
GRAY_DATABASE ?= build/flow/detail_place.odb
GRAY_SPEF_SLOW ?=
GRAY_SPEF_FAST ?=
FOUR_STATE_CYCLES ?= 1000

.PHONY: checks scan-sim scan-sim-case four-state four-state-case gray-bus gray-bus-case lane-paths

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

# Lane paths of the routed block at the slow corner, for the run record: the SRAM output into the
# aligned sample register, the lane registers into the SRAM's write port, the worst paths of each
# lane clock and the Gray pointer's flight to its first synchronizer stage
lane-paths:
	@mkdir -p build/checks
	LANE_DATABASE=$(RELEASE)/final.odb $(CHECK_OPENROAD) scripts/lane_paths.tcl > build/checks/lane_paths.txt 2>&1; status=$$?; \
	  grep -E '^(==|lane|LANE PATHS FAIL)' build/checks/lane_paths.txt; \
	  if [ $$status -ne 0 ] || grep -q 'LANE PATHS FAIL\|^Error' build/checks/lane_paths.txt \
	    || [ $$(grep -c '^lane [0-3]: D = ' build/checks/lane_paths.txt) -ne 4 ]; then \
	    echo "lane-paths: the report did not complete"; exit 1; \
	  fi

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

LIBERTY_VIEWS := LIBERTY_DATABASE=$(RELEASE)/final.odb LIBERTY_SDC=$(RELEASE)/views/func_no_driver.sdc \
  $(foreach corner,slow typ fast,LIBERTY_SPEF_$(shell echo $(corner) | tr a-z A-Z)=$(RELEASE)/views/daisy_rxfe_$(corner).spef)

# One set of models for both grades, compared with the layout at each grade's period
check-liberty: views
	@for period in 8.333 7.407; do \
	  echo "== Liberty models at $$period ns"; \
	  GRADE_PERIOD_NS=$$period $(LIBERTY_VIEWS) CHECK_THREADS=$(CHECK_THREADS) scripts/check_liberty || exit 1; \
	done

# The check on a model whose clock-to-output table of one port is 100 ps late, which it must fail
liberty-case: views
	@mkdir -p build/checks
	@$(LIBERTY_VIEWS) CHECK_THREADS=$(CHECK_THREADS) LIBERTY_CORNERS=slow LIBERTY_CASE=tests/cases/liberty/shifted_arc.tcl \
	  LIBERTY_SCRATCH=build/checks/liberty_case scripts/check_liberty > build/checks/liberty_case.log 2>&1; \
	  status=$$?; cat build/checks/liberty_case.log; \
	  if [ $$status -eq 0 ]; then echo "check-liberty passed a shifted arc"; exit 1; fi
	@if grep -q '^LIBERTY FAIL: 1 of 12 figures outside the tolerance$$' build/checks/liberty_case.log \
	  && grep -q '^slow  *out_tdata\[0\]  *clock to output rise .* FAIL$$' build/checks/liberty_case.log; then \
	  echo "check-liberty failed the shifted arc, as it must"; \
	else \
	  echo "check-liberty failed the shifted arc for another reason"; exit 1; \
	fi

# Standalone hand-off SDC against the project's constraints, each mode at each corner with that
# corner's file and the parasitics that sign-off extracted, two sessions at a time
HANDOFF_DATABASE ?= $(RELEASE)/final.odb
HANDOFF_DIR ?= $(RELEASE)/views
HANDOFF_SPEF_SLOW ?= build/signoff/daisy_rxfe_135/parasitics/slow_1p08V_125C.spef
HANDOFF_SPEF_FAST ?= build/signoff/daisy_rxfe_135/parasitics/fast_1p32V_m40C.spef
HANDOFF_SPEF_TYP ?= build/signoff/daisy_rxfe_135/parasitics/typ_1p20V_25C.spef
HANDOFF_CHECK := HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_SPEF_SLOW=$(HANDOFF_SPEF_SLOW) HANDOFF_SPEF_FAST=$(HANDOFF_SPEF_FAST) \
  HANDOFF_SPEF_TYP=$(HANDOFF_SPEF_TYP) HANDOFF_THREADS=$(CHECK_THREADS)

.PHONY: check-handoff-sdc handoff-sdc-case

# Each grade's files against the constraints at that grade's period
check-handoff-sdc:
	@for period in 8.333 7.407; do \
	  echo "== hand-off SDC at $$period ns"; \
	  GRADE_PERIOD_NS=$$period $(HANDOFF_CHECK) HANDOFF_CASE= $(CHECK_OPENROAD) scripts/check_handoff_sdc.tcl || exit 1; \
	done

# The check on functional SDCs without the output stream's budget, at slow and fast, which it
# must fail on the stream's 75 ports alone
handoff-sdc-case:
	@mkdir -p build/checks
	@$(HANDOFF_CHECK) HANDOFF_CASE=tests/cases/handoff_sdc/stream_budget_left_out.tcl \
	  HANDOFF_WORK=build/checks/handoff_sdc_case $(CHECK_OPENROAD) scripts/check_handoff_sdc.tcl \
	  > build/checks/handoff_sdc_case.log 2>&1; \
	  status=$$?; cat build/checks/handoff_sdc_case.log; \
	  if [ $$status -eq 0 ]; then echo "check-handoff-sdc passed a missing stream budget"; exit 1; fi
	@log=build/checks/handoff_sdc_case.log; \
	if grep -q '^HANDOFF-SDC FAIL: [0-9]* figures differ: ' $$log \
	  && grep -q '^func   slow  unconstrained endpoints  *0  *75  *+75  FAIL$$' $$log \
	  && grep -q '^func   fast  unconstrained endpoints  *0  *75  *+75  FAIL$$' $$log \
	  && grep -q '^func   slow  output setup, timed  *122  *47  *-75  FAIL$$' $$log \
	  && grep -q '^func   fast  output hold, timed  *122  *47  *-75  FAIL$$' $$log \
	  && grep -q '^func slow output setup: timed on one side only at 75 ports: out_tdata' $$log \
	  && ! grep -q '^func   \(slow\|fast\)  [a-z_0-9]* *[-+][0-9.]* *[-+][0-9.]*  FAIL$$' $$log \
	  && ! grep -q '^func   \(slow\|fast\)  \(setup\|hold\)  .*FAIL$$' $$log \
	  && ! grep -q '^\(shift\|func   typ\) ' $$log; then \
	  echo "check-handoff-sdc failed the missing stream budget, as it must"; \
	else \
	  echo "check-handoff-sdc failed the missing stream budget for another reason"; exit 1; \
	fi
