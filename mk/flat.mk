# Flat timing and core skew across the hierarchy

FLAT_OUT ?= build/flat_timing
FLAT_TILE_RESULTS ?= build/flow/lin_tile/results/asap7/lin_tile/base
FLAT_TOP_RESULTS ?= build/flow/lin_top/results/asap7/lin_top/base
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_SDC ?= constraints/lin_top.func.sdc

# Four threads in all, shared by the two corners' sessions
FLAT_THREADS ?= 4

FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --threads $(FLAT_THREADS) \
  --tile-netlist $(FLAT_TILE_NETLIST) --tile-spef $(FLAT_TILE_SPEF) \
  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) --sdc $(FLAT_SDC)

.PHONY: flat-timing clock-skew flat-timing-self-test

flat-timing:
	$(FLAT_TIMING) --checks timing --out $(FLAT_OUT)/timing

clock-skew:
	$(FLAT_TIMING) --checks skew --out $(FLAT_OUT)/skew

# Both checks on planted faults: a slow net and a late tile clock in copies of
# the top's SPEF, a missing SPEF, a crash, a time-out and more
flat-timing-self-test:
	$(FLAT_TIMING) --self-test --out $(FLAT_OUT)/self_test
