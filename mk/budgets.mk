# SLICE PIN BUDGETS IN CONTEXT
# The worst transition and load that the routed top gives each pin group of
# the slices, against the group's budget, at SS and FF, one corner a
# session (tests/budgets/context.tcl). A report: sign-off's electrical check
# judges the same pins against the limits in the slice's views.
CONTEXT_DIR  := $(dir $(BUILD))context
CONTEXT_DB   ?= $(TOP_DIR)/final.odb
CONTEXT_SPEF ?= $(TOP_DIR)/final.spef

.PHONY: slice-context
slice-context:
	mkdir -p $(CONTEXT_DIR)
	for corner in slow fast; do \
	  CONTEXT_DB=$(CONTEXT_DB) CONTEXT_SPEF=$(CONTEXT_SPEF) CORNER=$$corner \
	    CONTEXT_OUT=$(CONTEXT_DIR)/context_$$corner.txt SLICE_DIR=$(abspath $(SLICE_DIR)) LEVEL=top \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) tests/budgets/context.tcl \
	    > $(CONTEXT_DIR)/context_$$corner.log 2>&1 || { tail -5 $(CONTEXT_DIR)/context_$$corner.log; exit 1; }; \
	  cat $(CONTEXT_DIR)/context_$$corner.txt; \
	done
