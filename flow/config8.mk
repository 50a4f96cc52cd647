# Layout settings for fornax_lnk8, the eight-cell derivative: the base's settings with an outline
# of its own

include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME = fornax_lnk8
export DESIGN_NICKNAME = fornax_lnk8

# Floorplan: the outline comes from the derivative's first synthesis at 47% and 3:2, by the
# base's rule, which gave 10,472 um2 of cells and 8,427 um2 of SRAM, and is frozen here. An empty
# size derives it from the netlist again.
export FLOORPLAN_CORE_SIZE = 245.592 163.620
