# A1 METAL-ONLY ECO
# Each level's A1 is built from its routed A0 database by eco/a1_LEVEL.tcl,
# with spare cells only. The patch logic of eco/a1_LEVEL.sv is mapped onto
# the spare masters, bound to free spares and wired in. Only the nets whose
# pins changed are rerouted (flow/scripts/eco_route.tcl) and spliced back
# (eco_splice.tcl), with the M1 of their old vias kept as patches. Each new
# V1 via must keep its M1 inside its pin (eco/a1_vias.tcl). The top is built
# on the A1 slice's views. After make all:
#   make a1 [A1_SLICE_START=routed.odb A1_TOP_START=routed.odb]
A1_SLICE_START ?= $(SLICE_DIR)/final.odb
A1_TOP_START   ?= $(TOP_DIR)/final.odb
A1_SLICE_A0    ?= $(dir $(A1_SLICE_START))
A1_TOP_A0      ?= $(dir $(A1_TOP_START))
YOSYS          ?= yosys

A1_SLICE_VIEWS = $(A1_SLICE_DIR)/cge_slice.lef $(foreach c,slow typical fast,$(A1_SLICE_DIR)/cge_slice_$(c).lib)
A1_SCRIPTS     = eco/a1_patch.tcl flow/scripts/open.tcl
A1_WIRE_SCRIPTS = flow/scripts/eco_route.tcl flow/scripts/eco_splice.tcl flow/scripts/eco_wires.tcl
A1_ROUTE_SCRIPTS = eco/a1_route.tcl eco/a1_geometry.tcl $(A1_WIRE_SCRIPTS)

.PHONY: a1 a1-slice a1-top check-a1-equiv check-a1-eco-wires check-a1-compare-negative check-a1-markers \
  a1-frozen-nets

a1: a1-slice a1-top
a1-slice: $(A1_SLICE_DIR)/final.gds $(A1_SLICE_VIEWS) $(A1_SLICE_DIR)/timing.done $(A1_SLICE_DIR)/eco/drc_after.rpt
a1-top: $(A1_TOP_DIR)/final.gds $(A1_TOP_DIR)/timing.done $(A1_TOP_DIR)/eco/drc_after.rpt

# PATCH LOGIC
$(A1_SLICE_DIR)/eco/a1_slice.v $(A1_TOP_DIR)/eco/a1_top.v: %.v: eco/a1_map.tcl
	mkdir -p $(@D)
	PATCH_SOURCE=eco/$(notdir $*).sv PATCH_TOP=$(notdir $*) PATCH_DIR=$(@D) \
	  $(YOSYS) -c eco/a1_map.tcl > $(@D)/a1_map.log 2>&1 || { tail -n 20 $(@D)/a1_map.log; exit 1; }

$(A1_SLICE_DIR)/eco/a1_slice.v: eco/a1_slice.sv
$(A1_TOP_DIR)/eco/a1_top.v: eco/a1_top.sv

# SPARES WIRED IN
# patched.odb holds the new connections with the changed nets' wires
# removed, and reroute.nets lists those nets.
$(A1_SLICE_DIR)/eco/patched.odb: $(A1_SLICE_START) $(A1_SLICE_DIR)/eco/a1_slice.v eco/a1_slice.tcl $(A1_SCRIPTS)
	$(call run_stage,cge_slice,slice,$<,$(SLICE_SDC),eco/a1_slice.tcl,\
	  PATCH_NETLIST=$(@D)/a1_slice.v A0_CHAINS=$(A1_SLICE_A0)scan_chains.rpt,a1_patch)

$(A1_TOP_DIR)/eco/patched.odb: private SLICE_DIR = $(A1_SLICE_DIR)
$(A1_TOP_DIR)/eco/patched.odb: $(A1_TOP_START) $(A1_TOP_DIR)/eco/a1_top.v eco/a1_top.tcl $(A1_SCRIPTS) $(A1_SLICE_VIEWS)
	$(call run_stage,cge_top,top,$<,$(TOP_SDC),eco/a1_top.tcl,\
	  PATCH_NETLIST=$(@D)/a1_top.v A0_CHAINS=$(A1_TOP_A0)scan_chains.rpt,a1_patch)

