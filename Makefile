FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     ?= build/flow
OPENROAD  ?= openroad

export FLOW_HOME NUM_CORES
export TMPDIR = /tmp

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL   ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))

# The platform sets DONT_USE_CELLS with '=', so only the command line can add to it.
# DFFHQx4 has no scan twin, which leaves DFFHQNx* for the swap to SDFHx*.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Until flow/sdc/ holds the real constraints, a clock-only file under build/ stands in.
sdc_of = $(if $(wildcard flow/sdc/$(1).sdc),flow/sdc/$(1).sdc,$(BUILD)/$(1)/clocks.sdc)

SLICE_DIR := $(BUILD)/cge_slice
TOP_DIR   := $(BUILD)/cge_top
SLICE_SDC := $(call sdc_of,cge_slice)
TOP_SDC   := $(call sdc_of,cge_top)

.PHONY: all slice top synth-slice synth-top place-slice place-top timing-slice timing-top \
        abstract-slice ci-slice check-floorplan check-floorplan-negative clean-slice clean-top
.DELETE_ON_ERROR:

all: slice top
slice: place-slice timing-slice abstract-slice
top: place-top timing-top

# CLOCK-ONLY CONSTRAINTS
$(SLICE_DIR)/clocks.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name core_clk -period 888.8 [get_ports core_clk]' \
	  'set_clock_uncertainty -setup 25 [all_clocks]' \
	  'set_clock_uncertainty -hold 8 [all_clocks]' > $@

$(TOP_DIR)/clocks.sdc:
	mkdir -p $(@D)
	printf '%s\n' \
	  'create_clock -name core_clk -period 888.8 [get_ports core_clk]' \
	  'create_clock -name tod_clk -period 4000 [get_ports tod_clk]' \
	  'set_clock_groups -asynchronous -group core_clk -group tod_clk' \
	  'set_clock_uncertainty -setup 25 [all_clocks]' \
	  'set_clock_uncertainty -hold 8 [all_clocks]' > $@

# SYNTHESIS
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
         WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
         PROJECT_DIR=$(CURDIR) \
         VERILOG_FILES="$(abspath $(2))" \
         SDC_FILE=$(abspath $(3)) \
         DONT_USE_CELLS="$(DONT_USE)" \
         NUM_CORES=$(NUM_CORES)

orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs_reports = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base

synth-slice: $(SLICE_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

$(SLICE_DIR)/synth.v: $(SLICE_RTL) flow/cge_slice/config.mk $(SLICE_SDC)
	rm -rf $(BUILD)/cge_slice/orfs
	$(call orfs,cge_slice,$(SLICE_RTL),$(SLICE_SDC)) $(abspath $(call orfs_results,cge_slice))/1_2_yosys.v
	cp $(call orfs_results,cge_slice)/1_2_yosys.v $@
	cp $(call orfs_reports,cge_slice)/synth_stat.txt $(SLICE_DIR)/synth_stat.txt

$(TOP_DIR)/synth.v: $(TOP_RTL) flow/cge_top/config.mk $(TOP_SDC)
	rm -rf $(BUILD)/cge_top/orfs
	$(call orfs,cge_top,$(TOP_RTL),$(TOP_SDC)) $(abspath $(call orfs_results,cge_top))/1_2_yosys.v
	# OpenROAD's Verilog reader takes no parameter list on the black-box slices
	perl -0pe 's/\bcge_slice\s*#\((?:[^()]|\([^()]*\))*\)\s*/cge_slice /g' \
	  $(call orfs_results,cge_top)/1_2_yosys.v > $@
	cp $(call orfs_reports,cge_top)/synth_stat.txt $(TOP_DIR)/synth_stat.txt

# PLACEMENT STAGES
# Each stage reads the previous database and writes its own, so a change reruns
# only the stages after it.
STAGES = floorplan pdn taps scan_swap global_place scan_stitch spares repair placed

run_stage = mkdir -p $(@D)/logs && \
  $(6) DESIGN=$(1) LEVEL=$(2) STAGE_IN=$(3) STAGE_OUT=$@ SDC_FILE=$(4) BUILD_DIR=$(@D) \
  SLICE_DIR=$(abspath $(SLICE_DIR)) NETLIST=$(@D)/synth.v \
  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(5) 2>&1 \
  | tee $(@D)/logs/$(or $(7),$(basename $(@F))).log

define level_rules
$(1)/floorplan.odb: $(1)/synth.v flow/scripts/floorplan_$(3).tcl flow/scripts/pins_$(3).tcl \
                   flow/scripts/synth_summary.tcl flow/scripts/open.tcl $(4) $(5)
	$$(call run_stage,$(2),$(3),,$(4),flow/scripts/floorplan_$(3).tcl)
$(1)/pdn.odb: $(1)/floorplan.odb flow/scripts/pdn_$(3).tcl
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/pdn_$(3).tcl)
$(1)/taps.odb: $(1)/pdn.odb flow/scripts/taps.tcl
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/taps.tcl)
$(1)/scan_swap.odb: $(1)/taps.odb flow/scripts/scan_swap.tcl
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/scan_swap.tcl)
$(1)/global_place.odb: $(1)/scan_swap.odb flow/scripts/global_place.tcl flow/scripts/pins_$(3).tcl
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/global_place.tcl)
$(1)/scan_stitch.odb: $(1)/global_place.odb flow/scripts/scan_stitch.tcl
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/scan_stitch.tcl)
$(1)/spares.odb: $(1)/scan_stitch.odb flow/scripts/spares.tcl
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/spares.tcl)
$(1)/repair.odb: $(1)/spares.odb flow/scripts/repair.tcl
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/repair.tcl)
$(1)/placed.odb: $(1)/repair.odb flow/scripts/detail_place.tcl
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/detail_place.tcl)
$(1)/timing.done: $(1)/placed.odb flow/scripts/timing.tcl $(4)
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/timing.tcl,MODE=func,timing_func)
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/timing.tcl,MODE=shift,timing_shift)
	touch $$@
