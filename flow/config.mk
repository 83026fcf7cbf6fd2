# daisy-rxfe synthesis settings

# Design
DAISY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_NAME = daisy_rxfe
export DESIGN_NICKNAME = daisy_rxfe
export PLATFORM = ihp-sg13g2

# Take the file list from design.json, or every file in rtl/ until it exists
DESIGN_JSON := $(DAISY_ROOT)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
  export VERILOG_FILES = $(addprefix $(DAISY_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"))
else
  export VERILOG_FILES = $(sort $(wildcard $(DAISY_ROOT)/rtl/*.sv))
endif
export SDC_FILE = $(DAISY_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Map for the slow corner, where sign-off times setup
export LIB_FILES = $(SLOW_LIB_FILES)

# Keep every module so that later stages find cells by module
export SYNTH_HIERARCHICAL = 1

# The speed script times faster but grows the die past its goal (runs/08_abc_script.rst)
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407

# The layout is closed at the 135 MHz grade (7.407 ns) and signed off at both grades; every flow
# stage reads the functional constraints at this period
export GRADE_PERIOD_NS = 7.407

# Buffers from ABC are taken out again at the floorplan, where the area is counted
export REMOVE_ABC_BUFFERS = 1