# EQUIVALENCE
# The netlist of the patched A0 against the A1 synthesis, with the scan
# ports left out as sign-off's [[inserted]] tables leave them. It runs
# before the route, and again on the final netlist.
A1_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
a1_boxes_slice = $(A1_LIB_DIR)/fakeram7_128x64.lib
a1_boxes_top   = $(A1_LIB_DIR)/fakeregfile_64x64.lib $(A1_LIB_DIR)/fakeram7_128x64.lib $(A1_SLICE_DIR)/cge_slice_slow.lib

# $(1) level directory, $(2) design, $(3) A0 directory, $(4) boxes, $(5) netlist, $(6) report folder
a1_compare = COMPARE_GOLD=$(1)/synth.v COMPARE_GATE=$(5) COMPARE_GATE_SYNTH=$(3)synth.v \
  COMPARE_TOP=$(2) COMPARE_BOXES="$(4)" COMPARE_HOLD="scan_en 1'b0 scan_mode 1'b0" \
  COMPARE_IGNORE="scan_out* u_slice*.scan_in*" COMPARE_RENAME="$$(cat $(1)/eco/registers.txt)" \
  COMPARE_STRICT=1 COMPARE_OUT=$(6) $(YOSYS) -c eco/a1_compare.tcl > $(6).log 2>&1 \
  && tail -n 1 $(6)/compare.rpt || { tail -n 5 $(6).log; exit 1; }

$(A1_SLICE_DIR)/eco/compare.done: $(A1_SLICE_DIR)/eco/patched.odb $(A1_SLICE_DIR)/synth.v eco/a1_compare.tcl
	$(call a1_compare,$(A1_SLICE_DIR),cge_slice,$(A1_SLICE_A0),$(a1_boxes_slice),$(@D)/patched.v,$(@D)/compare)
	touch $@

$(A1_TOP_DIR)/eco/compare.done: $(A1_TOP_DIR)/eco/patched.odb $(A1_TOP_DIR)/synth.v eco/a1_compare.tcl
	$(call a1_compare,$(A1_TOP_DIR),cge_top,$(A1_TOP_A0),$(a1_boxes_top),$(@D)/patched.v,$(@D)/compare)
	touch $@

check-a1-equiv: $(A1_SLICE_DIR)/final.odb $(A1_TOP_DIR)/final.odb
	$(call a1_compare,$(A1_SLICE_DIR),cge_slice,$(A1_SLICE_A0),$(a1_boxes_slice),$(A1_SLICE_DIR)/final.v,$(A1_SLICE_DIR)/eco/final_compare)
	$(call a1_compare,$(A1_TOP_DIR),cge_top,$(A1_TOP_A0),$(a1_boxes_top),$(A1_TOP_DIR)/final.v,$(A1_TOP_DIR)/eco/final_compare)

# The comparison must fail on a pair that differs in one register input
A1_COMPARE_CASES = tests/cases/a1_compare
check-a1-compare-negative:
	mkdir -p $(CI_DIR)
	COMPARE_GOLD=$(A1_COMPARE_CASES)/gold.v COMPARE_GATE=$(A1_COMPARE_CASES)/gate.v COMPARE_TOP=pair \
	  COMPARE_HOLD="scan_en 1'b0" COMPARE_OUT=$(CI_DIR)/a1_compare_good $(YOSYS) -c eco/a1_compare.tcl \
	  > $(CI_DIR)/a1_compare_good.log 2>&1 || { tail -n 5 $(CI_DIR)/a1_compare_good.log; exit 1; }
	grep -q '^7 points compared, 0 differ' $(CI_DIR)/a1_compare_good/compare.rpt
	if COMPARE_GOLD=$(A1_COMPARE_CASES)/gold.v COMPARE_GATE=$(A1_COMPARE_CASES)/gate_swapped.v \
	  COMPARE_TOP=pair COMPARE_HOLD="scan_en 1'b0" COMPARE_STRICT=1 COMPARE_OUT=$(CI_DIR)/a1_compare_bad \
	  $(YOSYS) -c eco/a1_compare.tcl > $(CI_DIR)/a1_compare_bad.log 2>&1; then \
	  echo "a1_compare passed a register fed from the wrong net"; exit 1; fi
	grep -q '^differ: second\$$reg.IQN.d' $(CI_DIR)/a1_compare_bad/compare.rpt
	@echo "a1_compare rejected the register fed from the wrong net, as it should"

