BOTTROP-VRE interface
=====================

BOTTROP-VRE has four lane inputs from the deserializer PHY, a 32-bit request port and a
32-bit slice port to the host link, and scan ports. This note gives every port, the lane
word format, the request and status formats, and what is seen at the ports when requests,
resets and errors meet. It is written so that a testbench can be built from it alone. It
covers releases 1.0 to 3.3. Releases 1.0 and 1.1 differ only in the surface map entry, release
2.0 is release 1.1 with a faster core clock, release 2.1 is release 2.0 with two changes in the
status word, release 2.2 is release 2.1 at every port, and release 3.0 is release 2.2 with a
faster ``SURFACE`` read. Releases 3.1 to 3.3 are release 3.0, and release 1.2 is release 1.1,
with mends in the lane alignment that make them behave as this note says after resets and
lost lanes.

Ports
-----

All functional ports are on `core_clk` except the lane inputs, which are on their own lane
clock. Resets are active low and asserted asynchronously.

================  ====  ====  ===========  ==============================================================
Port              Dir   Bits  Clock        Description
================  ====  ====  ===========  ==============================================================
``core_clk``      in    1                  Core clock, 80 MHz, 100 MHz in releases 2.0 to 3.3 (20 MHz in scan shift)
``core_rst_n``    in    1     async        Core reset, clears every register
``lane_clk``      in    4                  Lane i clock from the PHY, 72 MHz
``lane_rst_n``    in    4     async        Lane i reset
``lane_data``     in    32    lane_clk[i]  Lane i data on bits 8i+7 to 8i
``lane_ctrl``     in    4     lane_clk[i]  Lane i control flag
``req_data``      in    32    core_clk     Request word
``req_valid``     in    1     core_clk     Request word valid
``req_ready``     out   1     core_clk     Request word accepted when high with valid
``slice_data``    out   32    core_clk     Slice beat, four bytes
``slice_valid``   out   1     core_clk     Slice beat valid
``slice_last``    out   1     core_clk     Last beat of a response
``slice_ready``   in    1     core_clk     Host can take a beat
``test_mode``     in    1     static       0 in functional mode, 1 in scan shift
``scan_en``       in    1     core_clk     Scan shift enable, 0 in functional mode
``scan_in``       in    8     core_clk     Scan chain inputs
``scan_out``      out   8     core_clk     Scan chain outputs
================  ====  ====  ===========  ==============================================================

A transfer happens on a rising edge of `core_clk` where both valid and ready are high, on
the request port and on the slice port alike. `req_ready`, `slice_valid`, `slice_data` and
`slice_last` come straight from registers. Once `slice_valid` is high it stays high, with
`slice_data` and `slice_last` unchanged, until the beat is transferred.

The lane pins are sampled on the rising edge of their lane clock. The PHY holds them valid
from 2.0 ns to 7.0 ns after that edge at the pin.

Releases 2.0 to 3.3 run `core_clk` at 100 MHz in functional mode, and at 20 MHz in scan
shift as the others do. Every cycle count in this note holds for them unchanged, except the
marker wait (see Lane words), so a count of core cycles such as a read or the 4096-cycle
timeout takes four fifths of the time that it takes in releases 1.0 to 1.2. The
lane clocks and the PHY's window do not change.

Lane words
----------

A lane word is ``{lane_ctrl[i], lane_data[8i+7:8i]}``.

=========  ===========  =================================================
ctrl       data         Meaning
=========  ===========  =================================================
0          any          Sample word
1          1xxx_xxxx    Idle (0xFF is sent), dropped at the input register
1          0Fss_ssss    Marker: F is the frame-start flag, s the 6-bit
                        profile sequence number
=========  ===========  =================================================

A profile is one marker on every lane followed by 16 sample words on every lane. Sample k
of the 64-sample profile travels on lane k mod 4 as that lane's word k div 4. The four
markers of one profile carry the same sequence number and the same F. The sequence number
counts up by one from profile to profile, modulo 64. F is set on the first profile of each
frame of 1024 profiles and clear on all others. Idle words may come between profiles, never
inside one. A lane carries at least 17 words per profile, and lanes are at most 8 words
apart.

The aligner pairs the lanes' markers and then pops the four lanes together, four samples a
core cycle. The lanes that pop together form a group. Without a group, a marker that meets
markers at all four heads is compared with them: a lane whose sequence number is behind
another lane's (by 1 to 31, modulo 64) drops its marker and the samples after it, and equal
numbers form a group of all four lanes. Otherwise the first lane to show a marker forms a
group alone. A lane outside the group discards samples and joins at a marker slot that
carries the sequence number the group expects there.

