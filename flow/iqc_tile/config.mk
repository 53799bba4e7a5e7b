# Lane tile, hardened once and placed eight times in the top

PROJECT_ROOT ?= $(CURDIR)
include $(PROJECT_ROOT)/flow/common.mk

export DESIGN_NAME = iqc_tile
export DESIGN_NICKNAME = iqc_tile
export VERILOG_FILES = $(IQC_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/iqc_tile_func.sdc

# outline: 60% of the scan netlist's cell area (doc/plan.rst, Floorplan and outline budget)
export DIE_AREA = 0 0 75.384 84.240
export CORE_AREA = 1.080 1.080 74.304 83.160

# pins by edge, grid on M1, M2 and M5
export FOOTPRINT_TCL = $(IQC_FLOW)/tile_pins.tcl
export PDN_TCL = $(IQC_FLOW)/tile_pdn.tcl

# signals up to M5, leaving M6 and M7 to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

export PLACE_DENSITY = 0.66

# scan chains stitched by location once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(IQC_FLOW)/scan_stitch.tcl

# clock tree of BUFx12 from the clk pin, estimated on M5
export LAYER_PARASITICS_FILE = $(IQC_FLOW)/tile_parasitics.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(IQC_FLOW)/tile_pre_cts.tcl

# repair after the tree, with the SDC read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IQC_FLOW)/tile_post_cts.tcl
export IQC_TILE_SDC = $(PROJECT_ROOT)/constraints/iqc_tile_func.sdc

# The neighbour feedthrough is one 75 um wire from the input buffer to the
# output buffer. Routed, it came out 10 ps slower than the global-route
# estimate, so setup is repaired to 15 ps after the tree and at global route.
export SETUP_SLACK_MARGIN = 15

# Sign-off picks the port reference register nearest the mean at each corner, and
# read 4 ps less hold at FF on the tap_coef inputs than the flow did. Hold is
# repaired to 15 ps, so about 6 ps remain for the top's flat timing.
export HOLD_SLACK_MARGIN = 15
