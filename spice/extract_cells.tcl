# CELL LAYOUTS
# The layouts are read from the PDK, and the .ext files and netlists are written where Magic runs.
addpath $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/mag
extract path .

# EXTRACTION
# Device areas and every coupling capacitance, with sizes in the kit's scale of 1 um.
foreach cell {sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__sdfrtp_2} {
    load $cell
    extract all
    ext2spice lvs
    ext2spice cthresh 0
    ext2spice -o $cell.spice
}

quit -noprompt
