FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     ?= build/flow
OPENROAD  ?= openroad
KLAYOUT   ?= klayout
SIGNOFF   ?= signoff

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

SLICE_DIR := $(BUILD)/cge_slice
TOP_DIR   := $(BUILD)/cge_top
SLICE_SDC := flow/sdc/cge_slice.sdc
# The slice's pin budgets, which its SDC, its views and the top's slew
# repair read
SLICE_BUDGETS := flow/sdc/cge_slice_budgets.tcl
TOP_SDC   := flow/sdc/cge_top.sdc
CI_DIR    := $(dir $(BUILD))ci
comma     := ,

.PHONY: signoff release gds-slice gds-top
.PHONY: all slice top synth-slice synth-top place-slice place-top timing-slice timing-top \
        abstract-slice images ci-slice ci-flow check-floorplan check-floorplan-negative \
        check-global-place-negative ci-function check-a1-nets check-a1-nets-negative ci \
        clean-slice clean-top FORCE
.DELETE_ON_ERROR:

all: slice top
slice: gds-slice abstract-slice
top: gds-top

# CONTENT STAMPS
# Rules depend on stamps rather than on sources, so that a fresh checkout with
# new file dates reruns nothing. A stamp holds a hash of its inputs and
# settings, and is rewritten only when that hash changes.
stamp = mkdir -p $(@D) && { sha256sum $(1) && printf '%s\n' '$(2)'; } | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

scripts_floorplan    = open.tcl floorplan_$(1).tcl pins_$(1).tcl synth_summary.tcl
scripts_pdn          = open.tcl pdn_$(1).tcl
scripts_taps         = open.tcl taps.tcl
scripts_scan_swap    = open.tcl scan_swap.tcl
scripts_global_place = open.tcl global_place.tcl pins_$(1).tcl
scripts_scan_stitch  = open.tcl scan_stitch.tcl
scripts_spares       = open.tcl spares.tcl
scripts_repair       = open.tcl repair.tcl
scripts_placed       = open.tcl detail_place.tcl
scripts_cts          = open.tcl cts.tcl vt_tune.tcl footprint.tcl net_names.tcl
scripts_global_route = open.tcl global_route.tcl
scripts_detail_route = open.tcl detail_route.tcl
scripts_slew_repair  = open.tcl slew_repair.tcl cut_rc.tcl footprint.tcl
scripts_clock_offset = open.tcl clock_offset.tcl vt_tune.tcl footprint.tcl
scripts_final        = open.tcl final.tcl cut_rc.tcl
scripts_timing       = open.tcl timing.tcl
scripts_abstract     = open.tcl abstract.tcl
scripts_image        = placed_def.tcl placed_image.py

# $(1) level directory, $(2) level, $(3) SDC, $(4) stage
define stamp_rule
$(1)/stamps/$(4): FORCE
	@$$(call stamp,$(addprefix flow/scripts/,$(call scripts_$(4),$(2)) layer_rc.tcl) $(3) $(SLICE_BUDGETS),threads $(NUM_CORES))
endef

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

$(SLICE_DIR)/stamps/synth: FORCE
	@$(call stamp,$(SLICE_RTL) flow/cge_slice/config.mk $(SLICE_SDC),$(DONT_USE) $(FLOW_HOME))

$(TOP_DIR)/stamps/synth: FORCE
	@$(call stamp,$(TOP_RTL) flow/cge_top/config.mk $(TOP_SDC),$(DONT_USE) $(FLOW_HOME))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/stamps/synth
	rm -rf $(BUILD)/cge_slice/orfs
	$(call orfs,cge_slice,$(SLICE_RTL),$(SLICE_SDC)) $(abspath $(call orfs_results,cge_slice))/1_2_yosys.v
	cp $(call orfs_results,cge_slice)/1_2_yosys.v $@
	cp $(call orfs_reports,cge_slice)/synth_stat.txt $(SLICE_DIR)/synth_stat.txt

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth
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
ROUTE_STAGES = cts global_route detail_route slew_repair clock_offset final

