# PROJECT TARGETS
# What sign-off does not measure, on each level's database of TARGETS_STAGE
# (final, or placed while the routed databases are missing). The IR-drop
# split reads sign-off's reports of both levels.
TARGETS_DIR     := $(dir $(BUILD))targets
TARGETS_STAGE   ?= final
TARGETS_CORNERS ?= slow typical fast
TARGETS_REPORTS ?= $(dir $(BUILD))signoff
TARGETS_THREADS ?= 4

targets_run = mkdir -p $(TARGETS_DIR) && \
  TARGETS_DIR=$(TARGETS_DIR) TARGETS_FLOW=$(BUILD) TARGETS_STAGE=$(TARGETS_STAGE) \
  TARGETS_CORNERS="$(TARGETS_CORNERS)" TARGETS_REPORTS=$(TARGETS_REPORTS) \
  TARGETS_THREADS=$(TARGETS_THREADS) OPENROAD=$(OPENROAD) \
  tests/targets/run.sh $(1) | tee $(TARGETS_DIR)/$(2).txt

.PHONY: targets targets-slice targets-top targets-negative

targets-slice:
	$(call targets_run,slice,targets_slice)

targets-top:
	$(call targets_run,top,targets_top)

targets:
	$(call targets_run,all,targets)

# Faults are made in copies of the placed databases, which stay placed
TARGETS_FAULT_SLICE_DB ?= $(SLICE_DIR)/placed.odb
TARGETS_FAULT_TOP_DB   ?= $(TOP_DIR)/placed.odb

targets-negative:
	TARGETS_DIR=$(TARGETS_DIR) TARGETS_FAULT_SLICE_DB=$(TARGETS_FAULT_SLICE_DB) \
	  TARGETS_FAULT_TOP_DB=$(TARGETS_FAULT_TOP_DB) TARGETS_FLOORPLAN_DB=$(SLICE_DIR)/floorplan.odb \
	  OPENROAD=$(OPENROAD) tests/targets/negative.sh

# FLAT TIMING
# cge_top with four copies of the slice's netlist, in OpenSTA, one mode and
# corner a session. FLAT_INPUTS picks the views: signoff (its layout netlists
# and extracted SPEF of each corner, % standing for the corner's name), flow
# (the flow's final netlists and SPEF), or, while nothing is routed, placed
# (netlists and estimated SPEF written here from the placed databases) or
# interim (the placed netlists alone). Runs on placed views keep the clocks
# ideal, and none of them can pass.
FLAT_DIR    := $(dir $(BUILD))flat_timing
FLAT_INPUTS ?= signoff
FLAT_JOBS   ?= 2
STA         ?= sta

ifeq ($(FLAT_INPUTS),signoff)
FLAT_TOP_NETLIST   ?= $(TARGETS_REPORTS)/cge_top/layout/final.v
FLAT_SLICE_NETLIST ?= $(TARGETS_REPORTS)/cge_slice/layout/final.v
FLAT_TOP_SPEF      ?= $(TARGETS_REPORTS)/cge_top/parasitics/%.spef
FLAT_SLICE_SPEF    ?= $(TARGETS_REPORTS)/cge_slice/parasitics/%.spef
else ifeq ($(FLAT_INPUTS),flow)
FLAT_TOP_NETLIST   ?= $(TOP_DIR)/final.v
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
FLAT_TOP_SPEF      ?= $(TOP_DIR)/final.spef
FLAT_SLICE_SPEF    ?= $(SLICE_DIR)/final.spef
else ifeq ($(FLAT_INPUTS),placed)
FLAT_TOP_NETLIST   ?= $(FLAT_DIR)/placed/cge_top.v
FLAT_SLICE_NETLIST ?= $(FLAT_DIR)/placed/cge_slice.v
FLAT_TOP_SPEF      ?= $(FLAT_DIR)/placed/cge_top.spef
FLAT_SLICE_SPEF    ?= $(FLAT_DIR)/placed/cge_slice.spef
FLAT_CLOCKS        ?= ideal
else ifeq ($(FLAT_INPUTS),interim)
FLAT_TOP_NETLIST   ?= /var/cache/cge/interim/cge_top_placed.v
FLAT_SLICE_NETLIST ?= /var/cache/cge/interim/cge_slice_placed.v
FLAT_TOP_SPEF      ?= none
FLAT_SLICE_SPEF    ?= none
FLAT_CLOCKS        ?= ideal
else
$(error FLAT_INPUTS is signoff, flow, placed or interim, not $(FLAT_INPUTS))
endif
FLAT_CLOCKS ?= propagated

flat_views = $(if $(filter placed,$(FLAT_INPUTS)),flat-placed-views)

.PHONY: flat-timing flat-timing-negative flat-placed-views

flat-timing: $(flat_views)
	mkdir -p $(FLAT_DIR)
	FLAT_DIR=$(FLAT_DIR) FLAT_JOBS=$(FLAT_JOBS) STA=$(STA) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  tests/flat_timing/run.sh | tee $(FLAT_DIR)/flat_timing.txt

# Written again on every call, so that they always match the placed databases
flat-placed-views:
	mkdir -p $(FLAT_DIR)/placed
	for level in slice top; do \
	  LEVEL=$$level STAGE_IN=$(BUILD)/cge_$$level/placed.odb VIEW_DIR=$(FLAT_DIR)/placed \
	    SLICE_DIR=$(abspath $(SLICE_DIR)) NUM_CORES=2 \
	    $(OPENROAD) -exit -no_init -threads 2 tests/flat_timing/placed_views.tcl \
	    > $(FLAT_DIR)/placed/views_$$level.log 2>&1 & \
	done; \
	wait -n && wait -n || { echo "placed views failed, see $(FLAT_DIR)/placed/views_*.log"; exit 1; }

flat-timing-negative: flat-placed-views
	FLAT_DIR=$(FLAT_DIR) STA=$(STA) tests/flat_timing/negative.sh $(FLAT_DIR)/placed
