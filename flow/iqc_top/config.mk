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
# and the kit's RVT cells, which the hold ECO on the detailed route swaps in
# (the GDS merge places each cell by its LEF)
export ADDITIONAL_LEFS = $(TILE_VIEWS)/iqc_tile.lef \
  $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(IQC_RVT_LEF)
export ADDITIONAL_LIBS = $(TILE_VIEWS)/iqc_tile_slow.lib \
  $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export ADDITIONAL_SLOW_LIBS = $(TILE_VIEWS)/iqc_tile_slow.lib \
  $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
# The kit has a typical fakeram view only. The fast corner reads a copy under
# another library name, since OpenSTA keeps one library of a name (STA-1140);
# constraints/top/macros.sdc derates the cells of both.
FAST_RAM_DIR = $(WORK_HOME)/fast_rams
$(shell mkdir -p $(FAST_RAM_DIR) && for ram in $(RAMS); do \
  sed 's/^library(\(.*\))/library(\1_fast)/' $(FLOW_HOME)/platforms/asap7/lib/NLDM/$$ram.lib > $(FAST_RAM_DIR)/$$ram.new && \
  { cmp -s $(FAST_RAM_DIR)/$$ram.new $(FAST_RAM_DIR)/$$ram.lib || mv $(FAST_RAM_DIR)/$$ram.new $(FAST_RAM_DIR)/$$ram.lib; }; \
  rm -f $(FAST_RAM_DIR)/$$ram.new; done)
export ADDITIONAL_FAST_LIBS = $(TILE_VIEWS)/iqc_tile_fast.lib \
  $(foreach ram,$(RAMS),$(FAST_RAM_DIR)/$(ram).lib)

# outline (doc/plan.rst, Floorplan and outline budget)
# core: west column 42.552 + 4 tiles of 75.384 + 3 channels of 3.24 + east
# margin 7.02 wide, 2 tiles of 84.24 + strip 11.88 high. The core must stay
# at 2:1 or wider: global placement sizes its bins from the aspect ratio
# rounded down to a power of two, and diverged on each core just under 2:1 tried
# (runs/flow_top_sixth.rst).
export IQC_CHANNEL = 3.240
export IQC_WEST = 42.552
export IQC_CAPTURE_CHANNEL = 5.724
export IQC_EAST_COLUMN_WIDTH = 2.700
export IQC_EAST_COLUMN_HEIGHT = 35.100
export DIE_AREA = 0 0 362.988 182.520
export CORE_AREA = 1.080 1.080 361.908 181.440

# scan_en free for the flow, without its setup check (top_free_scan_enable.tcl)
export PRE_FLOORPLAN_TCL = $(IQC_FLOW)/top_free_scan_enable.tcl

# pins, tiles and SRAMs by script; the keep-outs have no rows
export FOOTPRINT_TCL = $(IQC_FLOW)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(IQC_FLOW)/top_macros.tcl
export MACRO_PLACE_HALO = 1.6 0
export MACRO_ROWS_HALO_X = 1.6
export MACRO_ROWS_HALO_Y = 0
export PDN_TCL = $(IQC_FLOW)/top_pdn.tcl

# TX stages fixed after the taps; loop core region for global placement only,
# at 55%: at 70% the repairs filled its west end to 96-97% and the detailed
# route left 200 violations there (flowL); at 60% it left 6 (flowG2,
# runs/flow_top_ninth.rst), but with the tagged RTL its west end's bottom rows,
# over a tile's densest pins, reached 90 to 104% after the tree and the route
# left nearly every violation there (flowW); at 55% they stand at 51 to 69%
# (flowX, runs/flow_top_seventeenth.rst)
export POST_TAPCELL_TCL = $(IQC_FLOW)/top_tx_stages.tcl
export IQC_LOOP_CORE_FILL = 0.55
export PRE_RESIZE_TCL = $(IQC_FLOW)/top_release_region.tcl

# global route's size pass (flow/scripts/top_global_route.tcl): setup margin
# (ps) for what the detailed route adds, and the slew target of its driver
# upsizing, off (0) since it held up the detailed route on flowJ
export IQC_GRT_SETUP_MARGIN ?= 80
export IQC_GRT_SLEW_TARGET ?= 0
# hold repair on the global route's parasitics before the size pass (ps; empty
# leaves it off)
export IQC_GRT_HOLD_MARGIN ?=

# signals up to M7, M8 and M9 for the grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export PLACE_DENSITY = 0.75

