# FLOORPLAN
# Release 1.0's die and core, so that the chip takes the grade in the same slot.
GRADE_SETTINGS := FLOORPLAN_VARS="DIE_AREA CORE_AREA" DIE_AREA="0 0 3410.44 1705.44" \
	CORE_AREA="10.58 5.44 3399.86 1700.0"
