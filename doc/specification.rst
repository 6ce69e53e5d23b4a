BOTTROP-VRE specification
=========================

BOTTROP-VRE is one of the four volume resectioning engines of the full-field OCT acquisition
ASIC, one for each 32 x 32 quadrant of the sensor head. It receives four lanes of depth
profiles from the deserializer PHY beside it, assembles a volume of 32 x 32 columns, finds
the sample surface in each column, keeps the 16 depths that start at the surface, and serves
en-face slices, B-scans and the surface map to the host link. It is built in sky130 with
sky130_fd_sc_hd as one flat level, ``bottrop_vre``, of about 36,000 placed cells and nine
SRAM macros, with an 80 MHz core clock.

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
                   core        of 16 words x 9 bits with 5-bit Gray pointers
``lane_align``     core        pairs the four lanes' markers by sequence number and merges
                               four samples a cycle
``surface_detect`` core        stages each 64-sample profile in flops (two buffers), smooths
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
holds 16 words of 9 bits in flops on the lane clock. Its write pointer crosses to the core
and its read pointer to the lane as 5-bit Gray counts through two-stage synchronizers. A full
buffer drops the incoming word and flips an overflow toggle, which reaches the core through
a synchronizer.

The depth follows from the skew that the buffer must absorb while the leading lane's marker
waits at its head. Eight words at 72 MHz are 111 ns, or 8.9 core cycles. With up to one word
of phase and about three words of pointer synchronization on top, the leading lane fills at
most about 14 of its 16 entries. Note that the core drains a buffer at one word a cycle while
0.9 words a cycle arrive, so a backlog shrinks by only 0.1 word a cycle.

Alignment and merge
-------------------

``lane_align`` works on the four buffer heads in the core clock. Between profiles it
discards a sample at a head and holds a marker until all four heads show a marker. It then
compares the sequence numbers modulo 64. A lane whose number is behind another lane's by 1
to 31 drops its marker and discards up to its next marker. When all four agree, the four
markers are popped together and the profile is merged in 16 lock-step pops, each taking one
sample from each lane, so samples 4t to 4t+3 leave in the t-th pop. A cycle in which a head
is empty is a bubble.

Arrival time alone cannot pair the markers. With back-to-back 17-word profiles, a lane that
is 8 words ahead shows its next marker 9 words (10.0 core cycles) before the other lanes'
current one, against 8.9 cycles for a legitimate skew of 8 words. The difference is within
the synchronizers' uncertainty of about a cycle on each lane, so the sequence number decides.

A marker that has waited 24 core cycles without markers at all the other heads is dropped,
and its lane discards up to its next marker. The limit is above the longest legitimate wait
(8.9 cycles of skew plus about three cycles of phase and synchronizer uncertainty) and keeps
a lane that lost its marker or was reset from holding the other lanes indefinitely. Note
that a held marker's buffer fills about 15 cycles after the marker reaches the head, so the
waiting lanes record an overflow before the limit is reached.

In lock-step, a lane reset or a marker at a head where a sample is expected cuts the profile
short, and the aligner returns to the marker search.

Surface detection
-----------------

``surface_detect`` stages each merged profile in one of two 64-sample flop buffers, so that
one fills while the other is searched and shifted. For each searched index i from 0 to
SEARCH_DEPTH-1, in parallel, it forms

- s[i] = x[i-1] + 2 x[i] + x[i+1] (10 bits),
- g[i] = s[i+1] - s[i-1] (11 bits, signed),

with samples below index 0 read as x[0]. The surface is the first i whose g[i] exceeds the
programmed threshold, else the programmed default depth. The search reads samples up to
x[SEARCH_DEPTH+1], at most x[49]. The comparison and the field widths are given in
*BOTTROP-VRE interface*, section Detector.

The kernel, the compares and the SEARCH_DEPTH-input priority encoder are split over
registered stages of about eight logic levels each, which suits the slow corner at 80 MHz.
The result is ready well within the 16 cycles in which the next profile fills the other
buffer, and the staged profile is held until the shifter has read it.

SEARCH_DEPTH is the parameter that moves the size most. It is planned at 40 and may be set
from 32 to 48 after the first synthesis, to bring the block nearest its planned size. A
change of kernel would restate the cell estimate.

Flattening
----------

``flatten_shift`` selects samples surface to surface+15 of the staged profile and delivers
them as four 32-bit words. Word d holds depths 4d to 4d+3, with depth 4d+b in byte b. The
surface is at most 48, so surface+15 is at most 63 and stays inside the profile.

The selection is a byte shifter over 49 positions in six binary stages. Its select drives
more than 20 loads, so it is registered once for each 32-bit group and the flow's repair
splits it further by adding buffers. The fanout limit of 20 is not raised.

Volume store and bank map
-------------------------