PYTHON_EXE ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

run_stage = mkdir -p $(@D)/logs && \
  $(6) DESIGN=$(1) LEVEL=$(2) STAGE_IN=$(3) STAGE_OUT=$@ SDC_FILE=$(4) BUILD_DIR=$(@D) \
  SLICE_DIR=$(abspath $(SLICE_DIR)) NETLIST=$(@D)/synth.v \
  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(5) 2>&1 \
  | tee $(@D)/logs/$(or $(7),$(basename $(@F))).log

# Stages after the clock tree time two corners, so that hold is repaired at
# the fast one, against the port budgets of the built tree.
routed_env = CORNERS="slow fast" CLOCK_TREE_BUILT=1

# $(1) level directory, $(2) design, $(3) level, $(4) SDC, $(5) slice views for the top
define level_rules
$(foreach s,$(STAGES) $(ROUTE_STAGES) timing,$(eval $(call stamp_rule,$(1),$(3),$(4),$(s))))

$(1)/floorplan.odb: $(1)/synth.v $(1)/stamps/floorplan $(5)
	$$(call run_stage,$(2),$(3),,$(4),flow/scripts/floorplan_$(3).tcl)
$(1)/pdn.odb: $(1)/floorplan.odb $(1)/stamps/pdn
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/pdn_$(3).tcl)
$(1)/taps.odb: $(1)/pdn.odb $(1)/stamps/taps
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/taps.tcl)
$(1)/scan_swap.odb: $(1)/taps.odb $(1)/stamps/scan_swap
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/scan_swap.tcl)
$(1)/global_place.odb: $(1)/scan_swap.odb $(1)/stamps/global_place
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/global_place.tcl)
$(1)/scan_stitch.odb: $(1)/global_place.odb $(1)/stamps/scan_stitch
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/scan_stitch.tcl)
$(1)/spares.odb: $(1)/scan_stitch.odb $(1)/stamps/spares
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/spares.tcl)
$(1)/repair.odb: $(1)/spares.odb $(1)/stamps/repair
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/repair.tcl)
$(1)/placed.odb: $(1)/repair.odb $(1)/stamps/placed
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/detail_place.tcl)
$(1)/cts.odb: $(1)/placed.odb $(1)/stamps/cts
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/cts.tcl,CORNERS="slow fast")
$(1)/global_route.odb: $(1)/cts.odb $(1)/stamps/global_route
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/global_route.tcl,$(routed_env))
$(1)/detail_route.odb: $(1)/global_route.odb $(1)/stamps/detail_route
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/detail_route.tcl,$(routed_env))
# Two sessions, one corner each (slew_repair.tcl)
$(1)/slew_repair.odb: $(1)/detail_route.odb $(1)/stamps/slew_repair
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/slew_repair.tcl,CORNER=slow CLOCK_TREE_BUILT=1 SLEW_STEP=find,slew_repair_find)
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/slew_repair.tcl,CORNER=fast CLOCK_TREE_BUILT=1 SLEW_STEP=apply,slew_repair_apply)
	$(PYTHON_EXE) tests/eco_wires/compare_def.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(1)/slew_repair_before.def $(1)/slew_repair_after.def 2>&1 | tee $(1)/logs/slew_repair_wires.log \
	  || { rm -f $$@; exit 1; }
$(1)/final.odb: $(1)/$(or $(8),clock_offset).odb $(1)/stamps/final
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/final.tcl,$(routed_env))
$(1)/final.gds: $(1)/final.odb $(6)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) $(7) --reference-dir $(abspath $(1))
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
	  -rd in_files="$(GDS_FILES) $(6)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/gds.log
$(1)/timing.done: $(1)/placed.odb $(1)/stamps/timing
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/timing.tcl,MODE=func,timing_func)
	$$(call run_stage,$(2),$(3),$$<,$(4),flow/scripts/timing.tcl,MODE=shift,timing_shift)
	touch $$@
