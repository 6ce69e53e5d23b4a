# FLOORPLAN
# Release 1.0's die and core, so that the chip takes the grade in the same slot.
GRADE_SETTINGS := FLOORPLAN_VARS="DIE_AREA CORE_AREA" DIE_AREA="0 0 3410.44 1705.44" \
	CORE_AREA="10.58 5.44 3399.86 1700.0"

# SPARE CELLS
# 19 groups of 10 cells, about 1% of the placed cells
GRADE_SETTINGS += SPARE_GROUPS=19
# Gates of a group, beside its tie cell
GRADE_SETTINGS += SPARE_GROUP_CELLS="nand2_2 nand2_2 nor2_2 nor2_2 inv_2 mux2_2 xor2_1 a21oi_2 buf_4"

# CLOCK TREE
# Lane leaf buffers are seated inside their lane region, next to their flops (see flow/clock_tree.tcl).
# Left to pick its cells, the tree builder sometimes kept to one buffer family for the whole core tree,
# and its insertion came out near 3.5 ns instead of 2.5 ns after a one-site move of a single flop. An
# inverter tree came out at 2.6 to 2.9 ns on four different placements.
GRADE_SETTINGS += CLOCK_TREE_VARS="LANE_LEAVES_IN_REGION CTS_BUF_LIST" LANE_LEAVES_IN_REGION=1 \
	CTS_BUF_LIST="sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16"