# ROUTE AND SPLICE
# Rounds of flow/scripts/eco_route.tcl (through eco/a1_route.tcl), as the
# rounds of mk/eco.mk. A round's remaining violations, and the new markers
# that the check of the squares finds on its routed nets, name the nets of
# the next round, held ones among them. The last round must end with none.
# Its wires are spliced into patched.odb once every new V1 via is found
# inside its pin, with the M1 of the old vias of every rerouted net.
# On route-17's top the rounds left 18, 14 and 1 nets, and the fourth
# routed the last one clean.
A1_ROUTE_ITERATIONS ?= 64
A1_ROUTE_ROUNDS     ?= 4

# $(1) design, $(2) level, $(3) SDC
define a1_route
	rm -f $(@D)/route_*
	cp $(@D)/reroute.nets $(@D)/route_1.nets
	for round in $$(seq 1 $(A1_ROUTE_ROUNDS)); do \
	  $(call run_stage,$(1),$(2),,$(3),eco/a1_route.tcl,ROUTE_DEF=$(@D)/patched.def ROUTE_ROUND=$$round \
	    ROUTE_NETS=$(@D)/route_$$round.nets ROUTE_KEEP=$(@D)/route_$$((round - 1)).wires \
	    ROUTE_ITERATIONS=$(A1_ROUTE_ITERATIONS) DRC_BOXES=$(@D)/drc_boxes.txt \
	    DRC_BASELINE=$(@D)/drc_before.rpt,eco_route_$$round) || exit 1; \
	  if [ ! -s $(@D)/route_$$round.next ]; then \
	    cp $(@D)/route_$$round.routed $(@D)/rerouted.nets && \
	    cat $(@D)/m1_patches.txt $(@D)/route_*.m1 | awk '!seen[$$0]++' > $(@D)/rerouted.m1 && \
	    cp $(@D)/route_$$round.wires $@; \
	    exit; \
	  fi; \
	  echo "a1_route: round $$round leaves violations on $$(wc -l < $(@D)/route_$$round.next) nets"; \
	  cp $(@D)/route_$$round.next $(@D)/route_$$((round + 1)).nets; \
	done; \
	echo "a1_route: violations remain after $(A1_ROUTE_ROUNDS) rounds"; exit 1
endef

a1_splice = $(call run_stage,$(1),$(2),$(<D)/patched.odb,$(3),eco/a1_splice.tcl,\
  $(routed_env) ROUTE_WIRES=$< M1_PATCHES=$(<D)/rerouted.m1,eco_splice) && \
  cp $(<D)/scan_chains.rpt $(@D)/scan_chains.rpt

$(A1_SLICE_DIR)/eco/rerouted.wires: $(A1_SLICE_DIR)/eco/compare.done $(A1_SLICE_DIR)/eco/drc_before.rpt $(A1_ROUTE_SCRIPTS)
	$(call a1_route,cge_slice,slice,$(SLICE_SDC))

$(A1_TOP_DIR)/eco/rerouted.wires: private SLICE_DIR = $(A1_SLICE_DIR)
$(A1_TOP_DIR)/eco/rerouted.wires: $(A1_TOP_DIR)/eco/compare.done $(A1_TOP_DIR)/eco/drc_before.rpt $(A1_ROUTE_SCRIPTS)
	$(call a1_route,cge_top,top,$(TOP_SDC))

a1_vias = $(call run_stage,$(1),$(2),$(<D)/patched.odb,$(3),eco/a1_vias.tcl,ROUTE_WIRES=$<,a1_vias)

$(A1_SLICE_DIR)/eco/vias.rpt: $(A1_SLICE_DIR)/eco/rerouted.wires eco/a1_vias.tcl eco/a1_geometry.tcl
	$(call a1_vias,cge_slice,slice,$(SLICE_SDC))

