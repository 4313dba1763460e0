export DESIGN_NAME     = cge_top
export DESIGN_NICKNAME = cge_top
export PLATFORM        = asap7

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE      ?= $(PROJECT_DIR)/flow/sdc/cge_top.sdc

# LIBRARIES
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
# cge_slice is a black box, but its RTL is still elaborated, so its banks
# need their Liberty too.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export SYNTH_BLACKBOXES       = cge_slice
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# The stock FAx1/HAxp5 adder map makes the 8x8 multipliers too slow at SS.
export ADDER_MAP_FILE :=
