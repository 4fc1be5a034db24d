# Kasolite-LIN

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 6
export TMPDIR := /tmp

LEVELS := lin_tile lin_top

-include flow/flow.mk
-include flow/top.mk
# mk/eco.mk holds the stages of release 1.1's ECO on the routed top of
# release 1.0. Release 1.2 lays the top out again from its RTL, so the build
# no longer includes them; they run at commit 7b9cddf.
include $(filter-out mk/eco.mk,$(wildcard mk/*.mk))

.PHONY: reset-check reset-check-self-test help test verify flow-check flow-check-steps model-test vectors bench mutants early top-early check-floorplan tools

help:
	@echo "make test          what CI runs: model, bench, placement and checks of every release"
	@echo "make model-test    self-test of the reference model"
	@echo "make vectors       regenerate tests/cases from the model"
	@echo "make bench         sign-off bench and design checks at both levels"
	@echo "make mutants       sign-off mutant runs at both levels"
	@echo "make tile-place    tile through placement"
	@echo "make top-place     top through placement"
	@echo "make grade-verify  model, bench, coverage and mutants of the 1.25 GHz grade"
	@echo "make signoff-1250  the 1.25 GHz grade: both levels, sign-off, checks and hand-off"
	@echo "make signoff       both levels of release 1.2 and of the grade, in one go"

# Tools the project needs
tools:
	@for tool in $(SIGNOFF) yosys openroad verilator iverilog $(PYTHON); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done

# Reference model, as release 1.2's patches leave it
model-test: source
	$(PYTHON) $(SRC)/model/test_lin_model.py

vectors:
	$(PYTHON) tests/cases/gen_vectors.py

# Four-state simulation of the resets in Icarus, and its self-test on a copy
# with one reset removed
reset-check: source
	$(PYTHON) scripts/reset_x_check.py

reset-check-self-test: source
	$(PYTHON) scripts/reset_x_check.py --self-test

# Bench and design checks on the RTL
bench: source
	@for level in $(LEVELS); do \
	  echo "== bench $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/$$level.bench; \
	done

mutants: source
	@for level in $(LEVELS); do \
	  echo "== coverage and mutants $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only coverage,mutants --out build/signoff/$$level.mutants; \
	done

# Early sign-off of the top on its synthesized netlist, with the tile views
# that the top's flow reads
top-early: top-synth
	$(SIGNOFF) run signoff/lin_top.toml -j $(SIGNOFF_JOBS) -D tile_views=$(TOP_VIEW_DIR:$(CURDIR)/%=%) \
	  --early build/flow/lin_top/results/asap7/lin_top/base/1_2_yosys.v --out build/signoff/lin_top.early

# Targets that sign-off doesn't measure: SLVT share per level, the tile's
# starting utilization, channels between tiles and tuning-word latency. The
# latency comes from the sweep run of the top's whole sign-off run.
CHECK_TARGETS_TOP ?= build/flow/lin_top/results/asap7/lin_top/base/6_final.odb
CHECK_TARGETS_BENCH ?= build/signoff/lin_top.full/report.json

.PHONY: check-targets check-targets-self-test

check-targets:
	$(PYTHON) scripts/check_targets.py --top-odb $(CHECK_TARGETS_TOP) --bench $(CHECK_TARGETS_BENCH)

check-targets-self-test:
	$(PYTHON) scripts/check_targets.py --self-test

# Checks on the sources, and the flow's checks up to placement
verify: tools model-test reset-check bench mutants
# The top is placed on views of the placed tile here, so that CI needs no
# routed tile
flow-check:
	$(MAKE) --no-print-directory flow-check-steps TOP_TILE_STAGE=place

flow-check-steps: tile-gpl-check check-floorplan-selftest check-floorplan early top-early \
  top-check-floorplan top-check-floorplan-selftest top-bumps-check check-targets-self-test

# What CI runs: the three groups side by side, each with a log of its own
test:
	@mkdir -p build/ci
	@echo "test: verify, flow-check and grade-ci side by side, logs in build/ci"
	@( set -o pipefail; $(MAKE) --no-print-directory verify 2>&1 | tee build/ci/verify.log | sed -u 's/^/[verify] /' ) & verify=$$!; \
	( set -o pipefail; $(MAKE) --no-print-directory flow-check 2>&1 | tee build/ci/flow.log | sed -u 's/^/[flow] /' ) & flow=$$!; \
	( set -o pipefail; $(MAKE) --no-print-directory grade-ci 2>&1 | tee build/ci/grade.log | sed -u 's/^/[grade] /' ) & grade=$$!; \
	failed=0; passed=0; \
	if wait $$verify; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "test: verify failed"; fi; \
	if wait $$flow; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "test: flow-check failed"; fi; \
	if wait $$grade; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "test: grade-ci failed"; fi; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed = 0

# Layout pictures for the run records, made with the OpenROAD GUI under Xvfb
# $(1) database, $(2) picture name, $(3) um a pixel
define layout_picture
	@mkdir -p runs/pictures
	PICTURE_ODB=$(1) PICTURE_PNG=runs/pictures/$(2).png PICTURE_RESOLUTION=$(3) \
	  timeout 600 xvfb-run -a openroad -no_splash -exit flow/scripts/layout_picture.tcl
endef

.PHONY: pictures
pictures:
	$(call layout_picture,build/flow/lin_tile/results/asap7/lin_tile/base/3_place.odb,lin_tile_place,0.09)
	cp build/flow/lin_top/lin_top_placed.png runs/pictures/lin_top_place.png
	PICTURE_ODB=build/flow/lin_tile/results/asap7/lin_tile/base/6_final.odb PICTURE_PNG=runs/pictures/lin_tile_routed.png \
	  PICTURE_RESOLUTION=0.06 QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -no_init -exit flow/scripts/tile_picture_kinds.tcl

# Both levels of release 1.2 from a clean checkout to GDS with their text
# views, which sign-off compares with release/, sign-off of the tile and then
# the top, the project's own checks, and the hand-off of both levels. The
# tile's sign-off runs beside the top's flow, which needs only the tile's
# views. The 1.25 GHz grade (signoff-1250) runs beside release 1.2 from the
# start, at the same pinned thread counts, because the flows keep
# their 8 threads busy only in parts of each step. Every step runs, and the
# target fails at the end if any of them failed.
SIGNOFF_CHECKS := reset-check reset-check-gate check-targets scan-shift scan-shift-self-test flat-timing clock-skew flat-timing-self-test power-corners

.PHONY: signoff signoff-tile signoff-top
signoff-tile: tile-views
	$(SIGNOFF) run signoff/lin_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/lin_tile.full

# The top's levels check reads the tile's own run, so run signoff-tile first
signoff-top: top-final top-bumps-check
	$(SIGNOFF) run signoff/lin_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/lin_top.full

signoff:
	@failed=""; mkdir -p build; \
	echo "== signoff: signoff-1250, the 1.25 GHz grade, beside release 1.2, log in build/signoff-1250.log"; \
	$(MAKE) --no-print-directory signoff-1250 > build/signoff-1250.log 2>&1 & grade=$$!; \
	echo "== signoff: tile-views"; \
	$(MAKE) --no-print-directory tile-views || failed="$$failed tile-views"; \
	echo "== signoff: tile-handoff-views and signoff-tile, beside top-handoff-views"; \
	{ $(MAKE) --no-print-directory tile-handoff-views > build/signoff-tile.log 2>&1; echo $$? > build/signoff-tile.rc; \
	  $(MAKE) --no-print-directory signoff-tile >> build/signoff-tile.log 2>&1; echo $$? >> build/signoff-tile.rc; } & \
	tile=$$!; \
	$(MAKE) --no-print-directory top-handoff-views || failed="$$failed top-handoff-views"; \
	wait $$tile; cat build/signoff-tile.log; \
	[ "$$(sed -n 1p build/signoff-tile.rc)" = 0 ] || failed="$$failed tile-handoff-views"; \
	[ "$$(sed -n 2p build/signoff-tile.rc)" = 0 ] || failed="$$failed signoff-tile"; \
	for step in handoff-views signoff-top $(SIGNOFF_CHECKS) handoff handoff-check handoff-check-self-test; do \
	  echo "== signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "== signoff: waiting for signoff-1250"; \
	wait $$grade || failed="$$failed signoff-1250"; \
	cat build/signoff-1250.log; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