$(A1_TOP_DIR)/eco/vias.rpt: private SLICE_DIR = $(A1_SLICE_DIR)
$(A1_TOP_DIR)/eco/vias.rpt: $(A1_TOP_DIR)/eco/rerouted.wires eco/a1_vias.tcl eco/a1_geometry.tcl
	$(call a1_vias,cge_top,top,$(TOP_SDC))

$(A1_SLICE_DIR)/final.odb: $(A1_SLICE_DIR)/eco/rerouted.wires $(A1_SLICE_DIR)/eco/vias.rpt eco/a1_splice.tcl $(A1_WIRE_SCRIPTS)
	$(call a1_splice,cge_slice,slice,$(SLICE_SDC))

$(A1_TOP_DIR)/final.odb: private SLICE_DIR = $(A1_SLICE_DIR)
$(A1_TOP_DIR)/final.odb: $(A1_TOP_DIR)/eco/rerouted.wires $(A1_TOP_DIR)/eco/vias.rpt eco/a1_splice.tcl $(A1_WIRE_SCRIPTS)
	$(call a1_splice,cge_top,top,$(TOP_SDC))

# ROUTER MARKERS
# The router's check of the squares around the changed nets (eco/a1_drc.tcl),
# on the start and on the result. The result must have no marker that the
# start did not have.
# $(1) design, $(2) level, $(3) SDC, $(4) database, $(5) environment, $(6) log name
a1_drc = $(call run_stage,$(1),$(2),$(4),$(3),eco/a1_drc.tcl,DRC_BOXES=$(@D)/drc_boxes.txt $(5),$(6))

$(A1_SLICE_DIR)/eco/drc_before.rpt: $(A1_SLICE_DIR)/eco/patched.odb eco/a1_drc.tcl eco/a1_geometry.tcl
	$(call a1_drc,cge_slice,slice,$(SLICE_SDC),$(A1_SLICE_START),,a1_drc_before)

$(A1_TOP_DIR)/eco/drc_before.rpt: $(A1_TOP_DIR)/eco/patched.odb eco/a1_drc.tcl eco/a1_geometry.tcl
	$(call a1_drc,cge_top,top,$(TOP_SDC),$(A1_TOP_START),,a1_drc_before)

$(A1_SLICE_DIR)/eco/drc_after.rpt: $(A1_SLICE_DIR)/final.odb $(A1_SLICE_DIR)/eco/drc_before.rpt
	$(call a1_drc,cge_slice,slice,$(SLICE_SDC),$<,DRC_BASELINE=$(@D)/drc_before.rpt ROUTE_WIRES=$(@D)/rerouted.wires,a1_drc_after)

$(A1_TOP_DIR)/eco/drc_after.rpt: $(A1_TOP_DIR)/final.odb $(A1_TOP_DIR)/eco/drc_before.rpt
	$(call a1_drc,cge_top,top,$(TOP_SDC),$<,DRC_BASELINE=$(@D)/drc_before.rpt ROUTE_WIRES=$(@D)/rerouted.wires,a1_drc_after)

# Every net outside the reroute list keeps each segment, via and pin
check-a1-eco-wires: $(A1_SLICE_DIR)/final.odb $(A1_TOP_DIR)/final.odb
	for level in $(A1_SLICE_DIR) $(A1_TOP_DIR); do \
	  $(ECO_PYTHON) tests/eco_wires/compare_def.py --lef $(ECO_TECH_LEF) --nets $$level/eco/rerouted.nets \
	    --nets $$level/eco/removed.nets $$level/eco/before.def $$level/final.def || exit 1; \
	done

# FROZEN NETS
# The A0 top's net names come from synthesis, repair and the clock tree, so
# frozen.except of signoff/cge_top_a1.toml is written again from this list
# after every new layout of the top. It names each net whose M1 or V1 shapes
# differ between A0 and A1, other than the ECO's own and the spares' ties.
a1-frozen-nets: $(A1_TOP_DIR)/final.odb
	$(ECO_PYTHON) tests/eco_wires/compare_def.py --lef $(ECO_TECH_LEF) --frozen-layers M1,V1 \
	  $(A1_TOP_DIR)/eco/before.def $(A1_TOP_DIR)/final.def > $(A1_TOP_DIR)/eco/frozen_compare.txt; \
	  [ $$? -le 1 ] && grep -q '^nets changed on frozen layers' $(A1_TOP_DIR)/eco/frozen_compare.txt \
	  || { tail -n 5 $(A1_TOP_DIR)/eco/frozen_compare.txt; exit 1; }
	awk '$$1 == "FROZEN" {print $$2}' $(A1_TOP_DIR)/eco/frozen_compare.txt \
	  | grep -v -e '^a1_' -e '^spare_g.*_tie_' | sort > $(A1_TOP_DIR)/eco/frozen_nets.txt
	cat $(A1_TOP_DIR)/eco/frozen_nets.txt

