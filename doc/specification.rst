BOTTROP-VRE specification
=========================

BOTTROP-VRE is one of the four volume resectioning engines of the full-field OCT acquisition
ASIC, one for each 32 x 32 quadrant of the sensor head. It receives four lanes of depth
profiles from the deserializer PHY beside it, assembles a volume of 32 x 32 columns, finds
the sample surface in each column, keeps the 16 depths that start at the surface, and serves
en-face slices, B-scans and the surface map to the host link. It is built in sky130 with
sky130_fd_sc_hd as one flat level, ``bottrop_vre``, with nine SRAM macros and an 80 MHz core
clock. The block places at about 18,000 cells (see Size). Release 2.0 is the same function
with a 100 MHz core clock (see Release 2.0), and release 2.1 changes two functions of its
status word in metal alone (see Release 2.1). Release 2.2 is release 2.1's function on new base
layers, with each macro clock gated by its accesses to save power (see Release 2.2).

What is seen at the ports (port list, lane word, request and status formats, responses,
resets and errors) is specified in *BOTTROP-VRE interface*, which wins where the two
documents differ. Numbers given there are not repeated here.

We keep the block flat. At this size a layout run takes minutes, and a hierarchy would only
add budgets and views. The lane receivers are held at the pin edge by placement regions.

Data flow
---------

================== =========== ===============================================================
Unit               Clock       Job
================== =========== ===============================================================
``lane_rx`` (x4)   lane i,     input register at the pin, idle words dropped, elastic buffer
                   core        of 32 words x 9 bits with 6-bit Gray pointers, head register
``lane_align``     core        pairs the four lanes' markers by sequence number and passes
                               profiles in step as a group, four samples a cycle
``surface_detect`` core        stages each profile in flops (fill and hold buffers), smooths
                               and differentiates the searched samples, finds the surface
``flatten_shift``  core        keeps samples surface to surface+15 as four 32-bit words
``volume_write``   core        acquisition control, bank map and write sequence
``volume_store``   core        eight ``sram_512x32`` banks and one ``sram_1024x8`` surface map
``slice_read``     core        read sequencer, bank crossbar, read register, rotate stage
``packet_port``    core        request decode, configuration and status registers, output
                               FIFO
================== =========== ===============================================================

``sram_512x32`` wraps sky130_sram_2kbyte_1rw1r_32x512_8 and ``sram_1024x8`` wraps
sky130_sram_1kbyte_1rw1r_8x1024_8. Synchronizers (``sync_2ff``, ``reset_sync``), clock
multiplexers (``clock_mux``) and clock gates (``clock_gate``) also sit behind wrappers, so
kit cells appear only in those files.

In normal operation the host sends ``ARM``, the block waits for the next profile whose
markers carry the frame-start flag, writes 1024 profiles as the 1024 columns of the volume,
and raises ``req_ready`` again. The host then reads slices. Acquisition and readout never
overlap, because ``req_ready`` stays low from the accepted ``ARM`` until the volume ends.

Lane receive
------------

Each lane carries a 9-bit word (``lane_ctrl[i]`` and ``lane_data[8i+7:8i]``) on its
recovered clock at 72 MHz. A profile is a marker followed by 16 sample words on each lane,
and sample k of the 64-sample profile travels on lane k mod 4 as that lane's word k div 4.
The marker carries the frame-start flag F and a 6-bit profile sequence number that counts up
by one modulo 64. Both are the same on the four lanes of a profile, and F is set on the
first profile of each frame of 1024 profiles. Idle words may come between profiles.

The input register of each lane is placed at the lane's pins and clocked by the lane clock.
It drops idle words, so only markers and samples are written into the buffer. The buffer
holds 32 words of 9 bits in flops on the lane clock. Its write pointer crosses to the core
and its read pointer to the lane as 6-bit Gray counts through two-stage synchronizers. A full
buffer drops the incoming word and flips an overflow toggle, which reaches the core through
a synchronizer. Each lane domain holds 327 flops.

On the core side a head register takes each word out of the storage as soon as the
synchronized write pointer shows it. The only path from lane-clock storage into the core is
then the read multiplexer in front of that register, and the aligner works on core-clock
flops. The head register holds one word beyond the 32 of the storage.

The depth follows from the skew that the buffer must absorb while the leading lane's marker
waits at its head. Eight words at 72 MHz are 111 ns, or 8.9 core cycles. With up to one word of
phase and about three words of pointer synchronization on top, the leading lane holds about 14
words in clean traffic. The plan's 16 words left no room for the group's wait at a marker slot:
a lane that went quiet, or a lost marker shortly after a late lane rejoined, made the group
wait up to its marker wait (see Marker slot), about 11 more words at either core period, on top
of that backlog, and the other lanes overflowed. With 32 words the worst case, 14 words of
backlog plus a full wait and the synchronizer lag, stays near 28. Note that the core drains a
buffer at one word a cycle while 0.9 words a cycle arrive, so a backlog shrinks by only 0.1
word a cycle, and a buffer whose head is held fills about 15 cycles after the hold begins.

Alignment and merge
-------------------

``lane_align`` works on the four buffer heads in the core clock. The lanes that pop in step
form a group, which passes one profile after another at the pace of its slowest lane. A
profile is merged when all four lanes are in the group and their four markers carry the same
sequence number. The four markers are then popped together and the profile leaves in 16
pops, each taking one sample from each lane, so samples 4t to 4t+3 leave in the t-th pop. A
cycle in which a member's head is empty is a bubble. A profile that the group cannot merge
is passed without being merged (skipped), so that a lost marker flag or a missing lane costs
that profile alone.

Arrival time alone cannot pair the markers. With back-to-back 17-word profiles, a lane that
is 8 words ahead shows its next marker 9 words (10.0 core cycles) before the other lanes'
current one, against 8.9 cycles for a legitimate skew of 8 words. The difference is within
the synchronizers' uncertainty of about a cycle on each lane, so the sequence number decides.

A simpler aligner that holds each marker at its head up to a fixed limit locks up under
back-to-back profiles, because a held lane fills in about 15 cycles, loses its next marker,
and the lanes then keep waiting on each other (*BOTTROP-VRE design review*, row d). The group
therefore waits only at marker slots and only for a bounded time, and breaks up when it keeps
failing to merge.

Forming the group
~~~~~~~~~~~~~~~~~

Without a group, a lane whose head is a sample discards it, and the first lane to show a
marker starts a group of its own, which expects that marker's number at its slot. When all
four heads show a marker in the same cycle, the numbers are compared modulo 64. A lane that
is behind another by 1 to 31 drops its marker and the samples after it. When no lane is
behind although the numbers differ (for example 32 apart), every lane drops its marker. The
comparison is registered and used in the next cycle, which is safe because a head changes
only when it is popped.

A lane outside the group discards samples and holds a marker that carries the number the
group expects next, and it joins the group at that slot. At a slot it may instead hold the
marker after the expected one (it lost its flag for this slot), and the group then goes on
without it. Any other marker is dropped. When all four heads show agreeing markers at a slot,
the merge starts with every lane in the group, even when their number is not the one the group
expects. A group lane whose own marker carries the number after the expected one is not popped
at the skip of that slot. It keeps that marker and rejoins at the next slot, so the profile
merged there pairs its samples with the other lanes' and the volume then ends on a sequence
break. The ``align_markers`` test expects both.

Marker slot
~~~~~~~~~~~

At a marker slot the group waits for a lane that has not shown its marker:

- up to the marker wait for a lane that showed the marker of the profile the group was
  passing, because it trails the group and will bring the next marker soon,
- up to the marker wait for a lane fresh from a lane or core reset that has not joined the
  group since, at no more than two slots where it does not come,
- up to the marker wait for any lane while every member has run empty since the last slot,
  so that the members hold no backlog (lanes idle between frames),
- otherwise 2 cycles, which is as long as the compare of a full slot takes.

The marker wait is 12 core cycles at 12.5 ns (releases 1.0 to 1.2) and 15 at 10 ns (releases
2.0 to 3.3), 150 ns in both. At 12.5 ns twelve cycles cover 8 words of skew (8.9 cycles) and
the synchronizers. Release 2.0, section Marker wait at 10 ns, derives both figures. A wait for a
lane that does not come leaves every member with extra backlog, which drains only at 0.1 word a
cycle at 12.5 ns. While the members hold backlog, a lane that discards samples at the slot
has as likely passed its marker already, so it gets the short wait.

A fresh lane is the exception, because its buffer starts empty at the reset and its next
marker comes within 8 words of the other lanes' at the pins. The reset can cut its marker of
the first slot after the reset, and the lane then shows samples or nothing there, so it keeps
the wait for one more slot. Where the reset cut two markers, the members' backlog is more than
a profile, and the lane's next marker stands at its head before its slot comes. Two waits that
run out cost the members about 22 words of backlog, which from a backlog no larger than the
skew stays within the 32-word buffer. After the second the lane is no longer fresh and waits as
any other lane, until its next reset.

The decision to skip is registered and carried out in the next cycle, while the members still
stand at the slot, to keep it off the pop path.

Leaving and breaking up
~~~~~~~~~~~~~~~~~~~~~~~

Inside a profile a member leaves the group when its lane is reset, when it shows a marker where
a sample is due (it lost words), or when it brings no sample for 4 core cycles (its lane
stopped). A lane word comes every 1.1 core cycles and the pointer synchronizer adds at most one
cycle, so 4 cycles leave a margin for a running lane. A merged profile that loses a member is
cut short and reported to ``volume_write`` as an abort, also when no beat has left yet (a lane
that stopped once its marker was in the buffer), because the profile may be the frame start of
an armed volume. At a slot, a member whose buffer stays empty for the marker wait (12 cycles at
12.5 ns, 15 at 10 ns) while another member shows its marker leaves as well. The lane that left
discards up to its next marker and rejoins at a slot that carries the number the group expects.
A lane that left by a reset rejoins at the first slot after the reset for which its marker
comes, at any skew within 8 words, because it gets the marker wait there (section Marker slot).

The group breaks up when no member shows the expected marker at a slot, or when, after four
profiles in a row have been skipped with every lane out of reset, a fifth would be skipped.
The lanes then stand at unknown places with unknown backlog, most often after an overflow.
Every lane therefore discards all its words until each buffer has run empty at least once,
which takes at most some 170 cycles at the core clock's rate margin, and a new group forms
from there. So no marker is held without limit, and a lane that lost its marker, went quiet
or was reset cannot keep the other lanes' buffers full.

The merge outputs (beat, first beat, sequence number, F and abort) are registered.

Surface detection
-----------------

``surface_detect`` collects beats 0 to 14 of each merged profile in a fill buffer of 15
words of 32 bits. When the last beat arrives and the volume takes the profile (see Writes),
the fill buffer and the last beat are loaded together into a 64-sample hold buffer, which
stays unchanged until the next profile is taken at least 16 cycles later. The search and the
flattening shifter read the hold buffer while the next profile fills the fill buffer. Both
buffers are flops behind clock gates.

For each searched index i from 0 to SEARCH_DEPTH-1, in parallel, it forms

- s[i] = x[i-1] + 2 x[i] + x[i+1] (10 bits),
- g[i] = s[i+1] - s[i-1] (11 bits, signed),

with samples below index 0 read as x[0], so s[-1] is 4 x[0]. The surface is the first i whose
g[i] exceeds the programmed threshold, else the programmed default depth. The threshold is
unsigned, and the test g[i] > t is made as s[i+1] - s[i-1] - (t + 1) >= 0 in 12 bits, where
-(t + 1) is the complement of t, so no incrementer is needed. The search reads samples up to
x[SEARCH_DEPTH+1], at most x[49]. The field widths are given in *BOTTROP-VRE interface*,
section Detector.

The search is split into registered stages to suit the slow corner at 80 MHz:

#. the hold buffer, loaded at the take,
#. the smoothed values s[0] to s[SEARCH_DEPTH],
#. one comparison bit for each searched index,
#. the first hit within each group of eight indices,
#. the surface, taken from the first group with a hit, or the default depth.

The surface is ready five cycles after the take, well within the 16 cycles before the next
take. From release 1.1 the last stage also registers the ``no_surface`` flag beside the
surface. It is set when no group has a hit, which is exactly when the default depth is taken,
so both are ready in the same cycle.

SEARCH_DEPTH is the parameter that moves the size most. It was planned at 40, with 32 to 48
allowed after the first synthesis. At 40 the block synthesized to 10,359 cells (run 01), and
each searched sample costs about 64 cells, so no setting in the range comes near the first
estimate of 36,000 cells. SEARCH_DEPTH is set to 48, the end of the range nearest that
estimate. A change of kernel would restate the cell estimate.

Flattening
----------

``flatten_shift`` selects samples surface to surface+15 of the held profile and delivers
them as four 32-bit words. Word d holds depths 4d to 4d+3, with depth 4d+b in byte b. The
surface is at most 48, so surface+15 is at most 63 and stays inside the profile.

The selection is made by three levels of 4:1 byte multiplexers, which shift by 16, 4 and 1
times the matching two bits of the surface. The first two levels form one registered stage
that keeps 19 bytes, and the last level the next stage, so the words are ready three cycles
after the surface. Each select drives more than 20 loads, so it is registered once for each
32-bit group that it steers (eight copies of surface[5:4], five of surface[3:2] and four of
surface[1:0]), and the flow's repair splits it further by adding buffers. The fanout limit
of 20 is not raised.

Volume store and bank map
-------------------------

A volume is 32 x 32 columns of 16 voxels of 8 bits, 4,096 words of 32 bits, which fills
the eight 512 x 32 banks. The surface map holds one 8-bit entry for each column in the
1024 x 8 memory. Release 1.1 stores the ``no_surface`` flag in bit 7, which release 1.0
writes as 0. The meaning of each field is given in *BOTTROP-VRE interface*, section Surface
map entry.

=====  ================  ================  ==================================================
Bits   Release 1.0       Release 1.1       Written from
=====  ================  ================  ==================================================
5:0    depth             depth             the detector's surface, registered by
                                           ``volume_write`` as the map data
6      0                 0                 tied low at the memory input
7      0                 ``no_surface``    the detector's flag, registered by
                                           ``volume_write`` beside the map data (tied low in
                                           1.0)
=====  ================  ================  ==================================================

Profile n of a volume is column x = n mod 32, y = n div 32. Word (x, y, d) lives in bank
(x + y + d) mod 8 at address {y, x[4:3], d} (5 + 2 + 2 = 9 bits). The surface entry of column
(x, y) is at address {y, x} of the surface map.

