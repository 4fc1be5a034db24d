# Release 1.1: the clip flag as a functional ECO on the routed top of release 1.0
#
# The Makefile no longer includes this file: release 1.2 lays the top out
# again from release 1.1's RTL with its own patch, so these stages, which
# read release 1.0's routed top, run at commit 7b9cddf.

ECO_SRC := build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-model-test eco-bench eco-mutants eco-verify

# Copy the frozen sources and apply the ECO's patches to the copy, again only
# when the content of either has changed
eco-source:
	@hash=$$(find rtl model tb tests eco -type f | sort | xargs cat | sha256sum | cut -d' ' -f1); \
	if [ -d $(ECO_SRC)/rtl ] && [ "$$hash" = "$$(cat $(ECO_SRC).hash 2>/dev/null)" ]; then \
	  echo "eco-source: sources and patches unchanged"; \
	else \
	  rm -rf $(ECO_SRC) $(ECO_SRC).hash; \
	  mkdir -p $(ECO_SRC); \
	  cp -r rtl model tb tests $(ECO_SRC)/; \
	  for patch in $(ECO_PATCHES); do \
	    echo "eco-source: applying $$patch"; \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done; \
	  echo $$hash > $(ECO_SRC).hash; \
	fi

# Self-test of the patched model
eco-model-test: eco-source
	$(PYTHON) $(ECO_SRC)/model/test_lin_model.py

# Bench and design checks on the patched RTL
eco-bench: eco-source
	$(SIGNOFF) run signoff/lin_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/lin_top_eco.bench

# Coverage and mutants on the patched RTL
eco-mutants: eco-source
	$(SIGNOFF) run signoff/lin_top_eco.toml -j $(SIGNOFF_JOBS) --only coverage,mutants --out build/signoff/lin_top_eco.mutants

# What CI runs on the patch, after the source is copied once
eco-verify: eco-source
	$(MAKE) --no-print-directory eco-model-test eco-bench eco-mutants

# ECO stages on the routed top of release 1.0. Each stage reads the database of
# the one before and writes its own into the eco variant's results.
ECO_RESULTS := $(TOP_WORK)/results/asap7/lin_top/eco
ECO_BASE := $(TOP_RESULTS)
ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco
ECO_RTL := lin_pkg lin_top_pkg lin_clock_gate lin_sync lin_reset_sync lin_sram \
  lin_input lin_window lin_coef_store lin_interp lin_ring lin_output lin_clip lin_top
