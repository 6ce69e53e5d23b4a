BOTTROP-VRE design review
=========================

The plan of BOTTROP-VRE was reviewed against its requirements before design work, by working
concrete cases through it and recomputing its budgets. Rows 1 to 12 are the findings of that
review, and rows a to c the cases found by a second reading of the plan. Row d was found in
the aligner after the plan was fixed, and its fix replaced the marker wait limit of row c
with the group aligner. All serious findings are fixed in *BOTTROP-VRE specification* and
*BOTTROP-VRE interface*. Rows f to h come from the same kind of review of release 1.1
(*BOTTROP-VRE specification*, section Release 1.1), worked through its RTL patch, bench patch,
ECO scripts and sign-off configuration after run 11. Rows 13 to 17 come from a review of the
plan for release 2.0, a 100 MHz grade of release 1.1's function, worked against the endpoint
slacks of the release 1.1 layout, and from a probe of the bench at 10 ns. That plan's budgets
and fixes, and what the grade kept of them, are in *BOTTROP-VRE specification*, section
Release 2.0 (subsections Timing plan at 10 ns and Marker wait at 10 ns). The bench held for the
grade carries their tests. Rows 18 to 24 come from building release 2.0, and give its
departures from that plan and the faults that its trial layouts and checks showed. For release
2.0 the fix column says what the grade does, with the figures of run 14, in which release 1.1's
sources were synthesized for 10 ns and laid out by release 1.0's flow. The grade's own
sign-off, run 15 (``make grade-signoff`` on the grade's layout with spare cells), passed every
check. A review of the built release 2.0 reopened rows 14, 19, 23 and 24, and runs 17 and 19
give their present state. Rows 25 to 28 come from a review of the plan for release 2.1, a
change of the status word made in metal alone on release 2.0's routed layout (*BOTTROP-VRE
specification*, section Release 2.1), worked against release 1.0's routed layout and the 2.0
spare grid.
Rows 29 to 35 come from a review of the plan for release 2.2, a power recovery of the 100 MHz
grade that gates every macro clock by its access and rebuilds the clock tree, worked through
release 2.1's RTL, the layouts and instance power of releases 1.0 and 2.0, and the SRAM and
cell Liberty files. Release 2.2 is not built yet, so their tests are planned.
Rows 36 to 39 come from a review of the plan for release 3.0, which moves the surface map into
the kit's 32 x 256 macro, read against the requirements, the plan and the kit's views of the
two map macros. Release 3.0 is built, and runs 33 to 35 cover them.