Eight neighbours along x have banks (x0 + y + d + i) mod 8 for i = 0 to 7, which are eight
consecutive residues and hence distinct. The same holds along y. Along depth the unit is the
word, and the four words of a column have banks (x + y + d) mod 8 for d = 0 to 3, also
distinct. The map loses no word, since for a given bank and address x[2:0] = (bank - y - d)
mod 8, so each location of each bank holds one word of the volume and no word is held twice.

A worked example, for column x = 13, y = 6, with x + y = 19:

============  ===================  ===============  =================
Neighbours    Words (x, y, d)      Banks            Addresses
============  ===================  ===============  =================
along x       (8 to 15, 6, 0)      6 7 0 1 2 3 4 5  100 for all eight
along y       (13, 0 to 7, 0)      5 6 7 0 1 2 3 4  4, 20, 36 ... 116
along depth   (13, 6, 0 to 3)      3 4 5 6          100 to 103
============  ===================  ===============  =================

For x = 8 to 15 the address {6, 01, 0} is 6 x 16 + 1 x 4 + 0 = 100, common to all eight
words. Columns in an aligned group of eight along x share one address, and the four columns
of a slice beat always lie in one such group, so a beat broadcasts a single address.

Writes
------

A profile is taken when its last beat is merged, provided that no early end occurs in that
cycle and the volume is either acquiring or armed with F on the profile. Each taken profile
gives four words and one surface entry. ``volume_write`` puts the four words on four
consecutive cycles onto one 32-bit write bus that reaches all eight banks, and selects the
bank by its chip select. It then writes the surface entry, whose depth and flag it
registered together with the map address. All writes use port 0 with the write mask all
ones. The words leave the shifter eight cycles after the take, and the
surface entry is issued 13 cycles after it, so a profile's writes are done before the next
profile can be taken.

``volume_write`` also counts profiles, checks the sequence number and F, and ends the volume
after the 1024th profile is written. The early ends (lane overflow, lane reset, sequence
break, frame error and timeout) and what the status word shows are given in *BOTTROP-VRE
interface*, section Volume. A profile cut short by the aligner counts as a sequence break,
which covers a lane that stops inside a profile. The timeout of 4096 core cycles (51.2 us)
counts from the arming or the last whole profile and is about 217 profile times, far above
any gap of a running PHY. A volume ends at the first cause. The causes seen up to and
including the cycle in which it ends are recorded, and later events are not. After the end
the volume waits until the writes of a profile already taken are done, and only then is
``req_ready`` raised.

Reads
-----

Because acquisition and readout do not overlap, the banks are read on port 0 as well, and
the pins in use sit on one face of each bank. Port 1 of each bank is tied off (``csb1``
high, ``clk1`` low, ``addr1`` low). One address bus serves all eight banks, taking the write
address during a write and the read address otherwise. The surface map is written on port 0
and read on both ports.

The macros capture their inputs on the rising edge and give read data after the falling
edge. In the kit's model the data goes unknown again 1 ns after the next rising edge, even
without a read. Each byte of each bank's output is therefore gated by a registered enable
before it is combined, and the read register captures on the rising edge after the read.

Read orders
~~~~~~~~~~~

- ``ENFACE`` z: 256 beats. Beat t holds x = 4 (t mod 8) to +3 of row y = t div 8, at word
  d = z div 4 and byte z mod 4. The four words are in four banks that share one address,
  so the address is broadcast.
- ``BSCAN`` y: 128 beats, depth row by depth row, each row x = 0 to 31 in eight beats, on the
  same datapath with d and the byte taken from z = t div 8.
- ``SURFACE``: entries 4t to 4t+3 in beat t. Read s takes entry 2s on port 0 and entry 2s+1
  on port 1, so a beat takes two reads and the map takes 512 cycles.

Two entries a cycle is the most that one 1024 x 8 memory with two ports can give. The
requirement of four voxels a cycle is therefore met by the en-face slices and B-scans only,
and the surface map is served at two entries a cycle.

Crossbar and rotate
~~~~~~~~~~~~~~~~~~~

Bank b drives byte (z mod 4) of its word onto slot b mod 4, gated by its registered enable.
Banks b and b+4 share a slot through an AND-OR, which stays local because bank b+4 is placed
under bank b. The 32-bit read register sits at the centre of the macro channel and captures
on the rising edge after the read, half a cycle after the macros drive data on the falling
edge. It is split into two 16-bit halves (slots 0 and 1, slots 2 and 3) with their own
clock gates, so that a surface beat can fill one half on each of its two reads. The rotate
stage, exactly one cycle, puts the slots into x order, taking byte k of the beat from slot
(x0 + y + d + k) mod 4. Its 2-bit select steers one 32-bit group, so it is registered once,
and the flow's repair splits it like the shifter's.

A surface beat puts the map's even entry on slots 0 and 2 and the odd entry on slots 1 and 3,
and the enabled half of the read register takes them. Release 1.0 passes bits 5 to 0 of each
entry onto its slot. Release 1.1 passes bits 7 and 5 to 0, so the flag reaches bit 7 of the
slice byte, and still drops bit 6.

For ``ENFACE`` z = 6, beat t = 11 reads row y = 1, x = 12 to 15, word d = 1, byte 2. The banks
are 6, 7, 0 and 1 at the broadcast address {1, 01, 1} = 21, on slots 2, 3, 0 and 1, and the
rotate takes byte k from slot (14 + k) mod 4.

Read latency
~~~~~~~~~~~~

Edges are counted from the rising edge of ``core_clk`` that accepts the request, with
``slice_ready`` held high.

====  ============================================  ============================================
Edge  ``ENFACE`` and ``BSCAN``                      ``SURFACE``
====  ============================================  ============================================
0     request accepted into the request register    request accepted into the request register
1     decoded, first address and bank selects       decoded, first address pair registered
      registered
2     banks capture the address, byte enables       map captures entries 0 and 1
      registered, data after the falling edge
3     read register                                 bytes 0 and 1 of the read register take
                                                    entries 0 and 1, map captures entries 2
                                                    and 3
4     rotate register                               bytes 2 and 3 take entries 2 and 3
5     output register drives ``slice_valid``        rotate register
6     first beat transferred                        output register drives ``slice_valid``
7                                                   first beat transferred
====  ============================================  ============================================

The output register is the head of an output FIFO with eight more entries behind it. The
sequencer issues a beat only against a credit, nine in all, and the credit returns when the
beat leaves the port, so ``slice_ready`` can stall a response at any beat without loss.

Throughput
----------

The merge delivers a 64-sample profile in 16 core cycles, and the write path takes one
profile every 16 cycles without back-pressure. The lanes bring at most one profile every 17
words, which at 72 MHz is 236 ns or 18.9 core cycles, so the write path is not the limit.
A volume of 1024 back-to-back profiles takes about 19,340 core cycles (242 us).

The bench reports these figures in its workload run, with ``slice_ready`` held high. The
measured column is the bench on commit 634d2b4.

=======================  =============================================  =========  ========  =====
Figure                   Counted                                        By design  Measured  Limit
=======================  =============================================  =========  ========  =====
``first_voxel_cycles``   accepting edge to the first beat, worst of     7          7         7
                         ``ENFACE``, ``BSCAN`` and ``SURFACE``
``enface_cycles``        accepting edge to the last beat of ``ENFACE``  261        261       262
``bscan_cycles``         accepting edge to the last beat of ``BSCAN``   133        133       134
``surface_cycles``       accepting edge to the last beat of             517        517       none
                         ``SURFACE``
=======================  =============================================  =========  ========  =====

The first beat of ``ENFACE`` and ``BSCAN`` left at 6 cycles and that of ``SURFACE`` at 7. The
workload run also measured 19,503 cycles (``volume_cycles``) from the accepted ``ARM`` to the
end of a whole volume, which includes the wait for the first profile with F.

Note that the first-voxel figure has no margin. Any added register on the read path of the
surface map breaks it.

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Insertion, skew
     - Clocks
   * - ``core_clk``
     - ``core_clk``
     - 12.5 ns, 50 ns in ``shift``
     - at most 3.5 ns, 0.7 ns
     - every register but the lane write sides, the macros included
   * - ``lane_clk0`` to ``lane_clk3``
     - ``lane_clk[0]`` to ``lane_clk[3]``
     - 13.889 ns
     - at most 3.0 ns, 0.5 ns
     - lane i's input register, buffer storage, write pointer and lane-side synchronizers,
       327 flops

The four lane clocks share one frequency with unrelated phases, and each is asynchronous to
the others and to ``core_clk``. The lane trees are kept short because the PHY's data can
change 2.0 ns after the lane clock edge at the pin.

Each lane has these crossings:

- the write pointer, 6-bit Gray, lane to core,
- the read pointer, 6-bit Gray, core to lane,
- the buffer storage, read into the core's head register under the synchronized write
  pointer,
- the overflow toggle, lane to core,
- ``lane_rst_n[i]``, into a synchronizer in the lane domain and another in the core domain,
- the release of ``core_rst_n``, through a reset synchronizer in each domain.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most 5.0 ns with
``set_false_path -hold``. No clock groups are declared, since all crossings are bounded.
Gray pointer bits are launched from registers and captured by the synchronizer's first
stage with no logic between, and the bits of a bus are placed side by side, so that their
arrivals spread by at most 0.8 ns and the longest takes at most 5.0 ns at both corners. The
storage read is safe because the head register takes a word only after the write pointer
that covers it has passed its synchronizer, at least two core cycles after the lane clock
wrote it, and the 5.0 ns bound keeps that margin.

Resets
------

Both resets are active low and asserted asynchronously.

=================  ================================================  ===========================
Reset              Effect                                            Release
=================  ================================================  ===========================
``core_rst_n``     clears every register of the block, both sides    two-stage reset
                   of each lane buffer included. It alone clears     synchronizer in the core
                   the buffer pointers.                              and in each lane domain
``lane_rst_n[i]``  clears no register. On the lane side it stops     two-stage synchronizer in
                   writes into lane i's buffer and the pointer       lane i's domain and in the
                   holds. On the core side the head is hidden and    core domain
                   the buffer is read in Gray steps until the read
                   pointer reaches the last write pointer seen
                   during the reset. Lane i leaves the group, a
                   profile in progress is cut short, and an armed
                   or acquiring volume ends with ``lane_reset[i]``.
=================  ================================================  ===========================

A lane reset does not clear core-clock registers directly, because an asynchronous clear at a
random phase of the core clock would leave the aligner and the other lanes' read pointers
disagreeing. The memories keep their contents through both resets.

A reset of three lane periods is seen in the core for only 3 to 5 cycles, less than a leading
lane's backlog and the two words written after the assertion take to read. The read side
therefore keeps the write pointer last seen during the reset and discards every word up to it
after the reset is no longer seen. Otherwise an old marker would stay at the head, the lane
would rejoin the group on it, and the merge would break a few beats later.

No port accepts a transfer while the logic behind it is in reset. ``req_ready`` is low while
``core_rst_n`` is low and for up to four cycles after its release, ``slice_valid`` falls with
the reset, and no lane word is written while its lane side is held by either reset.

Modes and scan
--------------

==========  ===============  ============  ===================================================
Mode        ``test_mode``    ``scan_en``   Clocks
==========  ===============  ============  ===================================================
``func``    0                0             ``core_clk`` at 80 MHz, each lane on its lane clock
``shift``   1                1             ``core_clk`` at 20 MHz, also on the lane roots
==========  ===============  ============  ===================================================

In ``shift`` a ``clock_mux`` puts ``core_clk`` onto each lane root, each reset synchronizer
is bypassed so that ``core_rst_n`` resets directly, and the clock gates pass the clock
through their SCE pin. Every flop is a scan flop, with or without reset. There are eight
chains, stitched by location after the first global placement:

- chains 0 to 3 hold the flops of lanes 0 to 3, 327 each,
- chains 4 to 7 hold the core flops, cut into four bands from south to north, of 707, 708,
  708 and 708 flops,

4,139 scan flops in all (run 06).

No chain ends on a synchronizer's first stage. ``scan_out`` is driven low in the RTL, and the
stitching replaces that tie with the chain ends. ``scan_en`` gets its own buffer tree, with a
fanout of at most 18 in run 06 (4,170 SCE pins, clock gates included).

In ``shift`` both ends of each crossing are on ``core_clk``, through trees of different
insertion, and a scan flop's D checks stay live whatever SCE is. We therefore write the
crossing exceptions from and to the crossing registers rather than between clocks, so that
they hold in both modes. The reason is that no chain crosses a domain and D is not sampled
while ``scan_en`` is 1, and the scan shift simulation asserts it.

The scan ports take a fifth of the core clock period on each side for the tester, in both
modes. In ``func`` the ports of chains 0 to 3 are timed on their own lane clocks, since their
flops are, and ``test_mode`` and ``scan_en`` are held at 0.

==============  ==================================  ==================================
Port            Budget in ``shift`` (50 ns)         Budget in ``func`` (12.5 ns)
==============  ==================================  ==================================
``scan_in``     input delay 0 to 10.0 ns            input delay 0 to 2.5 ns
``scan_en``     input delay 0 to 10.0 ns            held at 0
``scan_out``    output delay 0 to 10.0 ns           output delay 0 to 2.5 ns
``test_mode``   held at 1                           held at 0
==============  ==================================  ==================================

A capture cycle (``test_mode`` 1, ``scan_en`` 0) is not a mode of the sign-off. Its hold
across the crossings is timed by ``make capture-hold`` with the crossing hold exceptions taken
back, and in the run 06 layout every crossing register path meets hold at ff and ss. Patterns
must mask only the synchronizers' first stages, and the reset pins must stay steady through
capture. *BOTTROP-VRE integration notes* (Modes and test pins) gives the figures.

Floorplan
---------

