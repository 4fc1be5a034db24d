# The 1.25 GHz grade: both levels rebuilt at 800 ps from the frozen RTL with
# the patches of releases 1.1 and 1.2 and the grade's own

GRADE_SRC := build/grade_1250/src
GRADE_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/release_1.2/*.patch)) $(sort $(wildcard eco/grade_1250/*.patch))

.PHONY: grade-source grade-model-test grade-bench grade-mutants grade-verify

# Copy the frozen sources and apply the patches of releases 1.1 and 1.2 and
# then the grade's, again only when the content of any of them has changed
grade-source:
	@hash=$$(find rtl model tb tests eco -type f | sort | xargs cat | sha256sum | cut -d' ' -f1); \
	if [ -d $(GRADE_SRC)/rtl ] && [ "$$hash" = "$$(cat $(GRADE_SRC).hash 2>/dev/null)" ]; then \
	  echo "grade-source: sources and patches unchanged"; \
	else \
	  rm -rf $(GRADE_SRC) $(GRADE_SRC).hash; \
	  mkdir -p $(GRADE_SRC); \
	  cp -r rtl model tb tests $(GRADE_SRC)/; \
	  for patch in $(GRADE_PATCHES); do \
	    echo "grade-source: applying $$patch"; \
	    patch -p1 -s -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	  done; \
	  echo $$hash > $(GRADE_SRC).hash; \
	fi

# Self-test of the model, which the grade leaves as release 1.1's
grade-model-test: grade-source
	$(PYTHON) $(GRADE_SRC)/model/test_lin_model.py

# Bench and design checks on the grade's RTL at both levels
grade-bench: grade-source
	@for level in lin_tile_1250 lin_top_1250; do \
	  echo "== bench $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# Coverage and mutants on the grade's RTL at both levels
grade-mutants: grade-source
	@for level in lin_tile_1250 lin_top_1250; do \
	  echo "== coverage and mutants $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only coverage,mutants --out build/signoff/$$level.mutants || exit 1; \
	done

grade-verify: grade-source
	$(MAKE) --no-print-directory grade-model-test grade-bench grade-mutants

# Tile flow of the grade: the release's stage targets with the grade's
# configuration and work folder. Synthesis maps to LVT only, and the repair
# steps may choose RVT or SLVT after it.
GRADE_TILE_WORK := $(CURDIR)/build/flow/lin_tile_1250
GRADE_TILE_VARS = TILE_CONFIG=$(CURDIR)/flow/lin_tile_1250/config.mk TILE_WORK=$(GRADE_TILE_WORK) \
  TILE_SYNTH_DONT_USE='$(TILE_DONT_USE) *_ASAP7_75t_SL *_ASAP7_75t_R'
GRADE_TILE_STAGES := synth floorplan gpl place cts grt route final views

.PHONY: $(addprefix grade-tile-,$(GRADE_TILE_STAGES))

$(addprefix grade-tile-,$(GRADE_TILE_STAGES)): grade-tile-%: grade-source
	$(MAKE) --no-print-directory tile-$* $(GRADE_TILE_VARS)

# The release's routed levels timed at 800 ps with no other change, by stage
# and interface, setup at SS and hold at FF. Run it after make top-final. Its
# record was made on release 1.1's levels, at commit 7b9cddf with make eco-final.
.PHONY: grade-retime

grade-retime:
	@for check in setup hold; do \
	  $(PYTHON) scripts/retime_table.py --check $$check --tile-results $(TILE_RESULTS) --top-results $(TOP_RESULTS) \
	    --tile-views $(TILE_VIEWS) --threads 6 --out build/retime_1250 || exit 1; \
	done

# Top flow of the grade: the release's stage targets with the grade's
# configuration, tile views and constraints. Synthesis maps to LVT only.
GRADE_TOP_WORK := $(CURDIR)/build/flow/lin_top_1250
GRADE_TILE_RESULTS := $(GRADE_TILE_WORK)/results/asap7/lin_tile/base
GRADE_TOP_VARS = $(GRADE_TILE_VARS) GRADE_TOP=1250 TOP_CONFIG=$(CURDIR)/flow/lin_top_1250/config.mk \
  TOP_WORK=$(GRADE_TOP_WORK) TOP_TILE_RESULTS=$(GRADE_TILE_RESULTS) \
  TOP_VIEW_DIR=$(if $(filter place,$(TOP_TILE_STAGE)),$(GRADE_TOP_WORK)/views,$(GRADE_TILE_WORK)/views) \
  TOP_RTL_FILES='$$(wildcard $(CURDIR)/$(GRADE_SRC)/rtl/lin_*.sv)' \
  TOP_SDC_FILES='$(CURDIR)/constraints/lin_top_1250.func.sdc $(CURDIR)/constraints/lin_top_1250.shift.sdc' \
  TOP_FINAL_INPUTS='$$(TOP_STAMPS)/top-eco $$(TOP_SCRIPT_DIR)/top_fill.tcl $$(TOP_SCRIPT_DIR)/top_final_setup.tcl $(GRADE_TILE_RESULTS)/6_final.gds'
GRADE_TOP_STAGES := tile-views synth floorplan place cts grt route eco final

ifeq ($(GRADE_TOP),1250)
top-synth: TOP_DONT_USE += *_ASAP7_75t_R *_ASAP7_75t_SL
TOP_PLACE_INPUTS += $(TOP_SCRIPT_DIR)/grade_top_ports.tcl $(TOP_SCRIPT_DIR)/grade_top_scan_ends.tcl
TOP_CTS_INPUTS += $(TOP_SCRIPT_DIR)/grade_top_cts_repair.tcl
TOP_GRT_INPUTS += $(TOP_SCRIPT_DIR)/grade_top_grt_repair.tcl
endif

.PHONY: $(addprefix grade-top-,$(GRADE_TOP_STAGES))

$(addprefix grade-top-,$(GRADE_TOP_STAGES)): grade-top-%: grade-source
	$(MAKE) --no-print-directory top-$* $(GRADE_TOP_VARS)

# Text views of the grade (abstract, Liberty a corner, stand-alone SDC) into
# build/handoff_1250, where the grade's sign-off compares them with
# release/2.0, and every view with its manifest once both levels are signed off
GRADE_HANDOFF := build/handoff_1250
GRADE_TOP_RESULTS := $(GRADE_TOP_WORK)/results/asap7/lin_top/base
GRADE_HANDOFF_VARS = HANDOFF=$(GRADE_HANDOFF) TILE_HANDOFF_VIEWS=$(GRADE_TILE_WORK)/handoff_views \
  TOP_HANDOFF_VIEWS=$(GRADE_TOP_WORK)/handoff_views \
  TILE_HANDOFF_SDC='func:constraints/lin_tile_1250.func.sdc shift:constraints/lin_tile_1250.shift.sdc' \
  TOP_HANDOFF_SDC='func:constraints/lin_top_1250.func.sdc shift:constraints/lin_top_1250.shift.sdc' \
  TILE_SIGNOFF_RUN=$(CURDIR)/build/signoff/lin_tile_1250.full TOP_SIGNOFF_RUN=$(CURDIR)/build/signoff/lin_top_1250.full

.PHONY: grade-tile-handoff-views grade-top-handoff-views grade-handoff grade-handoff-check grade-lef-check \
  grade-lef-check-self-test grade-release

grade-tile-handoff-views: grade-source
	$(MAKE) --no-print-directory tile-handoff-views $(GRADE_TILE_VARS) $(GRADE_HANDOFF_VARS)

grade-top-handoff-views: grade-source
	$(MAKE) --no-print-directory top-handoff-views $(GRADE_TOP_VARS) $(GRADE_HANDOFF_VARS)

grade-handoff: grade-source
	$(MAKE) --no-print-directory handoff $(GRADE_TOP_VARS) $(GRADE_HANDOFF_VARS)

grade-handoff-check:
	$(PYTHON) scripts/check_handoff.py --handoff $(GRADE_HANDOFF)

# The grade is a drop-in part, so both abstracts must equal release 1.1's
# byte for byte
GRADE_LEF_PAIRS := release/lin_tile/lin_tile.lef:$(GRADE_HANDOFF)/lin_tile/lin_tile.lef \
  release/1.1/lin_top/lin_top.lef:$(GRADE_HANDOFF)/lin_top/lin_top.lef

grade-lef-check:
	@failed=0; \
	for pair in $(GRADE_LEF_PAIRS); do \
	  released=$${pair%%:*}; built=$${pair#*:}; \
	  if [ ! -f $$released ] || [ ! -f $$built ]; then echo "grade-lef-check: FAIL missing $$released or $$built"; failed=1; \
	  elif diff -q $$released $$built > /dev/null; then echo "grade-lef-check: $$built equals $$released"; \
	  else echo "grade-lef-check: FAIL $$built differs from $$released"; diff $$released $$built | head -10; failed=1; fi; \
	done; \
	[ $$failed = 0 ] && echo "grade-lef-check: PASS"

# The check must fail on an abstract with one pin shape moved
grade-lef-check-self-test:
	@mkdir -p build/grade_1250/lef_self_test/lin_tile
	@sed '0,/^ *RECT /s/^\( *RECT  *\)\([0-9]\)/\11\2/' release/lin_tile/lin_tile.lef > build/grade_1250/lef_self_test/lin_tile/lin_tile.lef
	@if $(MAKE) --no-print-directory grade-lef-check GRADE_LEF_PAIRS=release/lin_tile/lin_tile.lef:build/grade_1250/lef_self_test/lin_tile/lin_tile.lef \
	  > build/grade_1250/lef_self_test/log 2>&1; then \
	  echo "grade-lef-check-self-test: FAIL (a changed abstract passed)"; exit 1; fi
	@grep -q "FAIL .* differs from" build/grade_1250/lef_self_test/log || { echo "grade-lef-check-self-test: FAIL (no difference reported)"; exit 1; }
	@echo "grade-lef-check-self-test: PASS"

# Text views of release 2.0, checked against its manifest
grade-release:
	$(PYTHON) scripts/handoff_views.py release --handoff $(GRADE_HANDOFF) --release release/2.0 --tile-release release/2.0/lin_tile

# Sign-off of the grade's levels. The top's levels check reads the tile's own
# run, so run the tile's first.
.PHONY: grade-signoff-tile grade-signoff-top grade-checks grade-check-targets

grade-signoff-tile: grade-tile-handoff-views
	$(SIGNOFF) run signoff/lin_tile_1250.toml -j $(SIGNOFF_JOBS) --out build/signoff/lin_tile_1250.full

grade-signoff-top: grade-top-handoff-views
	$(SIGNOFF) run signoff/lin_top_1250.toml -j $(SIGNOFF_JOBS) --out build/signoff/lin_top_1250.full

# The project's own checks at 800 ps on the grade's databases and sign-off runs
GRADE_CHECK_VARS = FLAT_TILE_RESULTS=$(GRADE_TILE_RESULTS) FLAT_TOP_RESULTS=$(GRADE_TOP_RESULTS) \
  FLAT_SDC=constraints/lin_top_1250.func.sdc FLAT_OUT=build/flat_timing_1250 \
  NETLIST=$(GRADE_TOP_RESULTS)/6_final.v TILE_NETLIST=$(GRADE_TILE_RESULTS)/6_final.v \
  BENCH=$(GRADE_SRC)/tb/lin_top_reset_x_tb.sv RESET_GATE_OUT=build/reset_x_1250 \
  SCAN_TILE_NETLIST=$(GRADE_TILE_RESULTS)/6_final.v SCAN_TOP_NETLIST=$(GRADE_TOP_RESULTS)/6_final.v SCAN_OUT=build/scan_shift_1250 \
  POWER_TILE_RUN=build/signoff/lin_tile_1250.full POWER_TOP_RUN=build/signoff/lin_top_1250.full \
  POWER_TILE_VIEWS=$(GRADE_TILE_WORK)/views POWER_OUT=build/power_1250 POWER_LIMITS=signoff/lin_top_1250.limits.toml \
  POWER_CONFIG_lin_top=flow/lin_top_1250/config.mk
GRADE_CHECKS := reset-check-gate flat-timing clock-skew scan-shift grade-check-targets power-corners

grade-checks:
	@failed=""; \
	for step in $(GRADE_CHECKS); do \
	  echo "== grade-checks: $$step"; \
	  $(MAKE) --no-print-directory $$step $(GRADE_CHECK_VARS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-checks: failed:$$failed"; exit 1; fi; \
	echo "grade-checks: every check passed"

# SLVT share per level, channels and tuning-word latency. The grade keeps
# release 1.0's outline, so the tile's starting utilization is not a target
# of the grade.
grade-check-targets:
	$(PYTHON) scripts/check_targets.py --items slvt,channels,latency --tile-odb $(GRADE_TILE_RESULTS)/6_final.odb \
	  --top-odb $(GRADE_TOP_RESULTS)/6_final.odb --tile-floorplan $(GRADE_TILE_RESULTS)/2_floorplan.odb \
	  --bench build/signoff/lin_top_1250.full/report.json

# The grade alone from a clean checkout: both levels to GDS, their sign-off,
# the project's checks at 800 ps and the hand-off. The tile's sign-off runs
# beside the top's flow, which needs only the tile's views. Every step runs,
# and the target fails at the end if any of them failed.
GRADE_STEPS := grade-signoff-top grade-checks grade-handoff grade-handoff-check grade-lef-check grade-lef-check-self-test

.PHONY: signoff-1250

signoff-1250:
	@failed=""; mkdir -p build/grade_1250; \
	echo "== signoff-1250: grade-tile-views"; \
	$(MAKE) --no-print-directory grade-tile-views || failed="$$failed grade-tile-views"; \
	echo "== signoff-1250: grade-signoff-tile, beside grade-top-handoff-views"; \
	{ $(MAKE) --no-print-directory grade-signoff-tile > build/grade_1250/signoff-tile.log 2>&1; \
	  echo $$? > build/grade_1250/signoff-tile.rc; } & tile=$$!; \
	$(MAKE) --no-print-directory grade-top-handoff-views || failed="$$failed grade-top-handoff-views"; \
	wait $$tile; cat build/grade_1250/signoff-tile.log; \
	[ "$$(cat build/grade_1250/signoff-tile.rc)" = 0 ] || failed="$$failed grade-signoff-tile"; \
	for step in $(GRADE_STEPS); do \
	  echo "== signoff-1250: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-1250: failed:$$failed"; exit 1; fi; \
	echo "signoff-1250: every step passed"

# What CI runs on the grade: the model, the bench, coverage and mutants at
# both levels, the tile through placement with sign-off's early checks, and
# the top's early checks on its synthesized netlist with views of the placed
# tile
.PHONY: grade-early grade-top-early grade-ci

grade-early: grade-source
	$(MAKE) --no-print-directory grade-tile-place
	$(SIGNOFF) run signoff/lin_tile_1250.toml -j 4 --early $(GRADE_TILE_RESULTS:$(CURDIR)/%=%)/3_place.odb \
	  --out build/signoff/lin_tile_1250.early

grade-top-early: grade-source
	$(MAKE) --no-print-directory grade-top-synth TOP_TILE_STAGE=place
	$(SIGNOFF) run signoff/lin_top_1250.toml -j 4 -D tile_views=build/flow/lin_top_1250/views \
	  --early build/flow/lin_top_1250/results/asap7/lin_top/base/1_2_yosys.v --out build/signoff/lin_top_1250.early

grade-ci: grade-source
	$(MAKE) --no-print-directory grade-verify grade-lef-check-self-test
	$(MAKE) --no-print-directory grade-early grade-top-early
