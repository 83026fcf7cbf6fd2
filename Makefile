# daisy-rxfe build

# The thread count reaches the tools through the environment, so that it stays out of the
# stage stamps and a change of it rebuilds nothing.
NUM_CORES ?= 4
export NUM_CORES
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build/flow
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/daisy_rxfe/base
OPENROAD := openroad -no_splash -exit
STAGE := flow/run_stage.sh
REMOVE_ABC_BUFFERS := $(shell sed -n 's/^export REMOVE_ABC_BUFFERS = //p' flow/config.mk)
export REMOVE_ABC_BUFFERS

# The grade that the flow closes at, from flow/config.mk; a check of the other grade sets its own
FLOW_PERIOD_NS := $(shell sed -n 's/^export GRADE_PERIOD_NS = //p' flow/config.mk)
GRADE_PERIOD_NS := $(FLOW_PERIOD_NS)
export GRADE_PERIOD_NS

# RTL as design.json lists it, unless given on the command line
ifeq ($(origin RTL),undefined)
  RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null || ls rtl/*.sv)
endif

# Inputs every physical stage reads
STAGE_COMMON := flow/load.tcl flow/settings.tcl flow/config.mk constraints/func.sdc

# The RTL before the fix of LP-7 and LP-11, in a copy under build/, on which the lanes unit
# bench's runs for the fix must fail
LANES_FIX_PATCH := tests/cases/lanes_fix/lp7_lp11.patch
BASE_RTL_DIR := build/base_rtl
BASE_RTL := $(patsubst rtl/%,$(BASE_RTL_DIR)/rtl/%,$(RTL))

# Take the change out of a copy of rtl/, stopping if it no longer applies exactly
$(BASE_RTL_DIR)/stamp: $(RTL) $(LANES_FIX_PATCH)
	@rm -rf $(BASE_RTL_DIR) && mkdir -p $(BASE_RTL_DIR)/rtl
	cp rtl/*.sv $(BASE_RTL_DIR)/rtl/
	cd $(BASE_RTL_DIR) && patch --reverse --strip=1 --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet \
	  < $(abspath $(LANES_FIX_PATCH)) || (echo "$(LANES_FIX_PATCH) does not come out of rtl/ exactly"; exit 1)
	@touch $@

.PHONY: base-rtl
base-rtl: $(BASE_RTL_DIR)/stamp

.PHONY: all synth floorplan spares global-place place cts global-route detail-route eco final views power-sources picture \
  picture-placed check-floorplan check-floorplan-case check-spares-final clock-report clock-report-case clock-report-gate-case clock-report-derate-case \
  flow-guards-case ci-flow \
  clean-flow

all: final views handoff-sdc power-sources picture check-floorplan check-spares-final clock-report

# Synthesis in OpenROAD-flow-scripts
# The recipe calls make by name, since 'make -n' runs every recipe line that names $(MAKE),
# and this one starts by removing the flow's work folder.
synth:
	@$(STAGE) synth $(BUILD)/synth.odb design.json $(RTL) flow/config.mk constraints/func.sdc \
	  flow/cells_by_module.tcl -- \
	  "rm -rf $(ORFS_WORK) && \
	   TMPDIR=/tmp make --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	     WORK_HOME=$(ORFS_WORK) VERILOG_FILES='$(abspath $(RTL))' synth && \
	   cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/synth.odb && \
	   cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v && \
	   mkdir -p $(BUILD)/reports && \
	   cp $(ORFS_WORK)/reports/ihp-sg13g2/daisy_rxfe/base/synth_stat.txt $(BUILD)/reports/ && \
	   $(OPENROAD) flow/cells_by_module.tcl"

# Floorplan, macros, pins, scan flops and power grid
floorplan: synth
	@$(STAGE) floorplan $(BUILD)/floorplan.odb $(BUILD)/synth.odb flow/floorplan.tcl flow/config.mk \
	  $(STAGE_COMMON) -- $(OPENROAD) flow/floorplan.tcl
	@$(STAGE) macros $(BUILD)/macros.odb $(BUILD)/floorplan.odb flow/macros.tcl $(STAGE_COMMON) -- \
	  $(OPENROAD) flow/macros.tcl
	@$(STAGE) pins $(BUILD)/pins.odb $(BUILD)/macros.odb flow/pins.tcl $(STAGE_COMMON) -- \
	  $(OPENROAD) flow/pins.tcl
	@$(STAGE) scan $(BUILD)/scan.odb $(BUILD)/pins.odb flow/scan_replace.tcl $(STAGE_COMMON) -- \
	  $(OPENROAD) flow/scan_replace.tcl
	@$(STAGE) pdn $(BUILD)/pdn.odb $(BUILD)/scan.odb flow/pdn.tcl $(STAGE_COMMON) -- \
	  $(OPENROAD) flow/pdn.tcl

# Spare groups, placed by a trial placement's register density and fixed
spares: floorplan
	@$(STAGE) spares $(BUILD)/spares.odb $(BUILD)/pdn.odb flow/spares.tcl $(STAGE_COMMON) -- \
	  $(OPENROAD) flow/spares.tcl

# Global placement with scan stitching
global-place: spares
	@$(STAGE) global_place $(BUILD)/global_place.odb $(BUILD)/spares.odb flow/global_place.tcl \
	  flow/scan_stitch.tcl $(STAGE_COMMON) -- $(OPENROAD) flow/global_place.tcl

# Placement repair and detailed placement
place: global-place
	@$(STAGE) detail_place $(BUILD)/detail_place.odb $(BUILD)/global_place.odb flow/detail_place.tcl \
	  $(STAGE_COMMON) -- $(OPENROAD) flow/detail_place.tcl

# Clock trees, then setup and hold repair at both corners
cts: place
	@$(STAGE) cts $(BUILD)/cts.odb $(BUILD)/detail_place.odb flow/cts.tcl flow/rebuffer.tcl $(STAGE_COMMON) -- \
	  $(OPENROAD) flow/cts.tcl

# Global routing with repair, then detailed routing with antenna repair
global-route: cts
	@$(STAGE) global_route $(BUILD)/global_route.odb $(BUILD)/cts.odb flow/global_route.tcl \
	  $(STAGE_COMMON) -- $(OPENROAD) flow/global_route.tcl

detail-route: global-route
	@$(STAGE) detail_route $(BUILD)/detail_route.odb $(BUILD)/global_route.odb flow/detail_route.tcl \
	  $(STAGE_COMMON) -- $(OPENROAD) flow/detail_route.tcl

# Engineering change on the routed database, passing it on unchanged when nothing fails
eco: detail-route
	@$(STAGE) eco $(BUILD)/eco.odb $(BUILD)/detail_route.odb flow/eco.tcl $(STAGE_COMMON) -- \
	  $(OPENROAD) flow/eco.tcl

# Fill, final database and GDS
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
SRAM_GDS := $(foreach m,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)
STREAM_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $(SRAM_GDS)
STREAM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

# The SRAM views name placeholder cells that their GDS leaves empty
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

final: eco
	@$(STAGE) final $(BUILD)/final.gds $(BUILD)/eco.odb flow/final.tcl $(STAGE_COMMON) -- \
	  "$(OPENROAD) flow/final.tcl && \
	   python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	     --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt --output $(BUILD)/klayout.lyt \
	     --lef-files $(STREAM_LEF) --reference-dir $(BUILD) --map-files $(LAYER_MAP) && \
	   GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' \
	   klayout -zz -rd design_name=daisy_rxfe -rd in_def=$(BUILD)/final.def \
	     -rd in_files='$(STREAM_GDS)' -rd seal_file='' -rd out_file=$(BUILD)/final.gds \
	     -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map=$(LAYER_MAP) \
	     -r $(FLOW_HOME)/util/def2stream.py"

# The released design is the final database of the flow
RELEASE := $(BUILD)

# LP-7 and LP-11 at the top level on the routed netlist in Verilator: it must pass both tests
GATE_FIXED_DATABASE ?= $(RELEASE)/final.odb

.PHONY: gate-lanes-fix
gate-lanes-fix:
	@mkdir -p build/gate
	@GATE_DATABASE=$(GATE_FIXED_DATABASE) GATE_LABEL=fixed scripts/gate_lanes_sim | tee build/gate/fixed.log; \
	if grep -qx 'GATE LANES PASS: lp7' build/gate/fixed.log && grep -qx 'GATE LANES PASS: lp11' build/gate/fixed.log; then \
	  echo "gate-lanes-fix: the routed netlist passed lp7 and lp11"; \
	else \
	  echo "gate-lanes-fix: the routed netlist did not pass lp7 and lp11"; exit 1; \
	fi

# Layout pictures of the placed and the routed block
picture-placed: place
	@$(STAGE) picture runs/layout_placed.png $(BUILD)/detail_place.odb flow/picture.tcl \
	  flow/picture.py -- \
	  "$(OPENROAD) flow/picture.tcl && mkdir -p runs && \
	   klayout -zz -rd shapes_file=$(BUILD)/picture_shapes.txt -rd image_file=runs/layout_placed.png \
	     -r flow/picture.py"

picture: final
	@$(STAGE) picture_final runs/layout_final.png $(RELEASE)/final.gds flow/picture_final.py -- \
	  "mkdir -p runs && \
	   klayout -zz -rd gds_file=$(RELEASE)/final.gds -rd image_file=runs/layout_final.png \
	     -rd layer_properties=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -r flow/picture_final.py"

# Hand-off views of the released block: abstract, netlists, pin orders, parasitics and a timing
# model for each corner (each corner in a session of its own), constraints and GDS
# A corner's session scales the final extraction into its SPEF and writes its model from that.
VIEWS := $(RELEASE)/views
views: final
	@$(STAGE) views $(VIEWS)/daisy_rxfe.lef $(RELEASE)/final.odb flow/views.tcl \
	  $(STAGE_COMMON) -- FLOW_BUILD_DIR=$(RELEASE) $(OPENROAD) flow/views.tcl
	@for corner in slow fast typ; do \
	  $(STAGE) views_$$corner $(VIEWS)/daisy_rxfe_$$corner.lib $(RELEASE)/final.spef $(RELEASE)/final.odb \
	    flow/views.tcl $(STAGE_COMMON) -- FLOW_BUILD_DIR=$(RELEASE) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl \
	    || exit 1; \
	done
	cp $(RELEASE)/final.gds $(VIEWS)/daisy_rxfe.gds
	@ls -l $(VIEWS)

# Supply feed points at the chip's TopMetal2 crossings, for sign-off's IR drop
# Sign-off compares them with the committed signoff/power_sources.toml.
power-sources: final
	@$(STAGE) power_sources $(RELEASE)/power_sources.toml $(RELEASE)/final.odb scripts/power_sources.tcl -- \
	  POWER_DATABASE=$(RELEASE)/final.odb POWER_SOURCES=$(RELEASE)/power_sources.toml \
	  $(OPENROAD) scripts/power_sources.tcl

# Standalone SDC of each mode at each corner and grade for the hand-off, each in a session of its own with
# only that corner loaded, so that every budget reference is the register that sign-off picks there
# Both modes of a corner run in parallel.
.PHONY: handoff-sdc
HANDOFF_SDC := HANDOFF_DATABASE=$(RELEASE)/final.odb HANDOFF_DIR=$(VIEWS) $(OPENROAD) scripts/handoff_sdc.tcl
handoff-sdc: views
	@$(STAGE) handoff_sdc $(VIEWS)/daisy_rxfe_135_shift_typ.sdc $(RELEASE)/final.odb $(VIEWS)/daisy_rxfe_slow.spef \
	  $(VIEWS)/daisy_rxfe_fast.spef $(VIEWS)/daisy_rxfe_typ.spef scripts/handoff_sdc.tcl constraints/shift.sdc \
	  $(STAGE_COMMON) -- \
	  'rm -f $(VIEWS)/func.sdc $(VIEWS)/shift.sdc $(VIEWS)/daisy_rxfe_func.sdc $(VIEWS)/daisy_rxfe_shift.sdc; \
	   for period in 8.333 7.407; do \
	     for corner in slow fast typ; do \
	       for mode in func shift; do \
	         GRADE_PERIOD_NS=$$period HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(VIEWS)/daisy_rxfe_$$corner.spef \
	           $(HANDOFF_SDC) > $(BUILD)/logs/handoff_sdc_$${period}_$${mode}_$$corner.log 2>&1 & \
	         eval pid_$$mode=$$!; \
	       done; \
	       wait $$pid_func; func_status=$$?; wait $$pid_shift; shift_status=$$?; \
	       cat $(BUILD)/logs/handoff_sdc_$${period}_func_$$corner.log $(BUILD)/logs/handoff_sdc_$${period}_shift_$$corner.log; \
	       if [ $$func_status -ne 0 ] || [ $$shift_status -ne 0 ]; then echo "handoff-sdc failed at $$corner, $$period ns"; exit 1; fi; \
	     done; \
	   done'

# Floorplan and scan targets on the placed block
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# Each bad floorplan input, which must fail its own item
SPARE_CASES := spares_lane1_removed:spare_groups_in_every_clock_domain spare_moved:spares_fixed_and_untouched \
  spare_connected:spare_groups_complete_and_tied
FLOORPLAN_CASES := flipped_stats_ram:macro_orientations grown_die:frozen_die short_core:core_and_rows \
  larger_netlist:starting_utilization lost_module:starting_utilization $(SPARE_CASES)

# Run each case of a list on a database, each of which must fail its own item
# $(1) cases as name:item, $(2) database
define floorplan_cases
	@mkdir -p build/checks
	@status=0; for pair in $(1); do \
	  name=$${pair%%:*}; item=$$(echo $${pair#*:} | tr _ ' '); \
	  CHECK_DATABASE=$(2) CHECK_CASE=tests/cases/floorplan/$$name.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/checks/floorplan_$$name.log 2>&1; \
	  if grep -q "^FAIL  $$item" build/checks/floorplan_$$name.log; then \
	    echo "check-floorplan failed $$name on $$item, as it must"; \
	  else \
	    cat build/checks/floorplan_$$name.log; echo "check-floorplan did not fail $$name on $$item"; status=1; \
	  fi; \
	done; exit $$status
endef

check-floorplan-case: place
	$(call floorplan_cases,$(FLOORPLAN_CASES),$(BUILD)/detail_place.odb)

# The spare plan on the released database
check-spares-final: final
	CHECK_DATABASE=$(RELEASE)/final.odb CHECK_SPARE_REFERENCE=$(BUILD)/reports/spares_placed.txt \
	  CHECK_SPARES_ONLY=1 $(OPENROAD) scripts/check_floorplan.tcl

# Insertion delay and skew of every clock at each corner
clock-report: final
	@status=0; for corner in slow fast typ; do \
	  CLOCK_DATABASE=$(RELEASE)/final.odb CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl || status=1; \
	done; exit $$status

# The same report against a core skew limit below the tree's, which must fail
clock-report-case: final
	@if CLOCK_DATABASE=$(RELEASE)/final.odb CLOCK_CORE_SKEW_LIMIT=0.05 CLOCK_CORNER=slow $(OPENROAD) scripts/clock_report.tcl; then \
	  echo "clock-report passed a 0.05 ns skew limit"; exit 1; \
	else \
	  echo "clock-report failed a 0.05 ns skew limit, as it must"; \
	fi

# The report with one clock gate's clock pin disabled, which must fail on the registers behind it
clock-report-gate-case: final
	@mkdir -p build/checks
	@CLOCK_DATABASE=$(RELEASE)/final.odb CLOCK_CASE=tests/cases/clock_report/stopped_gate.tcl CLOCK_CORNER=slow $(OPENROAD) scripts/clock_report.tcl \
	  > build/checks/clock_report_gate_case.log 2>&1; status=$$?; cat build/checks/clock_report_gate_case.log; \
	  if [ $$status -eq 0 ]; then echo "clock-report passed a stopped clock gate"; exit 1; fi
	@grep -q 'the timer reaches [0-9]* of the [0-9]* clock pins behind its clock gates' \
	  build/checks/clock_report_gate_case.log && echo "clock-report failed the stopped clock gate, as it must"

# The report with the on-chip variation derates taken out, which must fail on every clock
clock-report-derate-case: final
	@mkdir -p build/checks
	@CLOCK_DATABASE=$(RELEASE)/final.odb CLOCK_CASE=tests/cases/clock_report/no_derates.tcl CLOCK_CORNER=slow $(OPENROAD) scripts/clock_report.tcl \
	  > build/checks/clock_report_derate_case.log 2>&1; status=$$?; cat build/checks/clock_report_derate_case.log; \
	  if [ $$status -eq 0 ]; then echo "clock-report passed a tree timed without derates"; exit 1; fi
	@test "$$(grep -c 'the on-chip variation derates are missing' build/checks/clock_report_derate_case.log)" = 5 \
	  && echo "clock-report failed every clock timed without derates, as it must"

# The flow's guards on bad inputs, each of which must stop the flow
flow-guards-case: global-place
	$(OPENROAD) tests/cases/flow_guards/guards.tcl

# Flow through global placement with its checks, as CI runs it
ci-flow: global-place
	CHECK_DATABASE=$(BUILD)/global_place.odb $(OPENROAD) scripts/check_floorplan.tcl
	$(call floorplan_cases,$(SPARE_CASES),$(BUILD)/global_place.odb)

clean-flow:
	rm -rf $(BUILD)

# Unit benches and model checks
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_2P_MODEL := $(SRAM_VERILOG)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_1P_MODEL := $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_VERILATOR := verilator --binary --timing -j $(NUM_CORES) --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal
CLOCK_GATE_RTL := tests/models/sg13g2_slgcp_1.v rtl/clock_gate.sv
LANES_RTL := $(CLOCK_GATE_RTL) rtl/sync_2ff.sv rtl/reset_sync.sv rtl/prbs_checker.sv rtl/bit_slip.sv rtl/marker_lock.sv \
  rtl/lane_frontend.sv rtl/lane_buffer.sv rtl/lane_control.sv rtl/lane_reader.sv rtl/deskew.sv
CORRECTION_RTL := $(CLOCK_GATE_RTL) rtl/correction.sv rtl/correction_gain.sv rtl/correction_skew.sv rtl/estimator.sv \
  rtl/estimator_window.sv rtl/estimator_totals.sv rtl/estimator_step.sv rtl/stats_ram.sv
TIMING_RTL := rtl/nco.sv rtl/farrow.sv rtl/gardner.sv rtl/loop_filter.sv rtl/timing_recovery.sv
RING_RTL := $(CLOCK_GATE_RTL) rtl/ctrl_ring.sv rtl/regs.sv rtl/out_packer.sv

.PHONY: unit unit-lanes unit-lanes-late unit-lanes-sweep unit-lanes-sweep-ideal unit-lanes-sweep-late-random \
  unit-lanes-sweep-late-every unit-lanes-sweep-either unit-lanes-sweep-case unit-correction unit-timing-recovery \
  unit-timing-recovery-case unit-ring model-check bench signoff-early ci signoff

unit: unit-lanes unit-lanes-fix unit-lanes-late unit-lanes-sweep unit-lanes-sweep-case unit-lanes-window \
  unit-lanes-window-case unit-lanes-sweep-120 unit-lanes-window-120 unit-correction unit-stats-ram unit-stats-ram-case unit-timing-recovery unit-timing-recovery-case unit-ring unit-clock-gate unit-clock-gate-case unit-reset-sync \
  unit-reset-sync-case unit-estimator-step unit-estimator-step-case unit-lanes-restart-drop-case

build/unit/lanes/lanes_tb: $(SRAM_2P_MODEL) $(LANES_RTL) tests/unit/lanes_tb.sv
	@mkdir -p build/unit
	$(UNIT_VERILATOR) --top-module lanes_tb --Mdir build/unit/lanes -o lanes_tb \
	  $(SRAM_2P_MODEL) $(LANES_RTL) tests/unit/lanes_tb.sv > build/unit/lanes.log 2>&1 || (cat build/unit/lanes.log; exit 1)
	@touch $@

# The same bench with every synchronizer passing changes late, from the model in place of the wrapper
LANES_LATE_RTL := $(filter-out rtl/sync_2ff.sv,$(LANES_RTL)) tests/models/sync_2ff_late.sv
LANES_LATE_SEED ?= 7
LANES_LATE_RANDOM := +sync_late=random +sync_seed=$(LANES_LATE_SEED)
LANES_LATE_EVERY := +sync_late=every

build/unit/lanes_late/lanes_tb: $(SRAM_2P_MODEL) $(LANES_LATE_RTL) tests/unit/lanes_tb.sv
	@mkdir -p build/unit
	$(UNIT_VERILATOR) --top-module lanes_tb --Mdir build/unit/lanes_late -o lanes_tb \
	  $(SRAM_2P_MODEL) $(LANES_LATE_RTL) tests/unit/lanes_tb.sv > build/unit/lanes_late.log 2>&1 || (cat build/unit/lanes_late.log; exit 1)
	@touch $@

# Clock period of the lanes bench's runs: the 135 MHz grade's, and the sweeps and the window
# again at the 120 MHz grade's
LANES_PERIOD_NS ?= 7.407
LANES_PERIOD := +period_ns=$(LANES_PERIOD_NS)

# Every run of the run list, and lp11_core_reset_span at each offset, in parallel
LANES_RUNS := tests/cases/lanes_fix/unit_lanes.runs
LANES_SPAN_OFFSETS ?= $(shell seq -6 2 34)

unit-lanes: build/unit/lanes/lanes_tb $(LANES_RUNS)
	@rm -f build/unit/lanes/*.log build/unit/lanes/runs.txt
	@{ sed 's/#.*//' $(LANES_RUNS) | awk 'NF'; \
	  for offset in $(LANES_SPAN_OFFSETS); do \
	    echo "lp11_core_reset_span_$$offset +test=lp11_core_reset_span +span_offset=$$offset"; \
	  done; } > build/unit/lanes/runs.txt
	@echo "== lanes unit runs on rtl/, $$(wc -l < build/unit/lanes/runs.txt) runs"
	@xargs -P $(NUM_CORES) -L 1 sh -c 'build/unit/lanes/lanes_tb "$$@" $(LANES_PERIOD) > build/unit/lanes/$$0.log 2>&1 || true' \
	  < build/unit/lanes/runs.txt
	@status=0; for name in $$(awk '{print $$1}' build/unit/lanes/runs.txt); do \
	  log=build/unit/lanes/$$name.log; result=FAIL; \
	  if grep -qx PASS $$log && ! grep -q 'FAIL' $$log; then result=PASS; fi; \
	  printf '%-32s %s\n' $$name $$result; \
	  if [ $$result = FAIL ]; then grep -m 5 -E 'FAIL|%Error' $$log | sed 's/^/    /'; status=1; fi; \
	done; exit $$status