The core is a 2:1 rectangle sized for 46% starting utilization from the synthesized cell
area and the macro area, rounded to whole rows (2.72 um) and sites (0.46 um). The die adds
10.58 um at each side and 5.44 um at top and bottom, so it keeps the 2:1 shape. The macro
sizes are those of the kit's LEF views. The block's sizes below are those of run 02, the
placement of commit 634d2b4 at SEARCH_DEPTH 48.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Derivation
     - Size
   * - 512 x 32 bank
     - LEF
     - 683.1 x 416.54 um, 0.2845 mm2
   * - 1024 x 8 surface map
     - LEF
     - 455.3 x 446.46 um, 0.2033 mm2
   * - macro area
     - 8 x 0.2845 + 0.2033
     - 2.480 mm2
   * - core W x H
     - (macro area + synthesized cell area) / 0.46, as a 2:1 rectangle on the row and site
       grid
     - 3372.72 x 1686.40 um (620 rows of 7,332 sites), 5.688 mm2
   * - starting utilization
     - cells and macros over the core area
     - 46.04%
   * - die
     - W + 2 x 10.58, H + 2 x 5.44
     - 3393.88 x 1697.28 um
   * - north margin
     - 40 um, moved down to the 6.9 um grid
     - 41.9 um
   * - channel
     - 120 um, moved down to the 6.9 um grid
     - 121.7 um
   * - corridor
     - W - 4 x 683.1 - 2 x 60 - 2 x 40 = W - 2,932.4
     - 440.3 um
   * - southern band
     - H - north margin - 2 x 416.54 - channel
     - 689.7 um
   * - rows under the map
     - southern band - gap above the map (60 um, moved down to the grid, 66.5 um) - 446.46,
       at least 60 um
     - 176.8 um
   * - crossbar reach
     - W / 2 - 40 - 153.2 + 60, from the farthest ``dout0`` pin of an outer bank to the
       channel centre
     - 1,553 um, 1,650 um budgeted

The farthest ``dout0`` pin of an outer bank is 153.2 um from its outer edge in the
orientations below. The corridor is derived from the width and not fixed, since a fixed one
stops fitting when the cell area comes out smaller. After the clock tree, repair and routing
(run 06) the utilization is 47.9%.

Pins
~~~~

All functional ports are on the south edge, clustered around its centre, west to east: the
lane 0 to lane 3 groups, then ``core_clk`` and ``core_rst_n``, then the request port, then the
slice port. This is the neighbours' pin order. ``test_mode``, ``scan_en`` and ``scan_in`` are
on the west edge and ``scan_out`` on the east edge. The order within each group is given in
*BOTTROP-VRE integration notes*, section Pins.

Macros
~~~~~~

The banks stand in two rows of four along the north edge, facing each other across a
horizontal channel of at least 120 um. The north row holds banks 0 to 3 from west to east,
and bank b+4 is placed under bank b. The port-0 data pins (``din0``, ``dout0``, ``wmask0``)
lie on one long face of the macro, and the port-0 address, select and clock pins on a side
edge within 185 um of that face. The north row is therefore MY in the west half and R0 in the
east half, and the south row R180 in the west half and MX in the east half. The data pins
then face the channel, and the address and control pins of the inner banks point at the
centre.

Banks are 60 um apart and at least 40 um from the core edges, which leaves tapped rows for
the port-1 ties. The top edge of each row is aligned to a 6.9 um grid that the router needs,
so the north margin and the channel can each grow by up to 6.9 um. The south row leaves a
corridor at the centre of width W - 2,932.4 um, through which write data rises, read data
falls and the core clock trunk runs.

The surface map sits in the southern band at the east side of the corridor's foot, at least
60 um under the south row, with rows on all sides because both its ports are used. Its
port-0 data pins face the south edge and its controls the corridor.

Logic
~~~~~

The southern band holds the lane receivers directly above their pins in placement regions,
then the merge, detector and shifter under the corridor, and the packet port and output FIFO
above their pins. The read sequencer, crossbar and read register are in the channel centre.
Each lane region is 200 um wide, at least the lane's share of the south edge, and holds the
lane's registers and every gate whose inputs all come from them, filled to a density of 0.4.
With the registers alone, the read multiplexer was placed above the region and about 1,200
storage outputs crossed its top edge, which overflowed global routing there by 1,520 tracks.

Clock structure
---------------

The ``core_clk`` trunk rises from its pin up the corridor to the channel, where it branches
east and west to the banks' ``clk0`` pins and the read path, and serves the southern band on
the way. Its insertion must stay within 3.5 ns and its skew within 0.7 ns, including the
macro clock pins against the read register, because that skew comes straight out of the
half-cycle read path.

Each lane root starts at its ``clock_mux`` next to the lane's pins and serves only the lane's
region above them, 327 flops, against the limit of 3.0 ns. Clock gates (``clock_gate`` on
sky130_fd_sc_hd__sdlclkp) gate the staging buffers, the detector pipeline, the shifter, the
read path and the output FIFO by their enables, 31 gates in all.

The trees are built balanced, with the tree builder's skew bound at 0 so that it spends no
skew on timing, and with leaf clusters of at most 60 um, because wider leaves in the crowded
lane regions came out late once routed. Buffers that the tree builder places inside a lane
region join the region's group before legalization. Otherwise the legalizer pushes them out to
the region's edge, up to 150 um from their flops. Run 06 measured the trees on the routed
database with extracted parasitics, with the macro clock pins counted in ``core_clk``:

=====================  ===========================  ===========================  ===============
Clock                  Insertion, skew at ss        Insertion, skew at ff        Limit
=====================  ===========================  ===========================  ===============
``core_clk``           2.615 ns, 0.329 ns           0.957 ns, 0.126 ns           3.5 ns, 0.7 ns
each lane clock        1.136 to 1.248 ns, 0.081     0.430 to 0.461 ns, at most   3.0 ns, 0.5 ns
                       to 0.137 ns                  0.056 ns
=====================  ===========================  ===========================  ===============

The lane trees stay below the 1.9 ns that lane input hold allows.

Each Gray pointer register and its synchronizer's first stage are placed bit over bit at their
common centre before legalization, so that the six bits have equal short wires and the first
stages share a clock leaf.

Timing plan at the slow corner
------------------------------

Setup is closed at ss_100C_1v60 and hold at ss and ff_n40C_1v95, with 5% OCV on cells and
nets and 10% on the macros, which have a typical view only. Setup uncertainty is 0.35 ns on
``core_clk`` and 0.40 ns on the lane clocks, and hold uncertainty 50 ps.

==================================  ============================================================
Path                                Budget
==================================  ============================================================
lane pin to input register          13.889 - 7.0 - 0.40 = 6.49 ns, plus the lane insertion,
                                    less setup
lane input hold                     data changes 2.0 ns after the pin edge, so the lane
                                    insertion must stay under about 1.9 ns, or delay is
                                    added at the input
request pin to register             12.5 - 5.0 - 0.35 = 7.15 ns
register to ``req_ready``           12.5 - 5.0 - 0.35 = 7.15 ns
register to slice pins              12.5 - 5.5 - 0.35 = 6.65 ns, so outputs leave flops next
                                    to the pins
core register to register           12.5 - 0.35 = 12.15 ns, about eight levels of wide logic
macro data to read register         6.25 - 0.35 = 5.90 ns, less the skew between the macro
                                    clock pins and the read register, the access, setup and
                                    up to 1.65 mm of wire (estimate)
register to macro input             12.15 ns less the macro setup of 0.10 ns (estimate)
Gray pointer bit                    at most 5.0 ns, spread at most 0.8 ns, at ss and ff
==================================  ============================================================

All SRAM figures rest on the kit's typical-only Liberty view and are estimates. That view
gives 0.38 to 0.53 ns from the falling clock edge to ``dout0``, 0.58 ns with the 10% derate,
and a setup of 0.10 ns on each input. The kit's model drives read data 3 ns after the
falling edge, which the read register also meets with 3.25 ns to spare. We estimate the
whole read path (access, buffered 1.65 mm, AND-OR and setup) at about 4.4 ns, which leaves
about 1.5 ns of the 5.90 ns for skew.

The view also puts a 0.04 ns slew limit on the address and mask pins, which no cell meets.
Those pins are listed as macro pin limits in the sign-off configuration and held to the SDC's
slew limit, and the flow reads a run-time copy of the view without the limit.

Results
~~~~~~~

Run 02 is the placement of commit 634d2b4 with ideal clocks. Run 03 is the routed layout of
commit 28f8b09 with 16-word lane buffers, and run 06 the routed layout of commit 9f83dd2 with
32-word buffers and the lane logic in the lane regions. The figures of runs 03 and 05 come from the whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Check
     - Run
     - Result
   * - setup, ``func``, ss
     - 02, placed
     - ``core_clk`` +1.02 ns, lane clocks +4.72 to +5.23 ns, crossing bounds +0.78 ns
   * - hold, ``func``, ff
     - 02, placed
     - +0.093 ns, before hold repair
   * - setup, ``func``
     - 03, routed
     - +0.94 ns at ss, +3.83 ns at ff
   * - hold, ``func``
     - 03, routed
     - +0.34 ns at ss, +0.09 ns at ff
   * - setup and hold, ``shift``
     - 03, routed
     - met at ss and ff
   * - setup, ``func`` and ``shift``
     - 06, routed
     - +0.724 ns at ss (storage read into a head register), +3.807 ns at ff
   * - hold, every mode
     - 06, routed
     - +0.085 ns at ff, +0.407 ns at ss
   * - recovery, ``shift``
     - 06, routed
     - +1.230 ns at ss, ``core_rst_n`` through the reset bypass, under the 5.0 ns bound
   * - Gray pointer buses
     - 06, routed
     - all 16 bus and corner rows within the limits, worst spread 0.153 ns (lane 0 write
       pointer, ss), longest bit 0.972 ns
   * - Gray pointer buses
     - 03, routed
     - all 16 bus and corner rows within the limits, worst spread 0.355 ns (lane 2 read
       pointer, ss), longest bit 1.093 ns
   * - routing
     - 03, routed
     - no router DRC and no antenna violation after detailed routing

The worst placed core path in run 02 ran 25 cells through the aligner's slot and pop decision
into a lane's read pointer, and the worst crossing bound was the storage read into the head
register.

Power and IR drop
-----------------

Signals use met1 to met4 and power met4 and met5. The grid has met1 rails, met4 straps and
met5 straps, and met5 crosses the macros to reach their met4 supply pins (``vccd1``,
``vssd1``).

The static drop must stay within 3% of the supply on each rail, 54 mV at the 1.80 V of the
typical corner at which power is taken. The sign-off adds 6 mW for each 512 x 32 bank and 3 mW
for the 1024 x 8 to the Liberty's own clock power, so the grid is sized for about 70 mW in the
macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Each
     - Count
     - Total
   * - 512 x 32, stated
     - 6.0 mW
     - 8
     - 48.0 mW
   * - 512 x 32, ``clk0`` at 80 MHz (13.81 pJ an edge, ``clk1`` tied low)
     - 2.21 mW
     - 8
     - 17.7 mW
   * - 1024 x 8, stated
     - 3.0 mW
     - 1
     - 3.0 mW
   * - 1024 x 8, ``clk0`` and ``clk1`` at 80 MHz (9.39 pJ an edge)
     - 3.00 mW
     - 1
     - 3.0 mW
   * - macros
     -
     -
     - 71.7 mW
   * - whole block, from the workload (run 06)
     -
     -
     - 86.8 mW

The macros alone draw about 40 mA from the 1.80 V rail. The Liberty figures are typical-only
estimates. Run 06 gave 86.8 mW for the whole block on the workload at 12.5 ns, and a static
drop of 0.038% on VDD and 0.041% on VSS, with the grid fed over all its met5 pin shapes.

Size
----

The first estimate put the block at about 36,000 placed cells, and all cell counts are
estimates. The plan's own estimate for its units was 15,000 to 18,000 placed cells with about
3,600 flops. The full function at SEARCH_DEPTH 48, the end of its range, synthesizes to
13,082 cells and places at 17,837 (run 06), so the planned size is corrected to about 18,000
placed cells. The specification's cell limit is 36,000, twice the corrected size, and the
sign-off bars synthesized netlists above 1.5 times that limit. Nothing is padded or cut to
reach a size.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Count
     - Run
     - Cells
   * - synthesized, SEARCH_DEPTH 40
     - 01
     - 10,359 (3,373 registers)
   * - synthesized, SEARCH_DEPTH 48
     - 02
     - 11,001 (3,522 registers)
   * - placed, before the clock tree
     - 02
     - 14,626 (2,233 buffers, 2,194 inverters) and 40,234 tap cells
   * - placed, routed database
     - 03
     - 15,756 and 9 macros
   * - synthesized, 32-word lane buffers
     - 06
     - 13,082 (4,139 registers)
   * - placed, routed database
     - 06
     - 17,837 and 9 macros

The routed count of run 06 is made up of 4,139 scan flops, 7,822 logic cells, 2,982 buffers,
2,698 inverters, 31 clock gates, 129 tie cells and 36 diodes.

The outline follows from these cells. At 46% starting utilization, counting the synthesized
cells and the nine macros, the 2:1 core is about 3,389 x 1,695 um, and with the margins of
Floorplan the die is 5,816,300 um2 (run 06). The specification holds the die area to at most
5,820,000 um2 from RTL freeze on.

Verification
------------

The self-checking testbench and its reference model are written from this specification and
*BOTTROP-VRE interface*, independently of the RTL. The bench has twelve tests, run as 12 runs
with the seeds below. The sign-off allows twelve runs, so the three directed tests follow a base
test in its run (``+then=NAME``). Before a chained test the bench stops the head and applies both
resets, and every setting of the bench returns to that of a new run.

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Test
     - Seeds
     - Case
   * - ``workload``
     - 1
     - a whole volume at 5 to 8 words of skew, read back in full, with ``ENFACE``, ``BSCAN``
       and ``SURFACE`` timed with ``slice_ready`` high. It prints the figures above and gives
       the activity for power.
   * - ``skew``
     - 1, 2
     - profiles whose samples carry the profile number, lane clocks at random phases and
       within about 430 ppm, skew swept 0 to 8 words with two volumes at each step armed at
       random moments, one lane leading by 34 to 36 words in mid-volume, and a frame start
       from idle lanes with one lane 8 words and 12 ns late, three lanes writing their marker
       1.5 ns before a core edge
   * - ``errors``
     - 1, 2
     - in mid-volume, a lane reset shorter and one longer than a profile, a marker sent
       without its flag, one lane leading by 35 words or more, and one lane clock at 88 MHz
       until its buffer overflows, then a whole volume, and a whole ``ENFACE`` read with
       ``slice_ready`` low on a drawn 20 to 70% of its cycles. In release 2.1 the run ends with
       the status word cases of ``arm_collide``, ``resets`` and ``stalls`` again, drawn at the
       run's seed.
   * - ``arm_collide``
     - 1
     - ``ARM`` and a slice or ``STATUS`` request on consecutive cycles, in both orders
   * - ``lane_resets``
     - 1, 2
     - lane resets of 60 to 700 ns at random phases in mid-volume and during readout, in one
       trial on two lanes at once, each followed by a correct volume
   * - ``resets``
     - 1
     - a core reset during readout, during acquisition and while idle, and a lane reset alone
       during readout, each followed by a request in the first cycle after the release
   * - ``lanes``
     - 1, after ``resets``
     - in test mode with the lane clocks held low and every lane word driven after a core edge,
       a short volume with the lanes up to 8 cycles apart, then each lane in turn leading the
       others by 27 core cycles for 8 to 12 profiles without a dropped word, and by 31 until its
       buffer overflows, with the first dropped word predicted from the pin edges
   * - ``quiet``
     - 1
     - armed with idle lanes, lane clocks stopped inside a profile, the head falling silent,
       and the head silent with the lane clocks stopped, then a correct volume
   * - ``frame_restart``
     - 1
     - a lane reset just before the last profile of a frame, then a new frame whose first
       profile must start the volume
   * - ``write_sequence``
     - 1, after ``frame_restart``
     - all four lanes skip profile numbers or repeat one in mid-volume, a break two profiles
       before the frame start while armed, and a renumbered frame after idle lanes; each break
       ends the volume with ``sequence_break`` and exactly the profiles before it, within 40
       cycles of that profile's last word
   * - ``stalls``
     - 1
     - an unknown opcode before ``ARM``, an ``ARM`` with reserved bits set and a default depth
       above 48, and 30 random back-to-back requests with ``slice_ready`` low 20 to 70% of
       the time
   * - ``align_markers``
     - 1, after ``stalls``
     - markers 32 apart before any group forms, a group lane whose marker carries the next
       number, renumbered profiles with a lost flag, the break-up at the fifth skip, and a marker
       during a flush

