BOTTROP-VRE design review
=========================

The plan of BOTTROP-VRE was reviewed against its requirements before design work, by working
concrete cases through it and recomputing its budgets. Rows 1 to 12 are the findings of that
review, and rows a to c the cases found by a second reading of the plan. All serious
findings are fixed in *BOTTROP-VRE specification* and *BOTTROP-VRE interface*.

The last column names the testbench run (``+test=...``) or the layout and sign-off run that
covers each row. "Planned" means that it has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The surface map read on port 0 alone, one entry a cycle, gives its first beat at edge
       9 against the limit of 7, and the map takes 1024 cycles.
     - serious
     - The 1024 x 8 is read on both ports, even entries on port 0 and odd on port 1. The
       first beat leaves at edge 7 and the map takes 512 cycles. The map is served at two
       entries a cycle, and the documents say so.
     - ``+test=workload``, with ``first_voxel_cycles`` the worst over ``ENFACE``, ``BSCAN``
       and ``SURFACE`` (at most 7) and the map's cycles printed. Planned.
   * - 2
     - Markers are paired by arrival time. With lanes 0 and 1 eight words ahead and
       back-to-back profiles, about 8 of 17 random starts merge every column from two
       profiles with no error.
     - serious
     - The marker carries a 6-bit sequence number. The aligner pairs equal numbers and a lane
       that is behind drops its marker.
     - ``+test=skew``, with numbered profiles, skew 0 to 8 words at random phases and ppm and
       random arming. Each column must come from one profile, and skew past the buffer must
       give the error status. Planned.
   * - 3
     - A lane reset during profile 300 overflows the other lanes, profile 301 lands in
       column 300, and a head that sends exactly 1024 profiles leaves ``req_ready`` low.
     - serious
     - A full buffer drops the word and records an overflow. An overflow, a lane reset or a
       sequence break during acquisition ends the volume early with the error status and
       raises ``req_ready``. No later profile is written.
     - ``+test=lane_reset`` (shorter and longer than a profile), ``+test=lost_marker``,
       ``+test=skew`` (skew past the buffer), each with the error status within a profile
       time and a correct next volume. Planned.
   * - 4
     - ``ARM`` at edge 0 leaves ``req_ready`` high, an ``ENFACE`` accepted at edge 2 reads
       port 0 until edge 258, and the first profile writes port 0 near edge 50.
     - serious
     - The armed state counts as acquisition. ``req_ready`` is low from the accepted ``ARM``
       until the volume ends.
     - ``+test=collide``, with ``ARM`` and a slice request on consecutive cycles. The request
       must wait until the volume ends and return the new volume. Planned.
   * - 5
     - An asynchronous ``lane_rst_n[1]`` clears lane 1's read pointer and pointer
       synchronizer at a random core phase, and about 2% of lane resets leave the aligner and
       the other lanes disagreeing or metastable.
     - serious
     - Only ``core_rst_n`` clears the pointers. A lane reset stops writes through a lane-side
       synchronizer and reaches the core through a two-flop synchronizer, after which the core
       reads the buffer empty in Gray steps.
     - Sign-off crossing check (``lane_rst_n[i]`` enters core logic only at a synchronizer's
       first stage), ``+test=lane_reset`` at random phases, ``+test=reset``. Planned.
   * - 6
     - In ``shift`` both ends of each crossing are on ``core_clk``. Exceptions written between
       clocks match nothing, and a pointer bit launched at about 1.7 ns of lane tree and
       captured at 3.0 ns of core insertion has about -1.0 ns of hold slack at ss.
     - serious
     - Crossing exceptions are written from and to the crossing registers and hold in both
       modes. The reason is that no chain crosses a domain and D is not sampled while
       ``scan_en`` is 1, which the scan shift simulation asserts.
     - Early sign-off and full timing in ``shift`` at ss and ff with no hold path between a
       lane's write and core sides, Gray skew report within 0.8 ns, scan shift simulation.
       Planned.
   * - 7
     - The farthest ``dout0`` pin of an outer bank is about 1.6 mm from the read register,
       not 1.4 mm, and the budget left out the skew between the macro clock pins and the
       register.
     - minor
     - The budget takes 1.65 mm and charges the skew. The path is estimated at about 4.4 ns
       against 5.9 ns before skew, on the typical-only SRAM view.
     - Slow-corner ``dout0`` to read register paths of the outer banks at placement and after
       the clock tree. Planned.
   * - 8
     - A read register capturing half a cycle after the read edge would take X from the
       kit's SRAM model.
     - minor
     - The read register captures on the rising edge after the read.
     - Read-back in ``+test=workload`` and ``+test=stall``, on RTL and on the synthesized and
       final netlists with the kit's model in sign-off. Planned.
   * - 9
     - A corridor fixed at 550 um no longer fits a narrower core (37 um short at 0.25 mm2 of
       cells).
     - minor
     - The corridor is derived from the core width, W - 2,932.4 um.
     - Floorplan check after the first synthesis. Planned.
   * - 10
     - The sign-off adds the stated 6 mW and 3 mW to each macro's clock power, so about 70 mW
       is charged to the macros, not 51 mW.
     - minor
     - The grid is sized for about 70 mW in the macros. The limits stay, since the larger
       figure only makes the drop check stricter.
     - Per-instance power and static drop of the first routed sign-off run. Planned.
   * - 11
     - The listed units come to roughly 15,000 to 18,000 placed cells with about 3,600 flops,
       about half of the planned 36,000.
     - minor
     - None in the design. The first synthesis counts the cells, SEARCH_DEPTH is set within 32
       to 48 to come nearest, and the planned size is corrected if it is still off. Nothing
       is padded or cut.
     - Cell count of the first synthesis and placed count. Planned.
   * - 12
     - The specification's cell bar of 72,000 lets the size check pass up to 108,000
       synthesized cells, twice the estimate.
     - minor
     - None. The bar is a ceiling against a runaway netlist, synthesis settings alone move the
       count by about half, and the 36,000 figure is tracked by the project's own count
       against SEARCH_DEPTH.
     - Cell count of the first synthesis. Planned.
   * - a
     - A volume can start at any profile, so a volume armed mid-frame has every column
       shifted while the status reads good.
     - serious
     - The marker carries a frame-start flag F. A volume starts only at a profile with F on
       all four lanes, and F on any other profile ends it with ``frame_error``.
     - ``+test=frame``. Planned.
   * - b
     - If the lanes go quiet during acquisition, the request port stays blocked until a
       core reset.
     - serious
     - A volume in which no complete profile is merged for 4096 core cycles ends with the
       ``timeout`` cause.
     - ``+test=timeout``. Planned.
   * - c
     - The aligner holds an old marker without limit, so after a lane reset the other lanes'
       buffers stay full and the first profile after the reset is lost.
     - minor
     - A marker that waits 24 core cycles without a marker at every other head is dropped,
       with the samples after it.
     - ``+test=lane_reset`` (first profile after the reset merged), ``+test=lost_marker``.
       Planned.
