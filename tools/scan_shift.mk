# SCAN SHIFT SIMULATION
# scripts/scan_shift.sh writes the file list, with the chain lengths as plusargs, and reads the log.
# The kit's cell models compile without timing only with FUNCTIONAL defined and UNIT_DELAY empty.
include tools/tools.mk

SCAN_SHIFT_TOP := scan_shift_tb
SCAN_SHIFT_OPTIONS := --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --seed 1

.PHONY: scan-shift-sim
scan-shift-sim:
	$(SIM) sim -f $(FILE_LIST) --top $(SCAN_SHIFT_TOP) $(SCAN_SHIFT_OPTIONS) > $(LOG) 2>&1
