# SIMULATION CHECKS
SIM_DIR        = $(dir $(BUILD))sim
SIM_JOBS      ?= 4
SIM_TIMEOUT   ?=
STDCELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
sim_env = SIM_JOBS=$(SIM_JOBS) SIM_TIMEOUT=$(SIM_TIMEOUT) STDCELL_MODELS=$(STDCELL_MODELS)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-negative four-state four-state-negative \
  scan-shift-a1 four-state-a1

# SCAN SHIFT
# SCAN_SHIFT_VIEW=chain simulates each chain on its own cone of the netlist,
# SIM_JOBS at a time. SCAN_SHIFT_VIEW=full simulates the whole netlists in one
# run, which took 36 minutes at the top. SIM_TIMEOUT limits each simulation in
# seconds (default 1800, 5400 for a full view).
SCAN_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
SCAN_SLICE_REPORT  ?= $(SLICE_DIR)/scan_chains.rpt
SCAN_TOP_NETLIST   ?= $(TOP_DIR)/final.v
SCAN_TOP_REPORT    ?= $(TOP_DIR)/scan_chains.rpt
SCAN_SHIFT_VIEW    ?= chain
SCAN_DIR = $(SIM_DIR)/scan_shift

scan_shift = mkdir -p $(SCAN_DIR) && $(sim_env) SCAN_SHIFT_VIEW=$(SCAN_SHIFT_VIEW) $(2) \
  tests/scan_shift/run_scan_shift.sh $(1) 2>&1 | tee $(SCAN_DIR)/$(3).log

scan_shift_slice = $(call scan_shift,slice $(SCAN_DIR)/slice $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT),,slice)
scan_shift_top = $(call scan_shift,top $(SCAN_DIR)/top $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) \
  $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT),,top)

# One level after the other, so that no more than SIM_JOBS runs at a time
scan-shift:
	$(scan_shift_slice)
	$(scan_shift_top)

scan-shift-slice:
	$(scan_shift_slice)

scan-shift-top:
	$(scan_shift_top)

