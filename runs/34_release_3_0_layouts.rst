Run 34: release 3.0's layouts and the map read
==============================================

Run 34 is the layout work of release 3.0 with release 2.2's flow and settings, the map's master
and data face as settings (``widemap/config.mk``), in three layouts: the first sources (commit
e6401ab), the map's own read register with one gate on the read register (working tree), and
the same register with one gate a byte (commit 64e0f60). Each was built with ``make wm-final``
and timed with ``make wm-paths`` at the placed and the clock tree stage and ``make wm-closure``
on the routed layout. Release 2.2's layout was rebuilt after the flow's changes in a folder of
its own (``make lp-final LP_DIR=build/wm_lpcheck``) and came out byte-identical, final DEF
44a1053e, as did release 2.0's (6c6e45b3) and release 1.0's (4b144d2f).

The map read at placement
-------------------------

The map is placed MX at (1933.7, 238.1) um, with 2.2's top edge, its data face north and its
controls west. In the first layout the map's 32 data pins fed the read register at the centre of
the macro channel, about 0.7 mm away, over the half cycle:

==============================================  ==========  ==========  ==========  ==========
Map and bank read, half cycle, func at ss       3.0 map     2.2 map     3.0 banks   2.2 banks
==============================================  ==========  ==========  ==========  ==========
placed, ideal clocks, no setup repair           -0.435      +0.523      +1.028      +0.919
clock tree stage, placement parasitics          +0.432      +0.656      +0.682      +0.921
routed, flow extraction                         +0.642      +0.804      +0.835      +0.973
==============================================  ==========  ==========  ==========  ==========

The bar of the plan is +0.3 ns at placement with the tree estimated. The placed figure, -0.435
ns, is under it by far, and the tree adds only the skew between the macro pin and the read
register, about 0.1 ns. The +0.432 ns of the clock tree stage is the figure after that stage's
setup repair, which buffered the 32 long wires, so it is not the placement's. The map therefore
got its own read register beside the macro (``map_entry``, 28 bits, its own clock gate), loading
on the read register's edge and feeding the rotate stage with a whole cycle, which adds no cycle
(run 33).

One gate for the read register
------------------------------

With the map out of the crossbar, the placer spread the read register's bytes along the channel
beside their bank columns (x 977 to 2,529 um), and pulled its one gate, whose enable now takes
the map enable, 0.5 mm south toward the map. The clock tree stage then missed its plan::

    core trunk: 3 inverters to sky130_fd_sc_hd__clkinv_16
    clock plan: core_clk   2902 sinks, insertion 3.095 (plan 3.00), skew 0.333 (plan 0.50) ns

Path depth went from 9 to 14 in 2.2 to 13 to 15. Each byte of the read register took a gate of
its own (``g_read[i].u_gate``), which the placer seats beside its eight flops, and the next
layout met the plan::

    clock plan: core_clk   2902 sinks, insertion 2.753 (plan 3.00), skew 0.234 (plan 0.50) ns

Final layout
------------

===============================================  ===============  ===============  ===============
Figure                                           2.2 (run 30)     3.0 first        3.0 final
===============================================  ===============  ===============  ===============
synthesized cells                                13,137           13,152           13,207
map read, placed                                 +0.523           -0.435           +3.347
map read, clock tree stage                       +0.656           +0.432           +3.404
map read, routed                                 +0.804           +0.642           +3.447
map register to rotate stage, routed             none             none             +6.774
bank read, routed                                +0.973           +0.835           +1.225
memory gate enables, routed, setup ss / hold ff  +5.670 / +0.458  +5.395 / +0.462  +5.721 / +0.528
global route overflow, tracks in tiles           53 in 4          55 in 4          30 in 3
detailed route violations                        0                0                0
worst setup, func at ss, routed (flow)           +0.242           +0.146           +0.285
===============================================  ===============  ===============  ===============

The overflow of the final layout stands in three tiles of 100 um at x 1,600 to 1,800 um and y
600 to 800 um, under the corridor, on the nets of ``u_surface_detect.profile`` and the
shifter's selects (``10_congestion_final.txt``). Those are the same tiles and nets as release
2.2's 53 tracks. The map starts 250 um further east, and none of its nets is among the
congested ones. The detailed router cleared the overflow with no violation.

The address and mask registers and the address multiplexer stand at the map's north-west
corner (x 1,875 to 1,945 um, y 609 to 672 um), where the data and control faces meet, the map
read register along its north face, and every port-1 tie beside its own pin, four at the east
end of the data face. The memory gate of the map stands 13.8 um from ``clk0``.

Closure of the final layout
---------------------------

``make wm-closure`` and release 2.2's ``make lp-closure`` give the classes of the half-cycle
reads and the memory gate enables in both modes at both corners (setup / hold, ns):

=============================  =====  ==============  ==============  ==============  ==============
Class                          Mode   2.2 ss          2.2 ff          3.0 ss          3.0 ff
=============================  =====  ==============  ==============  ==============  ==============
bank read, half cycle          func   +0.973 / +5.41  +3.259 / +5.35  +1.225 / +5.61  +3.246 / +5.36
bank read, half cycle          shift  +20.97 / +25.4  +23.26 / +25.3  +21.23 / +25.6  +23.25 / +25.4
map read, half cycle           func   +0.804 / +6.54  +3.086 / +5.75  +3.447 / +5.26  +3.988 / +5.25
map read, half cycle           shift  +20.80 / +26.5  +23.09 / +25.7  +23.45 / +25.3  +23.99 / +25.3
map register to rotate         func   no register     no register     +6.774 / +0.81  +8.823 / +0.18
map register to rotate         shift  no register     no register     +46.77 / +0.81  +48.82 / +0.18
memory clock gate enables      func   +5.670 / +1.58  +8.378 / +0.46  +5.721 / +1.70  +8.366 / +0.53
memory clock gate enables      shift  +45.65 / +1.58  +48.37 / +0.46  +45.72 / +1.70  +48.36 / +0.53
=============================  =====  ==============  ==============  ==============  ==============

Release 3.0 keeps release 2.0's constraints (``constraints/grade100``) with no new exception:
the sign-off counts 15 exceptions in both releases, each with the reason written beside it,
covering 1,734 endpoints in 3.0 and 1,742 in 2.2. The map's new register is an ordinary
core-clock register and takes no exception.

Not done: no other read register placement or tree setting was tried, and release 3.0 keeps
release 2.2's settings otherwise.