# LP-7 and LP-11 on the RTL without the change, from make base-rtl, and on rtl/. On the base,
# lp7_follow_error must fail on a doubled PRBS error count and lp11_core_reset_span on an
# alignment one sequence late, and on no other check. Both must pass on rtl/.
LANES_BASE_RTL := $(patsubst rtl/%,$(BASE_RTL_DIR)/rtl/%,$(LANES_RTL))
LANES_FIX_OFFSETS ?= -6 0 20 34
LANES_FIX_DIR := build/unit/lanes_fix

build/unit/lanes_base/lanes_tb: $(BASE_RTL_DIR)/stamp $(SRAM_2P_MODEL) tests/unit/lanes_tb.sv
	@mkdir -p build/unit
	$(UNIT_VERILATOR) --top-module lanes_tb --Mdir build/unit/lanes_base -o lanes_tb \
	  $(SRAM_2P_MODEL) $(LANES_BASE_RTL) tests/unit/lanes_tb.sv > build/unit/lanes_base.log 2>&1 \
	  || (cat build/unit/lanes_base.log; exit 1)
	@touch $@

.PHONY: unit-lanes-fix
unit-lanes-fix: build/unit/lanes_base/lanes_tb build/unit/lanes/lanes_tb
	@mkdir -p $(LANES_FIX_DIR)
	@rm -f $(LANES_FIX_DIR)/*.log
	@status=0; \
	for run in lp7_follow_error $(foreach offset,$(LANES_FIX_OFFSETS),lp11_core_reset_span,+span_offset=$(offset)); do \
	  args=$$(echo $$run | tr , ' '); name=$$(echo $$run | tr -d '+' | tr ,= __); \
	  echo "== lanes fix $$args"; \
	  build/unit/lanes_base/lanes_tb +test=$$args $(LANES_PERIOD) > $(LANES_FIX_DIR)/$$name-base.log 2>&1 & \
	  build/unit/lanes/lanes_tb +test=$$args $(LANES_PERIOD) > $(LANES_FIX_DIR)/$$name-fixed.log 2>&1; \
	  wait; \
	  for rtl in base fixed; do \
	    log=$(LANES_FIX_DIR)/$$name-$$rtl.log; \
	    verdict=$$(grep -x 'PASS\|FAIL' $$log | tail -n 1); \
	    grep 'FAIL' $$log | grep -vx FAIL | sed "s/^ *[0-9.]* ns  /    $$rtl: /"; \
	    if [ $$rtl = fixed ]; then \
	      if [ "$$verdict" = PASS ] && ! grep -q 'FAIL' $$log; then echo "    fixed: PASS"; \
	      else echo "    fixed: $${verdict:-no verdict}, it must pass"; status=1; fi; \
	      continue; \
	    fi; \
	    case $$run in \
	      lp7*) \
	        expected=$$(awk '/FAIL lane [0-9] gave [0-9]+ PRBS error events for [0-9]+ flagged words$$/ \
	          {n++; if ($$(NF-7) != 2 * $$(NF-2)) n = -9} END {print n == 3}' $$log); \
	        other=$$(grep 'FAIL' $$log | grep -vx FAIL \
	          | grep -v 'FAIL lane [0-9] gave [0-9]* PRBS error events for [0-9]* flagged words$$' \
	          | grep -vc 'FAIL lane [0-9] gave [0-9]* PRBS error events before alignment$$'); \
	        check="every flagged word counted twice on lanes 0, 1 and 3";; \
	      *) \
	        expected=$$(grep -c 'FAIL aligned on marker 98501, expected 65734$$' $$log); \
	        other=$$(grep 'FAIL' $$log | grep -vx FAIL \
	          | grep -v 'FAIL aligned on marker 98501, expected 65734$$' \
	          | grep -v 'FAIL readers did not move back after the first window closed at cycle [0-9]*$$' \
	          | grep -vc 'FAIL no alignment by cycle [0-9]*, window of 70 cycles closed without the markers\? of lanes\? [0-3, ]*$$'); \
	        check="aligned one sequence late";; \
	    esac; \
	    if [ "$$verdict" = FAIL ] && [ "$$expected" = 1 ] && [ "$$other" = 0 ]; then \
	      echo "    base: FAIL, $$check, as it must"; \
	    else \
	      echo "    base: $${verdict:-no verdict}, not on the expected check alone"; status=1; \
	    fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "lanes fix: every run failed on the base as expected and passed on rtl/"; \
	else echo "LANES FIX FAIL"; fi; \
	exit $$status

# Resets with the late synchronizers, in both modes, after a run without a mode that must fail
# The model prints its counts after the verdict, so the verdict is found by its own line.
unit-lanes-late: build/unit/lanes_late/lanes_tb
	@echo "== lanes late synchronizer without a mode, which must fail"
	@if build/unit/lanes_late/lanes_tb +test=lane_reset > build/unit/lanes_late/no_mode.log 2>&1; then \
	  cat build/unit/lanes_late/no_mode.log; echo "the late synchronizer ran without a mode"; exit 1; \
	fi
	@if grep -q 'late synchronizer needs +sync_late=every or +sync_late=random' build/unit/lanes_late/no_mode.log \
	  && ! grep -q '^PASS' build/unit/lanes_late/no_mode.log; then \
	  echo "the late synchronizer stopped without a mode, as it must"; \
	else \
	  cat build/unit/lanes_late/no_mode.log; echo "the late synchronizer failed without a mode for another reason"; exit 1; \
	fi
	@for mode in random every; do \
	  if [ $$mode = random ]; then plusargs="$(LANES_LATE_RANDOM)"; else plusargs="$(LANES_LATE_EVERY)"; fi; \
	  for test in lane_reset core_reset; do \
	    echo "== lanes late $$mode $$test"; \
	    log=build/unit/lanes_late/$$test-$$mode.log; \
	    build/unit/lanes_late/lanes_tb +test=$$test $$plusargs $(LANES_PERIOD) > $$log 2>&1; \
	    grep -E '^(occupancy|largest occupancy|flag events)' $$log | sed 's/^/    /'; \
	    grep -m 10 'FAIL' $$log | sed 's/^/    /'; \
	    if grep -qx PASS $$log && ! grep -q 'FAIL' $$log; then echo PASS; else echo FAIL; exit 1; fi; \
	  done; \
	done

# Latency of align and wander_late with every lane clock shifted against the core clock
# Every run must pass all checks of the bench, its latency limit included. The ways differ in
# the synchronizer and the wander, and each has its own limit. LANES_SWEEP_CASE names a file of
# plusargs that replaces the limit.
LANES_SWEEP_TESTS ?= align wander_late
LANES_SWEEP_PHASES ?= 0.0 0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8 0.9
LANES_SWEEP_CASE ?=
LANES_SWEEP_DIR ?= build/unit/lanes_sweep
LANES_IDEAL_LIMIT ?= 11.0
LANES_LATE_LIMIT ?= 12.0
LANES_EITHER_LIMIT ?= 12.0

# Run one way of the sweep, one bench run per test and shift, in parallel, and summarize it
# $(1) way, $(2) bench, $(3) plusargs of the way, $(4) latency limit
define lanes_sweep
	@mkdir -p $(LANES_SWEEP_DIR)/$(1)
	@rm -f $(LANES_SWEEP_DIR)/$(1)/*.log $(LANES_SWEEP_DIR)/$(1)/table.txt
	@if [ -n "$(LANES_SWEEP_CASE)" ] && [ ! -r "$(LANES_SWEEP_CASE)" ]; then \
	  echo "LANES SWEEP FAIL: no case file $(LANES_SWEEP_CASE)"; exit 1; \
	fi
	@echo "== lanes sweep of the lane clock phase, $(1), $(if $(3),$(3),no extra plusargs)"
	@for test in $(LANES_SWEEP_TESTS); do for phase in $(LANES_SWEEP_PHASES); do echo $$test $$phase; done; done \
	  | xargs -P $(NUM_CORES) -L 1 sh -c '$(2) +test=$$0 +phase_shift=$$1 $(3) $(LANES_PERIOD) \
	    $(if $(LANES_SWEEP_CASE),$$(sed "s/#.*//" $(LANES_SWEEP_CASE)),+latency_limit=$(4)) \
	    > $(LANES_SWEEP_DIR)/$(1)/$$0-$$1.log 2>&1 || true'
	@printf '%-12s %6s %10s %10s %8s  %s\n' test shift min max limit result
	@for test in $(LANES_SWEEP_TESTS); do \
	  for phase in $(LANES_SWEEP_PHASES); do \
	    log=$(LANES_SWEEP_DIR)/$(1)/$$test-$$phase.log; \
	    figures=$$(sed -n 's/^latency from the latest lane.s pins: \([0-9.]*\) to \([0-9.]*\) core cycles (limit \([0-9.]*\))$$/\1 \2 \3/p' $$log); \
	    result=FAIL; \
	    if grep -qx PASS $$log && ! grep -q 'FAIL' $$log && [ -n "$$figures" ]; then result=PASS; fi; \
	    set -- $${figures:-none none none}; \
	    printf '%-12s %6s %10s %10s %8s  %s\n' $$test $$phase $$1 $$2 $$3 $$result | tee -a $(LANES_SWEEP_DIR)/$(1)/table.txt; \
	    if [ $$result = FAIL ]; then grep -m 5 -E 'FAIL|%Error|%Fatal' $$log | sed 's/^/    /'; fi; \
	  done; \
	done
	@awk -v way=$(1) '$$6 == "FAIL" {failed++} \
	  $$4 != "none" && (worst == "" || $$4 + 0 > worst + 0) {worst = $$4; limit = $$5; test = $$1; phase = $$2} \
	  END { \
	    if (worst != "") printf "lanes sweep %s: worst latency %s cycles, %s at shift %s, limit %g, margin %.4f cycles\n", \
	      way, worst, test, phase, limit, limit - worst; \
	    if (worst == "" || failed) {printf "LANES SWEEP FAIL: %s, %d of %d runs failed\n", way, failed, NR; exit 1} \
	    printf "lanes sweep %s: %d of %d runs passed\n", way, NR, NR}' $(LANES_SWEEP_DIR)/$(1)/table.txt