# PARASITICS AND TIMING
# The slow session extracts final.spef, which the A1 slice's views read
$(A1_SLICE_DIR)/final.spef: $(A1_SLICE_DIR)/final.odb eco/a1_timing.tcl flow/scripts/eco_timing.tcl
	$(call run_stage,cge_slice,slice,$<,$(SLICE_SDC),eco/a1_timing.tcl,\
	  CORNER=slow SCAN_HOLD=0 CLOCK_TREE_BUILT=1 ECO_EXTRACT=1,eco_timing_slow)

$(A1_TOP_DIR)/final.spef: private SLICE_DIR = $(A1_SLICE_DIR)
$(A1_TOP_DIR)/final.spef: $(A1_TOP_DIR)/final.odb eco/a1_timing.tcl flow/scripts/eco_timing.tcl $(A1_SLICE_VIEWS)
	$(call run_stage,cge_top,top,$<,$(TOP_SDC),eco/a1_timing.tcl,\
	  CORNER=slow SCAN_HOLD=0 CLOCK_TREE_BUILT=1 ECO_EXTRACT=1,eco_timing_slow)

$(A1_SLICE_DIR)/timing.done: $(A1_SLICE_DIR)/final.spef
	$(call run_stage,cge_slice,slice,$(<D)/final.odb,$(SLICE_SDC),eco/a1_timing.tcl,\
	  CORNER=fast SCAN_HOLD=0 CLOCK_TREE_BUILT=1,eco_timing_fast)
	touch $@

$(A1_TOP_DIR)/timing.done: private SLICE_DIR = $(A1_SLICE_DIR)
$(A1_TOP_DIR)/timing.done: $(A1_TOP_DIR)/final.spef
	$(call run_stage,cge_top,top,$(<D)/final.odb,$(TOP_SDC),eco/a1_timing.tcl,\
	  CORNER=fast SCAN_HOLD=0 CLOCK_TREE_BUILT=1,eco_timing_fast)
	touch $@

# The A1 slice's views come from the rule in mk/handoff.mk, which reads
# final.spef without naming it.
$(A1_SLICE_VIEWS): $(A1_SLICE_DIR)/final.spef

# GDS
# As the A0 rule, with the A1 slice's GDS and LEF in the top
# $(1) level directory, $(2) design, $(3) extra GDS, $(4) extra LEF
define a1_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) $(4) --reference-dir $(abspath $(1))
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$(1)/final.def \
	  -rd in_files="$(GDS_FILES) $(3)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/logs/gds.log
endef

$(A1_SLICE_DIR)/final.gds: $(A1_SLICE_DIR)/final.odb
	$(call a1_gds,$(A1_SLICE_DIR),cge_slice,,$(PLATFORM_DIR)/lef/fakeram7_128x64.lef)

$(A1_TOP_DIR)/final.gds: $(A1_TOP_DIR)/final.odb $(A1_SLICE_DIR)/final.gds $(A1_SLICE_VIEWS)
	$(call a1_gds,$(A1_TOP_DIR),cge_top,$(A1_SLICE_DIR)/final.gds,$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(A1_SLICE_DIR)/cge_slice.lef)

# SAME-NET MARKER CASES
# The classifier's verdicts on hand-written cases, and its failure when it
# reads the sources alone
check-a1-markers:
	tclsh tests/a1_markers/same_net.tcl
	if SAME_NET_SOURCES_ONLY=1 tclsh tests/a1_markers/same_net.tcl; then \
	  echo "the marker cases passed a classifier that reads the sources alone"; exit 1; fi
	@echo "the marker cases rejected a classifier that reads the sources alone, as they should"