endef

$(eval $(call level_rules,$(SLICE_DIR),cge_slice,slice,$(SLICE_SDC),,,$(PLATFORM_DIR)/lef/fakeram7_128x64.lef))
$(eval $(call level_rules,$(TOP_DIR),cge_top,top,$(TOP_SDC),$(SLICE_DIR)/cge_slice.lef $(SLICE_DIR)/cge_slice_slow.lib,$(SLICE_DIR)/final.gds,$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_DIR)/cge_slice.lef,eco_2))

# Slice clock offsets (clock_offset.tcl): three sessions, one corner each, the
# first on the slice's final database. The slice has no trunk of its own, so
# its stage is a copy.
$(TOP_DIR)/clock_offset.odb: $(TOP_DIR)/slew_repair.odb $(TOP_DIR)/stamps/clock_offset \
    $(SLICE_DIR)/final.odb
	$(call run_stage,cge_slice,slice,$(SLICE_DIR)/final.odb,$(SLICE_SDC),flow/scripts/clock_offset.tcl,CORNER=slow CLOCK_TREE_BUILT=1 OFFSET_STEP=slice OFFSET_SLICE_SPEF=$(SLICE_DIR)/final.spef,clock_offset_slice)
	$(call run_stage,cge_top,top,$<,$(TOP_SDC),flow/scripts/clock_offset.tcl,CORNER=slow CLOCK_TREE_BUILT=1 OFFSET_STEP=find,clock_offset_find)
	$(call run_stage,cge_top,top,$<,$(TOP_SDC),flow/scripts/clock_offset.tcl,CORNER=fast CLOCK_TREE_BUILT=1 OFFSET_STEP=apply,clock_offset_apply)
	$(PYTHON_EXE) tests/eco_wires/compare_def.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(TOP_DIR)/clock_offset_before.def $(TOP_DIR)/clock_offset_after.def 2>&1 | tee $(TOP_DIR)/logs/clock_offset_wires.log \
	  || { rm -f $@; exit 1; }
$(SLICE_DIR)/clock_offset.odb: $(SLICE_DIR)/slew_repair.odb $(SLICE_DIR)/stamps/clock_offset
	cp $< $@

# TOP REPAIR ON THE ROUTED DATABASE
# The misses left on the routed top are repaired by the stage of mk/eco.mk,
# timed from the slew repair stage's extraction: the offset stage swaps
# twins of the same layout only, so the wires are the ones extracted. The
# changed nets are rerouted among held wires, and the stage fails if the
# router's check finds a new marker or any other net's wires changed. With
# nothing to repair the database passes through.
#
# A second pass repairs the first's result from its own extraction. A pass
# times the nets that it builds from placement, and on route-17 the first
# left u_slice0/core_rst_n at 166 ps against its 150 ps budget, on 100 um
# of new wire from its buffer.
scripts_eco = open.tcl eco.tcl eco_route.tcl eco_splice.tcl eco_wires.tcl eco_drc.tcl
scripts_eco_extract = open.tcl eco_timing.tcl
$(eval $(call stamp_rule,$(TOP_DIR),top,$(TOP_SDC),eco))
$(eval $(call stamp_rule,$(TOP_DIR),top,$(TOP_SDC),eco_extract))
top_eco = $(MAKE) --no-print-directory ECO_DESIGN=cge_top ECO_LEVEL=top ECO_SDC=$(TOP_SDC) \
  ECO_IN=$(1) ECO_SPEF=$(2)_spef ECO_OUT=$(2)

# $(1) input database, $(2) its SPEF, $(3) pass folder
define top_eco_pass
	rm -rf $(3) $(3)_spef
	mkdir -p $(3)_spef
	ln -s $(abspath $(2)) $(3)_spef/SS.spef
	ln -s $(abspath $(2)) $(3)_spef/FF.spef
	$(call top_eco,$(1),$(3)) $(3)/repair.odb
	if [ -s $(3)/reroute.nets ]; then \
	  $(call top_eco,$(1),$(3)) -j2 $(3)/eco.odb $(3)/drc.rpt && \
	  $(call top_eco,$(1),$(3)) check-eco-wires && cp $(3)/eco.odb $@; \
	else cp $(3)/repair.odb $@; fi