The group passes every profile at the rate of its slowest lane. A profile is merged when all
four lanes are in the group and their markers agree, and is skipped (popped, not merged)
otherwise, so that outside a volume a lost marker flag costs that profile alone. A lane that is
reset, shows a marker where a sample is due because it lost words, or brings no sample for 4
core cycles inside a profile leaves the group. A word is written into the lane buffer at the
lane clock edge after the one that samples it, so the word sampled at the last edge of a lane
clock that stops is lost. A clock that stops right after a marker leaves the lane quiet before
that profile, so an armed volume then ends by the timeout, and one that stops right after a
profile's last sample cuts that profile short. At a marker slot the group waits for a missing
lane at most for the marker wait, which is 12 core cycles at 12.5 ns (releases 1.0 to 1.2) and
15 at 10 ns (releases 2.0 to 3.3), 150 ns in both, enough for 8 words of skew and the
synchronizers. It waits that long only for a lane that has shown it trails the group, for a lane
fresh from a reset at up to two slots where it does not come, and while the group lanes hold no
backlog, and otherwise 2 cycles. A group lane that stays empty for the marker wait at a slot
leaves the group. When a fifth profile in a row would be skipped while no lane is in reset, or
no group lane shows the expected marker at a slot, every lane discards until its buffer has run
empty and a new group is formed. Each lane buffer holds 32 words, and a head register one more.
A full lane buffer drops the incoming word and records an overflow for that lane. So no marker
is held without limit, and a lane that lost its marker, went quiet or was reset cannot keep the
other lanes' buffers full.

Requests
--------

One request word is one request. The opcode is in bits 31 to 28. Bits that the table does
not name are reserved: they are ignored and should be sent as zero.

======  ============  ======================================  =====================
Opcode  Name          Fields                                  Response
======  ============  ======================================  =====================
0x1     ``ARM``       threshold in [9:0], default depth in    none
                      [25:20]
0x2     ``ENFACE``    depth z in [3:0]                        256 beats
0x3     ``BSCAN``     row y in [4:0]                          128 beats
0x4     ``SURFACE``   none                                    256 beats
0x5     ``STATUS``    none                                    1 beat, status word
other   none          none                                    none, sets
                                                              ``bad_opcode``
======  ============  ======================================  =====================

``ARM`` is the configuration packet. It stores the threshold and the default depth
(a default depth above 48 is taken as 48), clears the flags and the profile count of the
status word (see Status word) and arms one volume.

`req_ready` is low:

- while `core_rst_n` is low, and for up to four cycles after its release,
- from the edge that accepts ``ARM`` until the volume has ended and its last write is done
  (the armed state counts as acquisition),
- from the edge that accepts ``ENFACE``, ``BSCAN``, ``SURFACE`` or ``STATUS`` until the
  edge that transfers the response's last beat.

So exactly one request is in progress at a time, and a request that meets a busy block
waits at the port with `req_valid` high until `req_ready` rises. An unknown opcode is
accepted and dropped in one cycle, and `req_ready` stays high.

Volume
------

An armed volume starts at the first profile whose four markers carry F. Earlier profiles
are merged and dropped. A profile is taken when its last beat is merged, so the first profile
of the volume is the first F profile whose last beat is merged two or more cycles after the
edge that accepted ``ARM``. The block stays armed for as long as complete profiles keep
arriving without F, since the head sends F once every 1024 profiles. Profile n of the volume (n = 0 to 1023) is column x = n mod 32,
y = n div 32. For each column the surface detector finds the surface depth, and the
flattened column keeps samples surface to surface+15. The volume ends after the 1024th
profile is written.

The volume ends early, with ``error`` set and the cause recorded, when any of these occurs
while armed or acquiring:

==================  ==============================================================
Cause               Condition
==================  ==============================================================
``lane_overflow``   A lane buffer dropped a word (one bit a lane)
``lane_reset``      A lane reset was seen (one bit a lane)
``sequence_break``  A merged profile's sequence number is not that of the profile
                    merged before it since the ``ARM`` plus 1 (the first profile merged
                    after the ``ARM`` is not compared), or a profile was cut short (a
                    lane reset, lost words, or a lane that stopped inside it) while armed
                    or acquiring, or the aligner passed a profile unmerged or broke up
                    its group while acquiring
``frame_error``     F set on a profile other than profile 0 of the volume
``timeout``         No complete profile merged for 4096 core cycles
==================  ==============================================================

Profiles already being written when the error occurs are completed. No later profile is
written, so a column is never shifted: columns after the last written one keep their old
contents. `req_ready` then rises.