endef

unit-lanes-sweep: unit-lanes-sweep-ideal unit-lanes-sweep-late-random unit-lanes-sweep-late-every unit-lanes-sweep-either

unit-lanes-sweep-ideal: build/unit/lanes/lanes_tb
	$(call lanes_sweep,ideal,build/unit/lanes/lanes_tb,,$(LANES_IDEAL_LIMIT))

unit-lanes-sweep-late-random: build/unit/lanes_late/lanes_tb
	$(call lanes_sweep,late-random,build/unit/lanes_late/lanes_tb,$(LANES_LATE_RANDOM),$(LANES_LATE_LIMIT))

unit-lanes-sweep-late-every: build/unit/lanes_late/lanes_tb
	$(call lanes_sweep,late-every,build/unit/lanes_late/lanes_tb,$(LANES_LATE_EVERY),$(LANES_LATE_LIMIT))

unit-lanes-sweep-either: build/unit/lanes/lanes_tb
	$(call lanes_sweep,either,build/unit/lanes/lanes_tb,+wander_either_way,$(LANES_EITHER_LIMIT))

# Each way of the sweep held to a limit below its own worst latency, which must fail on latency alone
# $(1) sweep target, $(2) case file
define lanes_sweep_case
	@echo "== lanes sweep $(patsubst unit-lanes-sweep-%,%,$(1)) with $(2), which must fail"
	@dir=build/unit/lanes_sweep_case; way=$(patsubst unit-lanes-sweep-%,%,$(1)); \
	limit=$$(sed -n 's/^+latency_limit=\([0-9.]*\).*/\1/p' $(2)); \
	if [ -z "$$limit" ]; then echo "$(2) sets no latency limit"; exit 1; fi; \
	if $(MAKE) --no-print-directory $(1) LANES_SWEEP_DIR=$$dir LANES_SWEEP_CASE=$(2) > $$dir-$$way.log 2>&1; then \
	  cat $$dir-$$way.log; echo "lanes sweep $$way passed a latency limit of $$limit cycles"; exit 1; \
	fi; \
	failed=0; other=0; \
	for log in $$dir/$$way/*.log; do \
	  if ! grep -q '^latency from the latest lane.s pins' $$log; then other=1; echo "    $$log did not run to its end"; fi; \
	  if ! grep -qx PASS $$log; then failed=$$((failed + 1)); fi; \
	  if grep 'FAIL' $$log | grep -vx 'FAIL' | grep -v "FAIL latency [0-9.]* cycles over the limit of $$limit" | sed "s|^|    $$log: |" | grep .; then \
	    other=1; \
	  fi; \
	done; \
	grep -E '^lanes sweep .*worst latency|^LANES SWEEP FAIL' $$dir-$$way.log; \
	if [ $$failed -gt 0 ] && [ $$other -eq 0 ]; then \
	  echo "lanes sweep $$way failed a latency limit of $$limit cycles in $$failed runs, on latency alone, as it must"; \
	else \
	  echo "lanes sweep $$way failed the latency limit of $$limit cycles for another reason"; exit 1; \
	fi
endef

# The ideal synchronizer with one word of wander must meet the limit of the other two cases, so
# that their failures come from the late model and from the swing.
unit-lanes-sweep-case: build/unit/lanes/lanes_tb build/unit/lanes_late/lanes_tb
	@mkdir -p build/unit/lanes_sweep_case
	$(call lanes_sweep_case,unit-lanes-sweep-ideal,tests/cases/lanes_sweep/ideal_limit_9_9.args)
	@echo "== lanes sweep ideal with tests/cases/lanes_sweep/late_limit_10_9.args, which must pass"
	@$(MAKE) --no-print-directory unit-lanes-sweep-ideal LANES_SWEEP_DIR=build/unit/lanes_sweep_case/reference \
	  LANES_SWEEP_CASE=tests/cases/lanes_sweep/late_limit_10_9.args > build/unit/lanes_sweep_case-reference.log 2>&1 \
	  || (cat build/unit/lanes_sweep_case-reference.log; echo "the ideal synchronizer exceeds 10.9 cycles"; exit 1)
	@grep -E '^lanes sweep ideal: worst latency' build/unit/lanes_sweep_case-reference.log
	$(call lanes_sweep_case,unit-lanes-sweep-late-random,tests/cases/lanes_sweep/late_limit_10_9.args)
	$(call lanes_sweep_case,unit-lanes-sweep-late-every,tests/cases/lanes_sweep/late_limit_10_9.args)
	$(call lanes_sweep_case,unit-lanes-sweep-either,tests/cases/lanes_sweep/either_way_limit_10_9.args)

# Acceptance window with only the latest lane's pointer synchronizer late, on every change
LANES_WINDOW_LATE ?= u_reader2.u_pointer_sync
LANES_WINDOW_LANE ?= 2
LANES_WINDOW_PLUSARGS := +sync_late=every +sync_late_only=$(LANES_WINDOW_LATE)
LANES_WINDOW_DIR ?= build/unit/lanes_window/sweep
LANES_WINDOW_CASE_DESKEW := build/unit/lanes_window_case/deskew.sv
LANES_WINDOW_CASE_RTL := $(patsubst rtl/deskew.sv,$(LANES_WINDOW_CASE_DESKEW),$(LANES_LATE_RTL))

# Derive the bad deskew from the RTL, so that it follows every other change of rtl/deskew.sv
# The edit must change exactly the window's line, or the case has lost its meaning.
$(LANES_WINDOW_CASE_DESKEW): rtl/deskew.sv tests/cases/lanes_window/window_67.sed
	@mkdir -p $(dir $@)
	sed -f tests/cases/lanes_window/window_67.sed rtl/deskew.sv > $@
	@if [ $$(diff rtl/deskew.sv $@ | grep -c '^>') -ne 1 ] || ! grep -q "WINDOW_LAST = 7'd67;" $@; then \
	  rm -f $@; echo "tests/cases/lanes_window/window_67.sed no longer changes exactly the window of rtl/deskew.sv"; exit 1; \
	fi

build/unit/lanes_window_case/obj/lanes_tb: $(SRAM_2P_MODEL) $(LANES_WINDOW_CASE_RTL) tests/unit/lanes_tb.sv
	@mkdir -p build/unit/lanes_window_case
	$(UNIT_VERILATOR) --top-module lanes_tb --Mdir build/unit/lanes_window_case/obj -o lanes_tb \
	  $(SRAM_2P_MODEL) $(LANES_WINDOW_CASE_RTL) tests/unit/lanes_tb.sv > build/unit/lanes_window_case/compile.log 2>&1 \
	  || (cat build/unit/lanes_window_case/compile.log; exit 1)
	@touch $@

# Run align and wander_late over the lane clock shifts and tabulate the spread of the tag reads
# A run counts as passed only if the bench passed and the model made the selected synchronizer
# late and no other. $(1) bench, $(2) log folder
define lanes_window_sweep
	@mkdir -p $(2)
	@rm -f $(2)/*.log $(2)/table.txt
	@echo "== lanes window sweep, $(1), $(LANES_WINDOW_PLUSARGS)"
	@for test in $(LANES_SWEEP_TESTS); do for phase in $(LANES_SWEEP_PHASES); do echo $$test $$phase; done; done \
	  | xargs -P $(NUM_CORES) -L 1 sh -c '$(1) +test=$$0 +phase_shift=$$1 $(LANES_WINDOW_PLUSARGS) $(LANES_PERIOD) > $(2)/$$0-$$1.log 2>&1 || true'
	@printf '%-12s %6s %7s %7s %10s  %s\n' test shift window spread latency result
	@for test in $(LANES_SWEEP_TESTS); do \
	  for phase in $(LANES_SWEEP_PHASES); do \
	    log=$(2)/$$test-$$phase.log; \
	    window=$$(sed -n 's/^lanes_tb: test .*, acceptance window \([0-9]*\) cycles$$/\1/p' $$log); \
	    spread=$$(sed -n -e 's/.* markers seen over \([0-9]*\) cycles$$/\1/p' \
	      -e 's/.*FAIL no alignment by cycle [0-9]*, window of [0-9]* cycles closed before the marker of lane [0-9], read \([0-9]*\) cycles after the first$$/\1/p' $$log | head -n 1); \
	    latency=$$(sed -n 's/^latency from the latest lane.s pins: [0-9.]* to \([0-9.]*\) core cycles.*/\1/p' $$log); \
	    late=$$(grep -c '^late synchronizer .*: [0-9]* of [0-9]* input changes passed one cycle late$$' $$log); \
	    result=FAIL; \
	    if grep -qx PASS $$log && ! grep -q 'FAIL' $$log && [ -n "$$spread" ] && [ "$$late" -eq 1 ] \
	      && grep -q '^late synchronizer .*$(LANES_WINDOW_LATE) (every): [1-9][0-9]* of' $$log; then result=PASS; fi; \
	    printf '%-12s %6s %7s %7s %10s  %s\n' $$test $$phase $${window:-none} $${spread:-none} $${latency:-none} $$result \
	      | tee -a $(2)/table.txt; \
	  done; \
	done
	@awk '$$4 != "none" && (worst == "" || $$4 + 0 > worst + 0) {worst = $$4; test = $$1; phase = $$2} \
	  END {if (worst != "") printf "widest spread of tag reads %s cycles, %s at shift %s\n", worst, test, phase}' $(2)/table.txt
