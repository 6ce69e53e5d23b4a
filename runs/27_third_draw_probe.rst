Run 27: a third mutant draw as a probe
======================================

After run 24 we drew a third set of mutants once, with ``--seed 3``, as a probe. No test was
written or changed against this draw, before or after it, and none will be in this release's
work. The commands were ``signoff run signoff/bottrop_vre_100.toml --only mutants --seed 3`` and
the same with ``signoff/bottrop_vre_100_eco1.toml``, in the working tree at commit c439a7c (the
bench of run 24), with 3 cores each. They took 299 s and 258 s::

    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Both releases gave the same figures and the same five survivors, which pass both bars. They are
listed as they came and were not analysed:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 4
     - all
     - ``rtl/lane_align.sv:375``: ``u_lane_align.merge_abort`` is never reset
   * - 20
     - all
     - ``rtl/packet_port.sv:164`` (165 in 2.1): ``u_packet_port.credits[1]`` inverted in
       ``credits != 4'd0``, in the logic of ``u_packet_port.read_room``
   * - 26
     - all
     - ``rtl/volume_write.sv:60``: ``u_volume_write.profile_frame`` is never reset
   * - 97
     - control
     - ``rtl/slice_read.sv:284``: ``u_slice_read.beat_valid`` is never reset
   * - 103
     - control
     - ``rtl/lane_align.sv:149``: ``u_lane_align.ahead[0]`` stuck at 0

Three of the five are lost resets. Whether a port can show any of them is not known, and the
README lists them as open.