# The scan check must fail on a slice whose chain 1 bypasses one flop, which
# only the trace can see, and on a top whose clock gate in front of chain 0
# lost its test enable, which only the simulation can see.
SCAN_FAULT_DIR = $(SIM_DIR)/scan_shift_negative
scan_fault = python3 -B tests/scan_shift/break_netlist.py --kit $(STDCELL_MODELS) --models tb/models/*.sv

scan-shift-negative:
	mkdir -p $(SCAN_FAULT_DIR)
	$(scan_fault) --fault skip-flop --chain 1 --netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_FAULT_DIR)/slice_skip.v
	if $(call scan_shift,slice $(SCAN_FAULT_DIR)/slice_skip $(SCAN_FAULT_DIR)/slice_skip.v \
	  $(SCAN_SLICE_REPORT),,negative_slice_skip); then \
	  echo "scan shift passed a slice with a flop bypassed"; exit 1; fi
	grep -q '^FAIL cge_slice chain 1: traced [0-9]* flops, the report lists' $(SCAN_DIR)/negative_slice_skip.log
	echo "scan shift rejected the bypassed flop, as it should"
	$(scan_fault) --fault gate-enable --chain 0 --netlist $(SCAN_TOP_NETLIST) \
	  --block-netlist $(SCAN_SLICE_NETLIST) --out $(SCAN_FAULT_DIR)/top_gate.v
	if $(call scan_shift,top $(SCAN_FAULT_DIR)/top_gate $(SCAN_FAULT_DIR)/top_gate.v $(SCAN_TOP_REPORT) \
	  $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_REPORT),SCAN_CHAINS=0,negative_top_gate); then \
	  echo "scan shift passed a clock gate without its test enable"; exit 1; fi
	grep -q '^5 chains traced, lengths agree with the report' $(SCAN_DIR)/negative_top_gate.log
	grep -q '^FAIL scan shift top: 1 of 1 runs' $(SCAN_DIR)/negative_top_gate.log
	grep -Eq '^chain 0: .*, ([1-9][0-9]* mismatches|0 mismatches, [1-9][0-9]* unknown)' $(SCAN_DIR)/negative_top_gate.log
	echo "scan shift rejected the clock gate without test enable, as it should"

# FOUR-STATE START-UP
# Review case R7. The RTL is read from a copy that Icarus can parse, and the
# netlists with the kit's cell models.
FOUR_STATE_SLICE_NETLIST ?= $(SLICE_DIR)/synth.v
FOUR_STATE_TOP_NETLIST   ?= $(TOP_DIR)/synth.v
FOUR_STATE_RTL ?= rtl
FOUR_STATE_DIR = $(SIM_DIR)/four_state

four_state_rtl = mkdir -p $(2) && python3 -B tests/four_state/rtl_copy.py --rtl $(FOUR_STATE_RTL) --level $(1) --out $(2)/rtl $(3) && \
  $(sim_env) tests/four_state/run_four_state.sh rtl $(1) $(2) $(2)/rtl 2>&1 | tee $(2).log
four_state_netlist = mkdir -p $(2) && \
  $(sim_env) tests/four_state/run_four_state.sh netlist $(1) $(2) $(3) 2>&1 | tee $(2).log

four-state: $(FOUR_STATE_SLICE_NETLIST) $(FOUR_STATE_TOP_NETLIST)
	rm -rf $(FOUR_STATE_DIR)
	$(call four_state_rtl,slice,$(FOUR_STATE_DIR)/rtl_slice)
	$(call four_state_rtl,top,$(FOUR_STATE_DIR)/rtl_top)
	$(call four_state_netlist,slice,$(FOUR_STATE_DIR)/netlist_slice,$(FOUR_STATE_SLICE_NETLIST))
	$(call four_state_netlist,top,$(FOUR_STATE_DIR)/netlist_top,$(FOUR_STATE_SLICE_NETLIST) $(FOUR_STATE_TOP_NETLIST))

# The check must fail when the init sequencer's busy flag loses its reset, in
# the RTL and in the top's netlist, where the reset pin of the gate in front of
# the flag's flop is tied inactive.
FOUR_STATE_FAULT_DIR = $(SIM_DIR)/four_state_negative
FOUR_STATE_FAULT_FLOP = u_init.init_busy$$_SDFF_PN1_

four-state-negative: $(FOUR_STATE_SLICE_NETLIST) $(FOUR_STATE_TOP_NETLIST)
	rm -rf $(FOUR_STATE_FAULT_DIR)
	if $(call four_state_rtl,top,$(FOUR_STATE_FAULT_DIR)/rtl_top,--remove-reset cge_init.sv:busy_q); then \
	  echo "four-state passed RTL without the busy flag reset"; exit 1; fi
	grep -q '^FAIL four-state rtl top: unknown or wrong control outputs' $(FOUR_STATE_FAULT_DIR)/rtl_top.log
	grep -Eq ' unknown in [1-9][0-9]* of [0-9]+ cycles after init' $(FOUR_STATE_FAULT_DIR)/rtl_top.log
	echo "four-state rejected the RTL without the busy flag reset, as it should"
	python3 -B tests/four_state/netlist_fault.py --kit $(STDCELL_MODELS) --models tb/models/*.sv \
	  --netlist $(FOUR_STATE_TOP_NETLIST) --flop '$(FOUR_STATE_FAULT_FLOP)' --reset-net core_reset_n \
	  --inactive 1 --out $(FOUR_STATE_FAULT_DIR)/top_fault.v
	if $(call four_state_netlist,top,$(FOUR_STATE_FAULT_DIR)/netlist_top,$(FOUR_STATE_SLICE_NETLIST) \
	  $(FOUR_STATE_FAULT_DIR)/top_fault.v); then \
	  echo "four-state passed a netlist without the busy flag reset"; exit 1; fi
	grep -q '^FAIL four-state netlist top: unknown or wrong control outputs' $(FOUR_STATE_FAULT_DIR)/netlist_top.log
	grep -Eq ' unknown in [1-9][0-9]* of [0-9]+ cycles after init' $(FOUR_STATE_FAULT_DIR)/netlist_top.log
	echo "four-state rejected the netlist without the busy flag reset, as it should"

# A1
# The same two checks on the A1 levels (mk/a1.mk, mk/a1_eco.mk): scan shift
# on the routed A1 netlists with their chain reports, four-state on the
# patched RTL and on the A1 synthesis netlists, as A0's runs on its own, each
# into sim_a1. On the routed netlists the slice's scan_out[2] and [3] read
# unknown in the functional mode, since they carry the last flop of a chain,
# one without reset (tried on the A1 slice of route-06); the routed A1
# netlists are proven equal to the synthesis netlists with scan held off
# (check-a1-equiv).
SIM_A1_DIR = $(dir $(BUILD))sim_a1

scan-shift-a1: $(A1_SLICE_DIR)/final.v $(A1_TOP_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift SIM_DIR=$(SIM_A1_DIR) \
	  SCAN_SLICE_NETLIST=$(A1_SLICE_DIR)/final.v SCAN_SLICE_REPORT=$(A1_SLICE_DIR)/scan_chains.rpt \
	  SCAN_TOP_NETLIST=$(A1_TOP_DIR)/final.v SCAN_TOP_REPORT=$(A1_TOP_DIR)/scan_chains.rpt

four-state-a1: $(A1_SLICE_DIR)/synth.v $(A1_TOP_DIR)/synth.v $(A1_SRC)/patches.txt
	$(MAKE) --no-print-directory four-state SIM_DIR=$(SIM_A1_DIR) FOUR_STATE_RTL=$(A1_SRC)/rtl \
	  FOUR_STATE_SLICE_NETLIST=$(A1_SLICE_DIR)/synth.v FOUR_STATE_TOP_NETLIST=$(A1_TOP_DIR)/synth.v