Each early end but the timeout must show ``error`` with its cause within 40 core cycles of the
fault, except for a lane that goes quiet between profiles (below), and the next volume must be
correct. The fault is counted from the lane clock edge that samples the faulty word at the pins:
the marker sent without its flag, the first lost word, or the first word that a stopped lane
does not send, which for a lane whose clock stops is the word sampled at its last edge. For a
lost marker the waiting lanes may overflow before the break is seen, so the bench accepts
``lane_overflow`` on the other lanes, ``sequence_break``, or both. A lane reset may add
``sequence_break`` to ``lane_reset``. A lane that stops inside a profile must end the volume
with ``sequence_break``, and lanes that go quiet must end it with ``timeout``, 4096 to 4144
cycles after the last whole profile.

During acquisition, a lane that goes quiet between profiles while the others stream is waited
for twice at the slot, first as a member and then as a missing lane. The other lanes' markers
can be sampled up to 8 words of skew and one word of phase (125 ns) after the lane edge of its
unsent marker. They reach their heads one lane period and up to 3 core cycles later (the pointer
synchronizer and the head register), the group then waits the marker wait twice, and the volume
ends 4 cycles after the second wait. The end therefore comes within 51 core cycles of that lane
edge at 10.0 ns (marker wait 15) and within 43 at 12.5 ns (marker wait 12).

Lane overflow
~~~~~~~~~~~~~

In the overflow case of ``errors`` one lane's clock is raised to 88 MHz from a random profile
of the volume, and the head sends on that lane back to back, while ``core_clk`` keeps its
period and the other lanes stay at 72 MHz. The group pops at the pace of the slow lanes, so the
fast lane's buffer gains about 3.8 words a profile and overflows some eight profiles later.
The status must show ``error`` and the fast lane's ``lane_overflow`` bit and nothing else,
because the gap left by the dropped word reaches the aligner only after the 33 words ahead of
it. The columns written before the end must match the model. A second ``STATUS`` after the
read-back must read the same, since words dropped after the end are not recorded, and the next
volume, with every lane at 72 MHz, must be whole and correct.

The bench cannot see the dropped word, so it places the first one in a window computed from
the lane words at the pins. A slow lane's word is seen as a read by the fast lane's write side
88 to 124 ns after the lane edge that launches it: two lane edges for the input register and
the write, three to five core edges for the write pointer synchronizer, the head register and
the pop, and two or three fast lane edges for the read pointer synchronizer. The buffer is
full at 32 stored words with one more in the head register. The window is then about 14 core
cycles wide, and ``req_ready`` must rise at least 3 and at most 40 core cycles after it opens.
The 40 cycles cover the overflow synchronizer and the end of the volume (about 5 cycles), the
writes of a profile already taken (up to 14 cycles) and the width of the window, so the case
keeps the bound of the other early ends.

In test mode every lane runs on ``core_clk``, so the ``lanes`` test knows the lags exactly. A
late lane's word taken at edge e is written at e+1, passes the write pointer synchronizer at
e+3, is in the head register at e+4 and is popped at e+6, one edge after the registered marker
compare. The leading lane's writes see the place that this pop frees from e+9 on. A word that
the leading lane takes at edge t therefore finds stored every word it took in the lead plus 7
cycles before t, less the one in the head register, and it is dropped when 32 are stored. With
17 words and 3 idle words every 20 cycles, a 27-cycle lead stores at most 30 words, 28 cycles
store 31 and 29 cycles overflow, so the test holds 27 cycles without a drop and then rises to
31, where the buffer must overflow. ``req_ready`` must rise 3 to 40 cycles after the predicted
first dropped word, with only ``error`` and that lane's ``lane_overflow`` bit set.

Core period of the bench
~~~~~~~~~~~~~~~~~~~~~~~~

The bench takes the core period from ``+period_ns`` (12.5 ns when it is not given). Waits and
watchdogs that stand for lane traffic allow 18 lane words a profile at that period, which is
20 cycles at 12.5 ns and 25 at 10.0 ns. Counts that the RTL makes in core cycles (latencies,
beats, the aligner's limits, the timeout and the end of a volume after a fault) stay in
cycles. ``make bench-period PERIOD_NS=... BENCH_SOURCES=...`` runs the sign-off's bench
checks at another period. In run 13 all twelve runs passed at 10.0, 11.0 and 12.5 ns on the
sources of both releases, with the same first voxel, en-face, B-scan and surface map figures.

In the worst-phase case of ``skew`` the late marker is written 13 core edges after the others
at 10.0 ns and 10 at 12.5 ns. With the 12-cycle marker wait of releases 1.0 and 1.1 the group
stalls 12 cycles at the slot and the late lane leaves it, but because every member has run
empty since the last slot it then waits up to 12 more cycles for that lane as a missing one, and
the lane joins at the same slot. The profile is merged at both periods. With the 15 cycles of
release 2.0 the lane joins within the first wait at 10.0 ns, as the scratch sweep in Release
2.0, section Marker wait at 10 ns, shows.

Bench results
~~~~~~~~~~~~~

In run 06 all 12 runs passed in the sign-off's bench check, and again on the synthesized and
the final netlist from four starting states each. Coverage was 99.67% of lines and 99.55% of
branches, with the overflow toggle of a full lane buffer as the only code not reached, because
no run then filled a 32-word buffer. The mutant check caught 29 of 30 and 19 of 20 mutants.

With the overflow case added, the sign-off's bench, coverage, mutant and netlist checks pass
(``signoff run`` with ``--only lock,design,bench``, ``--only coverage``, ``--only mutants``
and ``--only gatesim``), the last on the synthesized and the routed netlist of the frozen RTL
from four starting states each. In the bench check ``req_ready`` rose 15 and 17 core cycles
after the window opened, for seeds 1 and 2, and the netlist runs gave the same figures.
Coverage reaches all 614 lines and 223 branches, and the mutant check still catches 29 of 30
and 19 of 20 mutants. Both survivors are equivalent at the ports. An inverted first stage in
lane 1's overflow synchronizer gives one overflow pulse two cycles after reset, before an
``ARM`` can be accepted, and overflow is ignored while idle. Every later toggle still gives
exactly one pulse. A ``hit_valid`` without reset can differ only when ``test_mode`` bypasses
the reset synchronizer.

A second draw (``--only mutants --seed 2``) on the sources of releases 2.0 and 2.1 caught 23 of
30 and 15 of 20. With the directed tests ``lanes``, ``align_markers`` and ``write_sequence`` it
catches 29 of 30 and 19 of 20 on both (run 24), and its two survivors are equivalent at the
ports, as follows. That draw left seven survivors in the aligner. The ``align_markers`` run catches six of them. The seventh, the
``!flushing`` term of ``start_merge`` stuck at 1, is equivalent at the ports in every mode:

- A merge needs the registered compare, which is valid only when all four heads showed a
  marker in the cycle before and none of them was popped.
- The flush flag rises only in the cycle after a break-up, and while it is set every marker
  at a head is popped. So the compare can be valid in a flushing cycle only in the first one,
  where it holds the markers of the break-up cycle.
- A break-up with a marker at every head needs a valid compare of unequal numbers in that
  cycle, because equal numbers start a merge instead.
- A head that is shown and not popped keeps its word in the next cycle, and a lane reset only
  hides it. The markers of the break-up cycle are therefore the ones compared there, and they
  are unequal.

The first flushing cycle thus never has a valid compare of equal numbers, and the term never
decides. This holds in test mode as well, where the heads behave the same.

The probe draw with ``--seed 2`` leaves one more mutant in the volume writer that is
equivalent at the ports. With the enable of ``profile_seq`` and ``profile_frame`` inverted,
the two registers copy ``merge_seq`` and ``merge_frame`` in every cycle except a first beat,
where they should load them only at the first beat. They are read only in the cycle of a
profile's last beat. The aligner loads ``merge_seq`` and ``merge_frame`` only when it starts
a merge, which it cannot do inside a profile, and it stays inside the profile up to the step
that sends the last beat. In the cycle before a last beat both outputs therefore still hold
that profile's number and F, which is what the unmutated registers took at its first beat. A
profile cut short never reaches a last beat, and the next one begins with a new merge. The
aligner and the writer share the core reset, and neither ``test_mode`` nor ``scan_en``
reaches this logic, so no mode shows the change. The sign-off's proof sees the writer alone
with its merge inputs free, and so cannot replace the mutant. A scan capture of the stitched
netlist would show it, but as a structural test and not as a function.

Beside the sign-off, the project's own checks are a scan shift simulation through each
chain, a four-state simulation in which no control output is unknown after reset, the
per-bus Gray pointer skew report at both corners, clock insertion and skew for each clock,
and a floorplan check (outline, utilization, pin sides and order, macro orientation,
keep-outs, layers and chains). All five passed in run 06, with the equivalence proof of the
placed netlist. The floorplan check holds the outline, the starting utilization and the macro
spacing given above, not the flow's settings. The sign-off plants nine faults in a copy of the
project, and each must make its check fail:

- four-state: the response flag of the packet port without its reset,
- floorplan: a 1.8:1 outline, a PHY pin view with two lane pins swapped, and scan chain 3
  ending on a Gray pointer synchronizer bit,
- Gray pointer skew: one pointer bit's wire made 3,000 times more resistive,
- clock insertion and skew: one lane clock leaf made 1,000 times more resistive,
- scan shift: two flops of chain 5 with their scan inputs swapped, and one flop of chain 6
  with its scan enable tied low,
- hand-off: a lane pin moved by 0.46 um in the abstract. Results are kept in the run records and the review table.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3b08e99. From then on every RTL change needs a reason from a
report, a review or a failing test, and CI runs coverage and the four-state check beside the
bench and the mutants. No RTL has changed since the freeze.

Release 1.1
-----------

Release 1.1 adds the ``no_surface`` flag to each surface map entry. In release 1.0 a column in
which no searched g[i] exceeds the threshold stores the default depth, and the host cannot
tell it from a column whose surface was found at that depth. The change touches four core
units and adds two registers:

- ``surface_detect`` registers ``no_surface`` from the group hits, beside the surface,
- ``volume_write`` registers it as ``map_no_surface`` beside the map data,
- ``volume_store`` writes it into bit 7 of the surface map,
- ``slice_read`` passes bit 7 of each map entry onto its slot.

No path gains a register, so the read latency and every cycle count stay those of 1.0. The
surface map's read path gains one input on bit 7 of each slot's AND-OR.

The change is made as a functional ECO on the routed database of release 1.0. The frozen RTL
is not edited. The RTL change is the patch ``eco/no_surface/rtl.patch`` and the
bench and reference model change is ``eco/no_surface/tb.patch``, both applied to a copy of
the sources. *BOTTROP-VRE integration notes*, section Changes after release, gives the
procedure.

The bench runs on the patched copy with ``make eco-bench``. The ``stalls`` run holds the case
for the flag: two volumes, one with a threshold from 0 to 255 and one from 256 to 511, each
with a random default depth, whose columns either have no gradient above the threshold or find
their surface at exactly the default depth. It checks bit 7 and bits 6:0 of every entry, and it
fails on the release 1.0 RTL (run 10). On the patched copy all twelve runs pass with the cycle
counts of 1.0, coverage is 100% of lines and branches, and the mutants are caught 29 of 30 and 19
of 20. The draw is the release's, so no mutant falls in the new logic. Eight faults planted in
the flag's logic (``tests/cases/flag_*.patch``) are faults of the ECO's sign-off configuration,
and each fails the bench.

Release 2.0
-----------

Release 2.0 is a 100 MHz grade of release 1.1's function, the ``no_surface`` flag included.
Acquisition is paced by the lanes, which bring at most one profile every 236 ns whatever the
core clock, so a volume still takes about 242 us to acquire. Readout is paced by ``core_clk``,
so at 10.0 ns every read takes a fifth less time (an en-face slice 2.61 us instead of
3.26 us). The grade takes the slot of release 1.0 in the chip, with the same outline, pins,
pin order, PHY pin view and power pins. It is a new implementation on new base layers, and
releases 1.0 and 1.1 stay as they are and are still built from the same checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 2.0
   * - clocks
     - ``core_clk`` 10.0 ns in ``func`` and 50 ns in ``shift``, lane clocks 13.889 ns
   * - sources
     - ``rtl/`` with ``eco/no_surface/rtl.patch`` and ``grade100/rtl.patch``, applied by make to
       a copy in ``build/grade100/`` (``make grade-copy``)
   * - constraints
     - ``constraints/grade100/func.sdc``, release 1.0's ``func.sdc`` with the period 10.0 ns,
       and ``constraints/grade100/shift.sdc``, which sources release 1.0's ``shift.sdc``
   * - settings
     - ``grade100/config.mk``, read by the grade's make files ``grade100/grade.mk``,
       ``grade100/checks.mk`` and ``grade100/verify.mk``
   * - sign-off
     - ``signoff/bottrop_vre_100.toml`` with the locked ``signoff/bottrop_vre_100.limits.toml``,
       which holds release 1.0's limits with ``core_clk`` at 10.0 ns in ``func``
   * - testbench
     - release 1.1's, locked for the grade and run at 10.0 ns

The grade's make files read the period from ``constraints/grade100/func.sdc``, so that file
is the one statement of it. ``make grade-synth``, ``grade-place`` and ``grade-final`` build
the grade's layout with release 1.0's flow in folders of its own, ``make grade-checks`` and
``grade-handoff`` run the project's checks and the hand-off on it, and ``make grade-signoff``
runs all of these and the sign-off.

Sources
~~~~~~~

The 2.0 patch changes one constant. The aligner's marker wait (``WAIT_LIMIT`` in
``lane_align``) goes from 12 to 15 core cycles, which is the 150 ns of release 1.0. No
register is added or removed, so the read latencies, the beat counts and every other cycle
seen at the ports are those of release 1.1.

