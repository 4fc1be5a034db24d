# lin_top flow targets

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK := $(TOP_ROOT)/build/flow/lin_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/lin_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_CONFIG := $(TOP_ROOT)/flow/lin_top/config.mk
TOP_SCRIPT_DIR := $(TOP_ROOT)/flow/scripts
TOP_TILE_RESULTS := $(TOP_ROOT)/build/flow/lin_tile/results/asap7/lin_tile/base

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform overwrites
# DONT_USE_CELLS, so the full list goes on the command line. Scan flops stay out
# of it, so that the repair can size them after the swap.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
TOP_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_VIEWS=$(TOP_VIEW_DIR)

# Tile views: the routed tile's by default. With TOP_TILE_STAGE = place, the
# top's flow writes its own from the placed tile, so that the top can be
# placed without routing the tile first (CI does so).
TOP_TILE_STAGE ?= final

# Release 1.2's RTL, which make source writes
TOP_RTL_FILES = $(wildcard $(TOP_ROOT)/build/src/rtl/lin_*.sv)
TOP_SDC_FILES = $(TOP_ROOT)/constraints/lin_top.func.sdc $(TOP_ROOT)/constraints/lin_top.shift.sdc

# Run a stage only when the hash of its inputs differs from the one kept with
# its result. Each hash also takes the flow settings up to the next stage's
# heading in config.mk, the command line, and the previous stage's hash.
# $(1) stage, $(2) input files, $(3) heading that ends its settings, $(4) result, $(5) command
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@for input in $(2); do \
	  [ -f $$input ] || { echo "$(1): missing $$input"; exit 1; }; \
	done
	@hash=$$({ cat $(2); awk '/^# $(3)$$/ { exit } { print }' $(TOP_CONFIG); echo '$(TOP_DONT_USE)'; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, keeping $(4)"; \
	else \
	  echo "$(1): running"; \
	  rm -f $(TOP_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(5) || exit 1; \
	  echo $$hash > $(TOP_STAMPS)/$(1); \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: top-tile-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final

ifeq ($(TOP_TILE_STAGE),place)
TOP_VIEW_DIR := $(TOP_WORK)/views
TOP_TILE_VIEW_INPUTS = $(TOP_TILE_RESULTS)/3_place.odb $(TOP_ROOT)/constraints/lin_tile.func.sdc \
  $(TOP_SCRIPT_DIR)/top_tile_views.tcl $(TOP_SCRIPT_DIR)/view_limits.tcl
TOP_TILE_VIEW_COMMAND = for corner in slow fast typical; do \
    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/top_tile_views.tcl RUN_LOG_NAME_STEM=tile_views_$$corner \
      TOP_VIEW_CORNER=$$corner TOP_TILE_ODB=$(TOP_TILE_RESULTS)/3_place.odb \
      TOP_TILE_SDC=$(TOP_ROOT)/constraints/lin_tile.func.sdc || exit 1; \
  done
TOP_TILE_VIEW_PREREQUISITE := tile-place
else
TOP_VIEW_DIR := $(TOP_ROOT)/build/flow/lin_tile/views
TOP_TILE_VIEW_INPUTS = $(addprefix $(TOP_VIEW_DIR)/,lin_tile.lef lin_tile_slow.lib lin_tile_fast.lib lin_tile_typical.lib)
TOP_TILE_VIEW_COMMAND = true
TOP_TILE_VIEW_PREREQUISITE := tile-views
endif

# One openroad session a corner, because with several corners loaded every
# view gets the slow corner's clock-to-output
top-tile-views: $(TOP_TILE_VIEW_PREREQUISITE)
	$(call top_stage,top-tile-views,$(TOP_TILE_VIEW_INPUTS),Synthesis,$(TOP_VIEW_DIR)/lin_tile_typical.lib,$(TOP_TILE_VIEW_COMMAND))

# Synthesis with the tiles as black boxes from their Liberty view
TOP_SYNTH_INPUTS = $(TOP_STAMPS)/top-tile-views $(TOP_VIEW_DIR)/lin_tile_slow.lib $(TOP_RTL_FILES) $(TOP_SDC_FILES)

top-synth: top-tile-views source
	$(call top_stage,top-synth,$(TOP_SYNTH_INPUTS),Floorplan,$(TOP_RESULTS)/1_synth.odb, \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

# Outline, pins, scan flops, macros, taps and power grid. The outline is
# worked out first on its own, so that a tile that doesn't fit stops here.
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/top-synth $(TOP_VIEW_DIR)/lin_tile.lef \
  $(addprefix $(TOP_SCRIPT_DIR)/,top_geometry.tcl top_pins.tcl scan_procs.tcl top_scan_swap.tcl top_macros.tcl top_pdn.tcl)

top-floorplan: top-synth
	$(call top_stage,top-floorplan,$(TOP_FLOORPLAN_INPUTS),Placement,$(TOP_RESULTS)/2_floorplan.odb, \
	  TOP_TILE_LEF=$(TOP_VIEW_DIR)/lin_tile.lef tclsh $(TOP_SCRIPT_DIR)/top_geometry.tcl die >/dev/null && \
	  $(TOP_ORFS) do-floorplan)

# Global placement, scan stitching, repair and detailed placement, then ORFS's
# timing repair after placement, then the report and a picture. The stock
# placement repairs slew and load only, which leaves the two advance nets about
# 300 ps short. The repaired database becomes 3_place, which the clock tree step reads.
TOP_PLACE_INPUTS = $(TOP_STAMPS)/top-floorplan \
  $(addprefix $(TOP_SCRIPT_DIR)/,top_global_place.tcl scan_procs.tcl top_scan_stitch.tcl top_resize.tcl top_report.tcl top_picture.tcl)

top-place: top-floorplan
	$(call top_stage,top-place,$(TOP_PLACE_INPUTS),Clock tree,$(TOP_RESULTS)/3_place.odb, \
	  $(TOP_ORFS) do-place do-3_6_place_repair_timing && \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb && \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/top_report.tcl RUN_LOG_NAME_STEM=top_place_report && \
	  TOP_PICTURE_ODB=$(TOP_RESULTS)/3_place.odb TOP_PICTURE=$(TOP_WORK)/lin_top_placed.png TOP_PICTURE_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init $(TOP_SCRIPT_DIR)/top_picture.tcl > $(TOP_WORK)/lin_top_placed.log 2>&1)

# Clock tree, with the SRAMs moved onto the register tree, then the timing
# repair at both corners
TOP_STAGE_REPORT = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/top_stage_report.tcl RUN_LOG_NAME_STEM=$(1)_report \
  TOP_REPORT_STAGE=$(1)
TOP_CTS_INPUTS = $(TOP_STAMPS)/top-place $(addprefix $(TOP_SCRIPT_DIR)/,top_cts_setup.tcl top_clock_tree.tcl top_cts_repair.tcl \
  top_clock_balance.tcl clock_balance_procs.tcl top_stage_report.tcl)

top-cts: top-place
	$(call top_stage,top-cts,$(TOP_CTS_INPUTS),Routing,$(TOP_RESULTS)/4_cts.odb, \
	  $(TOP_ORFS) do-4_1_cts do-4_cts && $(call TOP_STAGE_REPORT,4_cts))

# Global routing stops here, so that overflow and timing can be judged before
# detailed routing starts
TOP_GRT_INPUTS = $(TOP_STAMPS)/top-cts $(addprefix $(TOP_SCRIPT_DIR)/,top_grt_setup.tcl top_grt_repair.tcl top_clock_leaves.tcl)

top-grt: top-cts
	$(call top_stage,top-grt,$(TOP_GRT_INPUTS),Finishing,$(TOP_RESULTS)/5_1_grt.odb, \
	  $(TOP_ORFS) do-5_1_grt && $(call TOP_STAGE_REPORT,5_1_grt))

top-route: top-grt
	$(call top_stage,top-route,$(TOP_STAMPS)/top-grt,Finishing,$(TOP_RESULTS)/5_2_route.odb, \
	  $(TOP_ORFS) do-5_2_route)

# Timing ECO on the extracted routes: the last misses are repaired by Vt
# swaps alone, which keep every wire, into 5_3_eco, which the finishing stages
# read. The swaps are chosen in one session and made in a second, because the
# extraction drops the router's patches from the first. The time limit stops
# a run that hangs.
TOP_ECO_INPUTS = $(TOP_STAMPS)/top-route $(TOP_SCRIPT_DIR)/top_eco.tcl $(TOP_SCRIPT_DIR)/top_eco_apply.tcl

top-eco: top-route
	$(call top_stage,top-eco,$(TOP_ECO_INPUTS),Finishing,$(TOP_RESULTS)/5_3_eco.odb, \
	  rm -f $(TOP_RESULTS)/5_3_eco_swaps.txt && \
	  timeout 1800 env $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/top_eco.tcl RUN_LOG_NAME_STEM=5_3_eco && \
	  timeout 600 env $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/top_eco_apply.tcl RUN_LOG_NAME_STEM=5_3_eco_apply)

# Fill, final report, GDS with the tiles' layout merged in, and a picture
TOP_FINAL_INPUTS = $(TOP_STAMPS)/top-eco $(TOP_SCRIPT_DIR)/top_fill.tcl $(TOP_SCRIPT_DIR)/top_final_setup.tcl \
  $(TOP_ROOT)/build/flow/lin_tile/results/asap7/lin_tile/base/6_final.gds

top-final: top-eco
	$(call top_stage,top-final,$(TOP_FINAL_INPUTS),End,$(TOP_RESULTS)/6_final.gds, \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/top_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell && \
	  $(TOP_ORFS) do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  $(call TOP_STAGE_REPORT,6_final) && \
	  TOP_PICTURE_ODB=$(TOP_RESULTS)/6_final.odb TOP_PICTURE=$(TOP_WORK)/lin_top_routed.png TOP_PICTURE_RESOLUTION=0.35 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init $(TOP_SCRIPT_DIR)/top_picture.tcl > $(TOP_WORK)/lin_top_routed.log 2>&1)

# Floorplan and scan targets of the placed top
TOP_REPORTS := $(TOP_WORK)/reports/asap7/lin_top/base
TOP_CHECK_FLOORPLAN = openroad -python -exit -no_init -threads 8 $(TOP_ROOT)/scripts/check_top_floorplan.py

.PHONY: top-check-floorplan top-check-floorplan-selftest

top-check-floorplan: top-place
	@$(TOP_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER \
	  > $(TOP_REPORTS)/top_settings.txt
	$(TOP_CHECK_FLOORPLAN) --placed $(TOP_RESULTS)/3_place.odb --settings $(TOP_REPORTS)/top_settings.txt

# The check must fail on a missing database, and on each fault planted in a copy of the placed top
TOP_PLANTED_FAULTS := tile_grid keepouts pin_sides chains

top-check-floorplan-selftest: top-check-floorplan
	@mkdir -p $(TOP_WORK)/selftest
	@echo "check_top_floorplan selftest: missing input"
	@if $(TOP_CHECK_FLOORPLAN) --placed /nonexistent/3_place.odb --settings $(TOP_REPORTS)/top_settings.txt \
	  > $(TOP_WORK)/selftest/missing.log 2>&1; then \
	  echo "check_top_floorplan selftest: FAIL (missing input passed)"; exit 1; fi
	@grep -q '^FAIL inputs: ' $(TOP_WORK)/selftest/missing.log || { echo "check_top_floorplan selftest: FAIL (no inputs line)"; exit 1; }
	@echo "check_top_floorplan selftest: planted faults"
	@TOP_CHECK_GOOD=$(TOP_RESULTS)/3_place.odb TOP_CHECK_BAD=$(TOP_WORK)/selftest/faults.odb \
	  openroad -exit -no_init $(TOP_SCRIPT_DIR)/top_check_faults.tcl > $(TOP_WORK)/selftest/faults.log 2>&1 \
	  || { echo "check_top_floorplan selftest: FAIL (no faulty copy)"; exit 1; }
	@if $(TOP_CHECK_FLOORPLAN) --placed $(TOP_WORK)/selftest/faults.odb --settings $(TOP_REPORTS)/top_settings.txt \
	  > $(TOP_WORK)/selftest/bad.log 2>&1; then \
	  echo "check_top_floorplan selftest: FAIL (faulty copy passed)"; exit 1; fi
	@for item in $(TOP_PLANTED_FAULTS); do \
	  grep "^FAIL $$item: " $(TOP_WORK)/selftest/bad.log || { echo "check_top_floorplan selftest: FAIL ($$item not caught)"; exit 1; }; \
	done
	@echo "check_top_floorplan selftest: PASS"

# Bump map for sign-off's drop analysis, generated from the floorplan's M9
# straps. make bumps rewrites the committed file, and top-bumps-check fails
# when it no longer matches the floorplan.
TOP_BUMPS := $(TOP_ROOT)/signoff/lin_top.bumps.toml
TOP_GEN_BUMPS = openroad -python -exit -no_init $(TOP_ROOT)/scripts/gen_bumps.py --odb $(TOP_RESULTS)/2_floorplan.odb

.PHONY: bumps top-bumps-check

bumps: top-floorplan
	$(TOP_GEN_BUMPS) --out $(TOP_BUMPS)

top-bumps-check: top-floorplan
	@$(TOP_GEN_BUMPS) --out $(TOP_WORK)/lin_top.bumps.toml
	@diff -q $(TOP_BUMPS) $(TOP_WORK)/lin_top.bumps.toml \
	  || { echo "top-bumps-check: FAIL (signoff/lin_top.bumps.toml differs from the floorplan's; run make bumps)"; exit 1; }
	@echo "top-bumps-check: PASS"
