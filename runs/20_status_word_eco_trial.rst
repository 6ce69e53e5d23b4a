Run 20: the status word change in metal on release 2.0's routed layout
=======================================================================

Run 20 is the first trial of release 2.1, made in the working tree from commit 507d898 to
fa7428d on release 2.0's final DEF (MD5 6c6e45b3, run 16). The change is ``ARM`` clearing
``bad_opcode`` and the revision 4'h1 in status bits [31:28]. Every cell of 2.0 keeps its master
and place, so the change is made by rewiring three spare cells of group ``spare_g04`` and three
existing gates, on met1 to met4.

Change list
-----------

``make sw-changes`` compares release 2.0's synthesized netlist with the patched copy's by
simulating both on 4,096 random values at the registers, memories and inputs (the cone
comparison of release 1.1). It then simulates the routed layout on the same values, checks that
all 5,321 endpoints it shares with 2.0's netlist read alike, and looks for the layout sites (a
net, or one input pin) whose new value rectifies the changed endpoints. Each site's new value is
its old one with one term cleared::

    changes: 10 endpoints changed, 5321 endpoints of the layout read as the old netlist's
    changes: group of 9 endpoints, 1 sites
    changes:   site net _01133_: new = _01133_ & !term, moving _11356_/A _11196_/A1
    changes:     term from !_00617_ !_00619_ net2463 !net2464 !net2465 net2466 !net4433
    changes: group of 1 endpoints, 2 sites
    changes:   site pin _19438_/A2 on _00619_: new = _00619_ & !term, moving _19438_/A2
    changes:     old value as the old netlist's _00617_ _00618_, from layout nets _00617_ _00619_ net2464 net2465 net4433
    changes:     term from _01163_ !_01164_ net2477 !net2478
    changes:   site net _10506_: new = _10506_ & !term, moving u_packet_port.bad_opcode$_DFFE_PN0P_/D

The ten endpoints are the D pins of the eight ``held_beat[28]`` entries, ``slice_data[28]`` and
``bad_opcode``. ``net2463`` is ``status_push`` behind its buffers, ``net4433`` its complement
(a ``buf_2`` copy of ``_00619_``), and ``net2477`` is ``arm`` (the select of the threshold
registers).

