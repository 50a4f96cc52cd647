# Hold buffers of both routed blocks, counted on the stage databases in build/flow and build/flow8

.PHONY: hold-buffers hold-buffers-fornax_lnk hold-buffers-fornax_lnk8

HOLD_BUFFERS_DIR ?= $(BUILD)/hold_buffers
HOLD_BUFFERS_PARTS := place final cts grt summary
HOLD_BUFFERS_ENV = FLOW_HOME=$(FLOW_HOME) FAST_TIMING_LIBS="$(FAST_TIMING_LIBS)" SDC_FILE=$(CURDIR)/constraints/func.sdc

hold-buffers: hold-buffers-fornax_lnk hold-buffers-fornax_lnk8

hold-buffers-fornax_lnk: HOLD_BUFFERS_FLOW := flow
hold-buffers-fornax_lnk8: HOLD_BUFFERS_FLOW := flow8

# Each part reads one stage's database and leaves tables for the next. The summary checks that
# every buffer is accounted for, and any missing database or unreadable line stops the target.
hold-buffers-fornax_lnk hold-buffers-fornax_lnk8: hold-buffers-%:
	rm -rf $(HOLD_BUFFERS_DIR)/$* && mkdir -p $(HOLD_BUFFERS_DIR)/$*
	for part in $(HOLD_BUFFERS_PARTS); do \
		$(HOLD_BUFFERS_ENV) HOLD_PART=$$part HOLD_BLOCK=$* HOLD_DIR=$(abspath $(HOLD_BUFFERS_DIR))/$* \
			FLOW_RESULTS=$(abspath $(BUILD))/$(HOLD_BUFFERS_FLOW)/results/asap7/$*/base \
			$(call pnr_script,scripts/hold_buffers.tcl,$(HOLD_BUFFERS_DIR)/$*/$$part.log); \
	done
	grep -h "^hold_buffers:" $(HOLD_BUFFERS_DIR)/$*/summary.txt
