# Settings shared by the tile and the top

export PLATFORM = asap7

# libraries: LVT first, so flops, tie cells and clock buffers are LVT
export ASAP7_USE_VT = LVT SLVT

# synthesis at the slow corner, timing at slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)

# synthesis reads every RTL file, package first, and elaborates from the top
IQC_RTL ?= $(PROJECT_ROOT)/rtl/iqc_pkg.sv \
  $(filter-out %/iqc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 909

# placement and repair
export NUM_CORES ?= 6
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# project hooks
export IQC_FLOW = $(PROJECT_ROOT)/flow/scripts
export SYNTH_SCRIPT = $(IQC_FLOW)/synth_scan.tcl
export POST_GLOBAL_PLACE_TCL = $(IQC_FLOW)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(IQC_FLOW)/post_place.tcl
export PRE_FLOORPLAN_TCL = $(IQC_FLOW)/free_scan_enable.tcl