endef

.PHONY: unit-lanes-window unit-lanes-window-case

# Every run must pass with the deskew's own window, after a selection that matches no instance,
# which must stop the run
unit-lanes-window: build/unit/lanes_late/lanes_tb
	@mkdir -p build/unit/lanes_window
	@echo "== lanes late synchronizer on an instance that does not exist, which must stop"
	@log=build/unit/lanes_window/no_match.log; \
	if build/unit/lanes_late/lanes_tb +test=wander_late +sync_late=every +sync_late_only=u_reader4.u_pointer_sync \
	  > $$log 2>&1; then \
	  cat $$log; echo "the late synchronizer ran with a selection that matches nothing"; exit 1; \
	fi; \
	if grep -q 'late synchronizer: +sync_late_only=u_reader4.u_pointer_sync matches no instance' $$log && ! grep -q '^PASS' $$log; then \
	  echo "the late synchronizer stopped on a selection that matches nothing, as it must"; \
	else \
	  cat $$log; echo "the late synchronizer stopped on a selection that matches nothing for another reason"; exit 1; \
	fi
	$(call lanes_window_sweep,build/unit/lanes_late/lanes_tb,$(LANES_WINDOW_DIR))
	@awk '$$6 != "PASS" {failed++} END { \
	  if (failed || NR == 0) {printf "LANES WINDOW FAIL: %d of %d runs failed\n", failed, NR; exit 1} \
	  printf "lanes window: %d of %d runs passed\n", NR, NR}' $(LANES_WINDOW_DIR)/table.txt

