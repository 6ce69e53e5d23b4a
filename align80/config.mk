# FLOORPLAN
# Release 1.0's die and core, so that the chip takes the release in the same slot.
GRADE_SETTINGS := FLOORPLAN_VARS="DIE_AREA CORE_AREA" DIE_AREA="0 0 3410.44 1705.44" \
	CORE_AREA="10.58 5.44 3399.86 1700.0"

# SPARE CELLS
# Release 2.2's groups: one for about every 1,000 function cells, at the centres of the cell clusters
# after global placement, with two scan flops each, placed before the chains are stitched.
GRADE_SETTINGS += SPARE_CLUSTER_SHARE=1000
GRADE_SETTINGS += SPARE_CLUSTER_CELLS="nand2_2 nand2_2 nand2_2 mux2_2 mux2_2 inv_2 inv_2 buf_4"
GRADE_SETTINGS += SPARE_CLUSTER_FLOPS="sdfrtp_1 sdfrtp_1"

# CLOCK TREE
# Release 2.2's tree without its memory gates: lane leaves inside their lane regions, inverters only,
# leaf clusters of 150 um on clkinv_4 and a clkinv_16 root.
GRADE_SETTINGS += CLOCK_TREE_VARS="LANE_LEAVES_IN_REGION CTS_BUF_LIST CTS_ROOT_BUF CTS_LEAF_BUF" \
	LANE_LEAVES_IN_REGION=1 \
	CTS_BUF_LIST="sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16"
GRADE_SETTINGS += CTS_CLUSTER_DIAMETER=150 CTS_ROOT_BUF=sky130_fd_sc_hd__clkinv_16 \
	CTS_LEAF_BUF=sky130_fd_sc_hd__clkinv_4

# CHECKS
# The spare flops exist only in the layout, so the four-state check also runs on the placed netlist and
# on the routed one.
GRADE_EXTRA_CHECKS := grade-four-state-netlist grade-four-state-final
