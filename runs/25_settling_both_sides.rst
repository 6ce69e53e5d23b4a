Run 25: synchronizer settling on both sides, and the MTBF figures
=================================================================

Run 18's deck timed only the captured side of a first-stage flop, with a rising data edge, on
the kit's cell netlist, which has no layout parasitics. It took the aperture T0 as twice that one
side and gave no settling time for either side, so the specification's lane-side settling
figures were not reproduced. This run changes no layout. It reads the final DEFs and netlists of
all four releases (MD5s as in runs 13, 15 and 21) and the PDK.

What changed
------------

- ``spice/settling.sp`` runs both data directions and the missed side of the balance point. The
  first stage drives 3.294 fF, the Liberty capacitance of the D and SCD pins that it drives in
  the routed netlists.
- ``spice/sync_stages.sp`` gives the first stage's clock-to-Q into the second stage's cell and
  that cell's setup at 10% push-out, the Liberty's own criterion, and prints the settling time
  at the core periods 12.5 and 10.0 ns and the lane period 13.889 ns.
- ``spice/extract_cells.tcl`` extracts sdfrtp_1 and sdfrtp_2 from the kit's cell layouts with
  Magic into the output folder, and ``make settling`` runs both decks on the kit netlists and on
  the extracted ones. Each extracted cell must hold the kit's transistor count.

Every stage of the 60 two-flop synchronizers and the five reset synchronizers is sdfrtp_1 in
releases 1.0 and 1.1. Releases 2.0 and 2.1 are the same except three core-side second stages,
which are sdfrtp_2 (``u_lane_rx1.u_overflow_sync``, ``u_lane_rx1.u_reset_seen_sync``,
``u_lane_rx2.u_reset_seen_sync``).

Results
-------

``make settling SETTLING_DIR=build/docs_settling/run`` passed in 116.9 s (ss, 100 C, 1.60 V):

.. list-table::
   :header-rows: 1

   * - Figure (rise, fall)
     - Kit netlist
     - Extracted cell
   * - clock-to-Q, data 1 ns ahead
     - 0.334, 0.342 ns
     - 0.552, 0.586 ns
   * - tau
     - 102.9, 101.9 ps
     - 179.7, 179.4 ps
   * - aperture, captured side
     - 11.7, 26.8 ps
     - 18.3, 43.6 ps
   * - largest move of Q on the missed side
     - 1.9, 1.4 mV
     - 0.7, 1.1 mV
   * - setup of sdfrtp_1 and sdfrtp_2
     - 0.140, 0.279 ns
     - 0.287, 0.521 ns
   * - settling, core 12.5 / core 10.0 / lane 13.889 ns
     - 11.529 / 9.029 / 12.868 ns
     - 11.043 / 8.543 / 12.382 ns

``make crossing-paths`` on the four final DEFs gave the worst settling in layout, core side and
lane side: 10.540 and 11.980 ns for 1.0 and 1.1, and 8.034 and 11.967 ns for 2.0 and 2.1. Run 18's
figures for 1.0 and 2.0 are reproduced, and those of 1.1 and 2.1 are new.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 25
   * - tau
     - 103.4 ps
     - 102.9 ps on the kit netlist, 179.7 ps on the extracted cell
   * - T0
     - 22.9 ps (twice one side)
     - 43.6 ps (falling edge, captured side)
   * - Settling of the cells alone, core 12.5 / 10.0 / lane
     - 10.84 / 8.34 / 12.18 ns, from Liberty figures by hand
     - 11.043 / 8.543 / 12.382 ns, extracted cell
   * - Write pointer bus of 2.0 and 2.1, one failure in
     - 10^21 years
     - 2.6 x 10^6 years
   * - Write pointer bus of 1.0 and 1.1
     - 10^31 years
     - 3.7 x 10^12 years
   * - Read pointer bus
     - 10^37 years
     - 1.2 x 10^16 years

With the layout settling times, tau 179.7 ps and T0 43.6 ps, release 2.0's four write pointer
buses fail once in about 650,000 years for the block and 160,000 years for the chip's sixteen.
The tau at which a block's four buses would fail once in 1,000 years is 210 ps, 17% above the
extracted figure. The specification's section Synchronizer settling at 10 ns works these
figures through.

Checks on bad inputs
--------------------

Each of these failed ``make settling`` (bad copies in scratch only): the deck stopped after the
rising edge (``settling: incomplete results``), the lane settling line removed (the same), a
bracket end moved to 2.2 ns (the deck prints ``bracket_error`` and exits 1), a misspelled cell in
the extraction script (``sdfrtp_1 extracted with 0 transistors against 36 in the kit``) and
``PDK_ROOT`` pointing nowhere (Magic exits 0, and the transistor count check fails).

Not simulated
-------------

Corners other than ss, 100 C, 1.60 V; device mismatch; the block's wiring on Q and the
resistance inside the cell; supply noise; clock and data slews other than 0.15 ns; and the
release of ``core_rst_n`` through the reset synchronizers.
