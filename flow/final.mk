# Final stage settings for fornax_lnk

# M8 and M9 carry no resistance in the platform, which stops the power grid analysis of the
# final report. The hook gives them the values of the extraction rules.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_layers.tcl
