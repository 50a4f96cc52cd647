# Global and detailed route settings for fornax_lnk

# The repair at global route keeps a wider hold margin than the one after the tree. Detailed
# routing takes up to 4 ps from the short scan hops, and sign-off times the port budgets from the
# routed clock's mean arrival, which took 9 ps from the scan and ring inputs.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_margins.tcl
export ROUTE_HOLD_SLACK_MARGIN = 22
