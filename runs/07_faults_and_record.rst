Run 07: whole sign-off with planted faults and the recorded figures
===================================================================

``make signoff`` on commit fcd03a7 rebuilt nothing in the layout, since only the floorplan
check and the sign-off configuration had changed since run 06, and ran the project checks and
the whole sign-off. It ended in ``SIGNOFF PASS`` with 31 checks: the 29 of run 06 and two that
had nothing to judge there.

::

    PASS  faults       4 of 4 items passed, 25 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bottrop_vre: 31 passed; not applicable: frozen, rebuilt, levels

The faults check planted each of the four faults in a copy of the project and saw its check
fail: four-state (packet_port without the response flag's reset), floorplan (a 1.8:1 outline),
Gray pointer skew (one bit's wire resistance raised 3,000 times) and clock insertion and skew
(one lane clock leaf raised 1,000 times). The floorplan fault first passed, because the check
compared the layout with the flow's own settings. The check now holds the specification's
figures, and run 07's floorplan check passed on them.

The record check compared the run's figures with ``runs/signoff.csv`` from run 06, and all 20
lay within 2%. Every figure equals run 06's: setup +0.724 ns at ss, hold +0.085 ns at ff,
86.8 mW, 17,837 placed cells.

Not checked here: the scan shift and scan chain checks have no planted fault, and were shown to
fail on a bad input by hand.
