# Clock tree settings for fornax_lnk

# The SRAM clock pins come off the net while the tree is built and are hung on the register
# tree afterwards, because the builder would otherwise give them a tree of their own that
# clocks them well before their read registers.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl

# Repair runs in the hook, once the constraints are read again with the tree in place, so
# that the port delays count from the registers' mean clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CONSTRAINTS = $(PROJECT_DIR)/constraints/func.sdc

# Hold margin at the fast corner for the short hops of the mask pipeline and the SRAM inputs
export HOLD_SLACK_MARGIN = 15