+----------------------------------------------+--------------------------------------------------------------+
| RTL change (``eco/status_word/rtl.patch``)   | Gate change on the layout                                    |
+==============================================+==============================================================+
| ``status_word[31:28] = REVISION`` (4'h1), so | ``_01133_`` (``_11190_``, nand2_2) is !``push_beat[28]`` and |
| ``push_beat[28] = status_push |              | fed ``_11356_`` (the entries' D) and ``_11196_`` (o2111ai    |
| beat_data[28]``                              | before ``slice_data[28]``'s D). They now take                |
|                                              | ``eco_status_word_0`` = ``_01133_`` & !``status_push``:      |
|                                              | ``spare_g04_nand2_0`` (A = ``_01133_``, B = ``net4433``) and |
|                                              | ``spare_g04_inv_0`` after it                                 |
+----------------------------------------------+--------------------------------------------------------------+
| ``bad_opcode`` clears on ``status_push ||    | ``_19438_`` (a22o_1 at ``bad_opcode``'s D) computes          |
| arm``                                        | ``bad_opcode & !status_push | bad_request``. Its A2 now      |
|                                              | takes ``eco_status_word_1`` = !``status_push`` & !``arm``:   |
|                                              | ``spare_g04_mux2_0`` with S = ``net2477``, A0 = ``net4433``, |
|                                              | A1 = ``spare_g04_low``                                       |
+----------------------------------------------+--------------------------------------------------------------+

An ``arm`` and a bad request never decode together, so clearing the hold term of ``bad_opcode``
on ``arm`` is the new RTL. The equivalence check proves both changes against the resynthesized
copy.

Spares and drive
----------------

``eco/status_word/eco.tcl`` finds the spare groups by their tie nets and takes, of every site,
structure and group, the choice with the least new wire. A source of the old value or of the
term must have a driver of strength 2 or more, no flop, and room for a load under the fanout
limit of 20. The nearest group to every cell of the change is ``spare_g04`` (grid point about
(1908, 216) um). Manhattan distances from its centre to each cell's origin:

============================================  ============  ===========
Cell                                          spare_g04     spare_g11
============================================  ============  ===========
``_11190_`` nand2_2, !``push_beat[28]``       260 um        306 um
``_11196_`` o2111ai, ``slice_data[28]``'s D   138 um        473 um
``_11356_`` inv_2, the entries' D             172 um        446 um
``_19438_`` a22o_1, ``bad_opcode``'s D        178 um        490 um
``load_slew4441`` buf_2, ``net4433``          65 um         415 um
``rebuffer2485`` inv_4, ``net2477``           194 um        539 um
============================================  ============  ===========

The first layout of the trial (commit 507d898) put the mux at ``bad_opcode``'s D, with
A0 = ``_10506_``. That branch took 37 fF on the ``a22o_1`` output and reached 0.573 ns of slew at
ss, inside the 0.75 ns limit but from a driver that row 25 of the review rules out. Since commit
424fcfb a site may be a single input pin, the old value may come from any net that carries it,
and weak drivers are left out as sources. The mux then moved to ``_19438_``'s A2, with its old
value taken from ``net4433`` 65 um from the group, and no driver under strength 2 takes a long
branch.

Each net whose pins change, from ``make sw-net-report``: OpenROAD extracts the DEF as the
sign-off does, and each corner is timed in a session of its own in ``func``. Load is pins and
wire in fF, slew the worst at any pin of the net (limit 0.75 ns), slack the worst through the
driver.

=======================  ===============  =====  =============  ==========  ==========  =============  ==========  ==========
Net                      Driver           Loads  Load ss (fF)   Slew ss     Setup ss    Load ff (fF)   Slew ff     Hold ff
=======================  ===============  =====  =============  ==========  ==========  =============  ==========  ==========
``eco_status_word_0``    inv_2            2      41.4           0.307       +4.986      34.6           0.123       +0.486
``eco_status_word_0_n``  nand2_2          1      6.2            0.134       +4.986      5.9            0.048       +0.486
``eco_status_word_1``    mux2_2           1      39.3           0.341       +4.518      32.3           0.132       +0.818
``_01133_``              nand2_2          1      49.8           0.431       +4.986      42.8           0.172       +0.486
``_00619_``              inv_1            5      37.5           0.477       +4.518      32.3           0.211       +0.679
``net2477``              inv_4            15     103.5          0.450       +4.969      92.1           0.197       +0.603
``net4433``              buf_2            3      21.1           0.182       +4.518      19.0           0.078       +0.871
``spare_g04_low``        conb_1           13     54.9           0.002       none        53.8           0.001       none
=======================  ===============  =====  =============  ==========  ==========  =============  ==========  ==========

On 2.0's layout ``_00619_`` had 6 loads, 50.0 fF and 0.629 ns at ss; it loses ``_19438_``'s pin
and its wire is shorter now. ``net2477`` grows from 64.9 to 103.5 fF. The group's ``buf_4`` was
not needed for drive and stays a spare. Hold at ss is at least +1.68 ns and setup at ff at least
+8.14 ns on every one of these nets.

Endpoints before and after
--------------------------

Worst slack in ns at the D pin, over every path and over the paths from ``slice_ready``, on 2.0's
layout and on the change (``reports/nets_release_*.tsv`` and ``reports/nets_change_*.tsv``).

=========================================  =====================  ===================  ===================
Endpoint, check                            Paths                  2.0                  2.1
=========================================  =====================  ===================  ===================
``slice_data[28]``, setup ss               all                    +0.8944              +0.8988
``slice_data[28]``, setup ss               from ``slice_ready``   +0.8944              +0.8988
``slice_data[28]``, hold ff                all                    +0.1764              +0.1749
``slice_data[28]``, hold ff                from ``slice_ready``   +0.4580              +0.4568
``slice_data[28]``, hold ss                all                    +0.8515              +0.8482
``slice_data[28]``, setup ff               all                    +3.4845              +3.4861
``bad_opcode``, setup ss                   all                    +5.5900              +4.5183
``bad_opcode``, hold ff                    all                    +0.2960              +0.2951
``bad_opcode``, hold ss                    all                    +1.1311              +1.1287
``bad_opcode``, setup ff                   all                    +8.4545              +8.1464
``held_beat[28]`` entries, setup ss        worst of 8             +5.6955              +5.0515
``held_beat[28]`` entries, hold ff         worst of 8             +0.3524              +0.4919
=========================================  =====================  ===================  ===================

``bad_opcode`` has no path from ``slice_ready``.

Wiring held
-----------

The routing session reads a copy of 2.0's DEF, makes the edits and turns every other signal net
into special wiring, shape by shape (19,830 nets), so that the router takes them as obstacles
only. It routes the eight nets whose pins change, with jumpers as the only antenna repair on the
global routes, and stops if routing adds a cell. The splice step puts those eight entries and the
net count into 2.0's DEF text and stops if any other section of the session's DEF differs from
2.0's. Every other
line of the DEF is 2.0's, and the session itself reports::

    eco: 8 nets change their pins: _00619_, _01133_, net2477, net4433, spare_g04_low, eco_status_word_0, eco_status_word_0_n, eco_status_word_1
    eco: 19830 nets held as special wiring
    router: 0 violations left
    antennas: 0 nets break the rule

The whole route takes about 15 s. The frozen check counts the wiring that differs from 2.0::

    PASS  equiv        6 of 6 items passed, 17 s
    PASS  frozen       9 of 9 items passed, 59 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 8

The eight nets are the three new nets at the spares' outputs, the four existing nets that gain
or lose a pin (``_01133_``, ``_00619_``, ``net4433``, ``net2477``) and ``spare_g04_low``, which
loses the inputs of the three spares used (the mux's A1 stays on it as the constant). That is
the bound for the ``nets_rerouted`` goal. No clock net is among them, and met5 and via4 are
unchanged.

Sign-off checks of the trial
----------------------------

============================  ==============================  =================================================
Checks                        Folder                          Result
============================  ==============================  =================================================
frozen, equiv                 ``build/sw_eco_frozen``         pass, figures above
slack, electrical             ``build/sw_eco_slack``          pass, setup +0.27239 ns, hold +0.096315 ns
routing, antenna, drc, lvs    ``build/sw_eco_drc``            pass, wire length 1.0882e+06 um
============================  ==============================  =================================================

Release 2.0 signed off at setup +0.274063 ns and hold +0.096315 ns. Hold at ff is unchanged.
The worst setup path is 2.0's, ``slice_ready`` into ``u_packet_port.credits[2]``, 1.7 ps
later: the new wires lie beside its nets, and ``_18405_/Y`` and ``_18407_/SUM`` take 0.04 and
0.13 fF more capacitance with their wiring unchanged.

The GDS for the antenna, DRC and LVS checks was streamed with the Makefile's KLayout rule into a
scratch folder (``build/sw_eco_scratch/r21``, with links to the copy's files), and those checks
ran with ``-D release21`` on it::

    PASS  antenna      1 of 1 items passed, 52 s
    PASS  routing      6 of 6 items passed, 156 s
    PASS  lvs          11 of 11 items passed, 421 s
    PASS  drc          3 of 3 items passed, 798 s

No antenna fault came up at any step, on the global routes, after detailed routing or in the
GDS, so no jumper was needed and no diode or other cell was added. The final DEF's MD5 is
e3116771, and ``make sw-layout`` into an empty folder gives the same file. Release 2.0's wire length was 1.08765e+06 um, so the change adds about
550 um.

Weaknesses
----------

- The routing session also runs in OpenROAD's own ``openroad`` (scratch run in
  ``build/sw_eco_scratch/openroad``), but its Tcl cannot return a wire's patches, so 8,319 patches
  of the held nets were not obstacles there, and its router left three met1 shorts at
  ``_11196_``'s pins (``eco_status_word_0`` against ``_01139_`` and ``net2910``). The make
  target uses the team's router, which decodes every patch and left none.
- A source's room under the fanout limit is judged before the edits, so two changes could both
  take the last load of one net. Here ``net4433`` went from 1 load to 3, and the electrical check
  covers the limit.
- ``make sw-layout`` with another ``SW_LAYOUT_DIR`` synthesizes the copy again, because the
  copy's synthesis key holds the folder of the macro views. The netlist came out identical
  (MD5 da0b6209).

Not checked in this run
-----------------------

- The bench, coverage, mutants and gate simulation of the copy, the clocks, crossings, power and
  the project checks on the 2.1 layout, and the whole sign-off.
- The picture, the SPEF and the hand-off of 2.1.
