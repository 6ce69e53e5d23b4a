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
export PIN_PITCH := 5.52
export PIN_GROUP_GAP := 11.04
export SCAN_PIN_HEIGHT := 0.2

# MACROS
export MACRO_EDGE_MARGIN := 40
export MACRO_BANK_GAP := 60
export MACRO_CHANNEL := 120
export MACRO_MAP_GAP := 60
export MACRO_HALO := 10
export MACRO_ROW_GRID := 6.9
export MACRO_TOP_OFFSET := 0.8

# LANE REGIONS
export LANE_REGION_HEIGHT := 120
export LANE_REGION_DENSITY := 0.3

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
