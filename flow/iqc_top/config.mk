# Top level: eight hardened tiles, three SRAMs and the top's own logic

PROJECT_ROOT ?= $(CURDIR)
include $(PROJECT_ROOT)/flow/common.mk

export DESIGN_NAME = iqc_top
export DESIGN_NICKNAME = iqc_top
export VERILOG_FILES = $(IQC_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/iqc_top_func.sdc

# the tile comes from its own placed run, the SRAMs from the kit
TILE_VIEWS ?= $(PROJECT_ROOT)/build/flow/iqc_tile/views
RAMS = fakeram_256x128 fakeram7_64x256
export SYNTH_BLACKBOXES = iqc_tile $(RAMS)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/iqc_tile.lef \
  $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/iqc_tile_slow.lib \
  $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export ADDITIONAL_SLOW_LIBS = $(TILE_VIEWS)/iqc_tile_slow.lib \
  $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export ADDITIONAL_FAST_LIBS = $(TILE_VIEWS)/iqc_tile_fast.lib \
  $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# outline (doc/plan.rst, Floorplan and outline budget)
# core: west column 43.848 + 4 tiles of 75.384 + 3 channels of 3.24 + east
# margin 6.48 wide, 2 tiles of 84.24 + strip 5.4 high
export IQC_CHANNEL = 3.240
export IQC_WEST = 43.848
export IQC_CAPTURE_CHANNEL = 7.020
export DIE_AREA = 0 0 363.744 176.040
export CORE_AREA = 1.080 1.080 362.664 174.960

# pins, tiles and SRAMs by script; channels are keep-outs with no rows
export FOOTPRINT_TCL = $(IQC_FLOW)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(IQC_FLOW)/top_macros.tcl
export MACRO_PLACE_HALO = 1.6 0
export MACRO_ROWS_HALO_X = 1.6
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL = $(IQC_FLOW)/top_pdn.tcl

# signals up to M7, M8 and M9 for the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PLACE_DENSITY = 0.75
