Runs
====

One row a run that decided something. Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for
hold, in ns, with ideal clocks for a placed run and from the sign-off's register paths for a
routed one (run 04 from the flow's own timer). Overflow is global placement's (gp) or global
routing's overflowed tracks (grt). Area is the placed standard-cell area without taps and macros.

====  ==========  ================  ========  =======  ========  =========  =====  =================
Run   Commit      Stage reached     WNS       TNS      Hold WNS  Overflow   DRC    Cell area (um2)
====  ==========  ================  ========  =======  ========  =========  =====  =================
01    (working)   detailed place    +1.46     0        not read  none seen  n/a    not recorded
02    634d2b4     detailed place    +1.02     0        +0.093    0.095 gp   n/a    180,439
03    28f8b09     whole sign-off    +0.952    0        +0.097    0          0      193,895
04    09e5718     routed, checks    +2.67     0        not read  0          n/a    not read
05    6415625     whole sign-off    +0.533    0        +0.068    1,520 grt  0      227,710
06    9f83dd2     whole sign-off    +0.724    0        +0.085    22 grt     0      222,561
07    fcd03a7     whole sign-off    +0.724    0        +0.085    22 grt     0      222,561
08    (working)   ECO, slack, DRC   +0.724    0        +0.085    n/a        0      222,563
09    15233bc     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
10    (working)   ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
11    f0f4b5a     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
11    f0f4b5a     ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
12    22e22d7     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
12    22e22d7     ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
13    4df8af2     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
13    4df8af2     ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
14    62c7c50     routed, 10 ns     +0.250    0        +0.103    26 grt     0      228,178
15    81d081f     2.0 sign-off      +0.274    0        +0.096    31 grt     0      230,660
16    bbfbac9     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
16    bbfbac9     ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
16    bbfbac9     2.0 sign-off      +0.274    0        +0.096    31 grt     0      230,660
17    241cda2     bench, 4 sources  n/a       n/a      n/a       n/a        n/a    n/a
18    6ec9ea5     analyses of 2.0   +0.281    0        n/a       n/a        n/a    n/a
19    b030a67     synthesis, 4-st.  n/a       n/a      n/a       n/a        n/a    n/a
20    fa7428d     2.1 ECO checks    +0.272    0        +0.096    n/a        0      230,660
21    98f4252     2.1 sign-off      +0.272    0        +0.096    n/a        0      230,660
22    db34b57     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
22    db34b57     ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
22    db34b57     2.0 sign-off      +0.274    0        +0.096    31 grt     0      230,660
22    db34b57     2.1 sign-off      +0.272    0        +0.096    n/a        0      230,660
23    c773b64     bench, 2.1 cases  n/a       n/a      n/a       n/a        n/a    n/a
24    c439a7c     bench, mutants    n/a       n/a      n/a       n/a        n/a    n/a
25    7dae740     settling decks    n/a       n/a      n/a       n/a        n/a    n/a
26    f002cde     power, trees      n/a       n/a      n/a       n/a        n/a    n/a
27    c439a7c     mutants, seed 3   n/a       n/a      n/a       n/a        n/a    n/a
28    c439a7c     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
28    c439a7c     ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
28    c439a7c     2.0 sign-off      +0.274    0        +0.096    31 grt     0      230,660
28    c439a7c     2.1 sign-off      +0.272    0        +0.096    n/a        0      230,660
29    76b441d     bench, 2.2 gates  n/a       n/a      n/a       n/a        n/a    n/a
30    f8c0c8c     2.2 layouts       +0.347    0        +0.100    53 grt     0      226,996
31    f8c0c8c     2.2 sign-off      +0.347    0        +0.100    53 grt     0      226,996
32    3a33214     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
32    3a33214     ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
32    3a33214     2.0 sign-off      +0.274    0        +0.096    31 grt     0      230,660
32    3a33214     2.1 sign-off      +0.272    0        +0.096    n/a        0      230,660
32    3a33214     2.2 sign-off      +0.347    0        +0.100    53 grt     0      226,996
33    64e0f60     bench, 3.0        n/a       n/a      n/a       n/a        n/a    n/a
34    64e0f60     3.0 layouts       +0.344    0        +0.091    30 grt     0      227,371
35    e14a7ea     3.0 sign-off      +0.344    0        +0.091    30 grt     0      227,371
36    e65ccb2     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
36    e65ccb2     ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
36    e65ccb2     2.0 sign-off      +0.274    0        +0.096    31 grt     0      230,660
36    e65ccb2     2.1 sign-off      +0.272    0        +0.096    n/a        0      230,660
36    e65ccb2     2.2 sign-off      +0.347    0        +0.100    53 grt     0      226,996
36    e65ccb2     3.0 sign-off      +0.344    0        +0.091    30 grt     0      227,371
37    cf0d89d     bench, 3.1        n/a       n/a      n/a       n/a        n/a    n/a
38    cf0d89d     3.1 sign-off      +0.525    0        +0.092    39 grt     0      228,414
39    cf0d89d     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
39    cf0d89d     ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
39    cf0d89d     2.0 sign-off      +0.274    0        +0.096    31 grt     0      230,660
39    cf0d89d     2.1 sign-off      +0.272    0        +0.096    n/a        0      230,660
39    cf0d89d     2.2 sign-off      +0.347    0        +0.100    53 grt     0      226,996
39    cf0d89d     3.1 sign-off      +0.525    0        +0.092    39 grt     0      228,414
40    7af8ca1     bench, 3.2        n/a       n/a      n/a       n/a        n/a    n/a
41    7af8ca1     3.2 sign-off      +0.149    0        +0.095    35 grt     0      230,227
42    7af8ca1     whole sign-off    +0.724    0        +0.085    22 grt     0      222,563
42    7af8ca1     ECO sign-off      +0.724    0        +0.103    n/a        0      222,766
42    7af8ca1     2.0 sign-off      +0.274    0        +0.096    31 grt     0      230,660
42    7af8ca1     2.1 sign-off      +0.272    0        +0.096    n/a        0      230,660
42    7af8ca1     2.2 sign-off      +0.347    0        +0.100    53 grt     0      226,996
42    7af8ca1     3.2 sign-off      +0.149    0        +0.095    35 grt     0      230,227
43    4793527     3.3 sign-off      +0.348    0        +0.083    18 grt     0      230,073
44    4793527     1.2 sign-off      +0.727    0        +0.096    24 grt     0      228,111
====  ==========  ================  ========  =======  ========  =========  =====  =================

Records: ``01_trial_placement.rst``, ``02_search_depth_48.rst``, ``03_first_signoff.rst``, ``04_signoff_32_word_buffers.rst``,
``05_whole_signoff_pass.rst``, ``06_lane_logic_in_regions.rst``,
``07_faults_and_record.rst``, ``08_eco_stage.rst``, ``09_release_signoff.rst``,
``10_eco_no_surface.rst``, ``11_release_1_1_signoff.rst``, ``12_release_1_1_resized_goal.rst``,
``13_bench_core_period.rst``, ``14_grade_trial_10ns.rst``, ``15_grade_signoff.rst``, ``16_three_releases.rst``,
``17_bench_status_word.rst``, ``18_review_analyses.rst``, ``19_review_findings.rst``,
``20_status_word_eco_trial.rst``, ``21_status_word_signoff.rst``, ``22_four_releases.rst``,
``23_status_cases_second_seed.rst``, ``24_second_draw_survivors.rst``, ``25_settling_both_sides.rst``,
``26_power_and_clock_trees.rst``, ``27_third_draw_probe.rst``, ``28_four_releases_new_bench.rst``,
``29_memory_gates_bench.rst``, ``30_release_2_2_layouts.rst``, ``31_release_2_2_signoff.rst``,
``32_five_releases.rst``, ``33_release_3_0_bench.rst``, ``34_release_3_0_layouts.rst``,
``35_release_3_0_signoff.rst``, ``36_six_releases.rst``, ``37_release_3_1_bench.rst``,
``38_release_3_1_layout.rst``, ``39_release_3_1_signoff.rst``, ``40_release_3_2_bench.rst``,
``41_release_3_2_layout.rst``, ``42_release_3_2_signoff.rst``.
Runs 11 to 13 have a row for each configuration, release 1.0 and the ECO of release 1.1. Runs 14
and 15 are the 100 MHz grade (release 2.0) at a 10 ns core clock, run 14 with the flow's
extraction and run 15 from the sign-off. Run 16 has a row for each of the three configurations.
Run 17 is the bench of release 2.1 and the toggling ``slice_ready`` read, run on the sources of
all four releases. Run 18's WNS is the lane buffers' storage read bound on release 2.0's
layout, the class it studies. Run 19 is synthesis and the four-state check only. Run 20 is the
first layout of release 2.1, the status word change in metal on release 2.0's routed layout,
with the sign-off's frozen, equivalence, slack, electrical, routing, antenna, DRC and LVS checks.
Its cells are release 2.0's.
Run 21 is release 2.1's whole sign-off in the working tree, and run 22 has a row for each of the
four configurations.
Runs 23, 24 and 27 are bench and mutant runs on the sources of releases 2.0 and 2.1, and runs 25
and 26 read the finished layouts and change none.
Run 28 has a row for each of the four configurations, from a clean checkout with the bench of
runs 23 and 24.
Runs 29 to 31 are release 2.2: the bench and gate faults on its copy, its layouts, whose row
gives the final one, and its sign-off in the working tree.
Run 32 has a row for each of the five configurations, from a clean checkout.
Runs 33 to 35 are release 3.0. Run 34's row is its final layout, with the sign-off's slack of
run 35. Its first layout, without the map's read register, read +0.334 ns and +0.106 ns in the
sign-off's slack check alone and 55 overflowed tracks.
Run 36 has a row for each of the six configurations, from a clean checkout, with every final DEF
equal to that of run 32 or, for 3.0, run 35.
Runs 37 and 38 are release 3.1: its bench cases and their faults, and its layout, the read
gate ECO, the drop along the straps and the sign-off in the working tree.
Run 39 has a row for each of the six configurations that the checkout builds, from a clean
checkout, with every final DEF equal to that of run 36 or, for 3.1, run 38.
Runs 40 and 41 are release 3.2: its bench case and fault, and its layout with the memory gate
leaves and the leaf ECO, signed off in the working tree.
Run 42 has a row for each of the six configurations that the checkout builds, from a clean
checkout, with every final DEF equal to that of run 39 or, for 3.2, run 41.
Runs 43 and 44 are releases 3.3 and 1.2: their bench cases, new layouts and sign-offs in the
working tree, run side by side.
