# ROUTED-DATABASE REPAIR
# The repair runs on a routed database and sign-off's parasitics of it. Only
# the nets whose pins changed are rerouted, in a session of their own from
# the repaired DEF, and their wires are then copied into the repaired
# database. Every session runs alone, at NUM_CORES threads.
#   make eco ECO_IN=routed.odb ECO_SPEF=parasitics_folder ECO_OUT=folder
ECO_DESIGN ?= cge_slice
ECO_LEVEL  ?= slice
ECO_SDC    ?= $(SLICE_SDC)
ECO_IN     ?= $(SLICE_DIR)/final.odb
ECO_SPEF   ?= $(SIGNOFF_DIR)/$(ECO_DESIGN)/parasitics
ECO_OUT    ?= $(BUILD)/$(ECO_DESIGN)_eco
ECO_PYTHON ?= python3

.PHONY: eco check-eco-wires check-eco-wires-negative check-eco-wires-cases

# $(1) input database, $(2) script, $(3) environment, $(4) log name. Each
# session's wall time goes to steps.log beside its output.
eco_stage = start=$$(date +%s) && \
  $(call run_stage,$(ECO_DESIGN),$(ECO_LEVEL),$(1),$(ECO_SDC),flow/scripts/$(2).tcl,$(3),$(4)) && \
  echo "$(4) $$(( $$(date +%s) - start )) s" >> $(@D)/steps.log

$(ECO_OUT)/repair.odb: $(ECO_IN) flow/scripts/eco.tcl flow/scripts/open.tcl
	mkdir -p $(@D) && rm -f $(@D)/steps.log
	$(call eco_stage,$<,eco,$(routed_env) ECO_SPEF_DIR=$(ECO_SPEF),eco_repair)

# REROUTE ROUNDS
# A round routes its list among held wires for ECO_ROUND_ITERATIONS. The
# nets named in its remaining violations, held or routed, make the next
# round's list, and the nets that it routed clean are held from then on.
ECO_ROUNDS ?= 4
ECO_ROUND_ITERATIONS ?= 20

# $(1) first round's list, $(2) routed DEF
define eco_route_rounds
	rm -f $(@D)/route_*
	cp $(1) $(@D)/route_1.nets
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(call eco_stage,,eco_route,HELD_COPIES=1 ROUTE_DEF=$(2) ROUTE_ROUND=$$round \
	    ROUTE_NETS=$(@D)/route_$$round.nets ROUTE_KEEP=$(@D)/route_$$((round - 1)).wires \
	    ROUTE_ITERATIONS=$(ECO_ROUND_ITERATIONS),eco_route_$$round) || exit 1; \
	  if [ ! -s $(@D)/route_$$round.next ]; then \
	    cp $(@D)/route_$$round.routed $(@D)/rerouted.nets && cp $(@D)/route_$$round.wires $@; \
	    exit; \
	  fi; \
	  cp $(@D)/route_$$round.next $(@D)/route_$$((round + 1)).nets; \
	done; \
	echo "eco_route: violations remain after $(ECO_ROUNDS) rounds"; exit 1
endef

# $(1) database, $(2) wires, $(3) log name
eco_splice = $(call eco_stage,$(1),eco_splice,$(routed_env) ROUTE_WIRES=$(2),$(3))

eco_wire_scripts = flow/scripts/eco_route.tcl flow/scripts/eco_wires.tcl

$(ECO_OUT)/rerouted.wires: $(ECO_OUT)/repair.odb $(eco_wire_scripts)
	$(call eco_route_rounds,$(ECO_OUT)/reroute.nets,$(ECO_OUT)/repair.def)

$(ECO_OUT)/eco.odb: $(ECO_OUT)/rerouted.wires flow/scripts/eco_splice.tcl
	$(call eco_splice,$(ECO_OUT)/repair.odb,$<,eco_splice)

# ROUTER CHECK
# The router's check of the whole spliced database must find no marker
# that the input did not have.
$(ECO_OUT)/drc_before.rpt: $(ECO_IN) flow/scripts/eco_drc.tcl
	$(call eco_stage,$<,eco_drc,,eco_drc_before)

$(ECO_OUT)/drc.rpt: $(ECO_OUT)/eco.odb $(ECO_OUT)/drc_before.rpt
	$(call eco_stage,$<,eco_drc,DRC_BASELINE=$(@D)/drc_before.rpt,eco_drc)

# Timed one corner a session, in the functional mode, as sign-off does
$(ECO_OUT)/timing.done: $(ECO_OUT)/eco.odb flow/scripts/eco_timing.tcl
	$(call eco_stage,$<,eco_timing,CORNER=slow SCAN_HOLD=0 CLOCK_TREE_BUILT=1 ECO_EXTRACT=1,eco_timing_slow)
	$(call eco_stage,$<,eco_timing,CORNER=fast SCAN_HOLD=0 CLOCK_TREE_BUILT=1,eco_timing_fast)
	touch $@

eco: $(ECO_OUT)/timing.done $(ECO_OUT)/drc.rpt
	$(MAKE) --no-print-directory check-eco-wires
	cat $(ECO_OUT)/steps.log

# UNTOUCHED WIRES
# Every net outside the reroute list must keep each segment, via and pin,
# and the supply nets every shape.
ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
compare_wires = $(ECO_PYTHON) tests/eco_wires/compare_def.py --lef $(ECO_TECH_LEF) \
  --nets $(ECO_OUT)/rerouted.nets --nets $(ECO_OUT)/removed.nets $(ECO_OUT)/before.def

check-eco-wires: $(ECO_OUT)/eco.odb
	$(compare_wires) $(ECO_OUT)/eco.def

# The check must fail on the result with one more net, outside the list,
# rerouted by the same sessions.
ECO_BAD_DIR ?= $(ECO_OUT)/bad
ECO_BAD_NET ?= _17556_

$(ECO_BAD_DIR)/reroute.nets: $(ECO_OUT)/eco.odb
	mkdir -p $(@D)
	if grep -qxF '$(ECO_BAD_NET)' $(ECO_OUT)/rerouted.nets; then \
	  echo "$(ECO_BAD_NET) is rerouted by the repair: choose another ECO_BAD_NET"; exit 1; fi
	echo '$(ECO_BAD_NET)' > $@

$(ECO_BAD_DIR)/rerouted.wires: $(ECO_BAD_DIR)/reroute.nets $(eco_wire_scripts)
	$(call eco_route_rounds,$<,$(ECO_OUT)/eco.def)

$(ECO_BAD_DIR)/eco.odb: $(ECO_BAD_DIR)/rerouted.wires
	$(call eco_splice,$(ECO_OUT)/eco.odb,$<,eco_splice)

check-eco-wires-negative: $(ECO_BAD_DIR)/eco.odb
	if $(compare_wires) $(ECO_BAD_DIR)/eco.def > $(ECO_BAD_DIR)/compare.log 2>&1; then \
	  cat $(ECO_BAD_DIR)/compare.log; echo "compare_def passed a rerouted $(ECO_BAD_NET)"; exit 1; fi
	cat $(ECO_BAD_DIR)/compare.log
	grep -q '^DIFFER $(ECO_BAD_NET) ' $(ECO_BAD_DIR)/compare.log
	@echo "compare_def rejected the rerouted $(ECO_BAD_NET), as it should"

# Hand-written DEF pairs, each with the verdict that the check must give
check-eco-wires-cases:
	tests/eco_wires/run_cases.sh $(ECO_PYTHON)
