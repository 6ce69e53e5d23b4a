# DESIGN
export DESIGN_NAME := bottrop_vre
export FLOW_SDC := constraints/func.sdc

# FLOORPLAN
export CORE_UTILIZATION := 46
export CORE_ASPECT := 2
export CORE_MARGIN_X := 10.58
export CORE_MARGIN_Y := 5.44

# PINS
export PIN_ORDER := flow/pin_order.tsv
export PHY_VIEW := flow/phy_pins.lef
export PHY_OFFSET_X := 1362.75
export PIN_PITCH := 5.52
export PIN_GROUP_GAP := 11.04
export SCAN_PIN_HEIGHT := 0.2

# The floorplan check reads the PHY view under a name of its own, so that a test can hand it another
# view without making the pins stage run again.
export CHECK_PHY_VIEW ?= $(PHY_VIEW)

# MACROS
export MACRO_EDGE_MARGIN := 40
export MACRO_BANK_GAP := 60
export MACRO_CHANNEL := 120
export MACRO_MAP_GAP := 60
export MACRO_HALO := 10
export MACRO_ROW_GRID := 6.9
export MACRO_TOP_OFFSET := 0.8
# The surface map is found by its master, with its port-0 data face on MACRO_MAP_DATA_SIDE. The 1024x8
# reads port 1 on its north face, toward the read register, so port 0 faces south.
export MACRO_MAP_MASTER := sky130_sram_1kbyte_1rw1r_8x1024_8
export MACRO_MAP_DATA_SIDE := south

# LANE REGIONS
# The regions hold the lane logic as well as its registers since run 06. At 0.3 they stood 260 um tall,
# the core logic moved up with them, and the core_clk tree grew two levels (3.25 ns before routing).
export LANE_REGION_WIDTH := 200
export LANE_REGION_DENSITY := 0.4

# POWER GRID
export TAP_DISTANCE := 14
export GRID_MET4_WIDTH := 1.6
export GRID_MET4_PITCH := 27.14
export GRID_MET5_WIDTH := 1.6
export GRID_MET5_PITCH := 27.2

# PLACEMENT
export SIGNAL_LAYERS := met1-met4
export CLOCK_LAYERS := met3-met4
export PLACE_DENSITY := 0.6
export PLACE_SEED := 1
export MAX_FANOUT := 20

# SCAN CHAINS
export SCAN_SDC := constraints/shift.sdc
export SCAN_STRIP_WIDTH := 16

# CLOCK TREE
# Plans are insertion and skew in ns at the slow corner, before repair and routing.
export CTS_MAX_SKEW := 0
export CTS_CLUSTER_DIAMETER := 60
export CORE_CLOCK_PLAN := 3.0 0.5
export LANE_CLOCK_PLAN := 2.5 0.3

# TIMING REPAIR
# Both repairs aim past zero, because the estimates before detailed routing differ from extraction.
export SETUP_MARGIN := 0.05
export HOLD_MARGIN := 0.1

# GLOBAL ROUTING
# The congestion map shows 22 overflowed tracks in six tiles of the surface detector's profile logic,
# and none elsewhere. The detailed router clears them in its first passes, so every layer keeps the
# platform's 0.2.
export GRT_ADJUST_MET1 := 0.2
export GRT_ADJUST_MET2 := 0.2
export GRT_ADJUST_MET3 := 0.2
export GRT_ADJUST_MET4 := 0.2
export ANTENNA_MARGIN := 30

# FINISHING
export FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
export EXTRACT_RULES_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export EXTRACT_RULES_FAST := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# ECO
# The ECO stage repairs the routed layout on extracted parasitics to the margins of the earlier repairs.
# A layout that meets them passes through unchanged.
export ECO_SETUP_MARGIN := $(SETUP_MARGIN)
export ECO_HOLD_MARGIN := $(HOLD_MARGIN)
export ECO_ANTENNA_ROUNDS := 3
