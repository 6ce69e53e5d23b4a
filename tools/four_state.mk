# FOUR-STATE SIMULATION
# scripts/four_state.sh writes the file list and reads the log. The kit's cell models compile
# without timing only with FUNCTIONAL defined and UNIT_DELAY empty.
include tools/tools.mk

FOUR_STATE_TOP := four_state_tb
FOUR_STATE_NETLIST ?=
FOUR_STATE_STITCHED ?=
FOUR_STATE_SPARE_DIR ?=
FOUR_STATE_OPTIONS := --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --seed 1 -G CORE_PERIOD=$(or $(FOUR_STATE_PERIOD_NS),12.5) \
	$(if $(FOUR_STATE_NETLIST),-DFOUR_STATE_NETLIST -nospecify) $(if $(FOUR_STATE_STITCHED),-DFOUR_STATE_STITCHED) \
	$(if $(FOUR_STATE_SPARE_DIR),-DFOUR_STATE_SPARE_FLOPS -I $(FOUR_STATE_SPARE_DIR))

.PHONY: four-state
four-state:
	$(SIM) sim -f $(FILE_LIST) --top $(FOUR_STATE_TOP) $(FOUR_STATE_OPTIONS) > $(LOG) 2>&1