# scan chains stitched by location once the registers have their places
export POST_GLOBAL_PLACE_TCL = $(IQC_FLOW)/top_scan_stitch.tcl

# clock tree of BUFx12 from the clk pin, estimated on M5 like the tile's
export LAYER_PARASITICS_FILE = $(IQC_FLOW)/tile_parasitics.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(IQC_FLOW)/top_pre_cts.tcl

# repair after the tree, with the SDC read again against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IQC_FLOW)/top_post_cts.tcl
export IQC_TOP_SDC = $(PROJECT_ROOT)/constraints/iqc_top_func.sdc
# scan segments walked again on the tree (top_scan_reorder.tcl): a hop costs
# its length plus this many um for each ps by which the capturing register's
# clock comes after the launching one's beyond the allowance (ps); 0 leaves
# the stitch's order. Clock nets that reach tiles' clock pins and other clock
# cells get a twin driver for the other cells (top_post_cts.tcl), since the
# route may take the short branch round the far tile pins. On flowL's
# placement the two cut the SI pins missing hold before repair from 179 to 23
# and the hold buffers from 2,394 to 2,207 (flowG, runs/flow_top_ninth.rst).
export IQC_SCAN_SKEW_COST ?= 2
export IQC_SCAN_SKEW_ALLOWANCE ?= -15
export IQC_SPLIT_TILE_NETS ?= 1
# a register clock pin and a clock buffer's input (after the tree and in the
# ECO on the detailed route) further than these (um) from its net's driving
# buffer gets a chain of buffers of its own (top_clock_reach.tcl)
export IQC_CLOCK_REACH ?= 60
export IQC_CLOCK_BRANCH_REACH ?= 90
# cells that the hold repairs (after the tree and in the ECO) may use besides
# the flow's (top_paths.tcl, iqc_hold_cells)
export IQC_HOLD_CELLS ?=

# final report and GDS: the tile's layout is merged; the kit's fakerams have
# no layout
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/flow/iqc_tile/results/asap7/iqc_tile/base/6_final.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*
export PRE_FINAL_REPORT_TCL = $(IQC_FLOW)/top_final_rc.tcl

# Global routing: layer adjustments in top_fastroute.tcl, the tiles' global-route
# abstract in top_pre_grt.tcl, one pass in top_global_route.tcl. The route
# writes its database even with overflow left, so that the congestion can be
# read; make top-route refuses to start detailed routing on it. With the clock
# nets known to the router, 30 congestion iterations left an overflow of 12 and
# 50 cleared it (runs/flow_top_third.rst, flow5).
export FASTROUTE_TCL = $(IQC_FLOW)/top_fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(IQC_FLOW)/top_pre_grt.tcl

# Detailed routing stops after 15 passes. On flowY the count fell to 173 by
# then; on flowH it fell to 161 after 17 passes, stalled near 180 and the 26th
# left 713 (runs/flow_top_seventh.rst). The violations left are sign-off
# misses and are listed as such.
export DETAILED_ROUTE_END_ITERATION ?= 14

# ECO on the detailed route (flow/scripts/top_route_eco.tcl): margins (ps) of
# the repair on the extracted route, the legalizer's reach (um, x and y), the
# nets that the ECO route routes again (all or changed) and its last pass, the
# same cap as the first detailed route's
export IQC_ECO_SLEW_MARGIN ?= 10
export IQC_ECO_SETUP_MARGIN ?= 10
export IQC_ECO_HOLD_MARGIN ?= 10
export IQC_ECO_DISPLACEMENT ?= 500 150
# extra arguments of the setup repair (e.g. -match_cell_footprint) and the
# clock pins' reach (1 or 0)
export IQC_ECO_SETUP_ARGS ?=
export IQC_ECO_CLOCK_REACH ?= 1
export IQC_ECO_ROUTE ?= all
export IQC_ECO_ROUTE_END_ITERATION ?= 14

# ECO on the detailed route's last violations (flow/scripts/top_drc_eco.tcl):
# the reach (um) round a violation within which other nets' wires on its
# layer are taken away too (0: only the nets it names), and the router's last
# pass. make top-route sets the report each round reads and its cells' reach
# (IQC_DRC_ECO_REPORT, IQC_DRC_ECO_MOVE), which a run by hand must set too.
export IQC_DRC_ECO_HALO ?= 0
export IQC_DRC_ECO_END_ITERATION ?= 10

