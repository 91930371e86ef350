export DESIGN_NAME = glv_datapath
export DESIGN_NICKNAME = glv_datapath
export PLATFORM = ihp-sg13g2

FLOW_BUILD ?= build/flow
KIT_BUILD ?= build/kit
include $(KIT_BUILD)/memories.mk
include $(FLOW_BUILD)/outline.mk

# design
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/glv_datapath.v
FLOW_SDC ?= constraints/flow.sdc
export SDC_FILE = $(FLOW_SDC)
export FLOW_SDC_FILE = $(FLOW_SDC)

# libraries, the macros' views at every corner
SC_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export ADDITIONAL_LEFS = $(foreach macro,$(FLOW_MACROS),$(MEMORY_LEF_$(macro)))
export ADDITIONAL_GDS = $(foreach macro,$(FLOW_MACROS),$(MEMORY_GDS_$(macro)))
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_SLOW_$(macro)))
export FAST_LIB_FILES = $(SC_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_FAST_$(macro)))
export LIB_FILES = $(SC_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(FLOW_MACROS),$(MEMORY_TYP_$(macro)))
export LOAD_ADDITIONAL_FILES = 0

# floorplan
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export POST_FLOORPLAN_TCL = flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/post_macros.tcl
export PIN_ORDER_FILE = flow/pin_order.txt
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/stitch.tcl
export PRE_RESIZE_TCL = flow/free_regions.tcl
export POST_RESIZE_TCL = flow/repair_place.tcl
export SCAN_CHAINS = 8

# clock tree, routing and the final layout, in files of their own so that a change there keeps the placement
include flow/cts.mk
include flow/route.mk