endef

$(eval $(call level_rules,$(SLICE_DIR),cge_slice,slice,$(SLICE_SDC)))
$(eval $(call level_rules,$(TOP_DIR),cge_top,top,$(TOP_SDC),$(SLICE_DIR)/cge_slice.lef $(SLICE_DIR)/cge_slice.lib))

$(foreach s,$(STAGES),$(eval $(s)-slice: $(SLICE_DIR)/$(s).odb))
$(foreach s,$(STAGES),$(eval $(s)-top: $(TOP_DIR)/$(s).odb))
.PHONY: $(foreach s,$(STAGES),$(s)-slice $(s)-top)

place-slice: $(SLICE_DIR)/placed.odb
place-top: $(TOP_DIR)/placed.odb
timing-slice: $(SLICE_DIR)/timing.done
timing-top: $(TOP_DIR)/timing.done

# SLICE ABSTRACT
abstract-slice: $(SLICE_DIR)/cge_slice.lef $(SLICE_DIR)/cge_slice.lib

$(SLICE_DIR)/cge_slice.lef $(SLICE_DIR)/cge_slice.lib &: $(SLICE_DIR)/placed.odb flow/scripts/abstract.tcl $(SLICE_SDC)
	$(call run_stage,cge_slice,slice,$<,$(SLICE_SDC),flow/scripts/abstract.tcl)

# CHECKS
# CI runs the slice through global placement, then holds it to its constraints,
# macro placement and supply connections.
ci-slice: $(SLICE_DIR)/global_place.odb
	mkdir -p $(SLICE_DIR)/logs
	DESIGN=cge_slice LEVEL=slice STAGE_IN=$< SDC_FILE=$(SLICE_SDC) BUILD_DIR=$(SLICE_DIR) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/check_global_place.tcl \
	  2>&1 | tee $(SLICE_DIR)/logs/check_global_place.log

check-floorplan: $(SLICE_DIR)/placed.odb $(TOP_DIR)/placed.odb
	CHECK_DB=$(SLICE_DIR)/placed.odb CHECK_LEVEL=slice $(OPENROAD) -exit -no_init tests/check_floorplan.tcl
	CHECK_DB=$(TOP_DIR)/placed.odb CHECK_LEVEL=top $(OPENROAD) -exit -no_init tests/check_floorplan.tcl

# The floorplan check must fail on a slice with one bank flipped.
check-floorplan-negative: $(SLICE_DIR)/placed.odb
	mkdir -p $(BUILD)/check_floorplan
	cp $(SLICE_DIR)/synth_summary.rpt $(BUILD)/check_floorplan/
	CHECK_DB=$< FLIPPED_DB=$(BUILD)/check_floorplan/placed.odb \
	  $(OPENROAD) -exit -no_init tests/check_floorplan_flip.tcl
	if CHECK_DB=$(BUILD)/check_floorplan/placed.odb CHECK_LEVEL=slice \
	  $(OPENROAD) -exit -no_init tests/check_floorplan.tcl; then \
	  echo "check_floorplan passed a flipped bank"; exit 1; \
	else echo "check_floorplan rejected the flipped bank, as it should"; fi

clean-slice:
	rm -rf $(SLICE_DIR)
clean-top:
	rm -rf $(TOP_DIR)
