# LAYER COMPARISON
# A1 keeps every layer below M2 as drawn in A0. Each pair of files can be
# given on the command line, so any two revisions can be compared.
LAYER_COMPARE_DIR     ?= $(dir $(BUILD))layer_compare
LAYER_COMPARE_THREADS ?= 2
LAYER_COMPARE_SLICE_A ?= $(SLICE_DIR)/final.gds
LAYER_COMPARE_SLICE_B ?= $(BUILD)/cge_slice_a1/final.gds
LAYER_COMPARE_TOP_A   ?= $(TOP_DIR)/final.gds
LAYER_COMPARE_TOP_B   ?= $(BUILD)/cge_top_a1/final.gds

# The moved spare is taken from the slice's DEF, the first spare unless named
LAYER_COMPARE_NEGATIVE_GDS ?= $(SLICE_DIR)/final.gds
LAYER_COMPARE_NEGATIVE_DEF ?= $(SLICE_DIR)/final.def
LAYER_COMPARE_SPARE        ?=

layer_compare = $(KLAYOUT) -b -r tests/layer_compare/compare_layers.py -rd a=$(2) -rd b=$(3) \
  -rd top=$(1) -rd threads=$(LAYER_COMPARE_THREADS) 2>&1 | tee $(LAYER_COMPARE_DIR)/$(1).txt

.PHONY: layer-compare layer-compare-negative handoff

layer-compare:
	mkdir -p $(LAYER_COMPARE_DIR)
	failed=""; \
	$(call layer_compare,cge_slice,$(LAYER_COMPARE_SLICE_A),$(LAYER_COMPARE_SLICE_B)) || failed="$$failed cge_slice"; \
	$(call layer_compare,cge_top,$(LAYER_COMPARE_TOP_A),$(LAYER_COMPARE_TOP_B)) || failed="$$failed cge_top"; \
	if [ -n "$$failed" ]; then echo "layer-compare: not passed:$$failed"; exit 1; fi

layer-compare-negative:
	KLAYOUT=$(KLAYOUT) LAYER_COMPARE_THREADS=$(LAYER_COMPARE_THREADS) tests/layer_compare/negative.sh \
	  $(LAYER_COMPARE_NEGATIVE_GDS) $(LAYER_COMPARE_NEGATIVE_DEF) $(LAYER_COMPARE_DIR)/negative $(LAYER_COMPARE_SPARE)

# HAND-OFF VIEWS
# Each level's GDS, LEF, Liberty at three corners, netlist, sign-off's SPEF of
# each corner and an SDC of each mode and corner, into HANDOFF_DIR/LEVEL with
# a MANIFEST. HANDOFF_A1=1 adds the A1 levels (LEVEL_a1 directories).
HANDOFF_DIR     ?= $(dir $(BUILD))handoff
HANDOFF_FLOW    ?= $(BUILD)
HANDOFF_SIGNOFF ?= $(dir $(BUILD))signoff
HANDOFF_A1      ?=

handoff_levels = cge_slice cge_top $(if $(HANDOFF_A1),cge_slice_a1 cge_top_a1)
handoff_design = $(patsubst %_a1,%,$(1))
handoff_slice  = $(subst cge_top,cge_slice,$(1))
handoff_views  = $(HANDOFF_FLOW)/$(1)/$(call handoff_design,$(1)).lef \
  $(foreach c,slow typical fast,$(HANDOFF_FLOW)/$(1)/$(call handoff_design,$(1))_$(c).lib)

handoff_spef_slow    = SS
handoff_spef_typical = TT
handoff_spef_fast    = FF

# Mode settings as in the [[mode]] tables of signoff/cge_slice.toml and cge_top.toml
handoff_scan_hold_func  = 0
handoff_scan_hold_shift = 1

# TOP VIEWS
# The top on the slice's pattern, one session for each corner. The SDC loses
# its driving cells, for the reason given in abstract_top.tcl.
scripts_abstract_top = open.tcl abstract_top.tcl

# $(1) top level
define top_views_rule
$(call handoff_views,$(1)): private SLICE_DIR = $(HANDOFF_FLOW)/$(call handoff_slice,$(1))
$(call handoff_views,$(1)) &: $(HANDOFF_FLOW)/$(1)/final.odb $(HANDOFF_FLOW)/$(1)/stamps/abstract_top \
    $(call handoff_views,$(call handoff_slice,$(1)))
	sed '/set_driving_cell/d' $(TOP_SDC) > $$(@D)/cge_top_views.sdc
	$$(call run_stage,cge_top,top,$$<,$$(@D)/cge_top_views.sdc,flow/scripts/abstract_top.tcl,CORNER=slow CLOCK_TREE_BUILT=1,abstract_top_slow)
	$$(call run_stage,cge_top,top,$$<,$$(@D)/cge_top_views.sdc,flow/scripts/abstract_top.tcl,CORNER=typical CLOCK_TREE_BUILT=1,abstract_top_typical)
	$$(call run_stage,cge_top,top,$$<,$$(@D)/cge_top_views.sdc,flow/scripts/abstract_top.tcl,CORNER=fast CLOCK_TREE_BUILT=1,abstract_top_fast)
endef

$(foreach level,cge_top cge_top_a1,$(eval $(call stamp_rule,$(HANDOFF_FLOW)/$(level),top,$(TOP_SDC),abstract_top)))
$(eval $(call top_views_rule,cge_top))
$(eval $(call top_views_rule,cge_top_a1))

