Run 03: first routed layout and whole sign-off
==============================================

``make signoff`` rebuilt the design from synthesis to GDS and ran the project checks and the
whole sign-off in both modes at every corner. The RTL, constraints and flow were those of
commit 28f8b09. The sign-off configuration had the crossing entries that were committed
later in f5c1a3e, and the testbench files were being extended in the working tree at the time.
The flow took about 3 minutes at 8 threads, and the sign-off run 31 minutes, of which DRC took
30.

Sign-off result
---------------

28 checks passed. Two failed:

::

    FAIL  structure    5 of 6 items passed, 28 s
            fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input":
            req_data[10], req_data[11], req_data[12], req_data[13], req_data[14] and 7 more
    FAIL  record       (no runs/signoff.csv yet)
    PASS  slack        45 of 45 items passed, 228 s
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  lvs          11 of 11 items passed, 1101 s
    SIGNOFF FAIL bottrop_vre (not signed off): 28 passed; failed: structure, record

The unread inputs are the reserved bits of the request word (10 to 19, 26 and 27), which the
interface specification says are ignored. They are now listed under ``[[allow]]`` with that
reason. The record check needs ``runs/signoff.csv``, which a run with ``--record`` writes.

Figures
-------

======================================  ==============================
Figure                                  Value
======================================  ==============================
Synthesized cells                       10,992
Placed cells (no taps or fill)          16,199
Cell area                               193,895 um2
Utilization (cells, taps, macros)       47.9 %
Setup slack, func, ss / tt / ff         +0.952 / +2.963 / +3.830 ns
Setup slack, shift, ss                  +0.952 ns
Hold slack, func, ff / tt / ss          +0.097 / +0.161 / +0.331 ns
Hold slack, shift, ff                   +0.099 ns
core_clk arrival at registers, ss       2.74 ns (func), 2.76 ns (shift)
Lane clock arrival, ss                  1.12 to 1.24 ns
Clock slew at tt                        126 ps
Power at 12.5 ns, workload              84.9 mW (71.9 mW macros)
Static IR drop                          0.041 % (0.74 mV)
Router violations, DRC markers          0, 0
Coverage, lines and branches            100 %, 100 %
Mutants caught, all and control         96.7 %, 95 %
Wire length                             1.213 m
======================================  ==============================

The power is dominated by the macros, whose figure is the Liberty's clock power plus the
specified 6 mW a bank and 3 mW for the surface map, so power and IR drop are estimates. The
grid is fed over all its met5 straps, as the chip's grid would feed the block, so the drop is
the block's own share.

Project checks
--------------

=======================  =====================================================================
Check                    Result
=======================  =====================================================================
Floorplan                pass, every chain stitched (4 x 179 lane flops, 701/702/701/702 core)
Clock insertion, skew    core_clk 3.045 / 0.412 ns at ss, 1.096 / 0.127 ns at ff (limits 3.5 /
                         0.7); lanes 1.17 to 1.33 / at most 0.14 ns at ss (limits 3.0 / 0.5)
Gray pointer skew        16 of 16 bus and corner rows pass; worst spread 0.355 ns, longest bit
                         1.093 ns (limits 0.8 and 5.0)
Scan shift               all eight chains shift exactly their length with no X while the
                         functional inputs toggle
Equivalence              the placed netlist is equivalent to the RTL with scan_en at 0
=======================  =====================================================================

Not run
-------

The four-state simulation was not yet part of ``make signoff``. Hold was repaired by the flow
with its own parasitics, and sign-off's hold slack at ff (+0.097 ns) agrees with the flow's
routed figure (+0.09 ns).
