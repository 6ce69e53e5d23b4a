Run 26: power of release 2.1 by group and unit, and the clock trees of 1.0 and 2.0
==================================================================================

This run changes no layout. It reads the whole sign-off of release 2.1 (run 21,
``build/signoff_sw``), the final DEFs and extractions of releases 1.0 and 2.0, and the settings of
their clock tree stages. The targets are ``make power-groups`` and ``make clock-tree-cells``
(``analyses.mk``, commit f002cde), which write into ``build/docs_power/``.

The sign-off's power figure
---------------------------

The sign-off's power check runs the timer on one thread in mode ``func`` at tt_025C_1v80, on
release 2.1's final database with the typical SRAM views, its own extraction at the kit's
nominal rules, and the activity of the bench's workload test (seed 1, 292,935 ns at 10 ns) from a
zero-delay simulation of the routed netlist, which annotated all 70,817 pins. Its instance power
of 42.858 mW plus the 51 mW charged for the macros gives 93.8579 mW, the recorded power_mw.

.. list-table:: Release 2.1 by group, mW
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - each 512x32 bank (Liberty)
     - 1
     - 2.782 to 2.783
   * - 1024x8 surface map (Liberty)
     - 1
     - 3.765
   * - flops and latches
     - 4,141
     - 7.947
   * - clock tree cells
     - 746
     - 5.971
   * - clock gates
     - 31
     - 0.101
   * - combinational
     - 13,633
     - 2.812
   * - charged to the macros
     -
     - 51.000
   * - total
     -
     - 93.858

By unit, the volume store takes 77.434 mW with the macro charge, the clock tree 5.971 mW, each
lane receiver 1.512 to 1.529 mW and each other unit 0.352 to 1.065 mW. Cells are grouped by
master, the tree by a trace from the five clock ports, and units by instance name. A flattened
cell takes the unit of the named cells that most of its loads belong to, so a cell that feeds two
units is counted in one. The integration notes, section Power of release 2.1, hold the tables.

Each bank sees 29,293.5 clock edges over the workload and 2,624 accesses (9.0%), at 27.8 pJ an
edge. The 1024x8 sees 1,536 accesses on port 0 (5.2%) and 512 on port 1 (1.7%), at 18.8 pJ an
edge on each port. The counts agree with the workload's 512 writes, 2,048 en-face reads and 64
B-scan reads a bank.

Clock trees
-----------

The figure of 2,004 inverters drawing 6.3 mW for release 2.0's tree counts every cell whose
master name begins with ``clk``, not the tree. Of those 2,004 cells, 742 are in the tree. The
others are on data nets: 669 timing repair buffers, 463 hold buffers, 110 slew repair buffers
and 20 more. Release 1.0's "1,100 cells" is the same kind of count, with 200 of them in its tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 2.0
   * - buffers and inverters in the tree
     - 717 (23 masters)
     - 742 (clkinv_4, _8 and _16)
   * - core sinks
     - 2,845
     - 2,847
   * - sinks of each lane clock
     - 327
     - 327
   * - leaf drivers
     - 605
     - 557
   * - sinks a leaf, core and lanes
     - 5.6, 12 to 15
     - 6.3, 12 to 15
   * - depth, core and lanes
     - 5 to 9, 4
     - 6 to 12, 5
   * - input capacitance of the leaf drivers
     - 2.45 pF
     - 6.08 pF
   * - clock net capacitance, upper and leaf nets
     - 9.8, 16.4 pF
     - 16.9, 15.5 pF
   * - tree and gate power
     - 5.079 mW at 12.5 ns
     - 6.072 mW at 10 ns

Both trees use a sink cluster size of 20 and a diameter of 60 um, no skew target and met3 to met4.
Release 2.0 adds the inverter-only cell list and the lane leaves inside the lane regions. The
number of tree cells follows from the 60 um leaf clusters, which hold about six flops each. The
inverter-only list adds load rather than cells: 2.0's upper levels draw 3.50 mW and its leaves
2.47 mW. A leaner tree can save power by lowering the upper levels' load more than by cutting
the number of cells.

Checks and what was not read
----------------------------

Each target was seen to fail on bad inputs in scratch: a missing input, an unparsed line of each
file it reads, a missing instance or figure, and a total that does not match the recorded one.
The split into units is a convention. Access counts assume that csb changes at clock edges only,
which holds in a zero-delay simulation. Release 1.0's tree power comes from ``build/signoff_full``
of that time, whose power check passed with run 09's power_mw. The clock tree stage logs were read
but not parsed, the clock tree databases were not opened, and no tree was rebuilt. Capacitance
comes from the flow's slow extraction.