A volume is 32 x 32 columns of 16 voxels of 8 bits, 4,096 words of 32 bits, which fills
the eight 512 x 32 banks. The surface map holds one 8-bit entry for each column, with the
depth in bits 5 to 0, in the 1024 x 8 memory.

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

For x = 8 to 15 the address {6, 01, 0} is 6 x 16 + 1 x 4 + 0 = 100, shared by all eight
words. Columns in an aligned group of eight along x share one address, and the four columns
of a slice beat always lie in one such group, so a beat broadcasts a single address.

Writes
------

Each merged profile gives four words and one surface entry. ``volume_write`` puts the four
words on four consecutive cycles onto one 32-bit write bus that reaches all eight banks, and
selects the bank by its chip select. It then writes the surface entry. All writes use port
0 with the write mask all ones. Five write cycles per profile against at least 17 cycles
between merged profiles leaves the write path idle most of the time.

``volume_write`` also counts profiles, checks the sequence number and F, and ends the volume
after the 1024th profile is written. The early ends (lane overflow, lane reset, sequence
break, frame error and timeout) and what the status word shows are given in *BOTTROP-VRE
interface*, section Volume. The timeout of 4096 core cycles (51.2 us) is about 217 profile
times, far above any gap of a running PHY. A volume ends at the first cause. The causes seen
up to and including the cycle in which it ends are recorded, and later events are not.

Reads
-----

Because acquisition and readout do not overlap, the banks are read on port 0 as well, and
the pins in use sit on one face of each bank. Port 1 of each bank is tied off (``csb1``
high, ``clk1`` low, ``addr1`` low). The surface map is written on port 0 and read on both
ports.

The macros capture their inputs on the rising edge and give read data after the falling
edge. In the kit's model the data goes unknown again 1 ns after the next rising edge, even
without a read. Each bank's output is therefore gated by a registered enable before it is
combined, and the read register captures on the rising edge after the read.

Read orders
~~~~~~~~~~~

- ``ENFACE`` z: 256 beats. Beat t holds x = 4 (t mod 8) to +3 of row y = t div 8, at word
  d = z div 4 and byte z mod 4. The four words are in four banks that share one address,
  so the address is broadcast.
- ``BSCAN`` y: 128 beats, depth row by depth row, each row x = 0 to 31 in eight beats, on the
  same datapath with d and the byte taken from z = t div 8.
- ``SURFACE``: entries 4t to 4t+3 in beat t. Even entries are read on port 0 and odd ones on
  port 1, two a cycle, so a beat takes two cycles and the map takes 512 cycles.

Two entries a cycle is the most that one 1024 x 8 memory with two ports can give. The
requirement of four voxels a cycle is therefore met by the en-face slices and B-scans only,
and the surface map is served at two entries a cycle.

Crossbar and rotate
~~~~~~~~~~~~~~~~~~~

Bank b drives byte (z mod 4) of its word onto slot b mod 4, gated by its registered enable.
Banks b and b+4 share a slot through an AND-OR, which stays local because bank b+4 is placed
under bank b. The 32-bit read register sits at the centre of the macro channel and captures
on the rising edge after the read, half a cycle after the macros drive data on the falling
edge. The rotate stage, exactly one cycle, puts the slots into x order, taking byte k of the
beat from slot (x0 + y + d + k) mod 4. Its select, like the shifter's, is registered for
each 32-bit group and split further by the flow.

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
1     decoded, first address and enables            decoded, first address pair registered
      registered
2     banks capture the address, data after the     map captures entries 0 and 1
      falling edge
3     read register                                 bytes 0 and 1 of the read register take
                                                    entries 0 and 1, map captures entries 2
                                                    and 3
4     rotate register                               bytes 2 and 3 take entries 2 and 3
5     output FIFO head drives ``slice_valid``       rotate register
6     first beat transferred                        output FIFO head drives ``slice_valid``
7                                                   first beat transferred
====  ============================================  ============================================

The output FIFO holds at least eight beats, and the sequencer issues a read only when its
beat will find room, so ``slice_ready`` can stall a response at any beat without loss.

Throughput
----------

The merge delivers a 64-sample profile in 16 core cycles, and the write path takes one
profile every 16 cycles without back-pressure. The lanes bring at most one profile every 17
words, which at 72 MHz is 236 ns or 18.9 core cycles, so the write path is not the limit.
A volume of 1024 back-to-back profiles takes about 19,340 core cycles (242 us).

The bench reports these figures in its workload run, with ``slice_ready`` held high.

=======================  =============================================  =========  =====
Figure                   Counted                                        By design  Limit
=======================  =============================================  =========  =====
``first_voxel_cycles``   accepting edge to the first beat, worst of     7          7
                         ``ENFACE``, ``BSCAN`` and ``SURFACE``
