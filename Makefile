# daisy-rxfe build

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build/flow
ORFS_WORK := $(abspath $(BUILD)/orfs)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/daisy_rxfe/base
OPENROAD := openroad -no_splash -threads $(NUM_CORES) -exit
STAGE := flow/run_stage.sh
REMOVE_ABC_BUFFERS := $(shell sed -n 's/^export REMOVE_ABC_BUFFERS = //p' flow/config.mk)
export REMOVE_ABC_BUFFERS

# RTL as design.json lists it, unless given on the command line
ifeq ($(origin RTL),undefined)
  RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null || ls rtl/*.sv)
endif

# Inputs every physical stage reads
STAGE_COMMON := flow/load.tcl flow/settings.tcl constraints/func.sdc

.PHONY: all synth floorplan place picture check-floorplan check-floorplan-case clean-flow

all: place picture check-floorplan

# Synthesis in OpenROAD-flow-scripts
synth:
	@$(STAGE) synth $(BUILD)/synth.odb design.json $(RTL) flow/config.mk constraints/func.sdc \
	  flow/cells_by_module.tcl -- \
	  "rm -rf $(ORFS_WORK) && \
	   TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	     WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES='$(abspath $(RTL))' synth && \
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

# Global placement with scan stitching, then detailed placement
place: floorplan
	@$(STAGE) global_place $(BUILD)/global_place.odb $(BUILD)/pdn.odb flow/global_place.tcl \
	  flow/scan_stitch.tcl $(STAGE_COMMON) -- $(OPENROAD) flow/global_place.tcl
	@$(STAGE) detail_place $(BUILD)/detail_place.odb $(BUILD)/global_place.odb flow/detail_place.tcl \
	  $(STAGE_COMMON) -- $(OPENROAD) flow/detail_place.tcl

# Layout picture of the placed block
picture: place
	@$(STAGE) picture runs/layout_placed.png $(BUILD)/detail_place.odb flow/picture.tcl \
	  flow/picture.py -- \
	  "$(OPENROAD) flow/picture.tcl && mkdir -p runs && \
	   klayout -zz -rd shapes_file=$(BUILD)/picture_shapes.txt -rd image_file=runs/layout_placed.png \
	     -r flow/picture.py"

# Floorplan and scan targets on the placed block
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The same check on a flipped macro, which must fail
check-floorplan-case: place
	@if CHECK_CASE=tests/cases/floorplan/flipped_stats_ram.tcl $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan passed a flipped macro"; exit 1; \
	else \
	  echo "check-floorplan failed the flipped macro, as it must"; \
	fi

clean-flow:
	rm -rf $(BUILD)