Timing plan at 10 ns
~~~~~~~~~~~~~~~~~~~~

The uncertainties, port delays, insertion and skew limits, Gray pointer limits and the
fanout limit are those of release 1.0 in absolute ns, since the neighbours' delays do not
move with our clock. The table gives the budgets at 10.0 ns and the worst setup slack at
ss_100C_1v60 in ``func`` of run 14, in which release 1.1's sources were synthesized for
10.0 ns and laid out by release 1.0's flow in release 1.0's outline (``make grade-paths``
when placed and with the tree built, ``make grade-closure`` when routed).

.. list-table::
   :header-rows: 1
   :widths: 24 28 12 12 24

   * - Path
     - Budget at 10.0 ns
     - Placed
     - Tree built
     - Routed
   * - core register to register
     - 10.0 - 0.35 = 9.65 ns
     - +0.144 ns (aligner pop loop)
     - +0.697 ns (detector smoothing)
     - +0.626 ns (detector smoothing, ``profile[97]`` to ``smooth[11][8]``)
   * - aligner pop loop (lane reset seen, head, slot and pop decision, ``read_next``)
     - 9.65 ns in one cycle
     - +0.144 ns
     - at least +0.697 ns
     - at least +0.626 ns
   * - macro data to read register
     - 5.0 - 0.35 = 4.65 ns, less the macro clock skew, the access and setup (estimate)
     - +0.299 ns
     - +0.851 ns
     - +0.646 ns (surface map ``dout0[1]`` to ``read_low[1]``)
   * - request pin to register, register to ``req_ready``
     - 10.0 - 5.0 - 0.35 = 4.65 ns
     - -0.005 ns (``slice_ready`` to ``u_packet_port.credits[2]``)
     - +0.232 ns
     - +0.250 ns (the same path)
   * - register to slice pins
     - 10.0 - 5.5 - 0.35 = 4.15 ns
     - in the port class above
     - in the port class above
     - in the port class above
   * - clock gate enables
     - 9.65 ns less the gate's setup
     - +3.419 ns
     - +2.020 ns
     - +1.810 ns
   * - register to macro input
     - 9.65 ns less the macro setup of 0.10 ns (estimate)
     - +4.611 ns
     - +4.343 ns
     - +4.113 ns
   * - crossing bound
     - 5.0 ns
     - +0.122 ns
     - +0.356 ns
     - +0.520 ns

The lane input paths are not a class of that table. They keep the budgets of release 1.0, and
the slack check of run 14's trial sign-off, with a scratch configuration of the grade's limits,
passed all 45 items. In ``shift`` the worst routed path of run 14 was the bypassed reset into
``u_slice_read.byte_enable[4][2]`` (recovery, +0.208 ns), and hold at ff was +0.103 ns.

The plan expected the detector, the aligner's pop loop, the request and slice ports and the
surface map read to miss 10 ns by 0.02 to 0.75 ns, and provided a fix for each. Those
estimates moved the slacks of release 1.0's netlist, synthesized for 12.5 ns, to the new
period. Synthesized for 10.0 ns (13,118 cells, 4,141 of them registers), every class but
the ports meets the period once placed, the ports' -0.005 ns is well inside the 0.5 ns that
the layout stages are expected to recover, and every class meets it once the tree is built.
The 2.0 sources therefore make none of the four fixes:

- the detector keeps its five stages,
- the aligner's pop loop stays one cycle, without the re-timing of the plan,
- ``slice_ready`` enables the head register, the FIFO read pointer, the count and the credit
  count directly, with no registered copy for the credits,
- the surface map is read into the read register as in release 1.1, with no register beside
  the map.

Each fix would add logic or a register on a path that now meets the period, with nothing gained
at the ports. The design review lists them as departures from the plan (*BOTTROP-VRE design
review*, rows 13, 14, 16 and 18). Note that the ports keep the least margin at every stage, and
that the first-voxel figure still has none, so any register added later to the surface map's
read path breaks it.

Marker wait at 10 ns
~~~~~~~~~~~~~~~~~~~~

One wait at a marker slot must cover the latest marker that is still legal. Eight words of
skew at 72 MHz are 111.1 ns, and one word of phase between the unrelated lane clocks adds
13.9 ns, so the last lane's marker can be written 125.0 ns after the first. Each marker then
reaches the aligner through the write pointer's two-flop synchronizer, which adds up to two
core cycles.

.. list-table::
   :header-rows: 1

   * - Term
     - At 12.5 ns (releases 1.0 and 1.1)
     - At 10.0 ns (release 2.0)
   * - 8 words of skew, 111.1 ns
     - 8.9 cycles
     - 11.1 cycles
   * - one word of phase, 13.9 ns
     - 1.1 cycles
     - 1.4 cycles
   * - write pointer synchronizer
     - 2 cycles
     - 2 cycles
   * - wait needed
     - 12.0 cycles
     - 14.5 cycles
   * - marker wait (``WAIT_LIMIT``)
     - 12 cycles (150 ns)
     - 15 cycles (150 ns)

At 10 ns the 12 cycles of release 1.1 are 120 ns, less than the skew and phase alone, so the
2.0 sources wait 15 cycles. That is the 150 ns of release 1.0, with half a cycle over the
14.5 cycles needed.

The longer wait needs no deeper buffer. The members receive 0.72 words a core cycle at 10 ns,
so a full wait adds 10.8 words of backlog, as 12 cycles at 0.9 words did at 12.5 ns, and the
32-word budget of Lane receive still holds. The backlog now drains at 0.28 words a cycle
instead of 0.1. The same limit applies to a member whose buffer stays empty at a slot, so an
early end after a lost marker or skew past the buffer comes up to 3 cycles later than with
12 (28 to 32 cycles in the bench at 10 ns, limit 40). The stall limit of 4 cycles still
covers a lane word every 1.4 core cycles and the synchronizer's cycle, and the 4,096-cycle
timeout, 41.0 us at 10 ns, is still far above any gap of a running PHY.

A late lane that misses the wait leaves the group, is waited for again as a missing lane and rejoins at
the same slot, but only while every member has run empty since the last slot. In the
worst-phase case from idle lanes at 10 ns, a scratch copy of the bench with the late lane's
phase as a plusarg merged the profile in the first wait up to 14 core edges late, after a
rejoin from 15 to 29 edges, and lost it at 30 edges (290 ns against the 125 ns required).
With 12 cycles the same sweep gave 11, 12 to 23 and 24 edges.

Synchronizer settling at 10 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After scan insertion every synchronizer stage is a scan flop with reset. In the routed
netlists of releases 1.0 and 2.0 every first stage is sky130_fd_sc_hd__sdfrtp_1, and so is
every second stage but three in release 2.0: the core-side second stages of lane 1's overflow
synchronizer and of the reset-seen synchronizers of lanes 1 and 2 are sdfrtp_2. Releases 1.1
and 2.1 keep these cells. Each first stage drives its second stage's D pin and the SCD pin of
the next flop in its scan chain.

A first stage has the clock period to settle, less the setup uncertainty, its own clock-to-Q
and the second stage's setup. In a layout the settling time is the setup slack from each first
stage to its second stage's D pin at ss with the flow's extraction and 5% OCV, so it also
counts the wire and the clock skew. ``make crossing-paths`` reports the worst on each side,
and the failure rates below use these layout figures. ``make settling`` gives the same budget
for the cells alone from a transient simulation, described below, without wire, skew or OCV.
An sdfrtp_2 second stage changes the cell figures by 2 ps.

.. list-table::
   :header-rows: 1

   * - Synchronizers
     - Clock, period
     - Cells alone, kit netlist and extracted cell (run 25)
     - Worst in layout (run 18 for releases 1.0 and 2.0, run 25 for 1.1 and 2.1)
   * - write pointers, overflow toggles, lane reset seen (32)
     - ``core_clk``, 12.5 ns
     - 11.529 ns, 11.043 ns
     - 10.540 ns (releases 1.0 and 1.1)
   * - the same
     - ``core_clk``, 10.0 ns
     - 9.029 ns, 8.543 ns
     - 8.034 ns (releases 2.0 and 2.1), 7.730 ns (run 14's trial layout, run 18)
   * - read pointers, lane resets (28)
     - ``lane_clkI``, 13.889 ns
     - 12.868 ns, 12.382 ns
     - 11.980 ns (releases 1.0 and 1.1), 11.967 ns (releases 2.0 and 2.1)

The cell figures are the period less the uncertainty (0.35 ns on ``core_clk``, 0.40 ns on the
lane clocks), the simulated clock-to-Q of the first stage into its load and the simulated setup
of the second stage, for the worse of the two data directions.

Two decks give them. ``spice/settling.sp`` times the first stage's resolution, and
``spice/sync_stages.sp`` the first stage's clock-to-Q and the setup of each second-stage cell.
Both use the kit's ss models at 100 C and 1.60 V with 0.15 ns ramps on clock and data, and load
the first stage's Q with 3.29 fF, the Liberty pin capacitance of an sdfrtp_1 D pin and an SCD
pin (3.31 fF with an sdfrtp_2 D pin). The resolution deck bisects the data edge to the balance
point between capture and miss, moves it earlier by 0.1 fs to 100 ps and fits the clock-to-Q
against the logarithm of that offset up to 1 ps, which gives τ and the aperture on the captured
side. It also moves the edge later than the balance point and records how far Q moves. The
setup is the data-to-clock time at which the clock-to-Q has grown by 10%, the Liberty's
criterion. Both data directions are run.

The kit's cell netlists carry no layout parasitics, so ``make settling`` runs both decks again
on netlists that Magic extracts from the kit's cell layouts, with the devices' junction areas
and the cell's own wiring capacitance but no resistance. Run 25 gave:

============================================  ====================  ====================
Figure, rising and falling data               Kit netlist           Extracted cell
============================================  ====================  ====================
clock-to-Q, data 1 ns ahead                   0.334, 0.342 ns       0.552, 0.586 ns
clock-to-Q, data 0.1 fs before balance        1.537, 1.615 ns       2.733, 2.916 ns
τ, fitted from 0.1 fs to 1 ps (9 points)      102.9, 101.9 ps       179.7, 179.4 ps
aperture on the captured side                 11.7, 26.8 ps         18.3, 43.6 ps
largest move of Q on the missed side          1.9, 1.4 mV           0.7, 1.1 mV
setup of sdfrtp_1                             0.140, 0.279 ns       0.287, 0.521 ns
setup of sdfrtp_2                             0.139, 0.277 ns       0.286, 0.519 ns
============================================  ====================  ====================

Q does not move when the edge is missed, so a missed edge reaches the second stage as the old
level, and T0 is the aperture on the captured side alone. We take the falling edge's, the
larger. The kit netlist reproduces run 18's τ of 103.4 ps, but with the cell's own parasitics
τ is 75% larger. We therefore use the extracted cell's figures, τ = 179.7 ps and T0 = 43.6 ps.

The mean time between failures of one synchronizer is e^(t/τ) / (T0 · f_clk · f_data) for a
settling time t and a rate f_data at which its input changes. A Gray pointer bus changes one
bit per word, so a whole bus is taken at f_data = 72 MHz. For the read pointer that is the
long-run rate, because the core cannot pop more words than the lane writes. The overflow
toggles and the lane resets change far less often. With the layout settling times:

.. list-table::
   :header-rows: 1

   * - Bus
     - t
     - t/τ
     - f_clk
     - T0 · f_clk · f_data
     - One bus fails once in
     - τ at which a block's four buses fail once in 1,000 years
   * - write pointer, releases 1.0 and 1.1
     - 10.540 ns
     - 58.65
     - 80 MHz
     - 2.51 × 10^5 /s
     - 3.7 × 10^12 years
     - 277 ps
   * - write pointer, releases 2.0 and 2.1
     - 8.034 ns
     - 44.70
     - 100 MHz
     - 3.14 × 10^5 /s
     - 2.6 × 10^6 years
     - 210 ps
   * - read pointer, releases 2.0 and 2.1
     - 11.967 ns
     - 66.59
     - 72 MHz
     - 2.26 × 10^5 /s
     - 1.2 × 10^16 years
     - 316 ps

The write pointers of release 2.0 are the weakest. The block's four buses together fail about
once in 650,000 years, and the sixteen of the chip's four engines once in 160,000 years. τ
would have to grow by 17%, to 210 ps, before the block's four buses failed once in 1,000 years.
The read pointers of releases 1.0 and 1.1 (11.980 ns) fare slightly better than those of 2.0.

The decks were run at ss, 100 C and 1.60 V only, with ideal ramps, the Liberty's pin
capacitance as the load and no wire on Q, no resistance inside the cell, no device mismatch
and a quiet supply. The release of ``core_rst_n`` into each domain is a recovery event on the
reset synchronizers' reset pins, which the decks do not simulate.

Exceptions at 10 ns
~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.0's exceptions unchanged. Every one is in
``constraints/crossings.sdc``, which both of the grade's mode files source, and each is a
``set_max_delay`` of 5.0 ns with ``-ignore_clock_latency`` and a ``set_false_path -hold`` on
one crossing:

- ``core_rst_n`` from its pin,
- each ``lane_rst_n[i]`` from its pin into its two synchronizers,
- the write and read Gray pointers into their synchronizers' first stages,
- the overflow toggle into its synchronizer,
- the buffer storage into the head register.

No constraint file of the grade declares a multicycle path, a clock group or any other false
path. The bounds are in absolute ns, so the faster clock moves none of them. The pointers and
the toggle are sampled only by synchronizer first stages, whose settling is given above, and
the resets are released into each domain through their synchronizers. In ``shift`` both ends of every crossing run on ``core_clk`` at 50 ns as in
release 1.0, and the reason given in Modes and scan still holds.

The storage read is the one exception whose reason counts core cycles. A word and the write
pointer that covers it are written on the same lane clock edge. The head register takes the
word at the earliest on the first core edge after the pointer's second synchronizer stage shows
it, and that stage follows the first stage by a core cycle, so the head register takes the word
at least two core periods after the first stage took the new pointer. That is 20 ns at 10.0 ns
(25 ns at 12.5 ns). Because the word and the pointer leave from the same lane edge, their clock
latencies cancel, and the word's path of at most 5.0 ns leaves at least 15 ns before the head
register's edge, less its setup and the core clock skew between the first stage and the head
register. The 20 ns also exceed the bound plus a whole lane period (18.9 ns), so the read would
stay safe even if a word were written a lane edge after its pointer. The word then stays in
place until the read pointer has crossed back to the lane side and the write side has come
round the 32 entries to it, so the removed hold check has nothing to find.

In release 2.0 the storage read meets its bound by +0.281 ns in both modes at ss, against
+0.520 ns on run 14's trial layout. Both worst paths (lane 2's bit 7 in release 2.0, lane 3's
bit 2 on the trial) run through the same gates of the synthesized read multiplexer, and their
wire adds less than 5 ps. The difference lies in the gates' sizes. The
layout's setup repair sizes cells over the whole design, on paths that meet as well, and on
the trial layout its passes at the clock tree and global routing upsized three gates of the
worst path and a buffer. On release 2.0's layout the worst path kept its synthesized sizes and
carries one more buffer from global placement. The bound is never close enough to the repair's
margin for the repair to work on this class itself, so its slack is whatever the repair of
other paths leaves. Run 18 gives both paths stage by stage. Nothing in the constraints or the
flow is at fault, and nothing was changed.