# The sweeps and the window at the 120 MHz grade's period, in folders of their own
.PHONY: unit-lanes-sweep-120 unit-lanes-window-120
unit-lanes-sweep-120:
	@$(MAKE) --no-print-directory unit-lanes-sweep LANES_PERIOD_NS=8.333 LANES_SWEEP_DIR=build/unit/lanes_sweep_120

unit-lanes-window-120:
	@$(MAKE) --no-print-directory unit-lanes-window LANES_PERIOD_NS=8.333 LANES_WINDOW_DIR=build/unit/lanes_window_120

# The same sweep on a deskew whose window closes after 67 cycles. It must fail, and every failed
# run must fail only because the window closed before the latest lane's marker was read.
unit-lanes-window-case: build/unit/lanes_window_case/obj/lanes_tb
	$(call lanes_window_sweep,build/unit/lanes_window_case/obj/lanes_tb,build/unit/lanes_window_case/sweep)
	@dir=build/unit/lanes_window_case/sweep; failed=0; other=0; \
	for log in $$dir/*.log; do \
	  if ! grep -q '^lanes_tb: test .*, acceptance window 67 cycles$$' $$log; then other=1; echo "    $$log: not run with a window of 67"; fi; \
	  if grep -qx PASS $$log; then continue; fi; \
	  failed=$$((failed + 1)); \
	  grep 'FAIL' $$log | grep -vx 'FAIL' | sed "s|^|    $$log: |"; \
	  if ! grep -q 'FAIL no alignment by cycle [0-9]*, window of 67 cycles closed before the marker of lane $(LANES_WINDOW_LANE), read [0-9]* cycles after the first$$' $$log \
	    || grep 'FAIL' $$log | grep -vx 'FAIL' \
	      | grep -v 'FAIL no alignment by cycle [0-9]*, window of 67 cycles closed before the marker of lane $(LANES_WINDOW_LANE), read' \
	      | grep -v 'FAIL aligned on marker [0-9]*, expected [0-9]*$$' \
	      | grep -qv 'FAIL no alignment by cycle [0-9]* either, markers read over [0-9]* cycles$$'; then \
	    other=1; echo "    $$log failed for another reason"; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ] && [ $$other -eq 0 ]; then \
	  echo "lanes window of 67 cycles failed in $$failed runs, each because lane $(LANES_WINDOW_LANE)'s marker came after the window, as it must"; \
	else \
	  echo "lanes window of 67 cycles passed, or failed for another reason"; exit 1; \
	fi

unit-correction:
	@mkdir -p build/unit
	$(UNIT_VERILATOR) --top-module correction_tb --Mdir build/unit/correction -o correction_tb \
	  $(SRAM_1P_MODEL) $(CORRECTION_RTL) tests/unit/correction_tb.sv > build/unit/correction.log 2>&1 || (cat build/unit/correction.log; exit 1)
	@for test in open_loop converge collision; do \
	  echo "== correction $$test"; \
	  build/unit/correction/correction_tb +case=$$test +ram_seed=7 | tee build/unit/correction/$$test.log | grep -E "PASS|FAIL" | tail -n 1; \
	  tail -n 5 build/unit/correction/$$test.log | grep -q 'PASS' || exit 1; \
	done

# Statistics SRAM read timing: data three cycles after a read, and the assertion on two reads in
# consecutive cycles, which must stop the run
STATS_RAM_RTL := $(CLOCK_GATE_RTL) rtl/stats_ram.sv

build/unit/stats_ram/stats_ram_tb: $(SRAM_1P_MODEL) $(STATS_RAM_RTL) tests/unit/stats_ram_tb.sv
	@mkdir -p build/unit
	$(UNIT_VERILATOR) --top-module stats_ram_tb --Mdir build/unit/stats_ram -o stats_ram_tb \
	  $(SRAM_1P_MODEL) $(STATS_RAM_RTL) tests/unit/stats_ram_tb.sv > build/unit/stats_ram.log 2>&1 \
	  || (cat build/unit/stats_ram.log; exit 1)
	@touch $@

.PHONY: unit-stats-ram unit-stats-ram-case
unit-stats-ram: build/unit/stats_ram/stats_ram_tb
	@echo "== stats RAM read timing"
	@build/unit/stats_ram/stats_ram_tb > build/unit/stats_ram/run.log 2>&1; cat build/unit/stats_ram/run.log | grep -v '^-'; \
	grep -qx PASS build/unit/stats_ram/run.log && ! grep -q 'FAIL\|%Error' build/unit/stats_ram/run.log

unit-stats-ram-case: build/unit/stats_ram/stats_ram_tb
	@echo "== stats RAM with two reads in consecutive cycles, which must fail"
	@if build/unit/stats_ram/stats_ram_tb +back_to_back > build/unit/stats_ram/case.log 2>&1 \
	  && grep -qx PASS build/unit/stats_ram/case.log; then \
	  cat build/unit/stats_ram/case.log; echo "stats_ram passed two reads in consecutive cycles"; exit 1; \
	fi
	@if grep -q 'Assertion failed in stats_ram_tb.u_stats_ram: stats_ram: a read in the cycle after a read' build/unit/stats_ram/case.log \
	  && ! grep -q '^FAIL' build/unit/stats_ram/case.log; then \
	  echo "stats_ram stopped on two reads in consecutive cycles, as it must"; \
	else \
	  cat build/unit/stats_ram/case.log; echo "stats_ram failed two reads in consecutive cycles for another reason"; exit 1; \
	fi

build/unit/timing_recovery/timing_recovery_tb: $(TIMING_RTL) tests/unit/timing_recovery_tb.sv
	@mkdir -p build/unit
	$(UNIT_VERILATOR) --top-module timing_recovery_tb --Mdir build/unit/timing_recovery -o timing_recovery_tb \
	  $(TIMING_RTL) tests/unit/timing_recovery_tb.sv > build/unit/timing.log 2>&1 || (cat build/unit/timing.log; exit 1)
	@touch $@

# Model match at orders 1 to 3 and the loop latency from a step on nco_w
unit-timing-recovery: build/unit/timing_recovery/timing_recovery_tb
	@for period in 7.407 8.333; do \
	  echo "== timing recovery, clock period $$period ns"; \
	  build/unit/timing_recovery/timing_recovery_tb +period_ns=$$period > build/unit/timing_recovery/run-$$period.log 2>&1; \
	  grep -E "^LOOP LATENCY|PASS|FAIL" build/unit/timing_recovery/run-$$period.log | tail -n 4; \
	  tail -n 5 build/unit/timing_recovery/run-$$period.log | grep -q '^PASS' || exit 1; \
	done

# The loop latency held to a limit below order 1's, which must fail
unit-timing-recovery-case: build/unit/timing_recovery/timing_recovery_tb
	@if build/unit/timing_recovery/timing_recovery_tb $$(sed 's/#.*//' tests/cases/loop_latency/limit_11.args) \
	  > build/unit/timing_recovery/case.log 2>&1; then \
	  cat build/unit/timing_recovery/case.log; echo "unit-timing-recovery passed a loop limit of 11 cycles"; exit 1; \
	fi
	@if grep -q 'order 1: loop latency [0-9]* cycles, over the limit of 11' build/unit/timing_recovery/case.log \
	  && grep -q '^FAIL: 3 checks failed' build/unit/timing_recovery/case.log; then \
	  echo "unit-timing-recovery failed a loop limit of 11 cycles, as it must"; \
	else \
	  cat build/unit/timing_recovery/case.log; echo "unit-timing-recovery failed the loop limit of 11 cycles for another reason"; exit 1; \
	fi