``enface_cycles``        accepting edge to the last beat of ``ENFACE``  261        262
``bscan_cycles``         accepting edge to the last beat of ``BSCAN``   133        134
surface map              accepting edge to the last beat of             517        none
                         ``SURFACE``, printed only
=======================  =============================================  =========  =====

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
     - at most 3.0 ns (1.5 ns planned), 0.5 ns
     - lane i's input register, buffer storage and write pointer, about 170 flops

The four lane clocks share one frequency with unrelated phases, and each is asynchronous to
the others and to ``core_clk``. The lane trees are kept short because the PHY's data can
change 2.0 ns after the lane clock edge at the pin.

Each lane has these crossings:

- the write pointer, 5-bit Gray, lane to core,
- the read pointer, 5-bit Gray, core to lane,
- the buffer storage, read by the core under the synchronized write pointer,
- the overflow toggle, lane to core,
- ``lane_rst_n[i]``, into a synchronizer in the lane domain and another in the core domain,
- the release of ``core_rst_n``, through a reset synchronizer in each domain.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most 5.0 ns with
``set_false_path -hold``. No clock groups are declared, since all crossings are bounded.
Gray pointer bits are launched from registers and captured by the synchronizer's first
stage with no logic between, and the bits of a bus are placed side by side, so that their
arrivals spread by at most 0.8 ns and the longest takes at most 5.0 ns at both corners. The
storage read is safe because a word is written at least a core cycle before the synchronized
pointer exposes it, and its 5.0 ns bound keeps that margin.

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
                   holds. On the core side the buffer is read empty  core domain
                   in Gray steps, the aligner drops a profile in
                   progress, and an armed or acquiring volume ends
                   with ``lane_reset[i]``.
=================  ================================================  ===========================

A lane reset does not clear core-clock registers directly, because an asynchronous clear at a
random phase of the core clock would leave the aligner and the other lanes' read pointers
disagreeing. The memories keep their contents through both resets.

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
through their SCE pin. There are eight chains, one for each lane domain and four balanced
core chains, with scan flops with and without reset. They are stitched by location after the
first global placement, and no chain ends on a synchronizer's first stage. ``scan_out`` is
driven low in the RTL until the chains are stitched.

In ``shift`` both ends of each crossing are on ``core_clk``, through trees of different
insertion, and a scan flop's D checks stay live whatever SCE is. We therefore write the
crossing exceptions from and to the crossing registers rather than between clocks, so that
they hold in both modes. The reason is that no chain crosses a domain and D is not sampled
while ``scan_en`` is 1, and the scan shift simulation asserts it.

The scan ports are budgeted against ``core_clk`` in ``shift`` only, a fifth of the period
on each side for the tester. In ``func``, ``test_mode`` and ``scan_en`` are held at 0.

==============  ==================================
Port            Budget in ``shift`` (50 ns)
==============  ==================================
``scan_in``     input delay 0 to 10.0 ns
``scan_en``     input delay 0 to 10.0 ns
``scan_out``    output delay 0 to 10.0 ns
``test_mode``   held at 1
==============  ==================================

A capture cycle (``test_mode`` 1, ``scan_en`` 0) is not a timed mode of this block. Its
patterns must mask the registers that capture from another domain, which means the
synchronizers' first stages and the registers fed by the lane buffer storage.

Floorplan
---------

The core is a 2:1 rectangle sized for 46% starting utilization from the synthesized cell
area and the macro area, rounded to whole rows (2.72 um) and sites (0.46 um). The die adds
10.58 um at each side and 5.44 um at top and bottom, so it keeps the 2:1 shape. The macro
sizes are those of the kit's LEF views.

=========================  ===============================================  ======================
Item                       Derivation                                       Size
=========================  ===============================================  ======================
512 x 32 bank              LEF                                              683.1 x 416.54 um,
                                                                            0.2845 mm2
1024 x 8 surface map       LEF                                              455.3 x 446.46 um,
                                                                            0.2033 mm2
macro area                 8 x 0.2845 + 0.2033                              2.480 mm2
cell area                  first synthesis                                  (figure from run NN)
core area                  (2.480 mm2 + cell area) / 0.46                   (figure from run NN)
core width W               square root of (2 x core area)                   (figure from run NN)
core height H              W / 2                                            (figure from run NN)
corridor                   W - 4 x 683.1 - 2 x 60 - 2 x 40 = W - 2,932.4    (figure from run NN)
southern band              H - 40 - 2 x 416.54 - 120 = H - 993.1            (figure from run NN)
rows under the map         H - 993.1 - 60 - 446.46 = H - 1,499.6, at        (figure from run NN)
                           least 60 um
crossbar reach             W / 2 - 40 - 153.2 + 60, from the farthest       (figure from run NN),
                           ``dout0`` pin of an outer bank to the channel    1,650 um budgeted
                           centre
=========================  ===============================================  ======================