The last column names the testbench runs by their test names and the layout runs that cover
each row. "Run" means that what is named has run and passed, and "planned" that it has not run
yet. For a planted fault or a bad input, passing means that the check was seen to fail on it.
Where the grade's own configuration has not run a check yet, rows 13 to 24 name the run made
with a scratch configuration of the grade's limits. Run 02 is the placement of commit 634d2b4,
run 03 the first whole sign-off (commit 28f8b09, 16-word lane buffers), and runs 05 and 06 the
whole sign-offs of commits 6415625 and 9f83dd2 with 32-word buffers, which passed. In run 06
all 12 bench runs pass on the RTL and on the synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 31 26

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
     - ``workload``, with ``first_voxel_cycles`` 7 as the worst over ``ENFACE``, ``BSCAN``
       and ``SURFACE`` and the map read in 517 cycles. Run.
   * - 2
     - Markers are paired by arrival time. With lanes 0 and 1 eight words ahead and
       back-to-back profiles, about 8 of 17 random starts merge every column from two
       profiles with no error.
     - serious
     - The marker carries a 6-bit sequence number. A profile is merged only when all four
       markers agree, a lane that is behind drops its marker, and the group checks the
       number at every marker slot.
     - ``skew`` (seeds 1 and 2), with numbered profiles, skew 0 to 8 words at random phases
       and ppm, random arming, every column from one profile, and skew past the buffer
       giving the error status. Run.
   * - 3
     - A lane reset during profile 300 overflows the other lanes, profile 301 lands in
       column 300, and a head that sends exactly 1024 profiles leaves ``req_ready`` low.
     - serious
     - A full buffer drops the word and records an overflow. An overflow, a lane reset or a
       sequence break during acquisition ends the volume early with the error status and
       raises ``req_ready``. A profile cut short, also by a lane that stops inside it, is a
       sequence break. No later profile is written.
     - ``errors`` and ``lane_resets`` (seeds 1 and 2 each), with lane resets shorter and
       longer than a profile, a marker without its flag and skew past the buffer, and
       ``quiet`` for lanes stopped inside a profile. Each ends the volume with its cause
       within 40 cycles, and the next volume is correct. Run. The buffer overflow itself is
       reached by the overflow case of ``errors``, one lane clock at 88 MHz until its buffer
       fills, which ends the volume with that lane's ``lane_overflow`` bit alone (sign-off
       bench and coverage checks, 100% of lines).
   * - 4
     - ``ARM`` at edge 0 leaves ``req_ready`` high, an ``ENFACE`` accepted at edge 2 reads
       port 0 until edge 258, and the first profile writes port 0 near edge 50.
     - serious
     - The armed state counts as acquisition. ``req_ready`` is low from the accepted ``ARM``
       until the volume ends.
     - ``arm_collide``, with ``ARM`` and a slice or ``STATUS`` request on consecutive cycles
       in both orders. A request after ``ARM`` waits until the volume ends and returns the
       new volume. Run.
   * - 5
     - An asynchronous ``lane_rst_n[1]`` clears lane 1's read pointer and pointer
       synchronizer at a random core phase, and about 2% of lane resets leave the aligner and
       the other lanes disagreeing or metastable.
     - serious
     - Only ``core_rst_n`` clears the pointers. A lane reset stops writes through a lane-side
       synchronizer and reaches the core through a two-flop synchronizer, after which the core
       reads the buffer empty in Gray steps.
     - ``lane_resets`` at random phases and ``resets``. Run. Sign-off crossing check
       (``lane_rst_n[i]`` enters core logic only at a synchronizer's first stage), run 06.
       Run.
   * - 6
     - In ``shift`` both ends of each crossing are on ``core_clk``. Exceptions written between
       clocks match nothing, and a pointer bit launched at about 1.7 ns of lane tree and
       captured at 3.0 ns of core insertion has about -1.0 ns of hold slack at ss.
     - serious
     - Crossing exceptions are written from and to the crossing registers and hold in both
       modes. The reason is that no chain crosses a domain and D is not sampled while
       ``scan_en`` is 1, which the scan shift simulation asserts.
     - Run 03, the flow's timer: ``shift`` meets setup and hold at ss and ff. Run 03, the
       flow's Gray check: 16 of 16 bus and corner rows within 0.8 ns and 5.0 ns. Run. The
       early check and sign-off timing in ``shift``, and the scan shift simulation through
       all eight chains, run 06. Run. A capture cycle (``test_mode`` 1, ``scan_en`` 0)
       across a crossing is not timed.
   * - 7
     - The farthest ``dout0`` pin of an outer bank is about 1.6 mm from the read register,
       not 1.4 mm, and the budget left out the skew between the macro clock pins and the
       register.
     - minor
     - The budget takes 1.65 mm and charges the skew. The path is estimated at about 4.4 ns
       against 5.9 ns before skew, on the typical-only SRAM view. At the built width the
       reach is 1,553 um.
     - Run 02 (placed, ideal clocks, ``core_clk`` WNS +1.02 ns at ss) and run 03 (routed,
       +0.94 ns at ss, ``core_clk`` skew 0.412 ns with the macro clock pins), both on the
       typical-only SRAM view. Run.
   * - 8
     - A read register capturing half a cycle after the read edge would take X from the
       kit's SRAM model.
     - minor
     - The read register captures on the rising edge after the read.
     - Read-back in every bench run on RTL with the kit's SRAM model, and the same runs on
       the synthesized and final netlists in sign-off (run 06). Run.
   * - 9
     - A corridor fixed at 550 um no longer fits a narrower core (37 um short at 0.25 mm2 of
       cells).
     - minor
     - The corridor is derived from the core width, W - 2,932.4 um.
     - Run 02 floorplan check, with a corridor of 440.3 um at a core width of 3372.72 um.
       Run.
   * - 10
     - The sign-off adds the stated 6 mW and 3 mW to each macro's clock power, so about 70 mW
       is charged to the macros, not 51 mW.
     - minor
     - The grid is sized for about 70 mW in the macros. The limits stay, since the larger
       figure only makes the drop check stricter.
     - Power and static drop of the sign-off run: 86.8 mW, 0.038% on VDD and 0.041% on VSS
       (run 06). Run.
   * - 11
     - The listed units come to roughly 15,000 to 18,000 placed cells with about 3,600 flops,
       about half of the planned 36,000.
     - minor
     - None in the design. SEARCH_DEPTH is set to 48, the end of its range nearest the plan,
       and the block is 13,082 synthesized cells and 17,837 placed cells (run 06). The
       planned size is corrected to about 18,000 placed cells. Nothing is padded or cut.
     - Cell counts of run 01 (10,359 at SEARCH_DEPTH 40), runs 02, 03 and 06. Run.
   * - 12
     - The specification's cell bar of 72,000 let the size check pass up to 108,000
       synthesized cells, twice the estimate.
     - minor
     - The bar is now 36,000, twice the corrected size of about 18,000 placed cells, so the
       size check bars synthesized netlists above 54,000 cells.
     - Run 06 synthesis, 13,082 cells. Run.
   * - a
     - A volume can start at any profile, so a volume armed mid-frame has every column
       shifted while the status reads good.
     - serious
     - The marker carries a frame-start flag F. A volume starts only at a profile with F on
       all four lanes, and F on any other profile ends it with ``frame_error``.
     - ``skew`` (volumes armed at random moments start at F and end with ``frame_error`` at
       the next F), ``arm_collide`` and ``frame_restart``. Run.
   * - b
     - If the lanes go quiet during acquisition, the request port stays blocked until a
       core reset.
     - serious
     - A volume in which no complete profile is merged for 4096 core cycles ends with the
       ``timeout`` cause.
     - ``quiet``, with lanes idle while armed and the head falling silent, with and without
       the lane clocks stopped. Run.
   * - c
     - The aligner holds an old marker without limit, so after a lane reset the other lanes'
       buffers stay full and the first profile after the reset is lost.
     - minor
     - No marker is held without limit. A reset lane leaves the group and rejoins at the
       next slot that carries the expected number, and the group waits at most 12 core
       cycles at a slot. The first fix, a 24-cycle limit on a waiting marker, was replaced
       after row d.
     - ``frame_restart`` (a lane reset just before the last profile of a frame, and the next
       frame's first profile starts the volume) and ``lane_resets``. Run.
   * - d
     - With 16-entry buffers a plain limit on a waiting marker locks the aligner up under
       back-to-back profiles. A waiting lane fills in about 15 cycles and loses its next
       marker, and the lanes keep waiting on each other.
     - serious
     - The group aligner. The lanes pass profiles in step as a group, the wait at a marker
       slot is bounded (12 core cycles, else 2), and after repeated profiles pass unmerged
       every lane discards until its buffer has run empty and a new group forms.
     - ``errors``, ``lane_resets`` and ``frame_restart``. Run.
   * - e
     - With the group aligner and 16-entry buffers, a lane that goes quiet while the others
       stream, or a lost marker flag shortly after a late lane rejoins, still overflows the
       other lanes: the group's 12-cycle wait adds about 11 words to a backlog of up to 14.
       A skew past the buffer could also leave the volume waiting for the 4096-cycle timeout.
     - serious
     - Lane buffers of 32 words with 6-bit Gray pointers, and a profile that the aligner
       passes unmerged while acquiring ends the volume with ``sequence_break``.
     - ``quiet`` (one lane quiet while the others stream), ``lane_resets`` (a lost marker
       four profiles after a late lane's reset), ``skew`` and ``errors`` (34 to 36 words of
       skew). Run.
   * - f
     - Release 1.1 (the ``no_surface`` flag, as an ECO). The ECO's sign-off configuration
       leaves out the frozen ``netlist``, ``logic`` and ``base_layers`` items, which the change
       must break, and then nothing bounds a resized cell of the release: a copy of the ECO
       layout with one release gate changed from ``nand2_1`` to ``nand2_2`` passed the frozen
       check and every goal.
     - minor
     - A goal of no resized cell in ``signoff/bottrop_vre_eco1.toml``. The same copy then fails
       it (``cells_resized: 1 (at most 0)``).
     - The goal, in run 12. Run.
   * - g
     - Release 1.1. The sign-off's mutant draw of the patched copy is the release's, so no
       mutant falls in the new logic.
     - none
     - Eight faults in the flag's logic (inverted, stuck at 0 and at 1, one profile late,
       odd and even entries swapped, taken from group 0 only, last group ignored, set when
       the surface equals the default) are kept as ``tests/cases/flag_*.patch`` and listed as
       faults of the ECO's sign-off configuration, which plants each in the patched copy.
       Seven fail all twelve bench runs, and the last fails ten, ``stalls`` among them.
     - The sign-off's faults check of the ECO configuration, 8 of 8 caught (run 13). Run.
   * - h
     - Release 1.1. No bench run takes profiles closer than 18 cycles, where the detector is
       built for 16.
     - none
     - At 16 cycles the flag still has 7 cycles of margin: it is valid from four edges after
       the take until four edges after the next, and the map write captures it at edge 13.
       The lanes cannot deliver profiles closer than about 19 core cycles.
     - Worked through in the review.
   * - 13
     - Release 2.0 at 10 ns. The aligner's pop decision and head reload form a one-cycle loop
       (``u_lane_rx0.head_word[3]`` at +2.132 ns at 12.5 ns, about -0.37 ns at 10 ns). A stage
       in it halves a lane's pop rate to 0.5 word a cycle, under the 0.72 that arrives at
       10 ns, and a buffer overflows in about 145 cycles.
     - serious in the review, not seen at 10 ns (run 14)
     - None in the grade, a departure from the plan, which re-timed the loop without latency.
       Synthesized for 10 ns, the loop meets the period with one cycle: +0.144 ns when placed
       (``u_lane_rx3.u_reset_seen_sync.sync`` to ``u_lane_rx1.read_next[1]``), and once the
       tree is built it is no longer the worst core path, which is the detector at +0.697 ns,
       +0.626 ns routed (run 14). The re-timing would rework the aligner's most intricate path
       for slack that is not needed.
     - ``tests/cases/aligner_pop_late.patch`` (pop one cycle late) in the grade's copy fails all
       twelve runs at 10.0 ns (the sign-off's bench check with the grade's limits), as on
       release 1.1's sources at 10.0 and 12.5 ns (run 13). Run. The paths of run 14 (``make
       grade-paths``, ``make grade-closure``). Run. The grade's sign-off, run 15: every check passed. Run.
   * - 14
     - Release 2.0. A registered ``slice_ready`` on the slice head register sends beat 0
       twice when ``slice_ready`` stays high, and dropping valid after each beat makes an
       en-face read about 516 cycles.
     - serious
     - ``slice_ready`` stays the direct enable of the head register, the FIFO read pointer and
       the count. The credit count takes no registered copy either, a departure from the plan,
       which allowed one. The port class, whose worst path is ``slice_ready`` into
       ``u_packet_port.credits[2]`` at every stage, is -0.005 ns placed, +0.232 ns with the
       tree built and +0.250 ns routed (run 14).
     - ``tests/cases/registered_slice_ready.patch`` fails ``errors``, ``errors`` at seed 2
       and ``stalls`` on the copies of releases 2.0 and 2.1, first with ``slice beat changed
       while stalled`` in ``errors`` (run 17). Run. The ``errors`` run ends with a whole
       en-face read with ``slice_ready`` low on a drawn 20 to 70% of its cycles, compared with
       the model, and releases 1.0, 1.1 and 2.0 pass the new bench with their workload figures
       unchanged (run 17). Run. The sign-off's faults check catches the fault under the configurations
       of 2.0 and 2.1 (19 of 19 and 5 of 5 in run 22). Run. Until run 17 only ``stalls`` read
       with ``slice_ready`` toggling, so the fault failed that run alone, with
       ``slice_valid`` falling before its beat was transferred, on release 1.1's sources at
       10.0 and 12.5 ns (run 13) and on the grade's copy at 10.0 ns (run 15).
   * - 15
     - Release 2.0. The 12-cycle marker wait does not cover 8 words of skew at 10 ns: from
       idle lanes, a late marker 8 words and 12 ns after the others is written 13 core edges
       after them, the frame's first profile is skipped, and an armed volume takes the next
       frame.
     - serious in the review, not seen on release 1.1's sources
     - The grade waits 15 core cycles (``WAIT_LIMIT`` in ``grade100/rtl.patch``), the 150 ns
       of release 1.0. One wait must cover 14.5 cycles at 10 ns, and 12 cycles are 120 ns,
       short of the 125 ns of skew and phase (*BOTTROP-VRE specification*, section Release
       2.0). The second wait that saved the case on release 1.1's sources applies only while
       every member has run empty since the last slot.
     - The worst-phase case of ``skew`` (both seeds) passes at 10.0 ns on the grade's sources,
       and so do the other ten runs (the sign-off's bench check with the grade's limits). Run.
       A scratch sweep of the late lane's phase at 10 ns merged the profile in the first wait
       up to 14 edges late with 15 cycles and up to 11 with 12, and after a rejoin up to 29
       and 23 edges. The grade's sign-off, run 15: every check passed. Run.
   * - 16
     - Release 2.0. The failing half-cycle read at 10 ns is the surface map's port 1 into
       ``read_high`` (+1.234 ns at 12.5 ns, about -0.016 ns at 10 ns), not a bank's.
     - minor in the review, not seen at 10 ns (run 14)
     - None in the grade, a departure from the plan, which put a register beside the map.
       Synthesized for 10 ns, the macro read class is +0.299 ns placed, +0.851 ns with the
       tree built and +0.646 ns routed, where its worst path is the map's ``dout0[1]`` into
       ``read_low[1]`` (run 14).
     - The macro read class of run 14 (``make grade-paths``, ``make grade-closure``). Run. The
       grade's sign-off, run 15: every check passed. Run.
   * - 17
     - The bench's lane-paced watchdogs and waits assumed 20 core cycles a profile. At 10 ns a
       profile is 23.6 cycles, so ``workload``, ``errors`` (two seeds) and ``arm_collide``
       failed on correct sources with a watchdog, and at 11 ns as well.
     - serious
     - Every lane-paced budget is ``profile_cycles(n)``, 18 lane words a profile at the run's
       core period, which gives exactly the old constants at 12.5 ns.
     - The bench at 10.0, 11.0 and 12.5 ns on the sources of releases 1.0 and 1.1
       (``make bench-period``): 12 of 12 runs pass at each (run 13). Run.
   * - 18
     - Release 2.0. The plan gave the detector's smoothing about -0.75 ns at 10 ns (+1.753 ns
       in run 09 at 12.5 ns) and another stage for it. That estimate came from release 1.0's
       netlist, synthesized for 12.5 ns.
     - departure
     - No stage is added, and the detector keeps its five stages. Synthesized for 10 ns, its
       worst path (``profile[97]`` to ``smooth[11][8]``) is the worst core path once the tree
       is built, at +0.697 ns, and +0.626 ns routed (run 14).
     - The core class of run 14 (``make grade-paths``, ``make grade-closure``). Run. The
       grade's sign-off, run 15: every check passed. Run.
   * - 19
     - Release 2.0. The grade's functional SDC, one folder below ``constraints/``, sources the
       shared constraint files. Synthesis could not find them, gave only a warning and
       synthesized without them, and the netlist missed 10 ns by 1.93 ns.
     - serious
     - Synthesis also looks in ``constraints/`` for sourced files (run 14). Synthesis now
       stops with an error on any constraint warning that reading the mode file gives: a
       command that fails, a sourced file that is not found, or a name that matches nothing
       (run 19). The stop moves no netlist, and releases 1.0, 1.1 and 2.0 resynthesize with
       MD5 79870d2c, f3bc544f and 20bd183a, as before. The layout flow and the sign-off read
       the mode files from the project's root, where the sourced files are found.
     - Synthesis in run 14: 13,118 cells, with the 10.00 ns clock estimated met. Run.
       ``tests/cases/sdc_misspelled_port.sdc``, the functional SDC with one input delay on a
       misspelled port, stops ``make synth`` with the warning named and no netlist, where the
       script before the change gave exit 0 and a netlist (run 19). Run. The three
       resyntheses and their MD5 sums (run 19). Run.
   * - 20
     - Release 2.0 (run 14). The sign-off's clock check failed on 21 of 4,141 clock pins at
       up to 154.62 ps of slew at tt (limit 150 ps). The tree builder legalizes its buffers
       outside the lane regions, and a lane 0 leaf buffer stood at y = 208 um, above the
       region's top edge at 200 um, with its 16 storage flops between 45 and 80 um.
     - serious
     - ``LANE_LEAVES_IN_REGION`` in the clock tree stage, set for the grade only. Each lane
       clock leaf buffer whose sinks all belong to one region moves to their centre and joins
       the region's group, and legalization seats it there (104 leaves moved). The core
       tree's leaves stay, because moving them too raised the core insertion at the tree stage
       from 2.49 to 3.59 ns. Release 1.0 leaves the setting off, and its final DEF rebuilt
       with run 13's MD5.
     - ``signoff run --only timing,electrical`` on the trial with the fix, with a scratch
       configuration of the grade's limits: 8 items passed, setup +0.409 ns, hold +0.086 ns
       (run 14). Run. The grade's sign-off, run 15: every check passed. Run.
   * - 21
     - Release 2.0. Left to choose its cells, the tree builder sometimes built the whole core
       tree from one buffer family. With the spare cells in, or with one flop moved by one
       site, the core insertion at the tree stage came out at 3.46 to 3.64 ns instead of
       about 2.5 ns, over the flow's clock plan of 3.0 ns and around the limit of 3.5 ns.
     - serious
     - The grade builds its trees from sky130_fd_sc_hd__clkinv_4, clkinv_8 and clkinv_16
       alone (``CTS_BUF_LIST`` in ``grade100/config.mk``). Release 1.0 keeps the tree
       builder's own choice.
     - Core insertion at the tree stage of 2.62, 2.81, 2.85 and 2.88 ns on four different
       placements of the grade, in trial layouts. Run. The routed core insertion and skew of
       the grade's layout, 2.723 and 0.283 ns at ss (``make grade-check-clocks`` in run 15), and
       the sign-off's clocks check in run 15. Run.
   * - 22
     - Release 2.0. The hand-off check held the functional SDC to ``core_clk`` at 12.5 ns, so
       its ``sdc`` item could never pass on the grade.
     - minor
     - The check takes the core period from its make call. The grade gives 10.0 ns, kept in
       ``grade100/checks.mk`` apart from the grade's SDC, so that a wrong period there fails.
     - The check given 12.5 ns on the grade's views fails its ``sdc`` item, in a trial. Run.
       ``make grade-handoff`` in the grade's sign-off, run 15: every check passed. Run.
   * - 23
     - Release 2.0. A metal-only fix that needs a register would need a spare flop. A spare
       flop (``dfxtp_1`` with D and CLK tied) passed the sign-off's structure, equivalence,
       RTL, crossing, constraint, placement, routing, antenna and electrical checks in a
       trial, but the project's scan shift check needs every register to be a scan flop on a
       chain, which a flop with its clock tied is not.
     - departure
     - The spare groups of release 2.0 hold gates only, a departure from the usual mix of
       spare gates and flops, so a metal-only change on 2.0 can add logic but no register.
       This row first gave as the reason that a flop without a clock cannot be on a chain.
       That does not hold for a spare scan flop whose clock pin is on a ``core_clk`` leaf and
       which is left free of dont_touch: the stitching stage can put it on a chain with its D
       tied, and a later change rewires D and Q in metal. A later base-layer release would
       carry such flops. Release 2.0's base layers do not change.
     - The masters of each group in ``reports/spare_cells.txt`` of the layout of the grade's
       sign-off, run 15, with no flop among them. Run. No layout with a spare scan flop has
       been built, so its stitching and the scan shift check on it have not run.
   * - 24
     - Release 2.0. The four-state check ran ``tests/four_state_tb.sv`` with its core period
       fixed at 12.5 ns in the file, so the grade passed it at 12.5 ns and was never run at
       10 ns.
     - weakness
     - The testbench takes its core period from the make call, 12.5 ns by default, and
       ``make grade-four-state`` gives it the grade's 10.0 ns from the grade's functional
       SDC. ``scripts/four_state.sh -n`` runs a synthesized netlist in place of the RTL.
       Releases 1.0 and 1.1 keep 12.5 ns, and their logs are unchanged (run 19).
     - ``make grade-four-state`` at 10.0 ns, and the same testbench at 10.0 ns on release
       2.1's copy and on the synthesized netlists of 2.0 and 2.1: control outputs known in
       every cycle from 2 to 1134, FOUR STATE PASS (run 19). Run.
       ``tests/cases/no_response_reset.patch`` in the grade's copy at 10.0 ns, on the RTL and
       on its synthesized netlist: FOUR STATE FAIL (run 19). Run. Releases 1.0 and 1.1 at
       12.5 ns, logs equal to the earlier ones (run 19). Run. The routed netlists have not
       been run.
   * - 25
     - Release 2.1. The spare groups nearest the packet port's bit 28 cells stand about 275 um
       away. A spare mux fed from the ``beat_data[28]`` flop (sdfxtp_1) would take that net
       from 10.7 to about 69 fF and its slew at ss to about 1.0 ns, and a spare nor2_2 at
       ``slice_data[28]``'s D gate about 55 fF and 0.97 ns, both over the 0.75 ns limit.
     - serious
     - Long new nets are driven by a mux2_2, nand2_2, inv_2 or buf_4 only, every source of a
       new branch is a driver of strength 2 or more that is not a flop, and the group's buf_4
       is kept for drive. The change takes three spares of ``spare_g04`` (a nand2_2, an inv_2
       and a mux2_2) and no flop output. The integration notes give every group's reach and
       every spare master's usable load at 0.75 ns (run 18).
     - Every new or changed net's load, slew and slack at ss and ff (``make sw-net-report``):
       the worst slew is 0.477 ns at ss on ``_00619_``, and the longest new net takes 41.4 fF
       (run 20). Run. The sign-off's electrical and slack checks of the 2.1 layout: passed
       (runs 20 and 21). Run.
   * - 26
     - Release 2.1. The gate before ``slice_data[28]``'s D also carries the ``slice_ready``
       input path, the class with the least margin in 2.0 (+0.246 ns). A slower input on it
       raises D's slew and the flop's setup requirement.
     - minor
     - The change moves that gate's input (o2111ai ``_11196_/A1``) from the old nand2_2 to the
       spare inv_2, and the endpoint's slack is reported before and after.
     - ``slice_data[28]`` setup at ss +0.8944 ns before and +0.8988 ns after, over every path
       and over the paths from ``slice_ready`` alike, hold at ff +0.1764 and +0.1749 ns
       (run 20). Run. ``bad_opcode`` setup at ss +5.590 and +4.518 ns. The worst setup path
       of the block is 2.0's ``slice_ready`` into ``credits[2]``, 1.7 ps later from coupling
       to the new wires. Run.
   * - 27
     - Release 2.1. The router moves neighbours and clock leaf wires: release 1.0's ECO stage
       trial (run 08) rerouted four neighbouring nets, two of them clock leaves, and the frozen
       check's clock_tree item compares cells, places and sinks, not wires. Hold at ff is
       +0.096 ns in 2.0, and no cell can be added to mend it.
     - minor
     - Every other signal net is held as special wiring in the routing session, only the nets
       whose pins change are routed, and their entries are spliced into 2.0's DEF text, whose
       other lines stay as they are. The ``nets_rerouted`` goal is the number of those nets, 8.
     - The frozen check of the 2.1 layout: nets_rerouted 8, cells added, removed, moved and
       resized 0, met5 and via4 unchanged (runs 20 and 21). Run. Hold at ff +0.096315 ns, 2.0's
       figure exactly (run 20). Run.
   * - 28
     - Release 2.1. "ARM clears the whole status word" contradicts revision bits that read 1.
       ``bad_opcode`` is a plain flop, and 2.0 marks every spare and tie net dont_touch.
     - minor
     - The specification and interface say that ``ARM`` clears every flag. The change takes no
       clock gate enable, and the database of 2.1 clears dont_touch on the three spares used
       only, keeping it on the other 187 spare cells (the tie cells among them) and every tie
       net.
     - ``make sw-layout`` reports the marks (``database: 206 spare cells and tie nets
       dont_touch, 3 spares used``), and the frozen and equivalence checks pass (run 21). Run.
   * - 29
     - Release 2.2. A memory clock gate stuck enabled is caught by nothing. One bank gate stuck
       enabled adds about 2.5 mW, and the bench and the mutant check, which sets aside changes
       of a RAM's idle pins, see no change.
     - serious
     - Each SRAM wrapper asserts after reset that its gate's enable equals its port's select,
       and a failing assertion fails the run. The planted faults include a gate stuck enabled
       and a gate enabled by any bank's read, and the power goal is 72 mW, which one stuck
       bank gate also fails.
     - The four planted gate faults under the 2.2 configuration, each failing all 12 bench
       runs on a wrapper's assertion (run 29) and caught by the sign-off's faults check (run
       31). Run.
   * - 30
     - Release 2.2. Spare flops with a tied clock fail the floorplan check, which also fails a
       flop off the chains, and a flop with its clock tied needs a new clock branch to be
       used, which a metal-only change cannot add.
     - serious
     - Spare flops are scan flops with reset, placed before stitching, on the core tree and the
       chains, with D tied off.
     - 34 spare sdfrtp_1 in 17 groups, placed before stitching. The floorplan check counts
       4,175 scan flops on the chains, the scan shift passes through all eight chains, and the
       four-state check of the stitched placed netlist finds every spare flop's Q known
       (``make lp-four-state-netlist``), on the 2.2 layout (run 31). Run.
   * - 31
     - Release 2.2. A memory gate balanced as a plain sink puts every macro clock pin about
       0.35 to 0.43 ns late at ss, taking the bank half-cycle read from +0.82 to about
       +0.4 ns.
     - minor
     - The gates are built into the tree as gates, and the clock check reports the macro pins.
     - The clock check reports the ten macro pins: latest 2.689 ns and 0.295 ns of skew
       against core_clk's registers at ss on 2.2, 2.570 and 0.253 ns on 2.0. The bank read
       class goes from +0.820 to +0.973 ns and the map read from +0.962 to +0.804 ns (runs 30
       and 31). Run.
   * - 32
     - Release 2.2. The plan's lane buffer gating example was wrong: each of the 32 entries is
       written once in 32 lane cycles, gating saves at most about 1.8 mW, and one gate adds
       about 0.4 ns to a lane branch with 0.165 ns of skew against 0.5 ns.
     - minor
     - The example is dropped, and register gating comes only after the macro gates and the
       tree are measured.
     - None needed.
   * - 33
     - Release 2.2. The tie net ``spare_g04_low`` already has 18 loads, and one or two scan
       flops a group add 4 to 8.
     - minor
     - No tie net above 20 loads.
     - Each tie cell drives 17 inputs, and the sign-off's electrical check passes on the 2.2
       layout (run 31). Run.
   * - 34
     - Release 2.2. The interface calls the status revision field the block's revision, and
       2.2 would also read 4'h1.
     - minor
     - The field numbers the register interface, which 2.2 keeps, and the documents say so.
     - None needed.
   * - 35
     - Release 2.2. The plan's workload figures were release 1.0's at 12.5 ns. At 10 ns the
       workload takes about 29,300 cycles, and a bank is accessed on 9% of them.
     - minor
     - Figures corrected, and the clock tree taken as the next group. Run 26 measured 29,293.5
       edges and 2,624 accesses a bank (9.0%), and found that release 2.0's tree holds 742
       inverters drawing 6.07 mW with its gates. The figure of 2,004 inverters and 6.3 mW
       counts every cell whose master name begins with ``clk``, most of them repair buffers on
       data nets.
     - Run 26 for the figures of 2.0 and 2.1 (``make power-groups``, ``make
       clock-tree-cells``). Run. Release 2.2 draws 70.01 mW on the same workload, with each
       bank clocked on its 2,624 accesses (runs 30 and 31, ``make power-groups-lp``). Run.
   * - 36
     - Release 3.0. The map read is a half-cycle path, and 3.0 sends 32 bits from one pin face
       that may sit 49 um farther from the channel than the 1024 x 8's. The 2.0 plan put this
       class at about -0.02 ns at 10 ns, and the plan's rate of 3.7 ns a millimetre gives about
       -0.17 ns for 3.0.
     - serious
     - The plan carries the measured slack (2.0 +0.962 ns, 2.2 +0.804 ns). The class is judged
       at placement with the tree estimated, and below +0.3 ns there the map gets its own read
       register beside the macro, loading on the read register's edge and feeding the rotate
       stage with a full cycle, which costs no cycle.
     - The closure table's map read class at placement read -0.435 ns in 3.0's first layout
       against +0.523 ns in 2.2's, so the map took its own read register. The class then reads
       +3.347 ns placed and +3.447 ns routed, and the register into the rotate stage +6.774 ns,
       against 2.2's +0.804 ns routed (run 34). Run.
   * - 37
     - Release 3.0. The plan stated the 32 x 256's pin faces wrongly. ``addr1[7:4]`` and
       ``addr0[0]`` sit on the data face, ``addr0[7:1]``, ``csb0`` and ``web0`` on the west face,
       so four port-1 ties stand on the data face, and the address has pins on two faces about
       206 um apart under the 0.04 ns slew limit.
     - minor
     - The faces are stated from the LEF. The address and mask registers sit at the corner of
       the two faces, and the port-1 ties beside their own pins.
     - The floorplan check's ``map_orientation`` item (MX, data north, controls west), which a
       planted turned map fails, and the sign-off's electrical check with the map's address and
       mask pins held to the SDC's limit, on the 3.0 layout (run 35). Run.
   * - 38
     - Release 3.0. The view charges 9.589 pJ on the rise and again on the fall of ``clk0``, so
       counting one edge an access halves the map's power against the run records.
     - minor
     - One pulse an access at 19.18 pJ, about 0.09 mW on the workload against 2.2's 0.13 mW.
     - ``make power-groups-wm``: 1,280 pulses at 19.18 pJ, 0.0845 mW, under the map's instance
       power of 0.0945 mW, and the check fails a map power below its pulses (run 35). Run.
   * - 39
     - Release 3.0. The statement of work charges 6 mW for a 512 x 32 and 3 mW for the 1024 x 8,
       and the 32 x 256 has the former's word and the latter's capacity, so either IR-drop
       charge can be argued.
     - minor
     - The locked limits charge 3.0 mW, since the view's energy a pulse is within 2% of the
       1024 x 8's and the capacity is the same. A drop run with the map at 6 mW bounds the
       choice.
     - The sign-off's static drop at 3.0 mW, 0.031%, and a scratch run at 6 mW, 0.031% with
       ``power_mw`` 72.84 (run 35). Run.