endef

$(TOP_DIR)/eco.odb: $(TOP_DIR)/clock_offset.odb $(TOP_DIR)/stamps/eco tests/eco_wires/compare_def.py
	$(call top_eco_pass,$<,$(TOP_DIR)/slew_repair.spef,$(TOP_DIR)/eco)

$(TOP_DIR)/eco.spef: $(TOP_DIR)/eco.odb $(TOP_DIR)/stamps/eco_extract
	$(call run_stage,cge_top,top,$<,$(TOP_SDC),flow/scripts/eco_timing.tcl,\
	  CORNER=slow SCAN_HOLD=0 CLOCK_TREE_BUILT=1 ECO_EXTRACT=1,eco_extract)

$(TOP_DIR)/eco_2.odb: $(TOP_DIR)/eco.odb $(TOP_DIR)/eco.spef $(TOP_DIR)/stamps/eco
	$(call top_eco_pass,$<,$(TOP_DIR)/eco.spef,$(TOP_DIR)/eco_2)

$(foreach s,$(STAGES) $(ROUTE_STAGES),$(eval $(s)-slice: $(SLICE_DIR)/$(s).odb))
$(foreach s,$(STAGES) $(ROUTE_STAGES) eco,$(eval $(s)-top: $(TOP_DIR)/$(s).odb))
.PHONY: $(foreach s,$(STAGES) $(ROUTE_STAGES),$(s)-slice $(s)-top) eco-top

gds-slice: $(SLICE_DIR)/final.gds
gds-top: $(TOP_DIR)/final.gds

place-slice: $(SLICE_DIR)/placed.odb
place-top: $(TOP_DIR)/placed.odb
timing-slice: $(SLICE_DIR)/timing.done
timing-top: $(TOP_DIR)/timing.done

# SLICE VIEWS
# One session for each corner, so that each view holds only its own corner's
# delays. They come from the routed slice and its extracted parasitics.
SLICE_VIEWS = $(SLICE_DIR)/cge_slice.lef $(foreach c,slow typical fast,$(SLICE_DIR)/cge_slice_$(c).lib)

abstract-slice: $(SLICE_VIEWS)

$(eval $(call stamp_rule,$(SLICE_DIR),slice,$(SLICE_SDC),abstract))

$(SLICE_VIEWS) &: $(SLICE_DIR)/final.odb $(SLICE_DIR)/stamps/abstract
	$(call run_stage,cge_slice,slice,$<,$(SLICE_SDC),flow/scripts/abstract.tcl,CORNER=slow CLOCK_TREE_BUILT=1,abstract_slow)
	$(call run_stage,cge_slice,slice,$<,$(SLICE_SDC),flow/scripts/abstract.tcl,CORNER=typical CLOCK_TREE_BUILT=1,abstract_typical)
	$(call run_stage,cge_slice,slice,$<,$(SLICE_SDC),flow/scripts/abstract.tcl,CORNER=fast CLOCK_TREE_BUILT=1,abstract_fast)

# PICTURES
images: runs/top_placed.png runs/slice_placed.png runs/top_routed.png runs/slice_routed.png \
  runs/top_centre_density.png

# The centre's placement density at global route, in 5 um bins (ImageMagick's
# convert reduces the colours)
runs/top_centre_density.png: $(TOP_DIR)/global_route.odb flow/scripts/density_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_AREA="195 0 275 95" IMAGE_WIDTH=420 IMAGE=$@ \
	  $(OPENROAD) -gui -no_init flow/scripts/density_image.tcl
	convert $@ -colors 48 PNG8:$@

