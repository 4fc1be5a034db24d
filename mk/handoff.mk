# Hand-off views

HANDOFF := build/handoff
RELEASE := release/1.2
TOP_HANDOFF_VIEWS := $(CURDIR)/build/flow/lin_top/handoff_views
TILE_HANDOFF_VIEWS := $(CURDIR)/build/flow/lin_tile/handoff_views
TOP_SIGNOFF_RUN := $(CURDIR)/build/signoff/lin_top.full
TILE_SIGNOFF_RUN := $(CURDIR)/build/signoff/lin_tile.full
SRAM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# The committed SDC of each mode, as mode:file, where a level's differ from
# constraints/LEVEL.MODE.sdc
TILE_HANDOFF_SDC ?=
TOP_HANDOFF_SDC ?=

# Stand-alone SDC of each mode, written from the committed one on the routed
# database with the flow's own extraction, so that it needs no sign-off run.
# $(1) ORFS command, $(2) level, $(3) database, $(4) SPEF, $(5) views folder,
# $(6) macro Liberty a corner, $(7) the committed SDC of each mode as
# mode:file, by default constraints/LEVEL.MODE.sdc
define standalone_sdc
	for pair in $(or $(7),func:constraints/$(2).func.sdc shift:constraints/$(2).shift.sdc); do \
	  mode=$${pair%%:*}; \
	  rm -f $(5)/$(2).$$mode.sdc; \
	  $(1) run RUN_SCRIPT=$(CURDIR)/scripts/standalone_sdc.tcl RUN_LOG_NAME_STEM=standalone_sdc_$$mode \
	    SDC_LEVEL=$(2) SDC_MODE=$$mode SDC_SOURCE=$(CURDIR)/$${pair#*:} \
	    SDC_OUTPUT=$(5)/$(2).$$mode.sdc SDC_ODB=$(3) SDC_SPEF=$(4) \
	    SDC_EXTRA_LIBS='$(6)' || exit 1; \
	  [ -s $(5)/$(2).$$mode.sdc ] || { echo "$(2): no stand-alone $$mode SDC"; exit 1; }; \
	done
endef

.PHONY: top-handoff-views tile-handoff-views handoff-views handoff handoff-check handoff-check-self-test release

# Liberty a corner and the abstract, each corner in its own session, then the
# stand-alone SDCs, and the level's text views with their headers into
# build/handoff, where sign-off compares them with release/ under [[rebuilt]]
top-handoff-views: top-final
	@mkdir -p $(TOP_HANDOFF_VIEWS)
	@for corner in slow fast typical; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_views.tcl RUN_LOG_NAME_STEM=top_views_$$corner \
	    TOP_HANDOFF_CORNER=$$corner TOP_HANDOFF_VIEWS=$(TOP_HANDOFF_VIEWS) || exit 1; \
	done
	@$(call standalone_sdc,$(TOP_ORFS),lin_top,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$(TOP_HANDOFF_VIEWS), \
	  $(foreach corner,slow fast typical,$(corner) {$(SRAM_LIBERTY) $(TOP_VIEW_DIR)/lin_tile_$(corner).lib}),$(TOP_HANDOFF_SDC))
	$(PYTHON) scripts/handoff_views.py views --level lin_top --out $(HANDOFF) $(HANDOFF_LEVELS)

# The tile's abstract and Liberty come from tile-views; its text views go to
# build/handoff as the top's do
tile-handoff-views: tile-views
	@mkdir -p $(TILE_HANDOFF_VIEWS)
	@$(call standalone_sdc,$(TILE_ORFS),lin_tile,$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef,$(TILE_HANDOFF_VIEWS), \
	  slow {} fast {} typical {},$(TILE_HANDOFF_SDC))
	$(PYTHON) scripts/handoff_views.py views --level lin_tile --out $(HANDOFF) $(HANDOFF_LEVELS)

HANDOFF_LEVELS = --tile-results $(TILE_RESULTS) --tile-views $(TILE_VIEWS) --tile-sdc $(TILE_HANDOFF_VIEWS) \
  --top-results $(TOP_RESULTS) --top-views $(TOP_HANDOFF_VIEWS) --top-sdc $(TOP_HANDOFF_VIEWS)

# The text views of both levels (abstract, Liberty a corner, stand-alone SDC),
# which sign-off compares with release/ under [[rebuilt]]. They need no
# sign-off run, so they stand in build/handoff before sign-off starts.
handoff-views: tile-handoff-views top-handoff-views

# Every view of both levels with the manifest. The databases must be the ones
# that the sign-off runs judged, whose parasitics are handed off.
handoff: handoff-views
	$(PYTHON) scripts/handoff_views.py collect --out $(HANDOFF) --bumps signoff/lin_top.bumps.toml $(HANDOFF_LEVELS) \
	  --tile-signoff $(TILE_SIGNOFF_RUN) --top-signoff $(TOP_SIGNOFF_RUN)
	@ls -l $(HANDOFF)/*

# Checks of the top's views as they stand in build/handoff, without building them
handoff-check:
	$(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF)

# The same checks on bad copies (tests/cases/handoff_faults.py), each of which must fail
handoff-check-self-test:
	$(PYTHON) scripts/check_handoff.py --handoff $(HANDOFF) --self-test

# Text views into release/ from build/handoff as it stands, checked against
# the manifest and copied with it once make handoff has written one
release:
	$(PYTHON) scripts/handoff_views.py release --handoff $(HANDOFF) --release $(RELEASE) --tile-release release/lin_tile