# The A0 slice's views are made by the SLICE VIEWS rule, the A1 slice's here
$(eval $(call stamp_rule,$(HANDOFF_FLOW)/cge_slice_a1,slice,$(SLICE_SDC),abstract))

$(call handoff_views,cge_slice_a1) &: $(HANDOFF_FLOW)/cge_slice_a1/final.odb $(HANDOFF_FLOW)/cge_slice_a1/stamps/abstract
	$(call run_stage,cge_slice,slice,$<,$(SLICE_SDC),flow/scripts/abstract.tcl,CORNER=slow CLOCK_TREE_BUILT=1,abstract_slow)
	$(call run_stage,cge_slice,slice,$<,$(SLICE_SDC),flow/scripts/abstract.tcl,CORNER=typical CLOCK_TREE_BUILT=1,abstract_typical)
	$(call run_stage,cge_slice,slice,$<,$(SLICE_SDC),flow/scripts/abstract.tcl,CORNER=fast CLOCK_TREE_BUILT=1,abstract_fast)

# MODE SDC
# Sign-off reads the SDC after each corner's parasitics, and the port budgets
# then count from a register that can differ between corners. Each mode is
# therefore written once for each corner, by the same reading.
# $(1) level, $(2) mode, $(3) corner
define mode_sdc_rule
$(HANDOFF_DIR)/work/$(1)/$(2)_$(3).sdc: $(HANDOFF_FLOW)/$(1)/final.odb \
    $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(handoff_spef_$(3)).spef flow/sdc/$(call handoff_design,$(1)).sdc \
    flow/scripts/open.tcl flow/scripts/mode_sdc.tcl \
    $(if $(findstring top,$(1)),$(call handoff_views,$(call handoff_slice,$(1))))
	mkdir -p $$(@D)
	SIGNOFF_MODE=$(2) SCAN_HOLD=$(handoff_scan_hold_$(2)) CORNER=$(3) CLOCK_TREE_BUILT=1 \
	  DESIGN=$(call handoff_design,$(1)) LEVEL=$(if $(findstring top,$(1)),top,slice) \
	  STAGE_IN=$(HANDOFF_FLOW)/$(1)/final.odb SDC_FILE=/dev/null \
	  MODE_SDC=flow/sdc/$(call handoff_design,$(1)).sdc \
	  SPEF_FILE=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(handoff_spef_$(3)).spef \
	  SLICE_DIR=$(abspath $(HANDOFF_FLOW)/$(call handoff_slice,$(1))) SDC_OUT=$$@ \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/scripts/mode_sdc.tcl > $$(@D)/$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $$(@D)/$(2)_$(3).log; exit 1; }
endef

$(foreach level,cge_slice cge_top cge_slice_a1 cge_top_a1,$(foreach mode,func shift,$(foreach corner,slow typical fast,\
  $(eval $(call mode_sdc_rule,$(level),$(mode),$(corner))))))

# COLLECTION
# The MANIFEST is written again on every call, from the files as they stand.
# Each entry is file|kind|corner or mode|path|how it was made, with commas for
# spaces.
# $(1) level, $(2) design
handoff_list = $(2).gds|GDS|-|$(HANDOFF_FLOW)/$(1)/final.gds| \
  $(2).lef|LEF|-|$(HANDOFF_FLOW)/$(1)/$(2).lef| \
  $(foreach c,slow typical fast,$(2)_$(c).lib|Liberty|$(c)|$(HANDOFF_FLOW)/$(1)/$(2)_$(c).lib|) \
  $(2).v|Verilog|-|$(HANDOFF_FLOW)/$(1)/final.v| \
  $(foreach c,slow typical fast,$(2)_$(handoff_spef_$(c)).spef|SPEF|$(handoff_spef_$(c))|$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(handoff_spef_$(c)).spef|) \
  $(foreach m,func shift,$(foreach c,slow typical fast,$(call handoff_sdc_entry,$(1),$(2),$(m),$(c))))

# $(1) level, $(2) design, $(3) mode, $(4) corner
handoff_sdc_entry = $(2)_$(3)_$(handoff_spef_$(4)).sdc|SDC|$(3),$(handoff_spef_$(4))|$(HANDOFF_DIR)/work/$(1)/$(3)_$(4).sdc|write_sdc,of,flow/sdc/$(2).sdc,read,after,$(handoff_spef_$(4)).spef,with,SIGNOFF_MODE=$(3),SCAN_HOLD=$(handoff_scan_hold_$(3))

# $(1) level
define manifest_rule
$(HANDOFF_DIR)/$(1)/MANIFEST: FORCE $(call handoff_views,$(1)) \
    $(foreach m,func shift,$(foreach c,slow typical fast,$(HANDOFF_DIR)/work/$(1)/$(m)_$(c).sdc))
	printf '%s\n' $(foreach entry,$(call handoff_list,$(1),$(call handoff_design,$(1))),'$(entry)') \
	  | flow/scripts/handoff_manifest.sh $$(@D) $(HANDOFF_SIGNOFF)/$(1)/report.json
endef

$(foreach level,cge_slice cge_top cge_slice_a1 cge_top_a1,$(eval $(call manifest_rule,$(level))))

handoff: $(foreach level,$(handoff_levels),$(HANDOFF_DIR)/$(level)/MANIFEST)
