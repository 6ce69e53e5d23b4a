Run 19: constraint warnings stop synthesis, and the four-state check at 10 ns
==============================================================================

A review of the built release 2.0 reopened three rows of *BOTTROP-VRE design review*. Row 19
still let a constraint line that synthesis cannot run pass as a warning. Row 24 had the
four-state check at 12.5 ns only. Row 23 gave a wrong reason for gate-only spares. This run
fixes the first two, corrects the third in the review table, and checks that the netlists of
releases 1.0, 1.1 and 2.0 do not move. Everything was run in the working tree, into scratch
folders under ``build/``, with the synthesis script of commit 151c277 and the four-state check
of commit 0444a8f.

Synthesis stops on constraint warnings
--------------------------------------

Synthesis reads an SDC file in a sandbox in which a command that fails, a ``source`` that finds
no file and a name that matches nothing are all one warning, and the run ends with exit 0. That
is how release 2.0's first netlist (run 14) came out 1.93 ns short of 10 ns with no error. The
synthesis tool's strict switches are command-line words that act on the whole run, and one of
them also stops on the RTL's assertions, which synthesis does not build. So the synthesis script
now reads back its own standard error after reading the mode file, and stops with an error on
any constraint warning. It also stops when standard error is not a file, since the warnings
cannot be read then. *Tools*, section Synthesis, gives the details.

The planted case ``tests/cases/sdc_misspelled_port.sdc`` sources the functional SDC and adds
one input delay on ``req_vaild``. Through ``make synth SYNTH_DIR=build/review_synth_bad
FLOW_DIR=build/review_flow FLOW_SDC=tests/cases/sdc_misspelled_port.sdc``, synthesis printed
the warning (line 4, nothing is named ``req_vaild``), then the script's error that synthesis
stops on one constraint warning of that file, and exited 1. Make failed with exit 2, and no
netlist was written::

    make: *** [Makefile:46: build/review_synth_bad/bottrop_vre.synth.v] Error 1

*Tools*, section Log excerpts, holds the two lines of the synthesis log. The script before this
change (``tools/synth.tcl`` of commit d7b4ebf) gave the same warning on the same file, exit 0
and a netlist of 13,091 cells. In scratch trials the new script also stopped on a ``source`` of
a missing file, an unknown command, a sourced file with a missing bracket, and a run with its
standard error on a pipe.

Netlists before and after
-------------------------

Each release was resynthesized with the new script into a scratch folder, with the SRAM view
copies rebuilt in a scratch flow folder (byte-equal to those of ``build/pnr/views`` and
``build/grade100/pnr/views``):

- 1.0: ``make synth SYNTH_DIR=build/review_synth_10 FLOW_DIR=build/review_flow``
- 1.1: ``make eco-synth ECO_SYNTH_DIR=build/review_synth_11 FLOW_DIR=build/review_flow -o build/eco/no_surface/design.json``
- 2.0: ``make grade-synth GRADE_SYNTH_DIR=build/review_synth_20 GRADE_FLOW_DIR=build/review_flow_20 -o build/grade100/design.json``
- 2.1: ``make sw-synth SW_SYNTH_DIR=build/review_synth_21 SW_LAYOUT_DIR=build/review_flow_21 -o build/eco/status_word/design.json``

The ``-o`` keeps make from touching the patched copies, whose content keys we first checked
against the committed sources and patches. Before is the working build's netlist.

=======  ==================================  ==================================  ==========
Release  Before                              After                               Cells
=======  ==================================  ==================================  ==========
1.0      79870d2c2e522074dfb8c0a15ec4814a    79870d2c2e522074dfb8c0a15ec4814a    13,091
1.1      f3bc544f37efed39de68000a49193684    f3bc544f37efed39de68000a49193684    13,104
2.0      20bd183a1a9b212516823683de1dc466    20bd183a1a9b212516823683de1dc466    13,130
2.1      da0b62096e00b85d936de75ebcc909eb    da0b62096e00b85d936de75ebcc909eb    13,117
=======  ==================================  ==================================  ==========

The inner stages, which guide the equivalence check, and the reports are byte-equal too, except
the CPU time line of ``results.txt``. The 1.1 netlist before was built with the first version
of the script, so it holds across both later changes. The layout stages key on the netlist's
content, so a clean rebuild takes the same netlists into the same stages.

Four-state check at 10 ns
-------------------------

The testbench's core period is now a parameter. ``scripts/four_state.sh`` takes it from ``-p``
or ``FOUR_STATE_PERIOD_NS`` and leaves the testbench's 12.5 ns otherwise, and
``make grade-four-state`` passes the grade's period from ``constraints/grade100/func.sdc``.
``-n`` runs a synthesized netlist with the kit's cell models instead of the RTL. The 2.1 runs
replace the RTL files with those of ``build/eco/status_word/design.json``, as
``grade-four-state`` does with the grade's copy.

=======  ===============================  ======  ==============  ==============  ======
Release  Design                           Period  Status words    Known through   Result
=======  ===============================  ======  ==============  ==============  ======
1.0      RTL                              12.5    0, 0004200a     cycle 1110      PASS
1.1      RTL copy                         12.5    0, 0004200a     cycle 1110      PASS
2.0      RTL copy                         12.5    0, 0004200a     cycle 1110      PASS
2.0      RTL copy (``grade-four-state``)  10.0    0, 0004200a     cycle 1134      PASS
2.0      synthesized netlist              10.0    0, 0004200a     cycle 1134      PASS
2.1      RTL copy                         10.0    10000000,       cycle 1134      PASS
                                                  10042002
2.1      synthesized netlist              10.0    10000000,       cycle 1134      PASS
                                                  10042002
=======  ===============================  ======  ==============  ==============  ======

The logs of 1.0, 1.1 and 2.0 at 12.5 ns equal the working build's byte for byte. At 10 ns the
status read after the short volume comes at cycle 957 instead of 933, because the lanes bring
the profiles in more core cycles. In 2.1 the revision reads 1 in bits [31:28], and the ``ARM``
clears ``bad_opcode`` (bit 3), which 2.0 keeps. The netlists run were those of
``build/grade100/synth`` and ``build/eco/status_word/synth``, the MD5 sums of the table above.

``tests/cases/no_response_reset.patch`` applied to a scratch copy of the grade's RTL fails at
10 ns, on the RTL and on its synthesized netlist (``build/review_synth_bad20``)::

    four-state: core period 10.0 ns
    UNKNOWN at cycle 14 (144500): req_ready x slice_valid 0 slice_last 0 scan_out 00000000
    FOUR STATE FAIL: 63524 cycles with an unknown control output

The sign-off configuration of release 2.0 plants the same patch through
``make grade-four-state``, which now runs at 10 ns.

Spare flops
-----------

Row 23 now says that a spare scan flop on a ``core_clk`` leaf, left free of dont_touch, can be
stitched into a chain with its D tied, so gate-only spares are a choice of release 2.0 and not
a need. Nothing was built for this, and release 2.0's base layers are unchanged.

Not run
-------

- The whole sign-off, and its faults check with the planted four-state patch at 10 ns.
- A clean-checkout rebuild of the layouts. The final DEFs of 1.0, 1.1 and 2.0 are expected to
  stay equal to run 16's because the netlists are byte-equal, but that was not rebuilt here.
- The four-state check on the routed netlists.
- A layout with a spare scan flop.
- Synthesis with its standard error on a terminal.
