# Layout settings for fornax_lnk, by stage of the flow

export PLATFORM = asap7
export DESIGN_NAME = fornax_lnk
export DESIGN_NICKNAME = fornax_lnk

FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_SCRIPTS)/..)

# Libraries. LVT comes first, so the flow's own ties, hold buffers and fillers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Constraints. Every stage repairs at 943 ps, a margin under the 980 ps that sign-off uses.
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CLK_CORE_PERIOD_PS = 943

# Synthesis runs outside the stock flow, which takes its netlist as it is
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v

# Floorplan: the outline comes from the first synthesis of the full RTL (PHI_CELLS = 6) at 47%
# and 3:2, which gave 8,015 um2 of cells and 8,427 um2 of SRAM, and is frozen here. An empty
# size derives it from the netlist again.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FLOORPLAN_UTILIZATION = 47
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_CORE_SIZE = 229.068 152.820
export FLOORPLAN_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# SRAMs and pins
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl

# Power grid
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/bumps.tcl

# Routing layers: signals on M2 to M7 (M1 stays inside the cells)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.58
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/clock_gates.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 16

# Repairs of slew keep 10% of the limit in hand. Without it, 16 inputs on the scan enable tree
# came out 2% over the 320 ps limit once the routed wires were extracted.
export SLEW_MARGIN = 10

# Synchronizer and reset-synchronizer stages stay plain flops. They are found by the instance
# names of their wrappers, since the netlist is flat.
export SCAN_SKIP_PATTERNS = *u_sync_* *u_reset_*

# Clock tree, routing and the final stage have files of their own, so that make starts again
# from the stage whose settings changed
include $(FLOW_SCRIPTS)/cts.mk
include $(FLOW_SCRIPTS)/route.mk
include $(FLOW_SCRIPTS)/final.mk
