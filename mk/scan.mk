# Scan shift simulation

# Either netlist can be a placed database (.odb) while the routed one is not built
SCAN_TILE_NETLIST ?= build/flow/lin_tile/results/asap7/lin_tile/base/6_final.v
SCAN_TOP_NETLIST ?= build/flow/lin_top/results/asap7/lin_top/base/6_final.v
SCAN_OUT ?= build/scan_shift
SCAN_SHIFT_ARGS = --tile-netlist $(SCAN_TILE_NETLIST) --netlist $(SCAN_TOP_NETLIST) --jobs 4 --out $(SCAN_OUT)

.PHONY: scan-shift scan-shift-self-test

# Flush every chain of the tile and the top
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_ARGS)

# Cut one chain at each level, which must fail
scan-shift-self-test:
	$(PYTHON) scripts/scan_shift.py $(SCAN_SHIFT_ARGS) --self-test
