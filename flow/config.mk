# Sedge-SLX layout settings for OpenROAD-flow-scripts on asap7

export DESIGN_NAME     = slx_top
export DESIGN_NICKNAME = slx
export PLATFORM        = asap7

SLX_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR = $(SLX_ROOT)/flow

# Inputs
export SYNTH_NETLIST_FILES ?= $(SLX_ROOT)/build/synth/slx_top.v
export SDC_FILE             = $(SLX_ROOT)/constraints/slx_func.sdc

# The flow unsets SDC_FILE before the clock tree step, so the hook after the
# tree reads the constraints under this name.
export SLX_SDC_FILE = $(SDC_FILE)

export NUM_CORES = 4

# Cells
# RVT comes first, so flops, taps and clock buffers are RVT. The platform
# assigns DONT_USE_CELLS after this file, hence the override. DFFHQx4 and
# DFFLQx4 have no scan twin. Scan flops are swapped in by scan_replace.tcl and
# may be sized by repair afterwards.
export ASAP7_USE_VT = RVT LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Corners
# The macros have one typical view, which is loaded at both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is fixed. At RTL freeze, 52% starting utilization (standard
# cells with flops at their scan size, taps and macros, over the core) at a
# die ratio of 1.6 gave this die of 44,981 um2, and a later synthesis keeps
# it. The floorplan check holds the floorplan stage to both targets.
export DIE_AREA  = 0 0 268.272 167.670
export CORE_AREA = 1.080 1.080 267.192 166.590
export SLX_START_UTILIZATION = 52
export SLX_DIE_RATIO         = 1.6

# Width of the pin channel that each mirrored macro pair shares
export MACRO_CHANNEL = 10

# Keep-out around every macro, in which no row is left
export MACRO_HALO        = 2
export MACRO_PLACE_HALO  = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)

export TAP_DISTANCE = 25

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Clock tree
# cts.tcl builds the trees, so the flow's own call only keeps them (CTS_ARGS,
# set with the tool's options where the flow is called). Timing is repaired
# after the tree by post_cts.tcl, against the layout copy of the constraints
# read again with the tree in place.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SLX_FLOW_SDC_FILE      = $(SLX_ROOT)/constraints/slx_flow.sdc

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# Detailed route
# post_route.tcl repairs data slew on the routed design and routes the
# changed nets again.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl

# In percent of the limit, as SLEW_MARGIN. 160 ps less 30% is the 112 ps
# that post_route.tcl aims at.
export SLX_ROUTE_SLEW_MARGIN = 30

# In ps, the kit's time unit. The production ECO raises hold uncertainty by
# 5 ps, and the base is repaired with that much to spare again.
export HOLD_SLACK_MARGIN = 10

# In percent of the limit. The production ECO lowers the data slew limit from
# 160 to 120 ps, and the base is repaired to that already (160 ps less 25%).
export SLEW_MARGIN = 25
