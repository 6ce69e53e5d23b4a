# ECO ROUTING
# The router's own antenna repair in the detailed route of a metal-only change: metal bridges only,
# so that no cell is added.
ECO_ROUTE_OPTIONS := -bridge_antennas
export ECO_ROUTE_OPTIONS
