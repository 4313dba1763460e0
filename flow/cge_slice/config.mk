export DESIGN_NAME     = cge_slice
export DESIGN_NICKNAME = cge_slice
export PLATFORM        = asap7

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
export SDC_FILE      ?= $(PROJECT_DIR)/flow/sdc/cge_slice.sdc

# LIBRARIES
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# The stock FAx1/HAxp5 adder map makes the 8x8 multipliers too slow at SS.
export ADDER_MAP_FILE :=
