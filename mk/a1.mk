# A1 REVISION
# The A1 sources are rtl/ and tb/ with the patches of eco/ applied, in this
# order, since the second patch is written against the first.
A1_DIR     = $(dir $(BUILD))a1
A1_SRC     = $(A1_DIR)/src
A1_PATCHES = eco/a1_gradient.patch eco/a1_own_id.patch
A1_INPUTS  = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.sv)) $(A1_PATCHES)

A1_SLICE_DIR := $(BUILD)/cge_slice_a1
A1_TOP_DIR   := $(BUILD)/cge_top_a1
A1_SLICE_RTL  = $(addprefix $(A1_SRC)/,$(SLICE_RTL))
A1_TOP_RTL    = $(addprefix $(A1_SRC)/,$(TOP_RTL))

.PHONY: a1-sources synth-slice-a1 synth-top-a1

a1-sources: $(A1_SRC)/patches.txt
synth-slice-a1: $(A1_SLICE_DIR)/synth.v
synth-top-a1: $(A1_TOP_DIR)/synth.v

# The copy is patched beside the old one and moved into place only when
# every hunk applied without fuzz.
$(A1_DIR)/stamps/sources: FORCE
	@$(call stamp,$(A1_INPUTS),$(A1_PATCHES))

$(A1_SRC)/patches.txt: $(A1_DIR)/stamps/sources
	rm -rf $(A1_SRC).new
	mkdir -p $(A1_SRC).new
	cp -r rtl tb $(A1_SRC).new/
	for patch in $(A1_PATCHES); do \
	  patch -d $(A1_SRC).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	    --reject-file=- < $$patch || { echo "a1-sources: $$patch does not apply"; exit 1; }; \
	done
	sha256sum $(A1_PATCHES) > $(A1_SRC).new/patches.txt
	rm -rf $(A1_SRC)
	mv $(A1_SRC).new $(A1_SRC)

# SYNTHESIS
# The A0 settings and ORFS configurations, with the work area moved to the A1
# level directory. The later WORK_HOME on the command line wins.
orfs_a1 = $(call orfs,$(1),$(2),$(3)) WORK_HOME=$(abspath $(BUILD)/$(1)_a1/orfs)
orfs_a1_results = $(BUILD)/$(1)_a1/orfs/results/asap7/$(1)/base
orfs_a1_reports = $(BUILD)/$(1)_a1/orfs/reports/asap7/$(1)/base

$(A1_SLICE_DIR)/stamps/synth: FORCE
	@$(call stamp,$(SLICE_RTL) $(A1_PATCHES) flow/cge_slice/config.mk $(SLICE_SDC),$(DONT_USE) $(FLOW_HOME))

$(A1_TOP_DIR)/stamps/synth: FORCE
	@$(call stamp,$(TOP_RTL) $(A1_PATCHES) flow/cge_top/config.mk $(TOP_SDC),$(DONT_USE) $(FLOW_HOME))

$(A1_SLICE_DIR)/synth.v: $(A1_SLICE_DIR)/stamps/synth | $(A1_SRC)/patches.txt
	rm -rf $(A1_SLICE_DIR)/orfs
	$(call orfs_a1,cge_slice,$(A1_SLICE_RTL),$(SLICE_SDC)) $(abspath $(call orfs_a1_results,cge_slice))/1_2_yosys.v
	cp $(call orfs_a1_results,cge_slice)/1_2_yosys.v $@
	cp $(call orfs_a1_reports,cge_slice)/synth_stat.txt $(A1_SLICE_DIR)/synth_stat.txt

$(A1_TOP_DIR)/synth.v: $(A1_TOP_DIR)/stamps/synth | $(A1_SRC)/patches.txt
	rm -rf $(A1_TOP_DIR)/orfs
	$(call orfs_a1,cge_top,$(A1_TOP_RTL),$(TOP_SDC)) $(abspath $(call orfs_a1_results,cge_top))/1_2_yosys.v
	# OpenROAD's Verilog reader takes no parameter list on the black-box slices
	perl -0pe 's/\bcge_slice\s*#\((?:[^()]|\([^()]*\))*\)\s*/cge_slice /g' \
	  $(call orfs_a1_results,cge_top)/1_2_yosys.v > $@
	cp $(call orfs_a1_reports,cge_top)/synth_stat.txt $(A1_TOP_DIR)/synth_stat.txt

# CI
# The A1 bench on the patched sources, beside the A0 function checks
.PHONY: ci-a1
ci-a1: $(A1_SRC)/patches.txt
	mkdir -p $(CI_DIR)
	$(call function,cge_top_a1,lock$(comma)design$(comma)bench,top_a1_function)