Floorplan and clock structure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.0's outline, a die of 3410.44 x 1705.44 um and a core of
3389.28 x 1694.56 um, set in ``grade100/config.mk`` instead of being derived from the cell
area. The floorplan, pin, macro and grid stages are release 1.0's, so the banks, the surface
map, the corridor, the lane regions, the pins and the grid are found and placed as in
release 1.0. In run 14 the grade's cells at the floorplan (13,109 cells, 161,833 um2) and the
macros fill 45.99% of that core, against the 46% for which it was sized. The spare cells add
about 0.02 points.

The clock trees differ from release 1.0 in two settings of the grade, which release 1.0
leaves off:

- Lane leaves in their regions (``LANE_LEAVES_IN_REGION``). The tree builder legalizes its
  buffers outside the lane regions, so a lane leaf buffer could stand up to 150 um above its
  flops. In run 14 such a leaf gave 154.62 ps of clock slew at tt against the limit of
  150 ps. The clock tree stage now moves each lane clock leaf buffer whose sinks all belong
  to one region to their centre and puts it into that region's group, and the stage's
  legalization seats it there (104 leaves moved in run 14). Leaves of the core tree stay where
  the tree builder put them, since moving them too raised the core insertion at the tree
  stage from 2.49 to 3.59 ns.
- Inverter trees (``CTS_BUF_LIST``). Left to choose its cells, the tree builder sometimes
  built the whole core tree from one buffer family, and the core insertion at the tree stage
  then came out at 3.46 to 3.64 ns instead of about 2.5 ns. That happened with the spare
  cells in, and with one flop moved by one site. The grade builds its trees from
  sky130_fd_sc_hd__clkinv_4, clkinv_8 and clkinv_16 alone, which gave 2.62, 2.81, 2.85 and
  2.88 ns at the tree stage on four different placements, against the flow's clock plan of
  3.0 ns and the limit of 3.5 ns.

Spare cells
~~~~~~~~~~~

The base layers of release 2.0 carry spare gates, so that a later fix can be made in metal
alone. They stand in 19 groups of ten cells, nine gates and the tie cell that holds their
inputs low.

===============================  =====  ===================================================
Cell (sky130_fd_sc_hd)           Count  Use
===============================  =====  ===================================================
``nand2_2``                      2      gating a signal by an enable, AND with an inverter
``nor2_2``                       2      OR terms, clearing a signal
``inv_2``                        1      polarity
``mux2_2``                       1      choosing between two sources, as in the buffers,
                                        the crossbar and the configuration registers
``xor2_1``                       1      compares and pointer logic
``a21oi_2``                      1      AND-OR terms, as in the crossbar's slot merge
``buf_4``                        1      drive for a long new wire, or delay for hold
``conb_1``                       1      tie cell, LO on every input of the group
===============================  =====  ===================================================

The gates are of drive 2, the XOR of drive 1 and the buffer of drive 4. Under the slew limit
of 0.75 ns at ss a spare drives from about 22 fF (xor2_1, 120 um of new wire at 0.18 fF/um)
and 38 to 42 fF (a21oi_2 and nor2_2, 210 to 230 um) to about 91 fF (nand2_2 and mux2_2,
510 um), 104 fF (inv_2, 580 um) and 173 fF (buf_4, 960 um). A long new net is therefore driven
by a nand2_2, mux2_2, inv_2 or buf_4. *BOTTROP-VRE integration notes*, section Spare
placement and drive, gives the derivation. A group has 18 inputs on its tie net, under the
fanout limit of 20. We sized the spares at about 1% of the placed cells. Run 14 placed 18,786
cells without spares, so 19 groups of ten are about 1%. The 19 groups hold 190 cells and
1,307.5 um2. Their inputs never switch, so their power is leakage alone, about 0.6 nW at the
typical corner (a scratch estimate), and the sign-off counts them in size and power with the
rest.

The groups are placed by ``flow/spare_cells.tcl`` after the scan chains are stitched on the
global placement, and before legalization. It reads the rows, the macros and their halos,
placement blockages and the lane regions from the database. Points stand on a grid over the
core, and a point over a macro or its halo is dropped. Of the grids about as square as the
core, the one that leaves exactly 19 points on the rows and whose pitch is nearest to square
is taken, which is 8 x 4 points at a pitch of 423.7 x 423.6 um. A group is laid out side by
side in the row nearest its point, stepping over tap cells, with the tie cell in the middle
and one free site on each side of it, because a tie cell beside some cells breaks a poly
spacing rule. A group stays wholly inside or wholly outside a lane region. The stage writes
the grid, the masters and the place of every group to ``reports/spare_cells.txt`` of the
layout, with the share of the function's cells and area counted at that stage.

The grid is uniform, while the function's cells fill the south centre of the core, so most
groups stand in white space. On release 2.0's layout 12 of the 19 groups have fewer than 50
function cells within 200 um in x and y, and only groups 2, 3, 4, 10 and 11 stand among more
than 1,000 (run 18). A metal-only change therefore takes its spares from a few groups near the
south centre, or pays for the distance in wire. The integration notes give each group's
figures.

The cells are fixed in place, so the legalizer moves the function's cells round them. Every
spare cell and tie net is marked dont_touch, so no repair, buffering or resizing changes
them. A scratch check found them unchanged after the clock tree, global routing and
finishing (same masters, inputs on their tie net, outputs open, no cell moved).

The spares are gates only, so a metal-only change on release 2.0 can add logic but no
register. A spare flop (``dfxtp_1`` with D and CLK tied) passed the sign-off's structure,
equivalence, RTL, crossing, constraint, placement, routing, antenna and electrical checks in a
trial, but the project's scan shift check needs every register to be a scan flop on a chain.
A spare scan flop on a leaf of the ``core_clk`` tree, with its D tied and free of dont_touch,
could be stitched into a chain, so later base layers can carry such flops.

At the ports
~~~~~~~~~~~~

Every cycle seen at the ports is release 1.1's. With ``slice_ready`` held high the first beat
leaves 6 cycles after the accepting edge for ``ENFACE`` and ``BSCAN`` and 7 for ``SURFACE``,
and the reads end at 261, 133 and 517 cycles. ``req_ready`` rises within four cycles of the
release of ``core_rst_n``, and the 4,096-cycle timeout and the stall limit count the same
cycles. Port budgets stay in ns, except the scan ports in ``func``, which take a fifth of the
core period, 2.0 ns. The marker wait changes in cycles but keeps release 1.0's 150 ns.
*BOTTROP-VRE interface* gives the ports of every release.

Results
~~~~~~~

The grade's sign-off (run 15, ``make grade-signoff``) passed every check in both modes at
every corner, with 19 of 19 planted faults caught. SRAM timing and power rest on the macros'
typical-only views and are estimates.

=========================================  ==========================  =====================
Figure                                     Limit                       Run 15
=========================================  ==========================  =====================
Setup slack at ss, ``func`` and ``shift``  at least 0                  +0.274 ns
Hold slack, every mode and corner          at least 0                  +0.096 ns at ff
``core_clk`` insertion and skew at ss      3.5 ns, 0.7 ns              2.723 ns, 0.283 ns
Lane clocks at ss                          3.0 ns, 0.5 ns              at most 1.397, 0.165 ns
Gray pointer skew, ss and ff               spread 0.8 ns, longest 5.0  0.123 ns, 0.931 ns
First voxel, en-face, B-scan, map          7, 262, 134 cycles          7, 261, 133, 517
Power at 10 ns, workload                   estimate                    93.9 mW
Static drop                                3% a rail                   0.044%
Synthesized cells                          1.5 x 36,000                13,121
Placed cells, spares included              about 18,000                18,588
Starting utilization, release 1.0's core   46%                         46.00%
=========================================  ==========================  =====================

Release 2.1
-----------

Release 2.1 is release 2.0 with two changes in the status word:

- ``ARM`` clears ``bad_opcode`` together with the other flags, where release 2.0 keeps it
  through an ``ARM``. An unknown opcode accepted after the ``ARM`` sets it again, and
  ``STATUS`` still clears it after reporting it.
- Bits 31 to 28 of every status beat carry the revision of the register interface, 4'h1.
  They are reserved and read 0 in releases 1.0, 1.1 and 2.0. Bits 27 and 15 stay reserved.
  Release 2.2 keeps the interface, so it reads 4'h1 as well.

Nothing else changes at the ports. Bit 28 of every ``ENFACE``, ``BSCAN`` and ``SURFACE`` beat
is still data, and the pins, pin order, outline, clocks (``core_clk`` at 10.0 ns in ``func``
and 50 ns in ``shift``), modes, budgets and cycle counts are those of release 2.0.
*BOTTROP-VRE interface*, section Status word, gives the word of both releases.

Logic
~~~~~

Only ``packet_port`` changes, and no register is added or removed:

- the ``bad_opcode`` register takes ``arm`` as a second clear term beside ``status_push``.
  ``bad_request`` keeps priority, but one request is in progress at a time, so an ``ARM`` and
  an unknown opcode never decode in the same cycle,
- the revision is a constant in the status word. Bits 31 to 29 of the status word are 0 in
  both releases, so only bit 28 changes in the netlist. It takes a constant 1 when the status
  word is selected at the input of the output FIFO (``push_beat``) and the read beat's bit 28
  otherwise.

The RTL change is ``eco/status_word/rtl.patch``, applied by make on top of release 2.0's copy
(release 1.0's ``rtl/`` with ``eco/no_surface/rtl.patch`` and ``grade100/rtl.patch``) in
``build/eco/status_word/`` (``make sw-copy``). The bench and reference model change is
``eco/status_word/tb.patch`` on top of release 1.1's bench patch. The frozen sources of
releases 1.0, 1.1 and 2.0 are not edited.

Implementation
~~~~~~~~~~~~~~

Release 2.0's base layers are already made, so release 2.1 is a metal-only change on its
routed database (the final DEF of ``make grade-final``). A script in ``eco/status_word/``
rewires existing cells and spare cells of the 19 groups on met1 to met4 and their vias, with
the group's tie cell giving any constant. No cell is added, removed, moved or resized, fill,
decap and taps included, and met5 and via4 stay as they are. The spares used lose their
dont_touch mark and the others keep it. A gate whose output no longer drives anything stays
in place with its inputs connected.

The spares near the packet port are the groups of the south centre (see Spare cells), and a
new net from them to the port's bit-28 logic runs a few hundred microns. Each long new net is
therefore driven by a nand2_2, mux2_2, inv_2 or buf_4 within its reach at the slew limit, a
flop whose new branch is long is buffered by a spare first, and the group's buf_4 is kept for
drive. Every net whose pins do not change keeps its wiring exactly, clock leaf nets included,
because hold at ff is +0.096 ns in release 2.0 and a metal-only change cannot add a cell to
mend it. Antenna repair uses layer changes only, without diodes.

The gate before the D pin of ``slice_data[28]``'s register also carries the ``slice_ready``
input path, the class with the least margin in release 2.0 (+0.246 ns in run 15). The run
record of the change gives that endpoint's setup and hold slack before and after, with the
``bad_opcode`` register's and the load, slew and slack of every new net at ss and ff.

Sign-off
~~~~~~~~

Release 2.1 has its own configuration, ``signoff/bottrop_vre_100_eco1.toml`` (name
``bottrop_vre_100-eco1``), which includes the locked limits of release 2.0. Its ``[frozen]``
table starts from release 2.0's final DEF and keeps the ports, pins, pin order, outline,
placement, base layers, clock tree and the met5 and via4 layers. Its goals hold the cells
added, removed, moved and resized at 0, and the nets rerouted at most at the number of nets
whose pins change in the change list. Its planted faults are an ``ARM`` that does not clear
``bad_opcode``, revision 0, the revision on every beat and the revision in bit 27.

As built
~~~~~~~~

The change takes three spares of group g04, about 140 to 260 um from the cells that it
rewires, and three existing gates. A nand2_2 and an inv_2 make the inverse of ``push_beat[28]``
with ``status_push`` cleared from it, for the entries' D gate and the gate before
``slice_data[28]``'s D, and a mux2_2 with ``arm`` on its select clears the hold term of
``bad_opcode``'s next state. Eight nets change their pins and are the only ones routed. The
worst slew of a new or changed net is 0.477 ns at ss, and ``slice_data[28]`` keeps +0.899 ns of
setup at ss, against +0.894 ns before (run 20). Run 21 signed off the layout with hold at ff
unchanged at +0.096 ns and setup at ss 2 ps lower, at +0.272 ns.

Release 2.2
-----------

Release 2.2 is release 2.1's function at release 2.0's clocks, laid out on new base layers in
the same slot, with each macro clock gated by its accesses and a leaner clock tree. Every port
cycle and every status bit is release 2.1's, the revision 4'h1 included, because that field
numbers the register interface and the interface does not change. Release 2.0 draws 93.9 mW on
the workload at 10 ns (run 15), and release 2.2 must reach a ``power_mw`` of at most 72 mW on
the same workload. Releases 1.0 to 2.1 stay as they are and are still built from the same
checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 2.2
   * - clocks
     - release 2.0's, ``core_clk`` 10.0 ns in ``func`` and 50 ns in ``shift``, lane clocks
       13.889 ns
   * - sources
     - release 2.1's copy (``rtl/`` with ``eco/no_surface/rtl.patch``, ``grade100/rtl.patch`` and
       ``eco/status_word/rtl.patch``) with ``lowpower/rtl.patch`` on top, applied by make to a
       copy in ``build/lowpower/`` (``make lp-copy``)
   * - constraints
     - release 2.0's, ``constraints/grade100/func.sdc`` and ``constraints/grade100/shift.sdc``
   * - settings
     - ``lowpower/config.mk``
   * - sign-off
     - ``signoff/bottrop_vre_100_lp.toml`` (name ``bottrop_vre_100-lp``) with the locked
       ``signoff/bottrop_vre_100_lp.limits.toml``, which holds release 2.0's limits and a goal
       of ``power_mw`` at most 72.0
   * - testbench
     - release 2.1's (``tb/`` with release 1.1's and release 2.1's bench patches), locked for
       the release and run at 10.0 ns

