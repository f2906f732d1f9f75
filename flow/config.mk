# ============================================================================
# config.mk
# Synthesis settings of cuitzeo_mnc for the ORFS flow
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = cuitzeo_mnc
export DESIGN_NICKNAME = cuitzeo_mnc
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))')

export VERILOG_FILES      = $(abspath $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES)))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock, so
# adders are left to ABC with the delay script.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

export ABC_CLOCK_PERIOD_IN_PS = 846
