# Tile flow targets

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TILE_CONFIG := $(TILE_ROOT)/flow/lin_tile/config.mk
TILE_WORK := $(TILE_ROOT)/build/flow/lin_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/lin_tile/base
TILE_LOGS := $(TILE_WORK)/logs/asap7/lin_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/lin_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_SDC_DIR ?= $(TILE_ROOT)/constraints

# The platform assigns DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 has no scan twin, and without it every flop maps to DFFHQN.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ABC sees the same area in every Vt and put SLVT on half the cells, most of
# them far from critical. Synthesis maps to LVT and RVT only, and the repair
# steps after it may still choose SLVT.
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL
TILE_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) DONT_USE_CELLS='$(TILE_DONT_USE)'
TILE_OPENROAD = openroad -exit -no_init -no_splash -threads 8
TILE_CHECK_FLOORPLAN = $(TILE_OPENROAD) -python $(TILE_ROOT)/scripts/check_floorplan.py

# Settings of the named sections of the configuration, without comments
tile_section = awk '/^\# (Design|Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing)$$/ {section = substr($$0, 3)} \
  !/^\#/ && NF && section ~ /^($(1))$$/' $(TILE_CONFIG)

# Hash of a stage's inputs: the hash of the stage before, the settings of its
# sections as the flow resolves them, and every project file that they name.
# $(1) stage before, $(2) sections, $(3) more lines to hash
define tile_hash
{ \
  cat $(TILE_STAMPS)/$(1).hash 2>/dev/null; \
  $(call tile_section,$(2)); \
  names=$$($(call tile_section,$(2)) | sed -n 's/^export \([A-Z0-9_]*\).*/print-\1/p'); \
  [ -z "$$names" ] || $(TILE_ORFS) $$names | while read -r name value; do \
    echo "$$name $$value"; \
    for file in $$value; do \
      case $$file in $(TILE_ROOT)/*) cat $$file || echo "missing $$file";; esac; \
    done; \
  done; \
  $(if $(3),$(3);) \
} | sha256sum | cut -c1-16
endef

# Run a stage's command unless the stage's input hash is that of its result
# $(1) stage, $(2) stage before, $(3) sections, $(4) result, $(5) command, $(6) more lines to hash
define tile_stage
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(TILE_STAMPS)
	@hash=$$($(call tile_hash,$(2),$(3),$(6))); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(TILE_STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	  echo "lin_tile $(1): up to date ($$hash)"; \
	else \
	  echo "lin_tile $(1): running ($$hash)"; \
	  rm -f $(TILE_STAMPS)/$(1).hash; \
	  start=$$(date +%s); \
	  ( $(5) ) || exit 1; \
	  echo $$hash > $(TILE_STAMPS)/$(1).hash; \
	  echo "lin_tile $(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Stage steps
tile_report = run RUN_SCRIPT=$(TILE_ROOT)/flow/scripts/tile_report.tcl RUN_LOG_NAME_STEM=$(1)_report \
  REPORT_STAGE=$(1) REPORT_SDC=$(1).sdc
tile_synth_targets := DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth \
  $(call tile_report,1_synth)
tile_tools := echo '$(TILE_SYNTH_DONT_USE)'; yosys -V; openroad -version
tile_gpl_targets := do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
tile_place_targets := do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc $(call tile_report,3_place)
tile_cts_targets := do-4_1_cts do-4_cts $(call tile_report,4_cts)
tile_grt_targets := do-5_1_grt $(call tile_report,5_1_grt)
tile_final_targets := do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report \
  do-gds $(call tile_report,6_final)

# Picture of the routed tile
TILE_PICTURE := $(TILE_WORK)/lin_tile_routed.png
tile_picture := klayout -zz -r $(TILE_ROOT)/flow/scripts/tile_picture.py -rd gds=$(TILE_RESULTS)/6_final.gds \
  -rd picture=$(TILE_PICTURE) > $(TILE_LOGS)/tile_picture.log 2>&1

# Abstract and one Liberty view a corner, each from its own session
TILE_VIEWS := $(TILE_WORK)/views
TILE_VIEW_SCRIPT := $(TILE_ROOT)/flow/scripts/tile_views.tcl
tile_views := for corner in slow fast typical; do \
    $(TILE_ORFS) run RUN_SCRIPT=$(TILE_VIEW_SCRIPT) RUN_LOG_NAME_STEM=tile_views_$$corner \
      TILE_VIEW_CORNER=$$corner TILE_VIEWS=$(TILE_VIEWS) || exit 1; \
  done

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route tile-final tile-views \
  tile-gpl-check tile-check-floorplan tile-early check-floorplan early check-floorplan-selftest

tile-synth:
	$(call tile_stage,synth,none,Design|Synthesis,$(TILE_RESULTS)/1_synth.odb,$(TILE_ORFS) $(tile_synth_targets),$(tile_tools))

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,synth,Floorplan,$(TILE_RESULTS)/2_floorplan.odb,$(TILE_ORFS) do-floorplan)

tile-gpl: tile-floorplan
	$(call tile_stage,gpl,floorplan,Placement,$(TILE_RESULTS)/3_3_place_gp.odb,$(TILE_ORFS) $(tile_gpl_targets))

tile-place: tile-gpl
	$(call tile_stage,place,gpl,Placement,$(TILE_RESULTS)/3_place.odb,$(TILE_ORFS) $(tile_place_targets))

tile-cts: tile-place
	$(call tile_stage,cts,place,Clock tree,$(TILE_RESULTS)/4_cts.odb,$(TILE_ORFS) $(tile_cts_targets), \
	  cat $(TILE_ROOT)/flow/scripts/clock_balance_procs.tcl $(TILE_ROOT)/flow/scripts/tile_clock_balance.tcl)

# Global routing stops here, so that overflow and timing can be judged before
# detailed routing starts
tile-grt: tile-cts
	$(call tile_stage,grt,cts,Routing,$(TILE_RESULTS)/5_1_grt.odb,$(TILE_ORFS) $(tile_grt_targets))

tile-route: tile-grt
	$(call tile_stage,route,grt,Routing,$(TILE_RESULTS)/5_2_route.odb,$(TILE_ORFS) do-5_2_route)

tile-final: tile-route
	$(call tile_stage,final,route,Finishing,$(TILE_RESULTS)/6_final.gds, \
	  $(TILE_ORFS) $(tile_final_targets) && $(tile_picture),cat $(TILE_ROOT)/flow/scripts/tile_picture.py)

tile-views: tile-final
	$(call tile_stage,views,final,Views,$(TILE_VIEWS)/lin_tile_typical.lib,$(tile_views), \
	  cat $(TILE_VIEW_SCRIPT) $(TILE_ROOT)/flow/scripts/view_limits.tcl $(TILE_ROOT)/constraints/lin_tile.func.sdc)

# Constraints, supplies and macros of the globally placed tile, in each mode.
# The check reads the SDC files in TILE_SDC_DIR, which a bad copy can replace.
tile-gpl-check: tile-gpl
	@rm -f $(TILE_LOGS)/gpl_check_*.log
	@for mode in func shift; do \
	  echo "lin_tile gpl check: $$mode mode"; \
	  CHECK_MODE=$$mode CHECK_SDC=$(TILE_SDC_DIR)/lin_tile.$$mode.sdc \
	    $(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/scripts/gpl_check.tcl RUN_LOG_NAME_STEM=gpl_check_$$mode || true; \
	done
	@status=0; \
	for mode in func shift; do \
	  log=$(TILE_LOGS)/gpl_check_$$mode.log; \
	  grep -q '^gpl check: [0-9]* passed, 0 failed$$' $$log || { echo "FAIL $$mode: no clean summary in $$log"; status=1; }; \
	  if grep -E "\[(WARNING|ERROR) STA-[0-9]+\] (port|pin|instance|net|clock|lib cell|library) '[^']*' not found" $$log; then \
	    echo "FAIL $$mode: a constraint matches nothing"; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "lin_tile gpl check: PASS"; else echo "lin_tile gpl check: FAIL"; fi; \
	exit $$status

# Floorplan and scan targets of the placed tile
tile-check-floorplan: tile-place
	@$(TILE_ORFS) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER print-MIN_CLK_ROUTING_LAYER \
	  > $(TILE_REPORTS)/floorplan_settings.txt
	$(TILE_CHECK_FLOORPLAN) --synth $(TILE_RESULTS)/1_synth.odb --placed $(TILE_RESULTS)/3_place.odb \
	  --settings $(TILE_REPORTS)/floorplan_settings.txt

# Sign-off's early checks of the placed tile
tile-early: tile-place
	cd $(TILE_ROOT) && signoff run signoff/lin_tile.toml -j 8 --early $(TILE_RESULTS:$(TILE_ROOT)/%=%)/3_place.odb \
	  --out build/signoff_early_tile

check-floorplan: tile-check-floorplan
early: tile-early

# The check must fail on a missing database, and on each fault of a small bad layout
TILE_BAD_LAYOUT_FAULTS := utilization keepouts_ring pin_sides routing_settings routing_layers scan_flops chains

check-floorplan-selftest:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(TILE_WORK)/selftest
	@echo "check_floorplan selftest: missing input"
	@if $(TILE_CHECK_FLOORPLAN) --synth /nonexistent/1_synth.odb --placed /nonexistent/3_place.odb \
	  --settings $(TILE_ROOT)/tests/cases/check_floorplan_settings.txt > $(TILE_WORK)/selftest/missing.log 2>&1; then \
	  echo "check_floorplan selftest: FAIL (missing input passed)"; exit 1; fi
	@grep -q '^FAIL inputs: ' $(TILE_WORK)/selftest/missing.log || { echo "check_floorplan selftest: FAIL (no inputs line)"; exit 1; }
	@echo "check_floorplan selftest: bad layout"
	@if $(TILE_CHECK_FLOORPLAN) --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --synth $(TILE_ROOT)/tests/cases/check_floorplan_bad.def --placed $(TILE_ROOT)/tests/cases/check_floorplan_bad.def \
	  --settings $(TILE_ROOT)/tests/cases/check_floorplan_settings.txt > $(TILE_WORK)/selftest/bad.log 2>&1; then \
	  echo "check_floorplan selftest: FAIL (bad layout passed)"; exit 1; fi
	@for item in $(TILE_BAD_LAYOUT_FAULTS); do \
	  grep "^FAIL $$item: " $(TILE_WORK)/selftest/bad.log || { echo "check_floorplan selftest: FAIL ($$item not caught)"; exit 1; }; \
	done
	@echo "check_floorplan selftest: PASS"