``lowpower/lowpower.mk`` runs the grade's rules on the release's own folder, settings and
configuration, so ``make lp-NAME`` does for release 2.2 what ``make grade-NAME`` does for
release 2.0. ``make lp-final`` builds the layout, ``make lp-checks`` and ``lp-handoff`` run the
project's checks and the hand-off on it, and ``make lp-signoff`` runs all of these and the
sign-off.

Memory clock gates
~~~~~~~~~~~~~~~~~~

The macros' Liberty charges an energy at every transition of a clock pin, whatever csb is, and
in releases 2.0 and 2.1 every macro clock runs on every core cycle while each macro is accessed
on few of them. The 2.2 patch therefore puts a clock gate in front of each of the ten macro
clock pins and adds nothing that a port can see. Each gate is a ``clock_gate``
(sky130_fd_sc_hd__sdlclkp_2) inside the SRAM wrapper, one in each ``sram_512x32`` on ``clk0``
(``clk1`` of the banks stays tied low) and one for each port of ``sram_1024x8``.
``volume_store`` gives each wrapper the port's select as the gate's enable, beside the inverted
select that drives csb as in release 2.1. The top level gives ``volume_store`` the synchronized
core reset and ``scan_en``, which it passes on to the wrappers for the gates and their
assertions.

===================  ============================================  ===========================
Macro clock pin      Enable, equal to the port's select            Registered in
===================  ============================================  ===========================
bank i, ``clk0``     ``write_bank[i] | bank_read[i]``              ``volume_write``,
                     (``bank_select[i]``)                          ``slice_read``
surface map,         ``map_write || map_read`` (``map_select0``)   ``volume_write``,
``clk0``                                                           ``slice_read``
surface map,         ``map_read`` (``map_select1``)                ``slice_read``
``clk1``
===================  ============================================  ===========================

Each enable is made from registers alone, set on the edge before the access edge. The gate's
latch takes it while the clock is low and opens at the access edge, so the macro sees that
rising edge and the high phase and falling edge that follow, on which it drives read data. It
sees no other edge. No read, write or latency changes, and core reset clears the selects, so
every gate is shut in reset.

With its clock stopped a macro holds its output. Nothing reads a held output, because the
crossbar's byte enables (``byte_enable``) and the map's enable (``map_enable``) are registered
from ``bank_read`` and ``map_read``, so the read register takes a macro's data only in the cycle
after that macro's own read.

Gate checks
~~~~~~~~~~~

A gate that opens on more edges than its accesses clocks its macro with csb high, which neither
reads nor writes, and the crossbar's enables hide the macro's output then. A gate stuck enabled
or enabled by any bank's read therefore changes nothing that the ports show, and the bench would
pass it. It costs power alone, about 2.5 mW for one bank gate stuck enabled, 1.8 mW for a map
port's, and 1.6 mW when every bank gate opens on any bank's read (the design review's
estimates). On the estimate of Power budget below, the goal of 72 mW would catch only the first
of these. Each SRAM wrapper therefore asserts, at every rising edge of ``core_clk`` outside
reset and outside shift, that the enable at its gate's input equals its port's select
(``gate_enable == !csb0``, and the same for port 1 of the surface map). A failing assertion
stops the simulation with an error, and the bench run fails.

The enable and csb reach the wrapper as separate inputs, and the assertion reads the enable
where it enters the gate, so it sees any fault in the enables that ``volume_store`` makes and in
the wrapper's own enable term. A fault that bypasses that term inside the wrapper, or one in the
gate cell, is not seen by it. A gate that opens late or not at all also loses accesses, which
the ports show.

Four faults are planted in the gates (``tests/cases/NAME.patch``). Each was run with
``make LP_DIR=build/faults/NAME lp-bench`` on a patched copy of the release, and each failed
every one of the 12 bench runs on a wrapper's assertion (logs in
``build/faults/NAME/signoff_lp_bench/bench/``).

===========================  ===================================================  =============
Fault                        Change                                               Bench runs
                                                                                  passed
===========================  ===================================================  =============
``bank_gate_stuck_enabled``  bank 3's gate enabled on every edge                  0 of 12
``bank_gate_any_read``       each bank's gate enabled by its write or by any      0 of 12
                             bank's read
``bank_gate_late``           each bank's gate enabled one cycle after its select  0 of 12
``map_gate_stuck_0``         enable of the surface map's port 1 gate stuck at 0   0 of 12
===========================  ===================================================  =============

The first and the last fault fail as follows in the ``workload`` run::

  [125000] %Error: sram_512x32.sv:30: Assertion failed in bottrop_vre_tb.dut.u_volume_store.u_bank3: 'assert' failed.
  [248255000] %Error: sram_1024x8.sv:44: Assertion failed in bottrop_vre_tb.dut.u_volume_store.u_surface_map: 'assert' failed.

On the release's copy without a fault, ``make lp-bench`` (``build/signoff_lp_bench``) passed
19 of 19 bench items, with a first voxel at 7 cycles and en-face, B-scan and surface map reads
of 261, 133 and 517 cycles, which are release 2.1's counts.

Scan shift
~~~~~~~~~~

The memory clock gates are shut while ``scan_en`` is 1. Each gate's enable is the select with
``scan_en`` cleared from it, and its SCE pin is tied low, so the macros are neither clocked nor
written during shift. The macros are on no chain, so no pattern needs them. Every other clock
gate passes the clock through its SCE pin in shift, as in release 2.0. The assertions are
disabled while ``scan_en`` is 1. In a capture cycle ``scan_en`` is 0, so a macro whose select
was shifted in as 1 is clocked as in functional mode.

Power budget
~~~~~~~~~~~~

The macros' Liberty charges 13.81 pJ at each rise and each fall of a bank's ``clk0`` and
9.39 pJ at each transition of either clock of the 1024x8, whatever csb is. A gated macro sees
one rise and one fall for each access. The table takes the access counts of release 2.1's
workload at 10 ns, 29,293.5 core cycles, and its macro power from run 21 (*BOTTROP-VRE
integration notes*, section Power of release 2.1). The gated figures are estimates.

=========================  ========  =====  ==========  ==========  ========
Macro clock pin            Accesses  Share  Ungated     Gated       Saved
=========================  ========  =====  ==========  ==========  ========
each bank, ``clk0``        2,624     9.0%   2.762 mW    0.247 mW    2.515 mW
surface map, ``clk0``      1,536     5.2%   1.878 mW    0.098 mW    1.780 mW
surface map, ``clk1``      512       1.7%   1.878 mW    0.033 mW    1.845 mW
all ten                                     25.85 mW    2.11 mW     23.74 mW
=========================  ========  =====  ==========  ==========  ========

The ungated figure of a pin is a rise and a fall on every cycle at 100 MHz (2 x 13.81 pJ x
100 MHz = 2.762 mW for a bank). It equals the internal power of run 21, 2.762 mW for each bank
and 3.756 mW for the two ports of the 1024x8. The gated figure is the ungated one times the
share. Gating removes about 23.7 mW and takes the workload from 93.9 mW to about 70 mW, which
leaves about 2 mW under the goal for the gates themselves and the new layout. The clock tree is
the next group, at 6.07 mW in release 2.0 with its gates (run 26).

Enable timing
~~~~~~~~~~~~~

A memory clock gate's enable must be set up before the rising edge at the gate. The macro pin
behind the gate is balanced with the leaf registers, so the clock reaches the gate earlier than
the registers that launch its enable, by the insertion of its branch, and the enable path loses
that much. The enable starts at the select registers at the centre of the macro channel, 1.1 to
1.35 mm from the farthest banks on release 1.0's layout, and passes the OR of the selects and
the term that clears it in shift. The design review estimated about +2.8 ns of setup at ss for
these paths. The closure table gives them as a class of their own (memory clock gate enables),
at ss with their hold at ff, and it splits the half-cycle read into a bank class and a map
class. The project's clock check also holds the ten macro clock pins behind the gates to
``core_clk``'s insertion and skew limits.

On the final layout (runs 30 and 31) the enables keep +5.670 ns of setup at ss and +0.458 ns of
hold at ff, more than the review's estimate, which was not traced further. The macro clock pins arrive at 2.689 ns at most at ss, with 0.295 ns of
skew against ``core_clk``'s registers, and the bank and map half-cycle reads keep +0.973 ns and
+0.804 ns (flow extraction). The sign-off measured 70.01 mW on the workload, with 2.29 mW left in
the macros' Liberty power.

Release 3.0
-----------

