# DESIGN
export DESIGN_NAME = occ
export PLATFORM = ihp-sg13g2
# A REACH from the command line overrides the package's default.
ifneq ($(REACH),)
export VERILOG_TOP_PARAMS = REACH $(REACH)
endif

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/occ.sdc
# The speed grade exports CORE_PERIOD_NS, which the SDC reads as well.
CORE_PERIOD_NS ?= 7.518
export ABC_CLOCK_PERIOD_IN_PS = $(shell python3 -c "print(round($(CORE_PERIOD_NS) * 1000))")

# SRAM VIEWS
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Map against the slow corner, where timing is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Every module is kept, so that cell names carry the instance path that the
# floorplan regions and the scan scripts look up.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