unit-ring:
	@mkdir -p build/unit
	$(UNIT_VERILATOR) --top-module ring_tb --Mdir build/unit/ring -o ring_tb \
	  $(RING_RTL) tests/unit/ring_tb.sv > build/unit/ring.log 2>&1 || (cat build/unit/ring.log; exit 1)
	@for seed in 1 2 3; do \
	  echo "== ring seed $$seed"; \
	  build/unit/ring/ring_tb +seed=$$seed | tee build/unit/ring/$$seed.log | grep -E "PASS|FAIL" | tail -n 1; \
	  tail -n 5 build/unit/ring/$$seed.log | grep -q 'PASS' || exit 1; \
	done

model-check:
	python3 model/test_model.py

# Sign-off checks that CI runs, the bench at both grades
bench:
	python3 scripts/grade_design.py --check
	signoff run signoff/daisy_rxfe_135.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/bench_135
	signoff run signoff/daisy_rxfe.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/bench

signoff-early: global-place
	signoff run signoff/daisy_rxfe_135.toml -j $(NUM_CORES) --early $(BUILD)/global_place.odb --out build/signoff/early

# The test command: what CI runs on every landing
# Its three parts share no files and run side by side, on 6, 4 and 4 threads: sign-off's function
# checks of the 135 MHz grade, the flow through global placement with its checks, and the unit
# checks with the bench of the 120 MHz grade.
.PHONY: ci-function ci-physical ci-units
ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=line ci-function ci-physical ci-units
	@echo "== CI: every part passed"

