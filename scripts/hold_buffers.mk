# Hold buffers of both routed blocks, counted on the stage databases of each block's flow folder

.PHONY: hold-buffers hold-buffers-fornax_lnk hold-buffers-fornax_lnk8 hold-buffers-block

HOLD_BUFFERS_DIR ?= $(BUILD)/hold_buffers
HOLD_BUFFERS_PARTS := place final cts grt summary
HOLD_BUFFERS_ENV = FLOW_HOME=$(FLOW_HOME) FAST_TIMING_LIBS="$(FAST_TIMING_LIBS)" SDC_FILE=$(CURDIR)/constraints/func.sdc

hold-buffers: hold-buffers-fornax_lnk hold-buffers-fornax_lnk8

hold-buffers-fornax_lnk hold-buffers-fornax_lnk8: hold-buffers-%:
	$(MAKE) --no-print-directory BLOCK=$* hold-buffers-block

# Each part reads one stage's database and leaves tables for the next. The summary checks that
# every buffer is accounted for, and any missing database or unreadable line stops the target.
hold-buffers-block:
	rm -rf $(HOLD_BUFFERS_DIR)/$(BLOCK) && mkdir -p $(HOLD_BUFFERS_DIR)/$(BLOCK)
	for part in $(HOLD_BUFFERS_PARTS); do \
		$(HOLD_BUFFERS_ENV) HOLD_PART=$$part HOLD_BLOCK=$(BLOCK) HOLD_DIR=$(abspath $(HOLD_BUFFERS_DIR))/$(BLOCK) \
			FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) \
			$(call pnr_script,scripts/hold_buffers.tcl,$(HOLD_BUFFERS_DIR)/$(BLOCK)/$$part.log); \
	done
	grep -h "^hold_buffers:" $(HOLD_BUFFERS_DIR)/$(BLOCK)/summary.txt
