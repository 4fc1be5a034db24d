# Power of both levels at every corner

POWER_OUT ?= build/power
POWER_TILE_RUN ?= build/signoff/lin_tile.full
POWER_TOP_RUN ?= build/signoff/lin_top.full
POWER_TILE_VIEWS ?= build/flow/lin_tile/views
POWER_LIMITS ?= signoff/lin_top.limits.toml
POWER_CONFIG_lin_tile ?= flow/lin_tile/config.mk
POWER_CONFIG_lin_top ?= flow/lin_top/config.mk
POWER_CORNERS := SS TT FF
POWER_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_SRAM_LIBERTY = $(POWER_NLDM)/fakeram_256x128.lib

# Standard cells of a level at a corner, in the Vts of its flow
# $(1) level, $(2) corner
power_vts = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(POWER_CONFIG_$(1)))
power_cells = $(foreach vt,$(call power_vts,$(1)),$(addprefix $(POWER_NLDM)/asap7sc7p5t_, \
  AO_$(vt)_$(2)_nldm_211120.lib.gz INVBUF_$(vt)_$(2)_nldm_220122.lib.gz OA_$(vt)_$(2)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(2)_nldm_220123.lib SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz))
power_tile_view = $(POWER_TILE_VIEWS)/lin_tile_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)).lib
power_libs_lin_tile = $(call power_cells,lin_tile,$(1))
power_libs_lin_top = $(call power_cells,lin_top,$(1)) $(POWER_OUT)/views/fakeram_256x128_$(1).lib $(POWER_OUT)/views/lin_tile_$(1).lib
power_run_lin_tile = $(POWER_TILE_RUN)
power_run_lin_top = $(POWER_TOP_RUN)

# Macro views with combinational arcs
# OpenSTA drops the workload's activity on the nets behind a macro's clocked
# outputs, so the top reads copies of the tile and SRAM views in which those
# arcs are combinational, as sign-off's power check does.
POWER_COMBINATIONAL = sed -E 's/timing_type\s*:\s*"?(rising|falling)_edge"?/timing_type : combinational/'

# Every file that the six runs read
POWER_INPUTS = scripts/power_corners.tcl $(POWER_LIMITS) $(POWER_SRAM_LIBERTY) \
  $(foreach level,lin_tile lin_top,$(foreach file,activity/activity.tcl layout/final.odb power/ports.sdc, \
    $(power_run_$(level))/$(file)) $(foreach corner,$(POWER_CORNERS), \
    $(power_run_$(level))/parasitics/$(corner).spef $(call power_cells,$(level),$(corner)))) \
  $(foreach corner,$(POWER_CORNERS),$(call power_tile_view,$(corner)))

POWER_LOGS = $(foreach level,lin_tile lin_top,$(foreach corner,$(POWER_CORNERS),$(POWER_OUT)/$(level)_$(corner).log))

# Run one level at one corner and keep its log
# $(1) level, $(2) corner, $(3) more settings
define power_run
	@echo "power-corners: $(1) at $(2)"
	@mkdir -p $(POWER_OUT)
	@POWER_LEVEL=$(1) POWER_CORNER=$(2) POWER_RUN=$(power_run_$(1)) POWER_LIBS='$(call power_libs_$(1),$(2))' $(3) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_corners.tcl 2>&1 | tee $@.partial
	@grep -Eq '^RESULT $(1) $(2) [0-9.]+ ' $@.partial || { echo "power-corners: no figure in $@.partial"; exit 1; }
	@mv $@.partial $@
endef

# Level by corner, then the split of each run, from the RESULT lines of the logs
define POWER_TABLE
$$1 == "RESULT" {
  for (field = 4; field <= 12; field++) {
    if ($$field !~ /^[0-9]+(\.[0-9]+)?$$/) {
      print "power-corners: unreadable figure in " FILENAME ": " $$0 > "/dev/stderr"
      failed = 1
    }
  }
  total[$$2, $$3] = $$4
  split_lines = split_lines sprintf("%-9s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f\n", $$2, $$3, $$5, $$6, $$7, $$8, $$4)
  if ($$9 > 0) {
    note = sprintf("Macros are the %d lin_tile of lin_top, each at the tile's total at the same corner,\nand %.1f mW for each of its %d fakeram_256x128 from the sign-off configuration. The SRAMs'\nown Liberty power is in the other columns and comes from a typical model at every\ncorner, so the lin_top figures are estimates.\n", $$9, $$12, $$11)
  }
}
END {
  count = split(corners, corner, " ")
  printf "Power at the sustained workload (mW)\n\n%-9s", "level"
  for (column = 1; column <= count; column++) printf " %9s", corner[column]
  printf "\n"
  split("lin_tile lin_top", level, " ")
  for (row = 1; row <= 2; row++) {
    printf "%-9s", level[row]
    for (column = 1; column <= count; column++) {
      if (!((level[row], corner[column]) in total)) {
        print "power-corners: no figure for " level[row] " at " corner[column] > "/dev/stderr"
        failed = 1
      }
      printf " %9.3f", total[level[row], corner[column]]
    }
    printf "\n"
  }
  printf "\nSplit of each run (mW)\n\n%-9s %-6s %9s %9s %9s %9s %9s\n", "level", "corner", "internal", "switching", "leakage", "macros", "total"
  printf "%s\n%s", split_lines, note
  exit failed
}
endef
export POWER_TABLE

.PHONY: power-corners

# Tile at every corner, then the top, at most two sessions at once
power-corners:
	@echo "power-corners: checking inputs"
	@missing=0; for file in $(POWER_INPUTS); do \
	  [ -f $$file ] || { echo "power-corners: missing $$file"; missing=1; }; \
	done; \
	[ $$missing = 0 ]
	@$(MAKE) --no-print-directory -j2 $(POWER_LOGS)
	@echo "power-corners: writing $(POWER_OUT)/power_corners.txt"
	@awk -v corners="$(POWER_CORNERS)" "$$POWER_TABLE" $(POWER_LOGS) > $(POWER_OUT)/power_corners.txt || \
	  { rm -f $(POWER_OUT)/power_corners.txt; exit 1; }
	@cat $(POWER_OUT)/power_corners.txt

$(POWER_OUT)/lin_tile_%.log: scripts/power_corners.tcl mk/power.mk $(POWER_TILE_RUN)/layout/final.odb $(POWER_TILE_RUN)/parasitics/%.spef \
  $(POWER_TILE_RUN)/activity/activity.tcl
	$(call power_run,lin_tile,$*)

# Each tile counts with its own figure at the same corner, and each SRAM with
# its Liberty power and the allowance in the sign-off configuration
$(POWER_OUT)/lin_top_%.log: $(POWER_OUT)/lin_tile_%.log scripts/power_corners.tcl mk/power.mk $(POWER_TOP_RUN)/layout/final.odb \
  $(POWER_TOP_RUN)/parasitics/%.spef $(POWER_TOP_RUN)/activity/activity.tcl $(POWER_LIMITS)
	@mkdir -p $(POWER_OUT)/views
	@$(POWER_COMBINATIONAL) $(call power_tile_view,$*) > $(POWER_OUT)/views/lin_tile_$*.lib
	@$(POWER_COMBINATIONAL) $(POWER_SRAM_LIBERTY) > $(POWER_OUT)/views/fakeram_256x128_$*.lib
	$(call power_run,lin_top,$*,POWER_TILE_MW=$$(awk '$$1 == "RESULT" {print $$4}' $<) POWER_SRAM_MW=$(power_sram_mw))

power_sram_mw = $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("$(POWER_LIMITS)", "rb"))["power"]["macro_mw"]["fakeram_256x128"])')
