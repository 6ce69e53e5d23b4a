set platform $::env(FLOW_HOME)/platforms/sky130hd

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
read_def $::env(PICTURE_DEF)

# PICTURE
# Cells and macros over the met5 straps; rows, taps and the lower layers would hide the placement.
save_image -width 2000 \
    -display_option {Rows/* false} \
    -display_option {Layers/* false} \
    -display_option {Layers/met5 true} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Shape Types/Pins} false} \
    $::env(PICTURE_PNG)
