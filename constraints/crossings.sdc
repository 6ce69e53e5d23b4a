# Every crossing is written between its registers, not between clocks, so that it still holds in scan
# shift, where both ends run on core_clk. No chain crosses a domain and D is not sampled while scan_en is
# high, so shift needs no hold check on these paths either.
set crossing_limit 5.0

# CORE RESET
# Asserted asynchronously, and released through a reset synchronizer in each clock domain.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports core_rst_n]
# No hold check: the release is resynchronized in every domain.
set_false_path -hold -from [get_ports core_rst_n]

foreach lane {0 1 2 3} {
    set lane_reset [get_ports "lane_rst_n\[$lane\]"]
    set lane_block u_lane_rx$lane

    # LANE RESET
    # The pin is sampled only by the two-flop synchronizers on each side of the lane buffer.
    set_max_delay $crossing_limit -ignore_clock_latency -from $lane_reset \
        -to [get_cells [list $lane_block.u_lane_reset_sync.meta* $lane_block.u_reset_seen_sync.meta*]]
    # No hold check: the pin is asynchronous to both clocks.
    set_false_path -hold -from $lane_reset

    # WRITE POINTER
    # Gray-coded, so one bit changes at a time, and only the synchronizer's first stage samples it.
    set_max_delay $crossing_limit -ignore_clock_latency \
        -from [get_cells $lane_block.write_gray*] -to [get_cells $lane_block.u_write_gray_sync.meta*]
    # No hold check: the first stage may take either value of the changing bit.
    set_false_path -hold -from [get_cells $lane_block.write_gray*] -to [get_cells $lane_block.u_write_gray_sync.meta*]

    # READ POINTER
    # Gray-coded, so one bit changes at a time, and only the synchronizer's first stage samples it.
    set_max_delay $crossing_limit -ignore_clock_latency \
        -from [get_cells $lane_block.read_gray*] -to [get_cells $lane_block.u_read_gray_sync.meta*]
    # No hold check: the first stage may take either value of the changing bit.
    set_false_path -hold -from [get_cells $lane_block.read_gray*] -to [get_cells $lane_block.u_read_gray_sync.meta*]

    # OVERFLOW TOGGLE
    # A single bit, sampled only by its synchronizer's first stage.
    set_max_delay $crossing_limit -ignore_clock_latency \
        -from [get_cells $lane_block.overflow_toggle*] -to [get_cells $lane_block.u_overflow_sync.meta*]
    # No hold check: the first stage may take either value of the toggle.
    set_false_path -hold -from [get_cells $lane_block.overflow_toggle*] -to [get_cells $lane_block.u_overflow_sync.meta*]

    # BUFFER STORAGE
    # The head register reads a word only after its write pointer has passed the synchronizer, at
    # least two core clocks after the lane clock wrote it, so the word is stable when it is taken.
    set_max_delay $crossing_limit -ignore_clock_latency \
        -from [get_cells $lane_block.storage*] -to [get_cells $lane_block.head_word*]
    # No hold check: the word stays in place until the read pointer has moved past it.
    set_false_path -hold -from [get_cells $lane_block.storage*] -to [get_cells $lane_block.head_word*]
}