ci-function:
	@echo "== sign-off at 135 MHz: lock, design, bench, coverage and mutants"
	signoff run signoff/daisy_rxfe_135.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_135

ci-physical:
	@echo "== flow through global placement at 135 MHz with its guards and the floorplan check"
	$(MAKE) --no-print-directory ci-flow NUM_CORES=4
	$(MAKE) --no-print-directory flow-guards-case NUM_CORES=4
	@echo "== sign-off at 135 MHz: constraints and taps on the placed database"
	$(MAKE) --no-print-directory signoff-early NUM_CORES=4

ci-units:
	@echo "== unit benches, model and four-state reset checks"
	python3 scripts/grade_design.py --check
	$(MAKE) --no-print-directory unit model-check four-state four-state-gate-case NUM_CORES=4
	@echo "== sign-off at 120 MHz: lock, design and bench"
	signoff run signoff/daisy_rxfe.toml -j 4 --only lock,design,bench --out build/signoff/ci

# Own checks beside sign-off
include mk/checks.mk
include mk/clock_gate.mk
include mk/reset_sync.mk
include mk/estimator_step.mk
include mk/lanes_restart_drop.mk

# Everything from a clean checkout: the flow to GDS, the full sign-off at both grades and the own
# checks. The grades are signed off on the one database side by side, each with its own folder,
# but one after the other with --record, since both write runs/signoff.csv.
# The Gray-bus report reads the parasitics that sign-off extracted at each corner.
# SIGNOFF_FLAGS=--release applies the release bars, and --record renews runs/signoff.csv. Sign-off
# refuses both in one run, because a release compares its figures with the record.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 7
SIGNOFF_GRADES := daisy_rxfe_135 daisy_rxfe
SIGNOFF_135 := build/signoff/daisy_rxfe_135

