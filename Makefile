# PIPIRIMA-IQC build: the tile first, then the top that places it eight times

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD := build/flow

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin, and the scan flops are placed by scan_swap.tcl, not by synthesis.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

TILE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/iqc_tile/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/iqc_tile
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/iqc_top/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/iqc_top

TILE_RESULTS := $(BUILD)/iqc_tile/results/asap7/iqc_tile/base
TOP_RESULTS := $(BUILD)/iqc_top/results/asap7/iqc_top/base
TILE_VIEWS := $(BUILD)/iqc_tile/views

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-views tile-check
.PHONY: top-synth top-floorplan top-place top-check
.PHONY: check-floorplan check-floorplan-fails ci-flow clean-tile clean-top

# Tile

tile-synth:
	$(TILE) synth
	python3 scripts/count_cells.py $(TILE_RESULTS)/1_2_yosys.v

tile-floorplan: tile-synth
	$(TILE) floorplan

tile-gpl: tile-floorplan
	$(TILE) $(CURDIR)/$(TILE_RESULTS)/3_3_place_gp.odb

tile-place: tile-floorplan
	$(TILE) place

tile-check: tile-gpl
	openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/check_placed.tcl \
	  -metrics $(BUILD)/iqc_tile/check_placed.json 2>&1 | tee $(BUILD)/iqc_tile/check_placed.log

# timing views and abstract of the placed tile, one session a corner
tile-views: tile-place
	mkdir -p $(TILE_VIEWS)
	for corner in slow fast; do \
	  LEVEL=iqc_tile CORNER_NAME=$$corner RESULTS=$(TILE_RESULTS) VIEWS=$(TILE_VIEWS) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/tile_views.tcl \
	  2>&1 | tee $(TILE_VIEWS)/$$corner.log || exit 1; \
	done

# Top

top-synth: tile-views
	$(TOP) synth
	python3 scripts/count_cells.py $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth
	$(TOP) floorplan

top-place: top-floorplan
	$(TOP) place

# Checks

check-floorplan:
	$(PYTHON_EXE) scripts/check_floorplan.py --level iqc_tile --odb $(TILE_RESULTS)/3_3_place_gp.odb
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  $(PYTHON_EXE) scripts/check_floorplan.py --level iqc_top --odb $(TOP_RESULTS)/3_place.odb; fi

# The same check on a tile whose pins and outline have been damaged on purpose
check-floorplan-fails:
	openroad -exit -no_init flow/scripts/break_floorplan.tcl
	! $(PYTHON_EXE) scripts/check_floorplan.py --level iqc_tile --odb $(BUILD)/broken/iqc_tile.odb

ci-flow: tile-check check-floorplan

clean-tile:
	rm -rf $(BUILD)/iqc_tile

clean-top:
	rm -rf $(BUILD)/iqc_top