# Macros, cells and clock nets of the routed database, without signal wires.
# An error in a -gui script leaves openroad waiting for input, hence the timeout.
runs/%_routed.png: $(BUILD)/cge_%/final.odb flow/scripts/routed_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE=$@ IMAGE_WIDTH=$(image_width_$*) \
	  timeout 600 $(OPENROAD) -gui -no_init flow/scripts/routed_image.tcl
	convert $@ -colors 64 PNG8:$@

$(eval $(call stamp_rule,$(SLICE_DIR),slice,,image))
$(eval $(call stamp_rule,$(TOP_DIR),top,,image))

image_width_top   = 1200
image_width_slice = 700

runs/%_placed.png: $(BUILD)/cge_%/placed.odb $(BUILD)/cge_%/stamps/image $(SLICE_DIR)/cge_slice.lef
	mkdir -p $(BUILD)/cge_$*/images
	PLACED_DB=$< DEF_FILE=$(BUILD)/cge_$*/images/placed.def \
	  $(OPENROAD) -exit -no_init flow/scripts/placed_def.tcl
	DEF_FILE=$(BUILD)/cge_$*/images/placed.def SLICE_LEF=$(SLICE_DIR)/cge_slice.lef \
	  IMAGE=$@ IMAGE_WIDTH=$(image_width_$*) $(KLAYOUT) -b -r flow/scripts/placed_image.py

# CHECKS
# The slice is held to its constraints, macro placement and supply connections
# once globally placed and stitched.
check_global_place = DESIGN=cge_slice LEVEL=slice STAGE_IN=$(1) SDC_FILE=$(2) BUILD_DIR=$(SLICE_DIR) \
  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/check_global_place.tcl

ci-slice: $(SLICE_DIR)/scan_stitch.odb
	mkdir -p $(SLICE_DIR)/logs
	$(call check_global_place,$<,$(SLICE_SDC)) 2>&1 | tee $(SLICE_DIR)/logs/check_global_place.log

check-floorplan: $(SLICE_DIR)/placed.odb $(TOP_DIR)/placed.odb
	CHECK_DB=$(SLICE_DIR)/placed.odb CHECK_LEVEL=slice $(OPENROAD) -exit -no_init tests/check_floorplan.tcl
	CHECK_DB=$(TOP_DIR)/placed.odb CHECK_LEVEL=top $(OPENROAD) -exit -no_init tests/check_floorplan.tcl

# The floorplan check must fail on a slice with one bank flipped.
check-floorplan-negative: $(SLICE_DIR)/placed.odb $(TOP_DIR)/placed.odb
	mkdir -p $(BUILD)/check_floorplan
	cp $(SLICE_DIR)/synth_summary.rpt $(BUILD)/check_floorplan/
	CHECK_DB=$< FLIPPED_DB=$(BUILD)/check_floorplan/placed.odb \
	  $(OPENROAD) -exit -no_init tests/check_floorplan_flip.tcl
	if CHECK_DB=$(BUILD)/check_floorplan/placed.odb CHECK_LEVEL=slice \
	  $(OPENROAD) -exit -no_init tests/check_floorplan.tcl; then \
	  echo "check_floorplan passed a flipped bank"; exit 1; \
	else echo "check_floorplan rejected the flipped bank, as it should"; fi
	CHECK_DB=$< FAULT_DB=$(BUILD)/check_floorplan/placed.odb \
	  $(OPENROAD) -exit -no_init tests/check_floorplan_spare.tcl
	if CHECK_DB=$(BUILD)/check_floorplan/placed.odb CHECK_LEVEL=slice \
	  $(OPENROAD) -exit -no_init tests/check_floorplan.tcl; then \
	  echo "check_floorplan passed an open spare clock"; exit 1; \
	else echo "check_floorplan rejected the open spare clock, as it should"; fi
	cp $(TOP_DIR)/synth_summary.rpt $(BUILD)/check_floorplan/
	CHECK_DB=$(TOP_DIR)/placed.odb FAULT_DB=$(BUILD)/check_floorplan/placed.odb \
	  $(OPENROAD) -exit -no_init tests/check_floorplan_stray.tcl
	CHECK_DB=$(BUILD)/check_floorplan/placed.odb CHECK_LEVEL=top \
	  $(OPENROAD) -exit -no_init tests/check_floorplan.tcl > $(BUILD)/check_floorplan/stray.log 2>&1; \
	  status=$$?; grep '^FAIL' $(BUILD)/check_floorplan/stray.log; \
	  if [ $$status -ne 0 ] && grep -q 'register u_config.* lies outside the centre' $(BUILD)/check_floorplan/stray.log; then \
	    echo "check_floorplan rejected the register in the east channel, as it should"; \
	  else echo "check_floorplan did not name the core_clk register in the east channel"; exit 1; fi