# a box (x0 y0 x1 y1 um; empty: none) in which the ECOs on the detailed route
# add and grow no cell: the strip's rows beside the VSS straps' via stacks
export IQC_ECO_KEEPOUT ?= 120 80 160 100

# slew ECO on the detailed route by splitting nets (flow/scripts/top_split_eco.tcl):
# a net over the slew limit with at least this many loads is cut into groups
# of at most this many, each behind a buffer of this cell; the drivers of
# the other nets over the limit, at most this many with the most pins over
# it (0: none), get a stronger cell that leaves this margin (ps) under the
# limit and this much setup slack (ps), or what it had if less
export IQC_SPLIT_ECO_FANOUT ?= 24
export IQC_SPLIT_ECO_GROUP ?= 16
export IQC_SPLIT_ECO_CELL ?= BUFx4f_ASAP7_75t_SL
export IQC_SIZE_ECO_DRIVERS ?= 30
export IQC_SIZE_ECO_MARGIN ?= 20
export IQC_SIZE_ECO_SETUP ?= 10

# hold ECO on the detailed route by delay cells at the endpoints
# (flow/scripts/top_hold_eco.tcl): the hold
# slack (ps) that an endpoint is given, the setup slack (ps) that it keeps,
# the cells tried, in rising order of delay, and the legalizer's reach (um)
# for them
export IQC_HOLD_ECO_MARGIN ?= 8
export IQC_HOLD_ECO_SETUP ?= 10
export IQC_HOLD_ECO_CELLS ?= BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export IQC_HOLD_ECO_DISPLACEMENT ?= 50 10

# setup and slew ECO by threshold-voltage swaps on the detailed route
# (flow/scripts/top_vt_eco.tcl): the setup slack (ps) below which an
# endpoint's path is swapped, the hold slack (ps) that a swapped cell's pins
# keep, and the rounds
export IQC_VT_ECO_SETUP_MARGIN ?= 15
export IQC_VT_ECO_HOLD_GUARD ?= 5
export IQC_VT_ECO_ROUNDS ?= 8

# clock ECO on the detailed route (flow/scripts/top_tileclock_eco.tcl): the
# tiles, on one clock net, whose clock pins get a chain of delay cells (empty:
# none), the chain's cell and length, and the legalizer's reach (um) for it.
# u_tile_6's outputs reach registers behind a late branch of the register
# tree, and the paths out of tiles 1 and 6 keep 148 ps of setup slack at SS
# and those into them 91 ps of hold slack at FF (runs/flow_top_fifteenth.rst)
export IQC_TILE_CLOCK_DELAY_TILES ?= u_tile_1 u_tile_6
export IQC_TILE_CLOCK_DELAY_CELL ?= BUFx12_ASAP7_75t_L
export IQC_TILE_CLOCK_DELAY_COUNT ?= 3
export IQC_TILE_CLOCK_DELAY_DISPLACEMENT ?= 20 5

# hold ECO by cells swapped in place on the detailed route
# (flow/scripts/top_holdswap_eco.tcl): the hold slack (ps) that an endpoint
# is given and the setup slack (ps) that a swapped cell's pins keep; the
# kit's regular-threshold views, which this stage and the final report read
export IQC_HOLD_SWAP_MARGIN ?= 10
export IQC_HOLD_SWAP_SETUP ?= 15
# clock cells whose branches go to the regular threshold voltage first, to
# delay their registers' clocks: the accumulators' gate, whose branch arrives
# some 80 ps before the coefficient registers that its registers feed
# (runs/flow_top_fifteenth.rst)
export IQC_HOLD_SWAP_SLOW_CLOCKS ?= u_tap_acc.u_clock_gate.u_icg
export IQC_RVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
# the filler placement fills each threshold voltage's rows with its own
# fillers (DPL-0050 with no regular-threshold fillers in the list); the kit's
# configuration adds the SLVT ones
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix R,$(FILL_CELLS_T))
IQC_RVT_LIBS = AO_RVT_%_nldm_211120.lib.gz INVBUF_RVT_%_nldm_220122.lib.gz OA_RVT_%_nldm_211120.lib.gz \
  SEQ_RVT_%_nldm_220123.lib SIMPLE_RVT_%_nldm_211120.lib.gz
export IQC_RVT_SLOW_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,SS,$(IQC_RVT_LIBS)))
export IQC_RVT_FAST_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,FF,$(IQC_RVT_LIBS)))