Detector
--------

Samples x[0] to x[63] are unsigned bytes, and x[-1] and x[-2] are read as x[0]. For every
i from 0 to SEARCH_DEPTH-1:

- s[i] = x[i-1] + 2 x[i] + x[i+1]
- g[i] = s[i+1] - s[i-1], a signed value

The threshold is an unsigned 10-bit value (0 to 1023). The surface is the first i with
g[i] greater than the threshold, compared as integers, or the default depth when there is
none. In release 1.1 the column's ``no_surface`` flag records which case applied (see
Surface map entry). SEARCH_DEPTH is a parameter of the block, from 32 to 48. Voxel z (0 to
15) of the column is x[surface + z].

Responses
---------

Byte k of a beat is ``slice_data[8k+7:8k]``. `slice_last` is high on the last beat of
every response.

=============  =======  =====================================================
Request        Beats    Beat t, byte k
=============  =======  =====================================================
``ENFACE`` z   256      voxel (x, y, z) with y = t div 8, x = 4 (t mod 8) + k
``BSCAN`` y    128      voxel (x, y, z) with z = t div 8, x = 4 (t mod 8) + k
``SURFACE``    256      surface map entry of column c = 4t + k (x = c mod 32,
                        y = c div 32), see Surface map entry
``STATUS``     1        the status word
=============  =======  =====================================================

A read returns what the memories hold. Before the first volume, or for columns that an
early end left unwritten, that is the last value written there (unknown after power-up).

With `slice_ready` held high, the first beat of ``ENFACE`` and ``BSCAN`` is transferred 6 cycles
after the accepting edge, the first beat of ``SURFACE`` 7 cycles after it, and the ``STATUS``
beat at most 7 cycles after it. ``ENFACE`` and ``BSCAN`` beats then follow one a cycle and
``SURFACE`` beats two cycles apart, so ``ENFACE`` ends at cycle 261, ``BSCAN`` at 133 and
``SURFACE`` at 517. In releases 3.0 to 3.3 ``SURFACE`` is timed as ``ENFACE``: its first beat is
transferred 6 cycles after the accepting edge, its beats follow one a cycle, and it ends at
cycle 261. `slice_ready` may be low at any beat, which stalls the response without loss.

Surface map entry
~~~~~~~~~~~~~~~~~

Each ``SURFACE`` byte is the entry of one column. Release 1.1 adds the ``no_surface`` flag in
bit 7, which reads 0 in release 1.0.

=====  ===============  ===============================================  ==================
Bits   Field            Release 1.1                                      Release 1.0
=====  ===============  ===============================================  ==================
5:0    ``depth``        the surface, or the default depth, 0 to 63       the same
6      reserved         0                                                0
7      ``no_surface``   1 when no searched g[i] was greater than the     0
                        threshold, so ``depth`` is the default depth,
                        and 0 when a surface was found
=====  ===============  ===============================================  ==================

With 1.1 the host can tell a column whose surface was found at the default depth from one
that took the default. A host written for 1.0 that uses the whole byte as the depth must mask
it to bits [5:0].

Status word
-----------

The ``STATUS`` beat carries the status word. Bits 0 to 26 are flags and counts, the same in
every release. From release 2.1 on, bits 31 to 28 carry the revision of the register interface.

=========  ==================  ===============================================  ==================
Bits       Field               Releases 2.1 to 3.3                              Releases 1.0 to
                                                                                2.0, 1.2
=========  ==================  ===============================================  ==================
0          ``done``            The last volume ended with 1024 profiles         the same
1          ``error``           The last volume ended early                      the same
2          ``armed``           Always 0 when read (the port is busy while       the same
                               armed)
3          ``bad_opcode``      An unknown opcode came since the last status     the same, but not
                               read or ``ARM``                                  cleared by ``ARM``
7:4        ``lane_overflow``   Lane i overflowed in the last volume             the same
11:8       ``lane_reset``      Lane i was reset in the last volume              the same
12         ``sequence_break``  The last volume saw a sequence break             the same
13         ``frame_error``     The last volume saw F out of place               the same
14         ``timeout``         The last volume timed out                        the same
15         reserved            0                                                0
26:16      ``profiles``        Profiles written in the last volume, 0 to 1024   the same
27         reserved            0                                                0
31:28      ``revision``        4'h1, a constant                                 reserved, 0
=========  ==================  ===============================================  ==================