# The global-placement check must fail on each fault that CI relies on it to catch.
FAULT_DIR = $(BUILD)/check_global_place
check-global-place-negative: $(SLICE_DIR)/scan_stitch.odb
	mkdir -p $(FAULT_DIR)
	sed '/set_output_delay/d' $(SLICE_SDC) > $(FAULT_DIR)/unconstrained.sdc
	{ cat $(SLICE_SDC); echo 'set_false_path -to [get_pins no_such_register/D]'; } > $(FAULT_DIR)/unmatched.sdc
	CHECK_DB=$< FAULT_DIR=$(FAULT_DIR) $(OPENROAD) -exit -no_init tests/check_floorplan_faults.tcl
	for fault in unconstrained.sdc unmatched.sdc macro_outside.odb macro_unfixed.odb supply_open.odb; do \
	  case $$fault in \
	    *.sdc) db=$<; sdc=$(FAULT_DIR)/$$fault ;; \
	    *) db=$(FAULT_DIR)/$$fault; sdc=$(SLICE_SDC) ;; \
	  esac; \
	  if $(call check_global_place,$$db,$$sdc) > $(FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "check_global_place passed $$fault"; exit 1; \
	  fi; \
	  grep '^FAIL' $(FAULT_DIR)/$$fault.log | head -3; \
	  echo "check_global_place rejected $$fault, as it should"; \
	done

# CI
# The slice through scan stitch with its checks, the top's netlist, and
# sign-off's early checks on both levels. An early run passes only if it
# ends PARTIAL and no check failed.
early = $(SIGNOFF) run signoff/$(1).toml --early $(2) --out $(CI_DIR)/early_$(3) 2>&1 \
  | tee $(CI_DIR)/early_$(3).log && \
  tail -n 1 $(CI_DIR)/early_$(3).log | grep -q '^SIGNOFF PARTIAL' && \
  ! grep -q '^FAIL' $(CI_DIR)/early_$(3).log

ci-flow: ci-slice $(TOP_DIR)/synth.v
	mkdir -p $(CI_DIR)
	$(call early,cge_slice,$(SLICE_DIR)/scan_stitch.odb,slice)
	$(call early,cge_top,$(TOP_DIR)/synth.v,top)
	CHECK_DB=$(SLICE_DIR)/scan_stitch.odb CHECK_LEVEL=slice CHECK_STAGE=global \
	  $(OPENROAD) -exit -no_init tests/check_floorplan.tcl

# FUNCTION CHECKS
# The top's bench holds all of the RTL, so its mutants are drawn over both
# levels. The slice is tested where it stands, through the same bench, with
# its mutants drawn from its own modules.
function = $(SIGNOFF) run signoff/$(1).toml --only $(2) --out $(CI_DIR)/$(3) 2>&1 \
  | tee $(CI_DIR)/$(3).log && \
  tail -n 1 $(CI_DIR)/$(3).log | grep -q '^SIGNOFF PARTIAL'

ci-function:
	mkdir -p $(CI_DIR)
	$(call function,cge_slice,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,slice_function)
	$(call function,cge_top,lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants,top_function)

# A1 NETS
check-a1-nets: $(SLICE_DIR)/synth.v $(TOP_DIR)/synth.v
	tests/check_a1_nets.sh $^

check-a1-nets-negative: $(SLICE_DIR)/synth.v $(TOP_DIR)/synth.v
	mkdir -p $(CI_DIR)
	grep -v grd_stale_q $(SLICE_DIR)/synth.v > $(CI_DIR)/slice_without_stale.v
	! tests/check_a1_nets.sh $(CI_DIR)/slice_without_stale.v $(TOP_DIR)/synth.v

ci: ci-function ci-flow check-a1-nets ci-a1 check-eco-wires-cases check-a1-markers

# SIGN-OFF
# Both levels of A0 to GDS and the command on each (the slice first, since
# the top's check of its levels reads the slice's run), then the project's
# own scripts; then A1 built from A0's routed databases by mk/a1_eco.mk, the
# command on both A1 levels, the own scripts on the A1 netlists, the layer
# comparison of A0 and A1, and the hand-off views of all four. Every step
# runs, and the target fails at the end if any of them failed. A step whose
# input was not built fails too.
SIGNOFF_DIR = $(dir $(BUILD))signoff
OWN_CHECKS  = scan-shift four-state flat-timing targets
A1_CHECKS   = check-a1-equiv scan-shift-a1 four-state-a1 layer-compare

signoff_level = $(SIGNOFF) run signoff/$$level.toml -j $(NUM_CORES) --record 2>&1 | tee $(SIGNOFF_DIR)/$$level.log; \
  tail -n 1 $(SIGNOFF_DIR)/$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"
own_check = $(MAKE) --no-print-directory $$check 2>&1 | tee $(SIGNOFF_DIR)/$$check.log; \
  [ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$check"

signoff: all
	mkdir -p $(SIGNOFF_DIR)
	failed=""; \
	for level in cge_slice cge_top; do $(signoff_level); done; \
	for check in $(OWN_CHECKS); do $(own_check); done; \
	built=""; \
	for level in slice top; do \
	  $(MAKE) --no-print-directory a1-$$level 2>&1 | tee $(SIGNOFF_DIR)/a1_$$level.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ]; then built="$$built $$level"; else failed="$$failed a1-$$level"; break; fi; \
	done; \
	for level in $$built; do level=cge_$${level}_a1; $(signoff_level); done; \
	for check in $(A1_CHECKS); do $(own_check); done; \
	with_a1=""; \
	if [ "$$built" = " slice top" ]; then with_a1="HANDOFF_A1=1"; else failed="$$failed handoff-a1"; fi; \
	$(MAKE) --no-print-directory handoff $$with_a1 2>&1 | tee $(SIGNOFF_DIR)/handoff.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "make signoff: not passed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

# RELEASE
# After make signoff: the command's release bars on each level, each into a
# folder of its own, and the verdicts as printed.
RELEASE_DIR = $(dir $(BUILD))release

release:
	mkdir -p $(RELEASE_DIR)
	rm -f $(RELEASE_DIR)/verdicts.txt
	failed=""; \
	for level in cge_slice cge_top cge_slice_a1 cge_top_a1; do \
	  $(SIGNOFF) run signoff/$$level.toml --release -j $(NUM_CORES) --out $(RELEASE_DIR)/$$level 2>&1 \
	    | tee $(RELEASE_DIR)/$$level.log; \
	  echo "$$level: $$(tail -n 1 $(RELEASE_DIR)/$$level.log)" >> $(RELEASE_DIR)/verdicts.txt; \
	  tail -n 1 $(RELEASE_DIR)/$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	cat $(RELEASE_DIR)/verdicts.txt; \
	if [ -n "$$failed" ]; then echo "make release: not passed:$$failed"; exit 1; fi

clean-slice:
	rm -rf $(SLICE_DIR)
clean-top:
	rm -rf $(TOP_DIR)

-include $(sort $(wildcard mk/*.mk))