Release 3.0 is release 2.2 with the surface map in a word-wide memory, so that a ``SURFACE``
read gives one beat a cycle like an en-face slice. Release 2.2 keeps the map in the kit's
1024 x 8 memory and reads it on both ports, two entries a cycle, so its ``SURFACE`` read takes
517 cycles. Release 3.0 puts the same 1,024 entries into sky130_sram_1kbyte_1rw1r_32x256_8,
four entries to a word in the order of a ``SURFACE`` beat, so one read on port 0 gives one
beat. It is laid out on new base layers in release 1.0's slot. Every other figure of release
2.2 is held, power included. Releases 1.0 to 2.2 stay as they are and are still built from the
same checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Release 3.0
   * - function
     - release 2.2's, except that a ``SURFACE`` request gives its 256 beats one a cycle. Every
       beat's bytes, the entry order, bit 7 (``no_surface``), every status bit and the revision
       field (4'h1, since the register interface is unchanged) are release 2.2's
   * - sources
     - release 2.2's copy with ``widemap/rtl.patch`` on top, applied by make to a copy in
       ``build/widemap/`` (``make wm-copy``)
   * - memory
     - ``sram_256x32`` on port 0 of sky130_sram_1kbyte_1rw1r_32x256_8, port 1 tied off as on the
       banks (``csb1`` high, ``clk1`` low, ``addr1`` low), in place of ``sram_1024x8``
   * - constraints, clocks
     - release 2.0's, ``constraints/grade100/func.sdc`` and ``constraints/grade100/shift.sdc``
   * - settings
     - ``widemap/config.mk``
   * - sign-off
     - ``signoff/bottrop_vre_100_widemap.toml`` (name ``bottrop_vre_100-widemap``) with the
       locked ``signoff/bottrop_vre_100_widemap.limits.toml``: release 2.2's limits, the new
       macro charged at 3.0 mW, and a goal of ``bench_surface_cycles`` at most 262
   * - testbench
     - release 2.2's (``tb/`` with release 1.1's and release 2.1's bench patches) with
       ``widemap/tb.patch`` on top, run at 10.0 ns
   * - slot
     - release 1.0's outline, pins, pin order, PHY pin view and power pins. The abstract and pin
       order file equal release 2.0's

``widemap/widemap.mk`` runs the grade's rules on the release's own folder, settings and
configuration, so ``make wm-NAME`` does for release 3.0 what ``make lp-NAME`` does for release
2.2.

Surface map memory
~~~~~~~~~~~~~~~~~~

Entry e = {y, x} of column (x, y) is byte e[1:0] of word e[9:2]. Bits 7 to 0 of each byte are
the entry of Volume store and bank map above, so bit 7 is ``no_surface``, bit 6 is 0 and bits
5 to 0 are the depth.

=====================  ========================================================================
Port 0 pin             Driven by
=====================  ========================================================================
``clk0``               ``core_clk`` through the map's memory clock gate
``csb0``               the inverse of ``map_write || map_read``
``web0``               the inverse of ``map_write``
``addr0[7:0]``         e[9:2] of the entry being written, else the read address of the beat
``wmask0[3:0]``        one-hot at byte e[1:0] of the entry being written
``din0[31:0]``         the entry's byte on all four byte lanes
``dout0[31:0]``        read word, entries 4t to 4t+3 in bytes 0 to 3
=====================  ========================================================================

The write mask is registered in ``volume_write`` beside the map address and the entry, from the
same column number, so a write changes exactly one byte and leaves the other three entries of
the word as they were. One entry is written a profile, 13 cycles after the take, as in release
2.2. Acquisition and readout never overlap, so port 0 serves both, as on the banks.

The kit's model of the macro keeps the bytes whose mask bit is 0, writes on the gated clock
pulse, drives its output unknown after each rising edge and holds it while its clock is
stopped. The map's registered enable keeps that unknown output off the slots of voxel beats.

Surface read
~~~~~~~~~~~~

Beat t of a ``SURFACE`` read reads word t on port 0. The word no longer passes the crossbar
and the read register at the centre of the macro channel. The map has a read register of its
own beside the macro (``map_entry``, bits 7 and 5 to 0 of each entry), which loads on the read
register's edge behind a clock gate enabled by the registered map enable (``map_enable``). The
rotate stage then takes byte k of the beat from entry k of that register, with bit 6 cleared,
instead of rotating the read register, so byte k of the beat is entry 4t+k. The second read of
each beat and its state are gone. The beat takes the pipeline edges of an en-face beat:

====  ==============================================================
Edge  ``SURFACE`` in release 3.0
====  ==============================================================
0     request accepted into the request register
1     decoded, word address and map select registered
2     map captures the address, map enable registered, data after the
      falling edge
3     map read register takes entries 4t to 4t+3
4     rotate register
5     output register drives ``slice_valid``
6     first beat transferred
====  ==============================================================

With the map gone from the crossbar, the read register holds bank data alone and loads only
on voxel beats. Each of its bytes takes its slot from one column of banks (b and b+4), so it
is placed beside that column, and each byte has a clock gate of its own beside it
(``g_read[i].u_gate``, four gates in place of release 2.2's two for the halves). One gate for
all 32 bits stood 0.5 mm from bytes spread along 1.5 mm of the channel, and the clock tree that
balanced that branch missed its plan of 3.0 ns (run 34).

The map's own register answers the timing of the half-cycle read. The 32 data pins of the map
leave one face in the southern band, and the read register stands at the centre of the macro
channel, about 0.7 mm away. The path from the map register to the rotate register has a whole
cycle. Run 34 gives the slack of both ways.

A ``SURFACE`` read therefore gives its first beat 6 cycles and its last beat 261 cycles after
the request is accepted, with ``slice_ready`` held high, the counts of an en-face slice. The
first-voxel figure, the worst over the three request kinds, becomes 6 cycles by design, one
under its limit of 7, and ``surface_cycles`` is held to at most 262 cycles. The credit loop, the output FIFO and every
other port cycle are release 2.2's.

Memory clock gate and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The map has one memory clock gate, in front of ``clk0`` inside ``sram_256x32``, enabled by
``map_write || map_read`` and held shut while ``scan_en`` is 1. The wrapper asserts at every
rising edge outside reset and shift that the enable at the gate equals the port's select
(``gate_enable == !csb0``), as the banks' wrappers do. Release 3.0 has nine memory gates and
nine macro clock pins, and every check that counts them takes the number from the design.

The macro is 479.78 x 397.5 um, against 455.3 x 446.46 um for the 1024 x 8. Its LEF (R0) puts
``din0``, ``dout0``, ``wmask0``, ``clk0`` and ``addr0[0]`` on the south face, with ``addr1[7:4]`` at
its east end, ``addr0[7:1]``, ``csb0`` and ``web0`` on the west face near the south-west corner,
``addr1[3:1]`` and ``csb1`` on the east face, and ``addr1[0]``, ``clk1`` and ``dout1`` on the
north face. The map keeps release 2.2's place east of the corridor's foot in the southern band,
mirrored (MX) so that its data face looks north toward the read register and the write logic
and its control face west. The address and mask registers sit at the corner where the two
faces meet, because both faces carry address pins under the macro's 0.04 ns slew limit. The
port-1 tie cells stand beside their own pins, four of them at the east end of the data face.

Power of the map
~~~~~~~~~~~~~~~~

The view charges 9.59 pJ on each edge of ``clk0``, 19.18 pJ a pulse, against 18.78 pJ for a
pulse of either clock of the 1024 x 8. On the workload the map sees one pulse an access, 1,024
writes and 256 reads, against 1,536 and 512 pulses on release 2.2's two ports, so its Liberty
power falls from about 0.13 mW to about 0.09 mW. These are estimates on the typical-only view.
The statement of work charges 3 mW for the 1 KB map, and the new macro holds the same kilobyte
at an energy a pulse within 2% of the 1024 x 8's, so the locked limits keep the map at 3.0 mW,
51 mW in the macros as before. The release's goal is release 2.2's 72 mW.

Bench and results of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``widemap/tb.patch`` expects the first ``SURFACE`` beat at 6 cycles and the last at 261, and
adds the case ``surface_words`` after ``write_sequence`` in the ``frame_restart`` run. It fills
the map so that the four entries of every word differ, reads it back whole, then writes a
volume that ends inside a word and checks that the later entries keep their old values, so a
write that touches more than its own byte fails. Every other check of the bench is release
2.2's. Six planted faults in the map's write mask, read, read register and gate each fail all
twelve runs (run 33).

Release 3.0's sign-off (run 35) measured a first voxel at 6 cycles, en-face, B-scan and
``SURFACE`` reads of 261, 133 and 261 cycles, setup +0.344 ns at ss, hold +0.091 ns at ff,
69.84 mW on the workload and a static drop of 0.031%. The map read class keeps +3.447 ns and
the map register into the rotate stage +6.774 ns on the routed layout (run 34).

Release 3.1
-----------

Release 3.1 is release 3.0 with two mends in the lane alignment after resets, laid out on new
base layers in the same slot. Its ports, cycle counts and goals are release 3.0's. At its
commit ``make wm-NAME`` builds it, and release 3.0 is built from its own commit, 06eaf92. The
mends are those of the sections Marker slot and Resets:

- At a marker slot the group gives the marker wait to any missing lane while every member has
  run empty since the last slot. Releases 1.0 to 3.0 gave it there only to a lane with an empty
  buffer that had shown a word since its last lane reset, so a lane fresh from a lane reset, or
  one whose head still showed samples of a profile that a core reset had cut, got the short wait,
  and the frame start was skipped.
- After a lane reset the read side discards every word up to the last write pointer seen during
  the reset. In releases 1.0 to 3.0 a reset of a few lane periods left the words written before
  it took effect, and an ``ARM`` accepted within about 24 cycles of the release could end with
  ``sequence_break``.

Bench and results of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``widemap/tb_resets.patch`` adds four directed tests at fixed lane phases, each chained after a
base test, so the bench still runs twelve times. Every other check of the bench is release
3.0's.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Test
     - Run
     - Case
   * - ``lane_reset_rejoin``
     - after ``lane_resets``
     - a volume ends, the lanes send idle words, and lane 1 is reset for 230 ns. At the next
       frame start lane 1's marker comes 65 ns after lane 0's, and the frame start must begin
       a volume armed 99 cycles after the release (a whole frame, done with 1024 profiles) and
       one armed in the first cycle after it (a short frame)
   * - ``core_reset_rejoin``
     - after ``align_markers``
     - back-to-back profiles with lanes 2, 1 and 3 trailing lane 0 by 21, 59 and 61 ns, a
       core reset of 16.7 ns inside the profile before a frame start, and an ``ARM`` accepted 4
       cycles after the release. The frame start must begin the volume, done with 1024 profiles
   * - ``short_lane_reset``
     - after ``lane_resets`` at seed 2
     - lanes back to back with lane 3 six words ahead, and lane 3 reset for three lane periods
       just after its pins take the first sample of a profile. An ``ARM`` accepted 12 cycles
       and one cycle after the release must wait for the frame start four profiles later
   * - ``backlog_rejoin``
     - after ``quiet``
     - back-to-back profiles with one lane 3 words ahead, so the members always hold backlog,
       and a late lane 4 words behind two others, reset from word 8 of one profile to word 3 of
       the next. It rejoins showing the marker of the profile that the group passes, and the
       group must wait for it at the next slot, where the frame start must begin a volume armed
       10 cycles after the release (a whole frame with lane 3 late, a short one with lane 1)

Each test checks the cycle of the ``ARM``, the status word and profile count, that
``req_ready`` rises 1 to 60 cycles after the last word of the volume's last profile, and the
written columns read back against the model. On release 3.0's sources every trial of the first
three tests fails, with the status 0x10004002 (timeout) after the frame for the first two and
0x10001002 (``sequence_break``, 0 profiles) right after the ``ARM`` for the third (run 37). Two
planted faults each undo one mend and fail the bench in the sign-off. ``backlog_rejoin`` tells
the wait for a lane that trails the group from the wait for a lane without a marker, which the
mend made matter only while the members hold backlog, and the mutant check's mutant 17 (the
marker compare of a trailing lane inverted) fails its first trial.

Release 3.2
-----------

Release 3.2 is release 3.1 with one more mend in the lane alignment, laid out on new base layers
in the same slot. Its ports, cycle counts and goals are release 3.1's, and ``make wm-NAME`` now
builds it, so release 3.1 is built from its own commit, cf0d89d. A merged profile that loses a
member before its first beat has left is reported as an abort, as section Leaving and breaking
up says. Releases 1.0 to 3.1 reported an abort only after the first beat. A lane that stopped
once its marker was in the buffer then left an armed volume whose frame start it cut waiting for
the timeout, and ended an acquiring one only at the next slot, as late as the next profile came.

Bench and results of release 3.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``widemap/tb_stop.patch`` adds one directed test, chained after a base test like those of
release 3.1. Every other check of the bench is release 3.1's.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Test
     - Run
     - Case
   * - ``stop_after_marker``
     - after ``backlog_rejoin``
     - six trials in which all four markers of a profile reach the aligner and one lane then
       sends idle words, stops its clock, or loses the profile's samples so that its next marker
       comes where beat 0 is due. Three cut the frame start of an armed volume and three a profile
       of an acquiring one, with idle gaps of up to 29 words between profiles

Each trial checks that ``req_ready`` rises within 40 cycles of the lane edge on which the bench
drives the first unsent or lost word, which is one lane period earlier than the bound of
Verification asks, that the status word shows ``error``, ``sequence_break`` and exactly the
profiles before the cut, the written columns against the model, and the next volume. On release
3.1's sources every trial fails, the first two by the timeout (0x10004002) and the others 80 to
96 cycles after the fault (run 40). With the mend they end 11 to 17 cycles after it. A planted
fault that undoes the mend fails the bench in the sign-off.

Release 3.3
-----------

Release 3.3 is release 3.2 with one more mend in the lane alignment, laid out on new base layers
in the same slot. Its ports, cycle counts and goals are release 3.2's, and ``make wm-NAME`` now
builds it, so release 3.2 is built from its own commit, 7af8ca1. A lane fresh from a lane or
core reset gets the marker wait at each slot until it joins, for at most two slots where it does
not come, as section Marker slot says. Release 3.1's mend gave that lane the long wait only
while every member had run empty since the last slot. In a stream without idle words a leading
member keeps its lead as backlog, so a lane reset that cut the lane's marker of a volume's last
profile left it the 2-cycle wait at the next frame start, and an armed volume began a frame
late.

Bench and results of release 3.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``widemap/tb_wait.patch``, ``widemap/tb_wait_drained.patch`` and
``widemap/tb_wait_second.patch`` add three directed tests, each chained after a base test like
those of releases 3.1 and 3.2. Every other check of the bench is release 3.2's. No test can
follow ``lanes`` in its run, because that test leaves a process taking words from the lane model
at every core edge.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Test
     - Run
     - Case
   * - ``fresh_lane_rejoin``
     - after ``surface_words``
     - ten trials with back-to-back profiles and no idle words, in which a lane reset cuts the
       reset lane's marker of an acquiring volume's last profile, the host reads the status and
       arms 4 cycles after the release, 38 to 48 ns before the next frame start reaches the pins,
       and the reset lane trails the last of the other lanes there by 1 to 8 words. In eight
       trials another lane leads the reset lane by 8 words, so the members hold backlog, and in
       two every member has run empty before the slot of the last profile
   * - ``fresh_lane_second_slot``
     - after ``skew`` at seed 2
     - four trials with 12 idle words after each profile, in which the reset lane leads by 4
       words and a reset of 4 lane periods cuts only its marker of the volume's last profile,
       so the group waits for it there in vain. The other lanes then send fewer idle words,
       keep backlog, and the reset lane trails them by 6 to 8 words at the frame start, which
       must begin the volume armed after the release
   * - ``drained_rejoin``
     - after ``errors``
     - three trials with 5 idle words between profiles and nothing armed, in which a lane's
       clock stops for 9 to 13 edges inside the profile before a frame start, so the lane
       leaves, and then sends that profile's tail up to its frame-start marker, 3 to 7 words
       behind the others. The frame start must begin a volume armed 12 cycles after the stall

Each trial checks the first volume's status word (``error``, ``lane_reset`` of the reset lane
and the profiles sent before the reset), that the next frame start begins the armed volume (done
with 1024 profiles in the first trial, a short frame of 12 in the others), that ``req_ready``
rises 1 to 60 cycles after the volume's last word, and the written columns against the model. On
release 3.2's sources nine trials of ``fresh_lane_rejoin`` fail, the volume left armed and ended
by the timeout after the frame (0x10004002 and 0x10014002), and the tenth, a drained trial at 8
words with a lane phase 5 ns later, passes, and every trial of ``fresh_lane_second_slot`` fails
(run 43). Two planted faults, one that takes the fresh lane's wait away and one that keeps it
for a single slot that runs out, fail the bench in the sign-off. ``drained_rejoin`` catches
release 3.1's planted fault, the long wait at a drained slot only for a quiet lane, which the
reset tests no longer see now that a fresh lane has a wait of its own, in two of its three
trials.

Release 1.2
-----------

Release 1.2 is release 1.1's function at the 12.5 ns core clock with the four mends in the lane
alignment of releases 3.1 to 3.3, laid out on new base layers in release 1.0's slot. Its ports,
cycle counts, status word and goals are release 1.1's, with the marker wait of 12 cycles. Its
sources are the frozen sources with release 1.1's patches and the aligner patches
``widemap/rtl_resets.patch``, ``widemap/rtl_stop.patch`` and ``widemap/rtl_wait.patch``, and
``make al-NAME`` builds it in ``build/align80/`` with the grade's rules, release 1.0's
constraints and ``signoff/bottrop_vre_align80.toml``.

Bench and results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``align80/tb.patch`` adds to release 1.1's bench the directed tests of releases 3.1 to 3.3, each
chained after a base test, so the bench still runs twelve times. The tests are those of the
sections above, at 12.5 ns, and ``backlog_rejoin`` has a third trial, in which the late lane is
reset from word 8 of one profile to word 2 of the one after the next, so it shows no marker
after the reset before the frame start. Release 1.1 gives it the short wait there, and its
first two trials pass on release 1.1.

=====================  ==================================  ==================================
Test                   On release 1.1's sources            On release 1.2's sources
=====================  ==================================  ==================================
``lane_reset_rejoin``  timeout (0x00004002) in the first   the frame start begins the volume
                       trial, ended 387 cycles late in
                       the second
``short_lane_reset``   ``sequence_break`` before the       waits for the frame start
                       frame start, both trials
``core_reset_rejoin``  timeout (0x00004002)                done, 1024 profiles
``backlog_rejoin``     third trial: frame start skipped    every trial passes
``stop_after_marker``  timeout in the first two trials,    10 to 18 cycles after the fault
                       69 to 78 cycles in the others
``fresh_lane_rejoin``  six of ten trials: frame start      every trial passes
                       missed, volume left armed
=====================  ==================================  ==================================

The figures are those of run 44. The trials of ``fresh_lane_rejoin`` at 1, 2, 4 and 6 words and
the first two of ``backlog_rejoin`` pass on release 1.1 as well and stay in as coverage.
