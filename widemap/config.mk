# FLOORPLAN
# Release 1.0's die and core, so that the chip takes the grade in the same slot.
GRADE_SETTINGS := FLOORPLAN_VARS="DIE_AREA CORE_AREA" DIE_AREA="0 0 3410.44 1705.44" \
	CORE_AREA="10.58 5.44 3399.86 1700.0"

# SURFACE MAP
# The 32x256 map is read on port 0 alone, so its data face turns north toward the read register and
# the write logic, with its control face west (MX).
GRADE_SETTINGS += MACRO_MAP_MASTER=sky130_sram_1kbyte_1rw1r_32x256_8 MACRO_MAP_DATA_SIDE=north

# SPARE CELLS
# One group for about every 1,000 function cells, at the centres of the clusters of cells after global
# placement. Each group holds drivers for long new nets and two scan flops with reset, placed before
# the chains are stitched, so the chains take them like every other core flop. The tie cell drives
# 17 inputs.
GRADE_SETTINGS += SPARE_CLUSTER_SHARE=1000
GRADE_SETTINGS += SPARE_CLUSTER_CELLS="nand2_2 nand2_2 nand2_2 mux2_2 mux2_2 inv_2 inv_2 buf_4"
GRADE_SETTINGS += SPARE_CLUSTER_FLOPS="sdfrtp_1 sdfrtp_1"

# CLOCK TREE
# Lane leaf buffers are seated inside their lane region, next to their flops (see flow/clock_tree.tcl),
# and each memory clock gate beside its macro's clock pin. The tree is built of inverters, as release
# 2.0's, whose insertion held on several placements.
GRADE_SETTINGS += CLOCK_TREE_VARS="LANE_LEAVES_IN_REGION CTS_BUF_LIST MEMORY_GATES_AT_PINS CTS_ROOT_BUF CTS_LEAF_BUF MEMORY_GATE_LEAF_BUF" \
	LANE_LEAVES_IN_REGION=1 MEMORY_GATES_AT_PINS=1 \
	CTS_BUF_LIST="sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16"
# Leaf clusters of 150 um hold about ten sinks, against six at 60 um, which cuts the leaf drivers by
# a third. Left to choose, the tree builder drove half of these leaves with clkinv_8 and clkinv_16,
# whose inputs loaded the upper levels more than the fewer leaves saved, so every leaf is a clkinv_4.
# A strong root drives the trunk.
GRADE_SETTINGS += CTS_CLUSTER_DIAMETER=150 CTS_ROOT_BUF=sky130_fd_sc_hd__clkinv_16 \
	CTS_LEAF_BUF=sky130_fd_sc_hd__clkinv_4
# A small leaf that drove the gates of banks 1 and 2, 430 um apart, put their macro pins 0.40 ns after
# the earliest register and the tree 28 ps past its plan. The leaves of the memory gates are clkinv_16.
GRADE_SETTINGS += MEMORY_GATE_LEAF_BUF=sky130_fd_sc_hd__clkinv_16

# ECO
# The read register's byte gates drive their eight flops with no tree. One byte spread over 100 um
# read 0.323 ns of clock slew at ss and 179 ps at tt (limit 150), while every clock pin that passed at
# tt read at most 0.272 ns at ss. A gate over 0.28 ns at ss takes the next larger gate on the routed
# layout.
GRADE_SETTINGS += ECO_VARS="ECO_GATE_CLOCK_SLEW ECO_LEAF_CLOCK_SLEW" ECO_GATE_CLOCK_SLEW=0.28
# A lane leaf of 19 flops over 146 um read 0.287 ns at ss and 154.8 ps at tt, and its neighbours came
# within 10 ps of it. A leaf over 0.26 ns at ss, about 140 ps at tt, takes the next larger inverter.
GRADE_SETTINGS += ECO_LEAF_CLOCK_SLEW=0.26

# CHECKS
# The spare flops exist only in the layout, so the four-state check also runs on the placed netlist and
# on the routed one. The copy's map wrapper has a name of its own, so the RTL run reads the copy's
# description.
GRADE_EXTRA_CHECKS := grade-four-state-netlist grade-four-state-final
GRADE_RTL_FROM_COPY := 1
