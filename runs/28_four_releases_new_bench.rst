Run 28: clean-checkout sign-off of the four releases with the new bench
=======================================================================

Run 28 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit c439a7c (the
bench of runs 23 and 24), with an empty build folder and home, only ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME`` set, and the locked limits beside the checkout, so the lock check ran. It rebuilt
release 1.0 from synthesis to GDS, release 1.1's ECO on it, release 2.0 from its own synthesis
and release 2.1's change on 2.0's final DEF, with the project's checks and the hand-off set of
each, in one uninterrupted call of 109 min 53 s::

    SIGNOFF PASS bottrop_vre: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre-eco1: 31 passed; not applicable: rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre_100: 30 passed; not applicable: frozen, rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's
    SIGNOFF PASS bottrop_vre_100-eco1: 31 passed; not applicable: rebuilt, levels, record
    TIMER GAP PASS: every figure within 5.0 ps of the sign-off's

The record check is not applicable because ``--record`` wrote the figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF MD5
     - Equal to
     - Faults caught
     - Mutants, configured draw
     - Coverage, lines and branches
   * - 1.0
     - 4b144d2f
     - run 22
     - 9 of 9
     - 29 of 30, 19 of 20
     - 614 of 614, 223 of 223
   * - 1.1
     - a97f6f86
     - run 22
     - 8 of 8
     - 29 of 30, 19 of 20
     - 616 of 616, 223 of 223
   * - 2.0
     - 6c6e45b3
     - run 22
     - 19 of 19
     - 29 of 30, 19 of 20
     - 616 of 616, 223 of 223
   * - 2.1
     - e3116771
     - run 22
     - 5 of 5
     - 29 of 30, 19 of 20
     - 616 of 616, 223 of 223

The runs/signoff.csv that the four sign-offs wrote equals the committed one byte for byte, so
the checkout stayed clean. The bench figures are unchanged in every release (volume 19,503
cycles at 12.5 ns and 24,380 at 10.0 ns, first voxel 7, ``ENFACE`` 261, ``BSCAN`` 133,
``SURFACE`` 517). With the chained directed tests the gate-level check took 313 s (1.0), 324 s
(1.1), 402 s (2.0) and 328 s (2.1), and the mutant check 398, 379, 860 and 405 s,
beside the CI runs below.

Faults of release 2.1
---------------------

Each planted fault of release 2.1 fails these runs (chained runs are named by both tests):

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs that fail
   * - ``status_arm_keeps_bad_opcode``
     - ``arm_collide``, ``errors``, ``errors`` seed 2, ``stalls`` then ``align_markers``
   * - ``status_revision_0``
     - all 12
   * - ``status_revision_every_beat``
     - all 12
   * - ``status_revision_bit_27``
     - all 12
   * - ``registered_slice_ready``
     - ``errors``, ``errors`` seed 2, ``stalls`` then ``align_markers``

The faults of 1.1 (all in the flag logic) fail ten to twelve of the twelve runs each, and the
project-check faults of 1.0 are caught by the project's checks.

Release check and CI
--------------------

- In the working tree, whose layouts have the same final DEFs, ``signoff run
  signoff/bottrop_vre_100_eco1.toml --release`` with the new bench gave ``SIGNOFF PASS bottrop_vre_100-eco1: 32 passed;
  not applicable: rebuilt, levels``, nothing open, with faults 5 of 5 and mutants 29 of 30 and
  19 of 20.
- ``.ci/run`` on a clean checkout of 1a98e61 with an empty home, beside this run, gave ``ci: 20
  passed, 0 failed`` in 22 min 22 s, over the 20-minute aim, since the bench checks now take
  70 to 105 s each under that load. ``scripts/ci.sh`` now runs the steps in three lanes, one
  for releases 1.0 and 1.1, one for 2.0 and one for 2.1 with 1.0's layout steps. On a clean
  checkout of f77d50c, again beside this run, ``.ci/run`` gave ``ci: 20 passed, 0 failed`` in
  9 min 42 s, and on a clean checkout of 21eb4bf with the machine otherwise idle in 7 min 4 s.
  A planted failing step made the count fail (``ci: 19 passed, 1 failed``, exit 1).

Not run
-------

- ``--release`` on the clean checkout itself, and for releases 1.0, 1.1 and 2.0.
