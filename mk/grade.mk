# The 1.25 GHz grade: both levels rebuilt at 800 ps from the frozen RTL with
# release 1.1's patches and the grade's own

GRADE_SRC := build/grade_1250/src
GRADE_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/grade_1250/*.patch))

.PHONY: grade-source grade-model-test grade-bench grade-mutants grade-verify

# Copy the frozen sources and apply release 1.1's patches and then the
# grade's, again only when the content of either has changed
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

# Release 1.1's routed levels timed at 800 ps with no other change, by stage
# and interface, setup at SS and hold at FF. Run it after make eco-final.
.PHONY: grade-retime

grade-retime:
	@for check in setup hold; do \
	  $(PYTHON) scripts/retime_table.py --check $$check --tile-results $(TILE_RESULTS) --top-results $(ECO_RESULTS) \
	    --tile-views $(TILE_VIEWS) --threads 6 --out build/retime_1250 || exit 1; \
	done

# Top flow of the grade: the release's stage targets with the grade's
# configuration, tile views and constraints. Synthesis maps to LVT only.
GRADE_TOP_WORK := $(CURDIR)/build/flow/lin_top_1250
GRADE_TILE_RESULTS := $(GRADE_TILE_WORK)/results/asap7/lin_tile/base
GRADE_TOP_VARS = $(GRADE_TILE_VARS) GRADE_TOP=1250 TOP_CONFIG=$(CURDIR)/flow/lin_top_1250/config.mk \
  TOP_WORK=$(GRADE_TOP_WORK) TOP_TILE_RESULTS=$(GRADE_TILE_RESULTS) TOP_VIEW_DIR=$(GRADE_TILE_WORK)/views \
  TOP_RTL_FILES='$$(wildcard $(CURDIR)/$(GRADE_SRC)/rtl/lin_*.sv)' \
  TOP_SDC_FILES='$(CURDIR)/constraints/lin_top_1250.func.sdc $(CURDIR)/constraints/lin_top_1250.shift.sdc' \
  TOP_FINAL_INPUTS='$$(TOP_STAMPS)/top-eco $$(TOP_SCRIPT_DIR)/top_fill.tcl $$(TOP_SCRIPT_DIR)/top_final_setup.tcl $(GRADE_TILE_RESULTS)/6_final.gds'
GRADE_TOP_STAGES := tile-views synth floorplan place cts grt route eco final

ifeq ($(GRADE_TOP),1250)
top-synth: TOP_DONT_USE += *_ASAP7_75t_R *_ASAP7_75t_SL
TOP_PLACE_INPUTS += $(TOP_SCRIPT_DIR)/grade_top_ports.tcl $(TOP_SCRIPT_DIR)/grade_top_scan_ends.tcl
endif

.PHONY: $(addprefix grade-top-,$(GRADE_TOP_STAGES))

$(addprefix grade-top-,$(GRADE_TOP_STAGES)): grade-top-%: grade-source
	$(MAKE) --no-print-directory top-$* $(GRADE_TOP_VARS)