For orientation, 0.25 mm2 of cells gives a core of 3,445 x 1,723 um, a corridor of 513 um,
223 um of rows under the map and a reach of 1,590 um, and 0.30 mm2 gives 3,476 x 1,738 um,
a corridor of 544 um, 239 um under the map and a reach of 1,605 um. The farthest ``dout0`` pin of an outer bank is 153.2 um from its outer
edge in the orientations below. The corridor is derived from the width and not fixed, since
a fixed one stops fitting when the cell area comes out smaller.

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
horizontal channel of 120 um. The north row holds banks 0 to 3 from west to east, and bank
b+4 is placed under bank b. The port-0 data pins (``din0``, ``dout0``, ``wmask0``) lie on one
long face of the macro, and the port-0 address, select and clock pins on a side edge within
185 um of that face. The north row is therefore MY in the west half and R0 in the east half,
and the south row R180 in the west half and MX in the east half. The data pins then face the
channel, and the address and control pins of the inner banks point at the centre.

Banks are 60 um apart and at least 40 um from the core edges, which leaves tapped rows for
the port-1 ties. The top edge of each row is aligned to a 6.9 um grid that the router needs,
so the north margin can grow by up to 6.9 um. The south row leaves a corridor at the centre of width W - 2,932.4 um, through which
write data rises, read data falls and the core clock trunk runs.

The surface map sits in the southern band at the east side of the corridor's foot, 60 um
under the south row, with rows on all sides because both its ports are used. Its port-0 data
pins face the south edge and its controls the corridor.

Logic
~~~~~

The southern band holds the lane receivers directly above their pins in placement regions,
then the merge, detector and shifter under the corridor, and the packet port and output FIFO
above their pins. The read sequencer, crossbar and read register are in the channel centre.

Clock structure
---------------

The ``core_clk`` trunk rises from its pin up the corridor to the channel, where it branches
east and west to the banks' ``clk0`` pins and the read path, and serves the southern band on
the way. Its insertion must stay within 3.5 ns and its skew within 0.7 ns, including the
macro clock pins against the read register, because that skew comes straight out of the
half-cycle read path.

Each lane root starts at its ``clock_mux`` next to the lane's pins and serves only the lane's
region above them, about 170 flops, with about 1.5 ns of insertion planned against the limit
of 3.0 ns. Clock gates (``clock_gate`` on sky130_fd_sc_hd__sdlclkp) gate the staging buffers,
the detector pipeline and the read path by their enables.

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
   * - cells, from the workload
     -
     -
     - (figure from run NN)

The macros alone draw about 40 mA from the 1.80 V rail. The Liberty figures are typical-only
estimates.

Size
----

The planned size is about 36,000 placed cells, and all cell counts are estimates. The
listed units come to roughly 15,000 to 18,000 placed cells with about 3,600 flops, about half
the planned figure. The first synthesis counts the cells (figure from run NN), SEARCH_DEPTH
is then set within 32 to 48 to come nearest, and if the block is still off, the planned size
is corrected. Nothing is padded or cut to reach a size.

Verification
------------

The self-checking testbench and its reference model are written from this specification and
*BOTTROP-VRE interface*, independently of the RTL. Its runs:

======================  ========================================================================
Run                     Case
======================  ========================================================================
``+test=workload``      sustained acquisition and readout of ENFACE, BSCAN and SURFACE with
                        ``slice_ready`` high, read-back against the model, the figures above,
                        and the activity for power
``+test=skew``          back-to-back numbered profiles, skew swept 0 to 8 words at random
                        phases and ppm, arming at random moments, and skew beyond the buffer
``+test=lane_reset``    lane resets shorter and longer than a profile, in mid-volume and at
                        random phases, a profile starting in the first lane cycle after the
                        release, then the next volume
``+test=lost_marker``   a marker with its flag cleared in mid-volume, then the next volume
``+test=collide``       ``ARM`` and a slice request on consecutive cycles
``+test=reset``         core reset alone in mid-traffic, and a request in the first cycle
                        after its release
``+test=timeout``       lanes quiet during acquisition
``+test=stall``         ``slice_ready`` low at random beats
``+test=frame``         arming mid-frame, and F on a profile other than the first
======================  ========================================================================

Each early end but the timeout must show ``error`` with its cause within a profile time, and
the next volume must be correct. For a lost marker the waiting lanes may overflow before the
break is seen, so the bench accepts ``lane_overflow`` on the other lanes,
``sequence_break``, or both.

Beside the sign-off, the project's own checks are a scan shift simulation through each
chain, a four-state simulation in which no control output is unknown after reset, the
per-bus Gray pointer skew report at both corners, clock insertion and skew for each clock,
and a floorplan check (outline, utilization, pin sides and order, macro orientation,
keep-outs, layers and chains). Results are kept in the run records and the review table.