ECO_RTL_FILES = $(foreach unit,$(ECO_RTL),$(TOP_ROOT)/$(ECO_SRC)/rtl/$(unit).sv)
ECO_YOSYS_LIBS = $(wildcard $(PLATFORM_LIB_DIR)/*_SS_nldm_*.lib*) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(TOP_VIEW_DIR)/lin_tile_slow.lib
PLATFORM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: eco-synth eco-netlist eco-place eco-clock-scan eco-route eco-swap eco-final

# Synthesis of the patched RTL, with the release's settings
eco-synth: eco-source top-tile-views
	$(call top_stage,eco-synth,$(TOP_STAMPS)/top-tile-views $(ECO_RTL_FILES) $(TOP_SDC_FILES),Floorplan,$(ECO_RESULTS)/1_2_yosys.v, \
	  $(ECO_ORFS) VERILOG_FILES="$(ECO_RTL_FILES)" do-yosys-canonicalize do-yosys)

# The changed cones, copied into the release's routed database
eco-netlist: eco-synth top-final
	$(call top_stage,eco-netlist,$(TOP_STAMPS)/eco-synth $(TOP_STAMPS)/top-final $(TOP_ROOT)/scripts/eco_netlist.py,End,$(ECO_RESULTS)/7_1_netlist.odb, \
	  yosys -q -p "$(foreach lib,$(ECO_YOSYS_LIBS),read_liberty -lib $(lib);) read_verilog $(ECO_RESULTS)/1_2_yosys.v; hierarchy -top lin_top; setattr -mod -unset keep_hierarchy; setattr -unset keep_hierarchy; flatten -noscopeinfo -separator /; write_json $(ECO_RESULTS)/1_2_yosys_flat.json" && \
	  openroad -python -exit -no_init $(TOP_ROOT)/scripts/eco_netlist.py --start $(ECO_BASE)/6_final.odb \
	    --old-netlist $(ECO_BASE)/1_2_yosys.v --new-netlist $(ECO_RESULTS)/1_2_yosys.v --new-json $(ECO_RESULTS)/1_2_yosys_flat.json \
	    --changed '^u_ring/ring_ack' --changed '^u_ring/ring_err' --changed '^u_ring/ring_rdata\[0\]' \
	    --out $(ECO_RESULTS)/7_1_netlist.odb --record $(ECO_RESULTS)/7_1_netlist > $(ECO_RESULTS)/7_1_netlist.log 2>&1 || { tail -20 $(ECO_RESULTS)/7_1_netlist.log; exit 1; }; \
	  cat $(ECO_RESULTS)/7_1_netlist.log && cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/7_0_base.sdc)

# New cells beside the output registers and the ring node, every existing cell
# kept in place, and buffers on new connections over 100 um
eco-place: eco-netlist
	$(call top_stage,eco-place,$(TOP_STAMPS)/eco-netlist $(TOP_SCRIPT_DIR)/eco_place.tcl $(TOP_SCRIPT_DIR)/eco_procs.tcl $(TOP_SCRIPT_DIR)/scan_procs.tcl,End,$(ECO_RESULTS)/7_2_place.odb, \
	  $(ECO_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/eco_place.tcl RUN_LOG_NAME_STEM=7_2_place)

# New flops on existing clock leaves and in existing scan chains
eco-clock-scan: eco-place
	$(call top_stage,eco-clock-scan,$(TOP_STAMPS)/eco-place $(TOP_SCRIPT_DIR)/eco_clock_scan.tcl $(TOP_SCRIPT_DIR)/eco_procs.tcl,End,$(ECO_RESULTS)/7_3_clock_scan.odb, \
	  $(ECO_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/eco_clock_scan.tcl RUN_LOG_NAME_STEM=7_3_clock_scan)

# The changed nets routed with every other wire held, into the eco variant's
# 5_2_route, which the release's swap and finishing stages then read. A new
# route can't always reach a pin beside a held via or patch, and the scratch
# router misses some spacing rules against held wires, which a check of the
# spliced wires then finds. Either names the held nets in its violations. The
# next round routes the first kind from scratch. After a failed check it
# starts from the spliced database: the changed nets in the check's
# violations are routed again from scratch, the held nets named there are
# kept regular from their own wires, so that the router applies every rule
# between the two, and every other wire is held as spliced. Kept nets that
# the router can't repair from their wires are routed from scratch. (Keeping
# every changed net regular from its wires instead left the scratch session's
# global router with no net to route and the detailed router with no guide,
# DRT-0626.)
ECO_ROUTE_THREADS ?= 8
ECO_ROUTE_ITERATIONS ?= 30
ECO_ROUTE_ROUNDS ?= 12

# A run stopped after a round can go on from the next one, with the net lists
# that the earlier rounds left, and the database that 7_4_round_input.txt
# names, by setting ECO_ROUTE_FIRST.
ECO_ROUTE_FIRST ?= 1

# The fallback that design review E8 first gave: a full route from the kept
# placement. Every signal and clock net loses its wires, and the flow's own
# global and detailed routing steps route them again with the release's
# settings, in a variant of its own, without the release's repair after
# global routing, which would size and add cells after placement. On try 6
# its global router detoured port and clip nets through the congested output
# region (setup -245.9 ps on global-route estimates), so the guided route
# below replaced it; it stays for comparison (ECO_ROUTE_METHOD=full).
# ECO_ROUTE_METHOD chooses the method that make runs: guided (the default),
# held or full.
ECO_ROUTE_METHOD ?= guided
ECO_HELD_STAGE = $(if $(filter guided,$(ECO_ROUTE_METHOD)),eco-route-held,eco-route)
ECO_HELD_RESULT = $(ECO_RESULTS)/$(if $(filter guided,$(ECO_ROUTE_METHOD)),7_4_held.txt,5_2_route.odb)
ECO_HELD_SCRIPTS = $(addprefix $(TOP_SCRIPT_DIR)/,eco_route_held.tcl eco_route_scratch.tcl eco_route_compare.tcl)
ECO_FULL_RESULTS := $(TOP_WORK)/results/asap7/lin_top/eco_full
ECO_FULL_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco_full
ECO_FULL_THREADS ?= 7

.PHONY: eco-route-full eco-route-held

eco-route-full: eco-clock-scan
	$(call top_stage,eco-route-full,$(TOP_STAMPS)/eco-clock-scan $(TOP_ROOT)/scripts/eco_route_prep.py $(TOP_SCRIPT_DIR)/top_grt_setup.tcl,End,$(ECO_FULL_RESULTS)/5_2_route.odb, \
	  mkdir -p $(ECO_FULL_RESULTS) && rm -f $(ECO_FULL_RESULTS)/5_1_grt.odb $(ECO_FULL_RESULTS)/5_2_route.odb && \
	  openroad -python -exit -no_init $(TOP_ROOT)/scripts/eco_route_prep.py --all --start $(ECO_BASE)/6_final.odb \
	    --eco $(ECO_RESULTS)/7_3_clock_scan.odb --out $(ECO_FULL_RESULTS)/4_cts.odb --nets $(ECO_FULL_RESULTS)/7_4_route_nets.txt && \
	  cp $(ECO_BASE)/5_1_grt.sdc $(ECO_FULL_RESULTS)/4_cts.sdc && \
	  $(ECO_FULL_ORFS) NUM_CORES=$(ECO_FULL_THREADS) POST_GLOBAL_ROUTE_TCL= do-5_1_grt do-5_2_route)

ifeq ($(ECO_ROUTE_METHOD),full)
eco-route: eco-route-full
	$(call top_stage,eco-route,$(TOP_STAMPS)/eco-route-full,End,$(ECO_RESULTS)/5_2_route.odb, \
	  cp $(ECO_FULL_RESULTS)/5_2_route.odb $(ECO_FULL_RESULTS)/5_1_grt.sdc $(ECO_FULL_RESULTS)/7_4_route_nets.txt $(ECO_RESULTS)/)
else ifneq ($(filter held guided,$(ECO_ROUTE_METHOD)),)
$(ECO_HELD_STAGE): eco-clock-scan
	$(call top_stage,$(ECO_HELD_STAGE),$(TOP_STAMPS)/eco-clock-scan $(TOP_ROOT)/scripts/eco_route_prep.py $(ECO_HELD_SCRIPTS),End,$(ECO_HELD_RESULT), \
	  rm -f $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/7_4_splice.odb $(ECO_RESULTS)/7_4_held.txt && \
	  openroad -python -exit -no_init $(TOP_ROOT)/scripts/eco_route_prep.py --start $(ECO_BASE)/6_final.odb \
	    --eco $(ECO_RESULTS)/7_3_clock_scan.odb --out $(ECO_RESULTS)/7_4_prepared.odb --nets $(ECO_RESULTS)/7_4_route_nets.txt && \
	  cp $(ECO_BASE)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc && \
	  { [ $(ECO_ROUTE_FIRST) -gt 1 ] || { cp $(ECO_RESULTS)/7_4_route_nets.txt $(ECO_RESULTS)/7_4_round_nets.txt && \
	    cp $(ECO_RESULTS)/7_4_route_nets.txt $(ECO_RESULTS)/7_4_routed_nets.txt && \
	    : > $(ECO_RESULTS)/7_4_kept_nets.txt && echo $(ECO_RESULTS)/7_4_prepared.odb > $(ECO_RESULTS)/7_4_round_input.txt; }; } && \
	  for round in $$(seq $(ECO_ROUTE_FIRST) $(ECO_ROUTE_ROUNDS)); do \
	    echo "eco-route: round $$round from $$(cat $(ECO_RESULTS)/7_4_round_input.txt) with $$(wc -l < $(ECO_RESULTS)/7_4_round_nets.txt) nets routed and $$(wc -l < $(ECO_RESULTS)/7_4_kept_nets.txt) kept from their wires"; \
	    $(ECO_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/eco_route_held.tcl RUN_LOG_NAME_STEM=7_4_route_$$round NUM_CORES=$(ECO_ROUTE_THREADS) \
	      ECO_ROUTE_INPUT=$$(cat $(ECO_RESULTS)/7_4_round_input.txt) ECO_ROUTE_NETS=$(ECO_RESULTS)/7_4_round_nets.txt \
	      ECO_ROUTE_KEEP=$(ECO_RESULTS)/7_4_kept_nets.txt \
	      ECO_ROUTE_OUTPUT=$(ECO_RESULTS)/5_2_route.odb ECO_ROUTE_WORK=$(ECO_RESULTS)/7_4_route_$$round \
	      ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_ITERATIONS) > $(ECO_RESULTS)/7_4_route_$$round.log 2>&1 && break; \
	    grep '^eco_route: ' $(ECO_RESULTS)/7_4_route_$$round.log | cut -c1-300; \
	    held=$$(sed -n 's/^eco_route: held nets in the violations: //p' $(ECO_RESULTS)/7_4_route_$$round.log); \
	    stuck=$$(sed -n 's/^eco_route: kept nets in the violations: //p' $(ECO_RESULTS)/7_4_route_$$round.log); \
	    beside=$$(sed -n 's/^eco_route: held nets beside the changed wires: //p' $(ECO_RESULTS)/7_4_route_$$round.log); \
	    spliced=$$(sed -n 's/^eco_route: spliced database //p' $(ECO_RESULTS)/7_4_route_$$round.log); \
	    violating=$$(sed -n 's/^eco_route: changed nets in the checked violations: //p' $(ECO_RESULTS)/7_4_route_$$round.log); \
	    [ "$(ECO_ROUTE_METHOD)" != guided ] || [ -z "$$spliced" ] || { cp $$spliced $(ECO_RESULTS)/7_4_splice.odb && \
	      cp $(ECO_RESULTS)/7_4_route_$$round/eco_route_regular.txt $(ECO_RESULTS)/7_4_splice_nets.txt && \
	      echo "eco-route: round $$round spliced every changed net with $$(grep -c . $(ECO_RESULTS)/7_4_splice_nets.txt) nets routed" && break; }; \
	    [ -n "$$held$$stuck$$beside" ] || { echo "eco-route: round $$round failed with no held net to free"; exit 1; }; \
	    [ -z "$$held" ] || printf '%s\n' $$held | tee -a $(ECO_RESULTS)/7_4_routed_nets.txt >> $(ECO_RESULTS)/7_4_round_nets.txt; \
	    [ -z "$$stuck" ] || { printf '%s\n' $$stuck >> $(ECO_RESULTS)/7_4_round_nets.txt; \
	      printf '%s\n' $$stuck | grep -v -x -F -f - $(ECO_RESULTS)/7_4_kept_nets.txt > $(ECO_RESULTS)/7_4_kept_nets.next || true; \
	      mv $(ECO_RESULTS)/7_4_kept_nets.next $(ECO_RESULTS)/7_4_kept_nets.txt; }; \
	    [ -z "$$beside" ] || { printf '%s\n' $$beside >> $(ECO_RESULTS)/7_4_routed_nets.txt; \
	      printf '%s\n' $$violating | sort -u > $(ECO_RESULTS)/7_4_violating_nets.txt; \
	      { cat $(ECO_RESULTS)/7_4_kept_nets.txt; printf '%s\n' $$beside; } | sort -u \
	        | { grep -v -x -F -f $(ECO_RESULTS)/7_4_violating_nets.txt || true; } > $(ECO_RESULTS)/7_4_kept_nets.next; \
	      mv $(ECO_RESULTS)/7_4_kept_nets.next $(ECO_RESULTS)/7_4_kept_nets.txt; \
	      cp $(ECO_RESULTS)/7_4_violating_nets.txt $(ECO_RESULTS)/7_4_round_nets.txt; \
	      cp $$spliced $(ECO_RESULTS)/7_4_spliced_$$round.odb; echo $(ECO_RESULTS)/7_4_spliced_$$round.odb > $(ECO_RESULTS)/7_4_round_input.txt; }; \
	  done && \
	  grep '^eco_route: ' $(ECO_RESULTS)/7_4_route_*.log | tail -8 && \
	  { { [ -f $(ECO_RESULTS)/5_2_route.odb ] && echo clean > $(ECO_RESULTS)/7_4_held.txt; } || \
	    { [ -f $(ECO_RESULTS)/7_4_splice.odb ] && echo splice > $(ECO_RESULTS)/7_4_held.txt; }; } && \
	  [ -f $(ECO_HELD_RESULT) ])

# The guided route: the held-net rounds up to the first that the router ends
# clean. Where the check of its spliced wires passes, that is the route.
# Otherwise the flow's detailed router draws the whole top again with every
# rule between every pair of nets, along the release's global routes for the
# unchanged nets and guides over the spliced wires for the changed ones.
ifeq ($(ECO_ROUTE_METHOD),guided)
ECO_GUIDED_RESULTS := $(TOP_WORK)/results/asap7/lin_top/eco_guided
ECO_GUIDED_ORFS = $(TOP_ORFS) FLOW_VARIANT=eco_guided

eco-route: eco-route-held
	$(call top_stage,eco-route,$(TOP_STAMPS)/eco-route-held $(TOP_SCRIPT_DIR)/eco_route_guides.tcl,End,$(ECO_RESULTS)/5_2_route.odb, \
	  if [ "$$(cat $(ECO_RESULTS)/7_4_held.txt)" = clean ]; then \
	    echo "eco-route: the held-net route passed its check"; \
	  else \
	    rm -rf $(ECO_GUIDED_RESULTS) && mkdir -p $(ECO_GUIDED_RESULTS) && \
	    ECO_GUIDE_INPUT=$(ECO_RESULTS)/7_4_splice.odb ECO_GUIDE_NETS=$(ECO_RESULTS)/7_4_splice_nets.txt RESULTS_DIR=$(ECO_GUIDED_RESULTS) \
	      openroad -no_init -no_splash -exit $(TOP_SCRIPT_DIR)/eco_route_guides.tcl && \
	    cp $(ECO_BASE)/5_1_grt.sdc $(ECO_GUIDED_RESULTS)/5_1_grt.sdc && \
	    $(ECO_GUIDED_ORFS) NUM_CORES=$(ECO_FULL_THREADS) do-5_2_route && \
	    cp $(ECO_GUIDED_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_route.odb; \
	  fi)
endif

else
$(error ECO_ROUTE_METHOD must be guided, held or full, not $(ECO_ROUTE_METHOD))
endif

# Vt swaps chosen on the extracted routes and made in a second session, as in
# the release, whose apply script reads escaped names here. The choice session
# adds the scopes of the new cells' names, so that it times the new nets too.
eco-swap: eco-route
	$(call top_stage,eco-swap,$(TOP_STAMPS)/eco-route $(TOP_SCRIPT_DIR)/top_eco.tcl $(TOP_SCRIPT_DIR)/eco_swap_choose.tcl $(TOP_SCRIPT_DIR)/eco_scopes.tcl $(TOP_SCRIPT_DIR)/eco_swap_apply.tcl,End,$(ECO_RESULTS)/5_3_eco.odb, \
	  rm -f $(ECO_RESULTS)/5_3_eco_swaps.txt && \
	  timeout 1800 env $(ECO_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/eco_swap_choose.tcl RUN_LOG_NAME_STEM=5_3_eco && \
	  timeout 600 env $(ECO_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/eco_swap_apply.tcl RUN_LOG_NAME_STEM=5_3_eco_apply)

# Fill, final report, GDS and a picture, as in the release. Both report
# sessions add the scopes of the new cells' and nets' names when they first
# read the SPEF, which the final report does after writing its views.
ECO_REPORT_SCRIPTS = $(addprefix $(TOP_SCRIPT_DIR)/,top_final_setup.tcl eco_final_setup.tcl eco_report_scopes.tcl eco_scopes.tcl \
  eco_stage_report.tcl top_stage_report.tcl)

eco-final: eco-swap
	$(call top_stage,eco-final,$(TOP_STAMPS)/eco-swap $(TOP_SCRIPT_DIR)/top_fill.tcl $(ECO_REPORT_SCRIPTS),End,$(ECO_RESULTS)/6_final.gds, \
	  $(ECO_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/top_fill.tcl RUN_LOG_NAME_STEM=5_3_fillcell && \
	  $(ECO_ORFS) PRE_FINAL_REPORT_TCL=$(TOP_SCRIPT_DIR)/eco_final_setup.tcl \
	    do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(TOP_SCRIPT_DIR)/eco_stage_report.tcl RUN_LOG_NAME_STEM=6_final_report TOP_REPORT_STAGE=6_final)

# Sign-off of the ECO. Its levels check reads the tile's own run, so run
# signoff-tile first.
.PHONY: signoff-eco eco-checks

signoff-eco: eco-final
	$(SIGNOFF) run signoff/lin_top_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/lin_top_eco.full

# The project's own checks on the ECO's database and sign-off run
ECO_CHECK_VARS = FLAT_TOP_RESULTS=$(ECO_RESULTS) FLAT_OUT=build/flat_timing_eco \
  NETLIST=$(ECO_RESULTS)/6_final.v BENCH=$(ECO_SRC)/tb/lin_top_reset_x_tb.sv RESET_GATE_OUT=build/reset_x_eco \
  SCAN_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
  CHECK_TARGETS_TOP=$(ECO_RESULTS)/6_final.odb CHECK_TARGETS_BENCH=build/signoff/lin_top_eco.full/report.json \
  POWER_TOP_RUN=build/signoff/lin_top_eco.full POWER_OUT=build/power_eco
ECO_CHECKS := reset-check-gate flat-timing clock-skew scan-shift check-targets power-corners

eco-checks:
	@failed=""; \
	for step in $(ECO_CHECKS); do \
	  echo "== eco-checks: $$step"; \
	  $(MAKE) --no-print-directory $$step $(ECO_CHECK_VARS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi; \
	echo "eco-checks: every check passed"

# Hand-off views of release 1.1: the ECO's top with the release's tile. The
# tile's views are those that make tile-handoff-views wrote for release 1.0.
ECO_HANDOFF := build/handoff_eco
ECO_HANDOFF_VIEWS := $(CURDIR)/build/flow/lin_top/handoff_views_eco
ECO_SIGNOFF_RUN := $(CURDIR)/build/signoff/lin_top_eco.full
ECO_HANDOFF_LEVELS = --tile-results $(TILE_RESULTS) --tile-views $(TILE_VIEWS) --tile-sdc $(TILE_HANDOFF_VIEWS) \
  --top-results $(ECO_RESULTS) --top-views $(ECO_HANDOFF_VIEWS) --top-sdc $(ECO_HANDOFF_VIEWS) \
  --top-final-stage eco-final --top-view-stage eco-handoff-views

.PHONY: eco-handoff-views eco-handoff eco-release

eco-handoff-views: eco-final
	@mkdir -p $(ECO_HANDOFF_VIEWS)
	@for corner in slow fast typical; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=top_views_$$corner \
	    TOP_HANDOFF_CORNER=$$corner TOP_HANDOFF_VIEWS=$(ECO_HANDOFF_VIEWS) || exit 1; \
	done
	@$(call standalone_sdc,$(ECO_ORFS),lin_top,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef,$(ECO_HANDOFF_VIEWS), \
	  $(foreach corner,slow fast typical,$(corner) {$(SRAM_LIBERTY) $(TOP_VIEW_DIR)/lin_tile_$(corner).lib}))
	$(PYTHON) scripts/handoff_views.py views --out $(ECO_HANDOFF) $(ECO_HANDOFF_LEVELS)

# Every view of release 1.1 with its manifest, from the databases that the
# tile's run and the ECO's sign-off run judged
eco-handoff: eco-handoff-views
	$(PYTHON) scripts/handoff_views.py collect --out $(ECO_HANDOFF) --bumps signoff/lin_top.bumps.toml $(ECO_HANDOFF_LEVELS) \
	  --tile-signoff $(TILE_SIGNOFF_RUN) --top-signoff $(ECO_SIGNOFF_RUN)
	@ls -l $(ECO_HANDOFF)/*

# The hand-off checks of release 1.0 on the views of release 1.1
.PHONY: eco-handoff-check

eco-handoff-check:
	$(PYTHON) scripts/check_handoff.py --handoff $(ECO_HANDOFF)

# Text views of release 1.1 into release/1.1, checked against its manifest.
# The tile's views go to release/lin_tile, where they must come out unchanged.
ECO_RELEASE := release/1.1

eco-release:
	$(PYTHON) scripts/handoff_views.py release --handoff $(ECO_HANDOFF) --release $(ECO_RELEASE) --tile-release release/lin_tile
	@git diff --quiet -- release/lin_tile || { echo "eco-release: the tile's views differ from the committed ones"; git diff --stat -- release/lin_tile; exit 1; }

# The ECO's new cells and routes on the top of release 1.1
.PHONY: eco-pictures
eco-pictures:
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_PNG=runs/pictures/lin_top_eco_region.png PICTURE_DIE_PNG=runs/pictures/lin_top_eco_die.png \
	  ECO_PICTURE_CELLS=$(ECO_RESULTS)/7_2_place_cells.txt ECO_PICTURE_NETS=$(if $(filter held,$(ECO_ROUTE_METHOD)),$(ECO_RESULTS)/7_4_routed_nets.txt) \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -no_init -exit flow/scripts/eco_picture.tcl