signoff: all
	@status=0; mkdir -p build/signoff; \
	for name in $(SIGNOFF_GRADES); do \
	  rm -f build/signoff/$$name.status; \
	  { signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$name \
	      > build/signoff/$$name.log 2>&1; echo $$? > build/signoff/$$name.status; } & \
	  case "$(SIGNOFF_FLAGS)" in *--record*) wait;; esac; \
	done; \
	wait; \
	for name in $(SIGNOFF_GRADES); do \
	  echo "== sign-off of $$name"; cat build/signoff/$$name.log; \
	  [ "$$(cat build/signoff/$$name.status 2>/dev/null)" = 0 ] || status=1; \
	done; \
	$(MAKE) --no-print-directory four-state four-state-gate-case || status=1; \
	$(MAKE) --no-print-directory check-floorplan-case clock-report-case clock-report-gate-case clock-report-derate-case || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_DATABASE=$(RELEASE)/final.odb || status=1; \
	$(MAKE) --no-print-directory gray-bus GRAY_DATABASE=$(RELEASE)/final.odb \
	  GRAY_SPEF_SLOW=$(SIGNOFF_135)/parasitics/slow_1p08V_125C.spef \
	  GRAY_SPEF_FAST=$(SIGNOFF_135)/parasitics/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc handoff-sdc-case || status=1; \
	$(MAKE) --no-print-directory check-liberty liberty-case || status=1; \
	$(MAKE) --no-print-directory lane-paths || status=1; \
	$(MAKE) --no-print-directory gate-lanes-fix || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; exit $$status
