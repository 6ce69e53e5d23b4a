Run 04: layout with 32-word lane buffers
========================================

Commit 09e5718 (regions 200 um wide) ran ``make signoff SIGNOFF_FLAGS=--record``. The flow
reached the routed database and GDS, the floorplan and clock checks passed, and the run
stopped at the Gray pointer check, so the whole sign-off did not run.

=======================  ==============================================================
Check                    Result
=======================  ==============================================================
Clock insertion, skew    core_clk 3.229 / 0.508 ns at ss, 1.127 / 0.145 ns at ff; lanes at
                         most 1.78 / 0.121 ns at ss
Gray pointer skew        15 of 16 pass; lane 1 write pointer spread 0.859 ns at ss (limit
                         0.8), longest bit 1.545 ns
Flow's routed setup      core_clk +2.67 ns, lane clocks +5.77 to +6.47 ns at ss
CI on a clean checkout   8 passed, 0 failed (bench, mutants, coverage, four-state, place,
                         equivalence, early, floorplan)
=======================  ==============================================================

The Gray check script expected five pointer bits and first stopped with an error; it now
takes six. The spread miss is open: the six bits of lane 1's write pointer reach the
synchronizer over different wire lengths in the wider region. Not run: the whole sign-off
on this layout.
