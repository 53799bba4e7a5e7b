# PIPIRIMA-IQC build: the tile first, then the top that places it eight times

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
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
TOP_REPORTS := $(BUILD)/iqc_top/reports/asap7/iqc_top/base
TOP_LOGS := $(BUILD)/iqc_top/logs/asap7/iqc_top/base
TILE_VIEWS := $(BUILD)/iqc_tile/views

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-views tile-check
.PHONY: top-synth top-floorplan top-place
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-top-early
.PHONY: check-floorplan-fails check-floorplan-fails-top-early ci-flow clean-tile clean-top images report-tile report-top

# ORFS tracks files, not settings: a change to a level's settings, hooks or
# constraints clears that level's floorplan and placement so they run again
# (clear_changed below)
FLOW_HOOKS := $(filter-out %/check_placed.tcl %/level_views.tcl %/handoff_sdc.tcl %/report_placed.tcl %/dump_placement.tcl,$(wildcard flow/scripts/*.tcl))
SHARED_HOOKS := $(filter-out flow/scripts/tile_% flow/scripts/top_% flow/scripts/scan_%,$(FLOW_HOOKS))
TILE_INPUTS := flow/common.mk flow/iqc_tile/config.mk $(SHARED_HOOKS) $(filter flow/scripts/tile_% flow/scripts/scan_%,$(FLOW_HOOKS)) constraints/tile constraints/common
# the top's routing-stage scripts are inputs of the route alone
TOP_ROUTE_HOOKS := flow/scripts/top_pre_grt.tcl flow/scripts/top_global_route.tcl flow/scripts/top_route_eco.tcl \
  flow/scripts/top_drc_eco.tcl flow/scripts/top_vt_eco.tcl flow/scripts/top_split_eco.tcl flow/scripts/top_hold_eco.tcl \
  flow/scripts/top_tileclock_eco.tcl flow/scripts/top_holdswap_eco.tcl flow/scripts/top_eco_procs.tcl \
  flow/scripts/top_final_rc.tcl
TOP_INPUTS := flow/common.mk flow/iqc_top/config.mk $(SHARED_HOOKS) $(filter-out $(TOP_ROUTE_HOOKS),$(filter flow/scripts/top_%,$(FLOW_HOOKS))) constraints/top constraints/common

# Results are cleared when the content of their inputs changes, not their
# dates, so a checkout laid anew keeps a build folder that matches it. Each
# check keeps a digest of its inputs beside the results (*.inputs), named by
# the stage and the list of inputs; a folder without a digest is taken as
# matching. $(1) results, $(2) stage, $(3) inputs, $(4) results to clear
define clear_changed
	@digest=$$(find $(3) -type f -print0 2>/dev/null | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1); \
	stamp=$(1)/$(2)-$$(echo '$(3)' | sha256sum | cut -c1-8).inputs; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" != "$$digest" ]; then \
	  echo "inputs of $(2) changed: clearing $(4)"; rm -f $(4); fi; \
	mkdir -p $(1) && echo "$$digest" > $$stamp
endef

define clear_stale
	$(call clear_changed,$(1),place,$(2),$(1)/2_* $(1)/3_*)
endef

define clear_stale_synth
	$(call clear_changed,$(1),synth,$(2),$(1)/1_* $(1)/2_* $(1)/3_*)
endef

SYNTH_INPUTS := flow/common.mk flow/scripts/synth_scan.tcl

# Tile

tile-synth:
	$(call clear_stale_synth,$(TILE_RESULTS),$(SYNTH_INPUTS) flow/iqc_tile/config.mk)
	$(TILE) synth
	python3 scripts/count_cells.py $(TILE_RESULTS)/1_2_yosys.v

tile-floorplan:
	$(call clear_stale,$(TILE_RESULTS),$(TILE_INPUTS))
	$(TILE) floorplan

tile-gpl:
	$(call clear_stale,$(TILE_RESULTS),$(TILE_INPUTS))
	$(TILE) $(CURDIR)/$(TILE_RESULTS)/3_3_place_gp.odb

tile-place:
	$(call clear_stale,$(TILE_RESULTS),$(TILE_INPUTS))
	$(TILE) place

# SS libraries for the checks that read a database outside the flow
SLOW_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))

tile-check: tile-gpl
	CHECK_GRID_ONLY=1 CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=constraints/iqc_tile_func.sdc CHECK_LIBS="$(SLOW_LIBS)" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/check_placed.tcl 2>&1 | tee $(BUILD)/iqc_tile/check_placed.log

# timing views and abstract of the placed tile, one session a corner
tile-views: tile-place
	mkdir -p $(TILE_VIEWS)
	for corner in slow typical fast; do \
	  LEVEL=iqc_tile CORNER_NAME=$$corner RESULTS=$(TILE_RESULTS) VIEWS=$(TILE_VIEWS) \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/level_views.tcl \
	  2>&1 | tee $(TILE_VIEWS)/$$corner.log || exit 1; \
	done

# Tile: clock tree, routing, final database and its views

.PHONY: tile-cts tile-grt tile-route tile-final tile-routed-views tile-corner-report tile-chain-check tile-chain-check-fails tile-image

# The tile's own settings, hooks and constraints. The top's hooks share
# flow/scripts, so TILE_INPUTS would rebuild the tile for every top change.
TILE_OWN_INPUTS := flow/common.mk flow/iqc_tile/config.mk constraints/tile constraints/common \
  $(wildcard flow/scripts/tile_*.tcl flow/scripts/scan_*.tcl) \
  $(addprefix flow/scripts/,synth_scan.tcl free_scan_enable.tcl post_place.tcl connect_supplies.tcl)

# ORFS does not see a change of settings, so the stages after a changed input are cleared
define clear_stale_tree
	$(call clear_changed,$(TILE_RESULTS),tree,$(TILE_OWN_INPUTS),$(TILE_RESULTS)/4_* $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*)
endef

tile-cts:
	$(call clear_stale,$(TILE_RESULTS),$(TILE_OWN_INPUTS))
	$(call clear_stale_tree)
	$(TILE) cts

# global route alone, to judge overflow and timing before detailed routing
tile-grt: tile-cts
	$(TILE) grt

tile-route: tile-grt
	$(TILE) route

tile-final: tile-route
	$(TILE) finish

# views of the routed tile, renewed in the top's folder only once every corner is
# written, and only the files whose content changed: the top's stages take the
# views' dates as inputs, so a copy of equal views would send the top back to
# synthesis
tile-routed-views: tile-final
	rm -rf $(TILE_VIEWS).new && mkdir -p $(TILE_VIEWS).new
	for corner in slow typical fast; do \
	  LEVEL=iqc_tile CORNER_NAME=$$corner RESULTS=$(TILE_RESULTS) VIEWS=$(TILE_VIEWS).new \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/level_views.tcl \
	  2>&1 | tee $(TILE_VIEWS).new/$$corner.log || exit 1; \
	done
	mkdir -p $(TILE_VIEWS)
	for file in $(TILE_VIEWS).new/*; do \
	  cmp -s $$file $(TILE_VIEWS)/$$(basename $$file) || cp $$file $(TILE_VIEWS)/ || exit 1; \
	done

# insertion delay, clock slew and slack, one corner a session
CLOCK_STAGE ?= 6_final
tile-corner-report:
	for corner in slow typical fast; do \
	  CORNER_NAME=$$corner CLOCK_ODB=$(TILE_RESULTS)/$(CLOCK_STAGE).odb \
	  openroad -exit -no_init -threads $(NUM_CORES) scripts/report_tile_corner.tcl \
	  2>&1 | tee $(BUILD)/iqc_tile/corner_$(CLOCK_STAGE)_$$corner.log || exit 1; \
	done

# every flop on exactly one chain, from scan_in to scan_out
CHAIN_STAGE ?= 3_3_place_gp
tile-chain-check:
	CHAIN_ODB=$(TILE_RESULTS)/$(CHAIN_STAGE).odb openroad -exit -no_init scripts/check_chains.tcl

# the same walk with one link broken on purpose must fail
tile-chain-check-fails:
	! CHAIN_BREAK=1 CHAIN_ODB=$(TILE_RESULTS)/$(CHAIN_STAGE).odb openroad -exit -no_init scripts/check_chains.tcl

# picture of the routed tile for the run records
tile-image:
	$(PYTHON_EXE) flow/scripts/tile_route_image.py $(TILE_RESULTS)/6_final.gds runs/iqc_tile_routed.png

# Top

# the top needs the tile's views; they are made once and renewed by tile-views
$(TILE_VIEWS)/iqc_tile_slow.lib:
	$(MAKE) tile-views

top-synth: $(TILE_VIEWS)/iqc_tile_slow.lib
	$(call clear_stale_synth,$(TOP_RESULTS),$(SYNTH_INPUTS) flow/iqc_top/config.mk)
	$(TOP) synth
	python3 scripts/count_cells.py $(TOP_RESULTS)/1_2_yosys.v

top-floorplan:
	$(call clear_stale,$(TOP_RESULTS),$(TOP_INPUTS))
	$(TOP) floorplan

top-place:
	$(call clear_stale,$(TOP_RESULTS),$(TOP_INPUTS))
	$(TOP) place

# Top: clock tree, routing, final database

.PHONY: top-cts top-grt top-route top-final top-image top-chain-check top-chain-check-fails

TOP_OWN_INPUTS := flow/common.mk flow/iqc_top/config.mk constraints/top constraints/common \
  $(filter-out $(TOP_ROUTE_HOOKS),$(wildcard flow/scripts/top_*.tcl)) \
  $(addprefix flow/scripts/,synth_scan.tcl free_scan_enable.tcl post_place.tcl connect_supplies.tcl tile_parasitics.tcl)

define clear_stale_top_tree
	$(call clear_changed,$(TOP_RESULTS),tree,$(TOP_OWN_INPUTS) $(TILE_VIEWS)/iqc_tile_slow.lib,$(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*)
endef

top-cts:
	$(call clear_stale,$(TOP_RESULTS),$(TOP_OWN_INPUTS))
	$(call clear_stale_top_tree)
	$(TOP) cts

# The top's global route by the project's script (flow/scripts/top_global_route.tcl):
# the route, then a sizing pass on its parasitics with the scan flip-flops free
# to grow (runs/flow_top_fifth.rst). IQC_GRT_REPAIR = 1 instead adds the repair on
# the route's parasitics, legalization and a second route. It is off: the strip has
# no room for the repair's buffers, and the second route was far more congested
# (runs/flow_top_third.rst). A failed pass removes 5_1_grt.odb, so that the next
# make runs every pass again rather than take a route that missed its later ones.
IQC_GRT_REPAIR ?= 0
TOP_GRT_LAST_PASSES := $(if $(filter 1,$(IQC_GRT_REPAIR)),repair final,size)
TOP_GRT_LAST_ROUTE := $(if $(filter 1,$(IQC_GRT_REPAIR)),final,route)
TOP_GRT_INPUTS := $(filter-out %/top_final_rc.tcl %/top_route_eco.tcl %/top_drc_eco.tcl %/top_vt_eco.tcl %/top_split_eco.tcl \
  %/top_hold_eco.tcl %/top_tileclock_eco.tcl %/top_holdswap_eco.tcl %/top_eco_procs.tcl,$(TOP_ROUTE_HOOKS)) flow/scripts/top_fastroute.tcl flow/iqc_top/config.mk $(TILE_VIEWS)/iqc_tile.lef

top-grt: top-cts
	$(call clear_changed,$(TOP_RESULTS),grt,$(TOP_GRT_INPUTS),$(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*)
	@if [ ! -f $(TOP_RESULTS)/5_1_grt.odb ] || [ $(TOP_RESULTS)/4_cts.odb -nt $(TOP_RESULTS)/5_1_grt.odb ]; then \
	  rm -f $(TOP_REPORTS)/congestion*.rpt && \
	  for pass in route $(TOP_GRT_LAST_PASSES); do \
	    $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_global_route.tcl RUN_LOG_NAME_STEM=5_1_grt_$$pass IQC_GRT_PASS=$$pass || \
	      { rm -f $(TOP_RESULTS)/5_1_grt.odb; exit 1; }; \
	  done; \
	fi

# Detailed routing starts only from a global route without overflow. With
# IQC_ROUTE_ECO = 1, the ECO on the detailed route follows
# (flow/scripts/top_route_eco.tcl): the detailed router's own database is kept
# as 5_2_route_drt.odb, the ECO's extraction and repair passes read it and its
# route pass writes 5_2_route.odb, from which the fill and the final stages go
# on; it runs again after a new detailed route or when its inputs change. It
# is off: on flowR1 its repair met setup and hold on the extracted route with
# 1,290 hold buffers, but the route after it converged far more slowly than
# the first (5,934 violations after seven passes against 395;
# runs/flow_top_tenth.rst); a smaller repair (flowS1, 440 cells) also routed
# three to five times behind the first route (runs/flow_top_eleventh.rst).
IQC_ROUTE_ECO ?= 0
TOP_ECO_INPUTS := flow/scripts/top_route_eco.tcl flow/scripts/top_clock_reach.tcl flow/scripts/top_paths.tcl flow/iqc_top/config.mk

# With IQC_POST_ROUTE_ECO = 1 (the default), two ECOs follow that leave the
# other nets' wires as routed: the detailed route's last violations, by
# taking the wires of the nets they name away and routing those nets again
# (flow/scripts/top_drc_eco.tcl; no round runs once a report lists none), and
# setup and slew by threshold-voltage swaps alone (flow/scripts/top_vt_eco.tcl).
# They run again after a new detailed route or when their inputs change,
# from the detailed route's own database, which the first of them keeps as
# 5_2_route_base.odb (a new detailed route's log, 5_2_route.log, is newer).
IQC_POST_ROUTE_ECO ?= 1
# Rounds of the violations' ECO: each reads the report of the route before it
# (IQC_DRC_ECO_REPORT), and the rounds after the first move the cells on a
# violation's nets that stand within IQC_DRC_ECO_MOVE um of it (the first: 0)
IQC_DRC_ECO_ROUNDS ?= 2
IQC_DRC_ECO_MOVE ?= 1.0
# With IQC_SPLIT_ECO = 1 (the default), the nets over the slew limit with
# many loads are then split behind buffers on the routed database and the
# drivers of a few others sized (flow/scripts/top_split_eco.tcl, on the
# parasitics of the threshold-voltage ECO's extract pass), the changed nets
# routed by the violations' ECO's route pass, and its leftovers get rounds of
# their own. The stage runs IQC_SPLIT_ECO_STEPS times (each step some 30
# sized drivers, since the router clears their nets but not those of 140). It runs
# after the delay cells and the threshold-voltage swaps, whose cells it
# counts (on flowAA 493 delay cells and 91 swapped drivers left 189 pins over
# the limit, 18 of them on one net of 59 loads), and before the tiles' clock
# chain and the swaps in place, which mend the hold that its stronger
# drivers take. The layout before the handshakes' tag took three steps before
# the delay cells (flowR2b3 at commit f63f089, runs/flow_top_fifteenth.rst).
IQC_SPLIT_ECO ?= 1
IQC_SPLIT_ECO_STEPS ?= 1
# With IQC_HOLD_ECO = 1 (the default), the endpoints short of hold then get a
# delay cell each (flow/scripts/top_hold_eco.tcl, outside the keep-out box of
# the strip's rows, IQC_ECO_KEEPOUT), routed and cleaned the same way.
IQC_HOLD_ECO ?= 1
# With IQC_TILE_CLOCK_ECO = 1 (the default), the clock pins of the tiles named
# in IQC_TILE_CLOCK_DELAY_TILES then get a chain of delay cells
# (flow/scripts/top_tileclock_eco.tcl), routed and cleaned like the cell ECOs.
IQC_TILE_CLOCK_ECO ?= 1
# With IQC_HOLD_SWAP = 1 (the default), the endpoints still short of hold
# get slower cells of the same size on their paths, the keep-out box's
# included, after the clock branches named in IQC_HOLD_SWAP_SLOW_CLOCKS
# (flow/scripts/top_holdswap_eco.tcl); the route pass checks and mends the
# route, and rounds clean what it leaves.
IQC_HOLD_SWAP ?= 1
# With IQC_HOLD_ECO_LAST = 1 (the default), the delay cells' stage runs once
# more after the swaps in place, for the endpoints that they leave, and for
# those in the keep-out box that miss hold (IQC_HOLD_ECO_BOX_MARGIN = 0): on
# flowAAe the worst two, at -27.1 ps (FF) and -4.8 ps (SS), stood in the box
# (runs/flow_top_nineteenth.rst).
IQC_HOLD_ECO_LAST ?= 1
# The share of a delay cell's output capacitance limit that the net it drives
# may take in the delay cells' stages: the stage's timer read flowAAe's one
# pin over its limit (23.09 fF against 23.04 in sign-off) as under it
export IQC_HOLD_ECO_LOAD_FRACTION ?= 0.85
TOP_POST_ROUTE_INPUTS := flow/scripts/top_drc_eco.tcl flow/scripts/top_vt_eco.tcl flow/scripts/top_split_eco.tcl \
  flow/scripts/top_hold_eco.tcl flow/scripts/top_tileclock_eco.tcl flow/scripts/top_holdswap_eco.tcl \
  flow/scripts/top_eco_procs.tcl flow/scripts/top_paths.tcl flow/iqc_top/config.mk

# The violations' ECO's route pass, its log named $(1). The router can stop
# on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch (flowAA's first round: u_reduce.steps[137]/SE, on a scan-enable net
# 13 um from the nearest violation). The pass then runs again on the same database with the
# wires of those pins' nets taken away as well (the pins are listed in
# 5_route_drc_eco_pins.txt, which top_drc_eco.tcl reads), up to three times.
define drc_eco_route
pins_file=$(TOP_REPORTS)/5_route_drc_eco_pins.txt; rm -f $$pins_file; \
	    for attempt in 1 2 3 4; do \
	      $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_drc_eco.tcl RUN_LOG_NAME_STEM=$(1) IQC_DRC_ECO_PASS=route && break; \
	      pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(TOP_LOGS)/$(1).log); \
	      { [ -n "$$pins" ] && [ $$attempt -lt 4 ]; } || exit 1; \
	      echo "$$pins" >> $$pins_file; cp $(TOP_LOGS)/$(1).log $(TOP_LOGS)/$(1)_$$attempt.log; \
	    done;
endef

# Rounds of the violations' ECO on a route's report ($(1)); each round's
# report is kept as 5_route_drc_eco_$(2)ROUND.rpt. Stops once a report lists
# no violation; what the last round leaves stands for sign-off's routing check.
define drc_eco_rounds
report=$(1); move=0; \
	  for round in $$(seq 1 $(IQC_DRC_ECO_ROUNDS)); do \
	    [ -f $(TOP_REPORTS)/$$report ] || { echo "no detailed-route report $$report"; exit 1; }; \
	    grep -q '^violation type' $(TOP_REPORTS)/$$report || break; \
	    $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_drc_eco.tcl RUN_LOG_NAME_STEM=5_2_drc_eco_$(2)$${round}_rip \
	      IQC_DRC_ECO_PASS=rip IQC_DRC_ECO_REPORT=$$report IQC_DRC_ECO_MOVE=$$move || exit 1; \
	    $(call drc_eco_route,5_2_drc_eco_$(2)$${round}_route) \
	    cp $(TOP_REPORTS)/5_route_drc_eco.rpt $(TOP_REPORTS)/5_route_drc_eco_$(2)$$round.rpt; \
	    report=5_route_drc_eco_$(2)$$round.rpt; move=$(IQC_DRC_ECO_MOVE); \
	  done;
endef

# An ECO that adds or sizes cells on the routed database
# (flow/scripts/top_$(1)_eco.tcl), its logs and reports named after $(2):
# the route's parasitics from the threshold-voltage ECO's extract pass, the
# ECO (with the settings $(3)), the violations' ECO's route pass on the
# changed nets, and rounds on what that route leaves (its report kept as
# 5_route_$(2).rpt)
define cell_eco_stage
$(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_vt_eco.tcl RUN_LOG_NAME_STEM=5_2_$(2)_extract IQC_VT_ECO_PASS=extract || exit 1; \
	    $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_$(1)_eco.tcl RUN_LOG_NAME_STEM=5_2_$(2)_eco $(3) || exit 1; \
	    $(call drc_eco_route,5_2_$(2)_route) \
	    cp $(TOP_REPORTS)/5_route_drc_eco.rpt $(TOP_REPORTS)/5_route_$(2).rpt; \
	    $(call drc_eco_rounds,5_route_$(2).rpt,$(2)_)
endef

top-route: top-grt
	@log=$(TOP_LOGS)/5_1_grt_$(TOP_GRT_LAST_ROUTE).log; \
	overflow=$$(awk '/GRT-0096/ { final = 1 } final && /^Total / { print $$NF; exit }' $$log 2>/dev/null); \
	if [ -z "$$overflow" ]; then echo "no final congestion report in $$log: no detailed route"; exit 1; fi; \
	if [ "$$overflow" != 0 ]; then echo "global route left an overflow of $$overflow: no detailed route"; exit 1; fi
	$(TOP) route
ifeq ($(IQC_ROUTE_ECO),1)
	$(call clear_changed,$(TOP_RESULTS),eco,$(TOP_ECO_INPUTS),$(TOP_RESULTS)/5_2_eco.stamp)
	@cd $(TOP_RESULTS) && \
	if [ ! -f 5_2_route_drt.odb ] || { [ -f 5_2_eco.stamp ] && [ 5_2_route.odb -nt 5_2_eco.stamp ]; }; then \
	  cp 5_2_route.odb 5_2_route_drt.odb && rm -f 5_2_eco.stamp; fi
	@if [ ! -f $(TOP_RESULTS)/5_2_eco.stamp ]; then \
	  for pass in extract repair route; do \
	    $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_route_eco.tcl RUN_LOG_NAME_STEM=5_2_eco_$$pass IQC_ECO_PASS=$$pass || exit 1; \
	  done; \
	  touch $(TOP_RESULTS)/5_2_eco.stamp; \
	fi
	$(TOP) route
endif
ifeq ($(IQC_POST_ROUTE_ECO),1)
	$(call clear_changed,$(TOP_RESULTS),postroute,$(TOP_POST_ROUTE_INPUTS),$(TOP_RESULTS)/5_2_post_route.stamp)
	@cd $(TOP_RESULTS) && if [ -f 5_2_post_route.stamp ] && [ 5_2_route.odb -nt 5_2_post_route.stamp ]; then \
	  rm -f 5_2_post_route.stamp; fi
	@cd $(TOP_RESULTS) && if [ ! -f 5_2_post_route.stamp ]; then \
	  if [ -f 5_2_route_base.odb ] && [ ! $(CURDIR)/$(TOP_LOGS)/5_2_route.log -nt 5_2_route_base.odb ]; then \
	    echo "post-route stages: starting again from the detailed route's database (5_2_route_base.odb)"; \
	    cp 5_2_route_base.odb 5_2_route.odb; \
	  else \
	    cp 5_2_route.odb 5_2_route_base.odb; \
	  fi; \
	fi
	@if [ ! -f $(TOP_RESULTS)/5_2_post_route.stamp ]; then \
	  $(call drc_eco_rounds,5_route_drc.rpt,) \
	  if [ "$(IQC_HOLD_ECO)" = 1 ]; then \
	    $(call cell_eco_stage,hold,hold) \
	  fi; \
	  for pass in extract swap; do \
	    $(TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_vt_eco.tcl RUN_LOG_NAME_STEM=5_2_vt_eco_$$pass IQC_VT_ECO_PASS=$$pass || exit 1; \
	  done; \
	  if [ "$(IQC_SPLIT_ECO)" = 1 ]; then \
	    for step in $$(seq 1 $(IQC_SPLIT_ECO_STEPS)); do \
	      $(call cell_eco_stage,split,split$${step}) \
	    done; \
	  fi; \
	  if [ "$(IQC_TILE_CLOCK_ECO)" = 1 ]; then \
	    $(call cell_eco_stage,tileclock,tileclock) \
	  fi; \
	  if [ "$(IQC_HOLD_SWAP)" = 1 ]; then \
	    $(call cell_eco_stage,holdswap,holdswap) \
	  fi; \
	  if [ "$(IQC_HOLD_ECO_LAST)" = 1 ]; then \
	    $(call cell_eco_stage,hold,holdlast,IQC_HOLD_ECO_BOX_MARGIN=0) \
	  fi; \
	  touch $(TOP_RESULTS)/5_2_post_route.stamp; \
	fi
	$(TOP) route
endif

top-final: top-route
	$(TOP) finish

# picture of the routed top for the run records
top-image:
	$(PYTHON_EXE) flow/scripts/tile_route_image.py $(TOP_RESULTS)/6_final.gds runs/iqc_top_routed.png --upper --width 1600

top-chain-check:
	CHAIN_ODB=$(TOP_RESULTS)/$(CHAIN_STAGE).odb openroad -exit -no_init scripts/check_chains.tcl

top-chain-check-fails:
	! CHAIN_BREAK=1 CHAIN_ODB=$(TOP_RESULTS)/$(CHAIN_STAGE).odb openroad -exit -no_init scripts/check_chains.tcl

# Hand-off views of both levels: GDS, LEF, Liberty at SS and FF, netlist,
# SPEF and an SDC for each mode. The top's LEF and Liberty are its abstract
# for the chip's top level.

.PHONY: top-views handoff

TOP_VIEWS := $(BUILD)/iqc_top/views
RAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_sdc

top-views: top-final
	mkdir -p $(TOP_VIEWS)
	for corner in slow typical fast; do \
	  LEVEL=iqc_top CORNER_NAME=$$corner RESULTS=$(TOP_RESULTS) VIEWS=$(TOP_VIEWS) \
	  EXTRA_LIBS="$(TILE_VIEWS)/iqc_tile_$$corner.lib $(RAM_LIB)/fakeram_256x128.lib $(RAM_LIB)/fakeram7_64x256.lib" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/level_views.tcl \
	  2>&1 | tee $(TOP_VIEWS)/$$corner.log || exit 1; \
	done

# The flow's 6_final.sdc is not handed off, since the flow's hooks free
# scan_en in it. Each mode's committed SDC is read on the final database at
# SS as sign-off reads it and written flat (flow/scripts/handoff_sdc.tcl). A
# session on the final netlist then reads that file alone and must time the
# same clocks, scan_en value, input arrivals, endpoint slacks and check_setup.
handoff: tile-routed-views top-views
	mkdir -p $(HANDOFF_WORK)
	for level in iqc_tile iqc_top; do \
	  results=$(BUILD)/$$level/results/asap7/$$level/base; views=$(BUILD)/$$level/views; \
	  mkdir -p $(HANDOFF)/$$level && rm -f $(HANDOFF)/$$level/$$level.sdc && \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp $$views/$$level.lef $(HANDOFF)/$$level/$$level.lef && \
	  cp $$views/$${level}_slow.lib $(HANDOFF)/$$level/$${level}_ss.lib && \
	  cp $$views/$${level}_fast.lib $(HANDOFF)/$$level/$${level}_ff.lib || exit 1; \
	  libs=""; \
	  [ $$level = iqc_top ] && libs="$(TILE_VIEWS)/iqc_tile_slow.lib $(RAM_LIB)/fakeram_256x128.lib $(RAM_LIB)/fakeram7_64x256.lib"; \
	  for mode in func shift; do \
	    session="FLOW_HOME=$(FLOW_HOME) LEVEL=$$level MODE=$$mode CORNER_NAME=slow SPEF=$$results/6_final.spef \
	      HANDOFF_SDC=$(HANDOFF)/$$level/$${level}_$$mode.sdc HANDOFF_WORK=$(HANDOFF_WORK)"; \
	    env $$session EXTRA_LIBS="$$libs" HANDOFF_STEP=write ODB=$$results/6_final.odb \
	      openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/handoff_sdc.tcl \
	      2>&1 | tee $(HANDOFF_WORK)/$${level}_$${mode}_write.log || exit 1; \
	    env $$session EXTRA_LIBS="$$libs" HANDOFF_STEP=check NETLIST=$$results/6_final.v \
	      sta -no_init -no_splash -threads $(NUM_CORES) -exit flow/scripts/handoff_sdc.tcl \
	      2>&1 | tee $(HANDOFF_WORK)/$${level}_$${mode}_check.log || exit 1; \
	  done; \
	done
	ls -l $(HANDOFF)/*

# Flat timing of the whole hierarchy: both levels' final netlists, each tile's
# SPEF by its path, SS and FF in both modes, and the clock report across levels

.PHONY: flat-timing flat-timing-fails

flat-timing:
	mkdir -p build/flat_timing
	FLOW_HOME=$(FLOW_HOME) scripts/flat_timing/run.sh 2>&1 | tee build/flat_timing/final.log

# one tile read without its SPEF must fail on the annotation gate
flat-timing-fails:
	mkdir -p build/flat_timing
	! FLOW_HOME=$(FLOW_HOME) FLAT_OMIT_SPEF=u_tile_5 FLAT_SESSIONS=func:SS FLAT_OUT=build/flat_timing/omit \
	  scripts/flat_timing/run.sh 2>&1 | tee build/flat_timing/omit.log
	grep -q 'drivers not fully annotated' build/flat_timing/omit.log

# Scan shift simulation through every chain of the final netlists

.PHONY: scan-shift-tile scan-shift-top scan-shift-tile-fails

scan-shift-tile:
	python3 scripts/scan_shift/scan_shift.py iqc_tile --odb $(TILE_RESULTS)/6_final.odb

scan-shift-top:
	python3 scripts/scan_shift/scan_shift.py iqc_top --odb $(TOP_RESULTS)/6_final.odb --tile-odb $(TILE_RESULTS)/6_final.odb

# a chain that skips one flop must fail in the shift itself
scan-shift-tile-fails:
	! python3 scripts/scan_shift/scan_shift.py iqc_tile --break-link
	grep -q '^chain [0-9]*: length .* FAIL$$' build/scan_shift/iqc_tile_broken/shift.log

# Static drop of the routed top (scripts/check_ir.tcl), standing in for
# sign-off's ir check at the top: each tile's current drawn along its supply
# straps, and each SRAM at the specification's 5 mW in all. It reads the power
# and the tile's figures of sign-off's runs of both levels (build/signoff), so
# it runs after them. CHECK_IR_CUT = 0 and CHECK_IR_MACRO = added read as
# sign-off does.

.PHONY: check-ir check-ir-fails

CHECK_IR_CUT ?= 5.4
CHECK_IR_MACRO ?= total
CHECK_IR = IR_ODB=$(TOP_RESULTS)/6_final.odb IR_POWER=build/signoff/iqc_top/power/instances.tsv \
  IR_TILE=build/signoff/iqc_tile/report.json IR_LIMITS=signoff/iqc_top.limits.toml IR_VOLTS=0.7 \
  IR_CUT=$(CHECK_IR_CUT) IR_MACRO=$(CHECK_IR_MACRO) openroad -exit -no_init -threads 1 scripts/check_ir.tcl

check-ir:
	mkdir -p build/check_ir
	fail=0; for net in VDD VSS; do \
	  IR_NET=$$net IR_BUMPS=signoff/iqc_top.bumps.toml IR_OUT=build/check_ir $(CHECK_IR) \
	    > build/check_ir/$$net.log 2>&1; rc=$$?; \
	  grep -E '^(IR |power|tile abstract|sources|cells|tiles)' build/check_ir/$$net.log; \
	  [ $$rc -eq 0 ] || fail=1; \
	done; exit $$fail

# fed by the first three bump points alone, the top must fail
check-ir-fails:
	mkdir -p build/check_ir_fails
	awk '/^sources.VDD/ {print; n = 0; next} /^  \[/ {if (n++ < 3) print; next} {print}' signoff/iqc_top.bumps.toml \
	  > build/check_ir_fails/bumps.toml
	! IR_NET=VDD IR_BUMPS=build/check_ir_fails/bumps.toml IR_OUT=build/check_ir_fails $(CHECK_IR) \
	  > build/check_ir_fails/VDD.log 2>&1
	grep -E '^(IR |cells|tiles)' build/check_ir_fails/VDD.log
	grep -q '^IR VDD: FAIL' build/check_ir_fails/VDD.log

# Both levels from the checkout to GDS and their hand-off views, then the
# whole sign-off of each level and the project's own checks. Not part of CI.

.PHONY: signoff

signoff: handoff
	NUM_CORES=$(NUM_CORES) scripts/signoff_all.sh

# Checks

CHECK_FLOORPLAN = openroad -exit -no_init scripts/check_floorplan.tcl
BROKEN := $(BUILD)/broken

# Floorplan and scan targets of both levels once placed. Without the top's
# placed database the check cannot run, so it fails.
check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile:
	LEVEL=iqc_tile ODB=$(TILE_RESULTS)/3_3_place_gp.odb CONFIG=flow/iqc_tile/config.mk $(CHECK_FLOORPLAN)

check-floorplan-top:
	@[ -f $(TOP_RESULTS)/3_place.odb ] || { echo "FAIL  iqc_top: no placed database $(TOP_RESULTS)/3_place.odb"; exit 1; }
	LEVEL=iqc_top ODB=$(TOP_RESULTS)/3_place.odb CONFIG=flow/iqc_top/config.mk $(CHECK_FLOORPLAN)

# The top as its floorplan stage leaves it, which is as far as CI takes the
# top. The scan chains, the cells in the keep-outs and the loop core's
# registers need places and are listed as not checked.
check-floorplan-top-early: top-synth
	$(MAKE) --no-print-directory top-floorplan
	STAGE=floorplan LEVEL=iqc_top ODB=$(TOP_RESULTS)/2_floorplan.odb CONFIG=flow/iqc_top/config.mk $(CHECK_FLOORPLAN)

# The same check on a tile whose pins and outline have been damaged on purpose
check-floorplan-fails:
	mkdir -p $(BROKEN)
	rm -f $(BROKEN)/iqc_tile.odb
	BROKEN_FROM=$(TILE_RESULTS)/3_3_place_gp.odb BROKEN_TO=$(BROKEN)/iqc_tile.odb \
	  openroad -exit -no_init scripts/break_floorplan.tcl
	! LEVEL=iqc_tile ODB=$(BROKEN)/iqc_tile.odb CONFIG=flow/iqc_tile/config.mk $(CHECK_FLOORPLAN) 2>&1 | tee $(BROKEN)/iqc_tile.log
	grep -q '^FAIL  clk ' $(BROKEN)/iqc_tile.log
	grep -q '^FAIL  .* neighbour bits at matching heights' $(BROKEN)/iqc_tile.log
	grep -q '^check_floorplan iqc_tile: ' $(BROKEN)/iqc_tile.log

# The top's check on a copy of $(1) at stage $(2), named $(3), whose east
# keep-out gained a row, whose east TX stage lost a flop to the strip and
# whose history RAM lost its mirror
define check_broken_top
	mkdir -p $(BROKEN)
	rm -f $(BROKEN)/$(3).odb
	BROKEN_FROM=$(1) BROKEN_TO=$(BROKEN)/$(3).odb openroad -exit -no_init scripts/break_floorplan.tcl
	! STAGE=$(2) LEVEL=iqc_top ODB=$(BROKEN)/$(3).odb CONFIG=flow/iqc_top/config.mk $(CHECK_FLOORPLAN) 2>&1 | tee $(BROKEN)/$(3).log
	grep -q '^FAIL  .* keep-outs ' $(BROKEN)/$(3).log
	grep -q '^FAIL  .* TX flops fixed' $(BROKEN)/$(3).log
	grep -q '^FAIL  history RAM' $(BROKEN)/$(3).log
	grep -q '^check_floorplan iqc_top: ' $(BROKEN)/$(3).log
endef

check-floorplan-fails-top-early: check-floorplan-top-early
	$(call check_broken_top,$(TOP_RESULTS)/2_floorplan.odb,floorplan,iqc_top_floorplan)

ci-flow: tile-check check-floorplan-tile check-floorplan-fails check-floorplan-top-early check-floorplan-fails-top-early

clean-tile:
	rm -rf $(BUILD)/iqc_tile

clean-top:
	rm -rf $(BUILD)/iqc_top

# worst placed paths of a level, at SS
report-tile report-top: report-%:
	REPORT_ODB=$(BUILD)/$(subst tile,iqc_tile,$(subst top,iqc_top,$*))/results/asap7/$(subst tile,iqc_tile,$(subst top,iqc_top,$*))/base/3_place.odb \
	REPORT_SDC=constraints/$(subst tile,iqc_tile,$(subst top,iqc_top,$*))_func.sdc \
	REPORT_LIBS="$(SLOW_LIBS) $(if $(filter top,$*),$(TILE_VIEWS)/iqc_tile_slow.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib)" \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/scripts/report_placed.tcl 2>&1 \
	  | grep -v STA-1212 | tee $(BUILD)/report_$*.log

# placement pictures for the run records
images:
	for level in iqc_tile iqc_top; do \
	  IMAGE_ODB=$(BUILD)/$$level/results/asap7/$$level/base/3_place.odb IMAGE_BOXES=$(BUILD)/$$level/placement.boxes \
	    openroad -exit -no_init flow/scripts/dump_placement.tcl > /dev/null && \
	  $(PYTHON_EXE) flow/scripts/layout_image.py $(BUILD)/$$level/placement.boxes runs/$${level}_placed.png || exit 1; \
	done

# The top's check on a broken copy of its placed database

.PHONY: check-floorplan-fails-top

check-floorplan-fails-top:
	$(call check_broken_top,$(TOP_RESULTS)/3_place.odb,placed,iqc_top)

# Continuous integration, the README's test command

CI := build/ci

.PHONY: ci ci-function ci-early ci-checks

ci: ci-function ci-flow ci-early ci-checks

ci-function:
	signoff run signoff/iqc_tile.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI)/iqc_tile
	signoff run signoff/iqc_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI)/iqc_top

ci-early: tile-gpl top-synth
	signoff run signoff/iqc_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out $(CI)/iqc_tile.early
	signoff run signoff/iqc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(NUM_CORES) --out $(CI)/iqc_top.early

ci-checks:
	python3 model/test_model.py
	scripts/check_reset_x.sh $(CI)/reset_x
	python3 scripts/check_taps5.py $(CI)/taps5 --jobs $(NUM_CORES)

# iqc_top built at TAPS = 5 against the model's five-tap history run, and the
# one-line faults of scripts/taps5/faults.tsv that only that build can show
.PHONY: check-taps5

check-taps5:
	python3 scripts/check_taps5.py build/taps5 --jobs $(NUM_CORES)