The flags are bits 0, 1 and 3 to 14. In releases 2.1 to 3.3 ``ARM`` clears every flag,
``bad_opcode`` included, and the profile count, and an unknown opcode accepted after the ``ARM``
sets ``bad_opcode`` again. In releases 1.0 to 2.0 and 1.2 ``ARM`` clears the same fields but
``bad_opcode``. In every release ``STATUS`` clears ``bad_opcode`` after reporting it, and a core
reset clears every flag and the count.

Requests are accepted one at a time, so ``ARM``, ``STATUS`` and an unknown opcode never take
effect in the same cycle, and the order of their accepts decides the outcome. An unknown
opcode leaves `req_ready` high, so ``ARM`` or ``STATUS`` can be accepted on the very next edge.
That ``STATUS`` reports ``bad_opcode`` as 1, and that ``ARM`` clears it in releases 2.1 to
3.3. While a volume is armed or acquiring no request is accepted, so an unknown opcode after an
``ARM`` arrives after the volume has ended.

The revision numbers the register interface, not the release. Releases 2.1 to 3.3 have
the same interface and read 4'h1 in every status beat, the first one after a core reset included.
Only status beats carry it, and bits 31 to 28 of every ``ENFACE``, ``BSCAN`` and ``SURFACE``
beat are still data.

Resets
------

`core_rst_n` clears every register of the block, both sides of each lane buffer included,
at once. Its release reaches each clock domain through a two-stage reset synchronizer. A
response in progress is cut off: `slice_valid` falls with the reset and the remaining beats
are never sent. The memories keep their contents. A request presented in the first cycle
after the release waits until `req_ready` rises and is then accepted.

`lane_rst_n[i]` touches only lane i. Its lane side stops writing into lane i's buffer two lane
clock edges after the reset is asserted and starts again two edges after its release. The
aligner discards the lane's words up to its next marker. Its core side sees the reset through a
two-stage synchronizer and discards every word that lane i wrote before the reset. The aligner
drops a profile in progress, and lane i leaves the group. It rejoins at the first marker slot
after the reset for which its marker comes, at any skew within 8 words, so an ``ARM`` accepted
after the reset takes the next frame start. A volume
that is armed or acquiring ends with ``error`` and ``lane_reset[i]``. A lane reset has no
effect at the request and slice ports in any other state.

Scan
----

With `test_mode` high, `core_clk` clocks every register, lane registers included, each
reset synchronizer is bypassed so that `core_rst_n` resets directly, and the clock gates
are held open while `scan_en` is high. Releases 2.2 to 3.3 hold the memories' own clock gates
shut instead, so that no memory is clocked or written during shift. There are eight chains,
`scan_in[i]` to `scan_out[i]`: one for each lane's registers and four for the core. `scan_out`
is driven low until the chains are stitched. In functional mode `test_mode` and `scan_en` are 0.

With `test_mode` at 1 and `scan_en` at 0 the block keeps its function. Every lane takes a word
at each rising edge of `core_clk` through its lane clock mux, the lane clock pins are not used,
and since `core_rst_n` resets every register directly, `req_ready` rises at the first edge
after the release. The merge takes 18 core cycles a profile, so in test mode each lane must send
at least 18 words a profile. Back-to-back profiles of 17 words overflow every lane buffer after
about 23 profiles.

Changes in release 1.1
----------------------

Release 1.1 changes one thing at the ports: bit 7 of each ``SURFACE`` byte carries the
column's ``no_surface`` flag (see Surface map entry). The ports and their timing, the
``ENFACE`` and ``BSCAN`` data, every cycle count given above, the status word, the resets and
the early ends are exactly those of release 1.0.

Changes in release 2.1
----------------------

Release 2.1 changes two things in the status word (see Status word):

- ``ARM`` clears ``bad_opcode`` with the other flags,
- bits 31 to 28 of every status beat read the register interface's revision, 4'h1, where
  release 2.0 reads 0.

Bits 27 and 15 stay reserved and read 0. Everything else at the ports is release 2.0's: the
pins and their order, the clocks (`core_clk` at 10.0 ns in functional mode and 50 ns in scan
shift), the modes, every cycle count and budget, the slice data (bit 28 of a slice beat
included), the resets and the early ends.

Changes in release 2.2
----------------------

Release 2.2 changes nothing at the ports. Every port, cycle count, status bit and budget is
release 2.1's, the revision 4'h1 included.

Changes in release 3.0
----------------------

Release 3.0 changes one thing at the ports: the pace of a ``SURFACE`` read. Its 256 beats
follow one a cycle, the first 6 cycles and the last 261 cycles after the accepting edge, with
`slice_ready` held high. Every beat's bytes and their order, bit 7 of each byte
(``no_surface``), every status bit, the revision 4'h1, the pins, clocks, budgets, resets and
early ends are release 2.2's.
