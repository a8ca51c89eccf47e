.. ----------------------------------------------------------------
.. plan.rst
.. Implementation plan, floorplan and clocking
.. ----------------------------------------------------------------

=========================
Tarvos-FB implementation
=========================

1 Design
========

Tarvos-FB is implemented as one flat block, ``tarvos_fb``, on IHP SG13G2
with a restricted cell list, at 103 MHz. Its function is given in the
specification, and its ports and registers in the interface document.
This document gives the implementation: the sizes and margins, the
memories, the floorplan, the clocks, the power grid and the flow.

2 Sizes
=======

The first synthesis at the slow corner gave the sizes in the following
table (run synth-1 of the run table). ``LANES`` is 2, the value whose
count lies nearest the plan's estimate of 32,000 cells. The estimate was
high because the buffers' and the loop controller's logic is mostly
registers and selects.

.. table:: Table 1. Synthesized size

   =====  ======  =====  =========================
   Lanes  Cells   Flops  Cell area without macros
   =====  ======  =====  =========================
   2      19,270  3,341  0.311 mm2
   1      15,635  3,005  not recorded
   =====  ======  =====  =========================

3 Memories
==========

Each symbol buffer is four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros.
A macro is 784.48 by 336.46 um, with all signal pins on its bottom edge
and its supply pins on Metal4. At the slow corner its clock-to-output is
7.3 to 7.6 ns, so each macro's read data goes straight into a 64-bit
capture register placed at its pins, and the selection between the four
capture registers and the two buffers happens in the next cycle. The
read path then keeps about 1.3 ns of the 9.708 ns period. Only address
and control are registered per macro. The write data register is shared
by the four macros of a buffer, so each write data net drives four macro
pins.

4 Floorplan
===========

4.1 Outline
-----------

The RTL was frozen at commit acc0d7d, after the first routed layout and
sign-off run called for no RTL change. The outline was then fixed from
the placed cells of run place-1. The die is W by 1.5 W. The core is
sized for 52% utilization of cells and macros together, where the
macros take 8 x 784.48 x 336.46 um = 2.112 mm2 and the placed cells
(scan flops and placement repairs included) 0.394 mm2. The core area is
then (2.112 + 0.394) / 0.52 = 4.818 mm2. With 10.08 um between core and
die at the sides, 18.90 um at the south and about 17 um at the north,
(W - 20.16)(1.5 W - 32.94) = 4.818 mm2 gives W = 1,813.3 um, rounded up
to 3,778 sites. The outline is given in the following table.

.. table:: Table 2. Outline at RTL freeze

   ==========  ==========================  =============================
   Item        Size                        Area
   ==========  ==========================  =============================
   Die         1,813.44 x 2,720.16 um      4,932,847 um2 (die_area_um2)
   Core        1,793.28 x 2,683.80 um      4,812,808 um2
   Core grid   3,736 sites x 710 rows
   ==========  ==========================  =============================

Before the freeze the core was sized from the synthesized cells alone
(0.311 mm2, die 1,783.68 by 2,675.52 um), which the runs up to signoff-3
used.

4.2 Macro rows
--------------

The macros stand in four rows of two, pushed toward the south. Rows 1
and 2 hold buffer A and face each other across channel A, rows 3 and 4
hold buffer B around channel B, and rows 2 and 3 meet back to back with
a 40 um gap. Each channel is about 180 um high and open at both ends. The
two macros of a row stand 20 um apart. A row is 2 x 784.48 + 20 =
1,589 um wide, which leaves a west column of 50 um for the mapper's write
path and an east column of about 154 um for the stream out, projector
and loop bus registers, where both channels end. The stack is
4 x 336.46 + 2 x 180 + 40 = 1,746 um high, which leaves a north region
of about 940 um for the mapper, the register port and the clipper.
Macros are placed in orientation N or FS only, so that the Metal5
straps cross their Metal4 supply pins. Rows 1 and 3 are FS and rows 2
and 4 are N, so that every row's pins face its channel.

4.3 Pins
--------

The cell input is on the west edge, the loop buses and ``clk`` on the
east edge, and the register port, ``reg_clk``, the resets and the test
pins on the north edge.

5 Clocks
========

5.1 Trees
---------

The clock enters on the east edge between the two channels, and the tree
is rooted at the pin, because a root at the centre of the sinks would
reach channel A around the macro rows over about 4 mm. The tree builder
places the trunk itself. It is given ``sg13g2_buf_8`` alone, clusters of
eight sinks at the leaves (the Liberty fanout limit), and a bound of
0.25 ns on its own estimate of skew. The eight macros are sinks of the
same tree as the registers and are balanced with them. Metal1 to Metal4
are blocked over the macros, so the trunks cross the macro rows on
Metal5.

Insertion must stay within 2.7 ns and skew within 0.6 ns over every
sink, at every corner. The integration notes ask the port registers of
each clock to see 2.4 to 2.7 ns at the slow corner. The ``reg_clk`` tree
reaches only 0.5 ns by itself, so nine ``sg13g2_dlygate4sd1_1`` cells
stand ahead of its root, each adding about 0.2 ns. The ``clk`` tree gets
none, because one more cell would take its latest sinks past 2.7 ns.

The following table gives the trees of run final-3, on the frozen
outline, measured by ``make check-clocks`` on the parasitics of sign-off
run signoff-4. Skew is the spread of the late arrivals over all sinks.

.. table:: Table 3. Clock trees, run final-3

   ======  =======  ==============  =========  ====================
   Corner  Clock    Insertion (ns)  Skew (ns)  Port registers (ns)
   ======  =======  ==============  =========  ====================
   slow    clk      2.085 to 2.642  0.557      2.251 to 2.372
   slow    reg_clk  2.531 to 2.563  0.032      2.531 to 2.563
   typ     clk      1.322 to 1.685  0.363      1.415 to 1.501
   typ     reg_clk  1.567 to 1.589  0.023      1.567 to 1.589
   fast    clk      0.886 to 1.127  0.241      0.936 to 1.001
   fast    reg_clk  1.038 to 1.049  0.011      1.038 to 1.049
   ======  =======  ==============  =========  ====================

The ``clk`` port registers miss the integration target by up to 0.15 ns.
The latest sinks are the capture banks of buffer A behind their clock
gates, and the earliest the macros of buffer B, so the skew must come
down before a root delay can lift the port registers.

5.2 Hold and scan enable
------------------------

Hold is repaired after the tree with the approved cells only, with a
margin of 0.1 ns, which the SRAM inputs need at the fast corner (their
data hold time is 1.05 ns at the slow corner). Run final-3 holds 1,189
hold buffers (973 ``sg13g2_buf_1``, 167 ``sg13g2_dlygate4sd1_1`` and
49 larger buffers), 2.38% of the cell area against the limit of 8%.
``scan_en`` reaches its 3,341 flops through a buffer tree with a fanout
of 8 at most.

6 Power grid
============

The grid has Metal1 rails, Metal5 horizontal straps, over the macros
too, and TopMetal1 vertical straps, which are the block's supply pins.
TopMetal2 is left to the chip. The static drop limit is 3% on each rail.

The drop is computed with the block fed where the chip would feed it.
The chip is assumed to cross the block with TopMetal2 straps of each
supply every 100 um, VSS on the hundreds and VDD halfway between, and to
drop a via wherever a strap crosses a TopMetal1 strap of its own net.
That gives 653 feed points on VDD and 610 on VSS, which
``scripts/power_sources.tcl`` writes into the sign-off configuration. In
run signoff-1 the workload drew 14.09 mW and the static drop was 0.05%
(0.65 mV) on each rail.

7 Flow
======

7.1 Stages
----------

Each stage keeps its database and is keyed by the contents of its inputs
and its section of ``flow/config.mk``, so a change restarts the flow at
the stage that it touches. The following table lists the stages after
placement with their times in runs final-1 and final-2, on 8 threads.

.. table:: Table 4. Stages after placement

   ==================  ===============  =============================================  ========
   Stage               Target           Work                                           Time
   ==================  ===============  =============================================  ========
   Clock tree          ``make cts``     tree, root delays, port budgets, repair        7 s
   Global route        ``make route``   macro pin diodes, capacity, repair, overflow   20 s
   Detailed route      ``make route``   routing, antenna repair, fill cells            19 s
   Electrical ECO      ``make final``   slew and capacitance on extracted wires        5 s
   Final               ``make final``   final database, DEF, netlist, GDS              9 s
   ==================  ===============  =============================================  ========

Signals route on Metal2 to Metal5, and reach the Metal1 pins. Metal2 is
derated for global routing only where cells stand, so the 20 um gaps
between the macros of a row keep all of their tracks. Every vertical
wire between the north region and the channels passes the macro rows in
the west column, those gaps or the east column. The overflow that the
incremental routing of the last hold buffers leaves is judged before
detailed routing, and up to 20 tracks go on. Run route-1 left 9 tracks
on 6 gcell edges, which the detailed router closed with no marker.

The repairs before routing judge slew and capacitance on estimated
wires, and sign-off extracts the slow corner with 12% more capacitance
than nominal. Run signoff-1 found 14 pins over the limits on nets of 500
to 770 um through the macro gaps. The ECO stage therefore extracts the
routed layout, sizes and buffers every driver over 85% of a limit, and
routes the nets that it touched again, with every other cell held in
place. In run final-2 it resized 25 cells and added 7 buffers on 62
nets. A margin of 20% in the repairs before routing was tried instead
and left 61 tracks of global route overflow.

The macro LEF has no antenna data, so a diode (``sg13g2_antennanp``)
stands beside each macro input that logic drives and beside each gate on
a macro output, 1,128 in all. Fill uses fill cells only, because decap
cells placed after routing break rule M1.b.

7.2 Checks
----------

``make checks`` runs the checks that sign-off does not make, each on the
final layout. A check that cannot run, or reads a SPEF that does not
match the layout, fails. The following table lists them with their
results in run final-3, on the frozen outline.

.. table:: Table 5. Own checks, run final-3

   =====================  ==============================================  ==========================
   Target                 Check                                           final-3
   =====================  ==============================================  ==========================
   ``check-cells``        no unapproved instance at synthesis, tree,      0, 0, 0, 0
                          routing and final netlist
   ``check-clocks``       insertion, skew and port registers, three       fail: clk port registers
                          corners (Table 3)
   ``check-hold``         hold buffers under 8% of cell area              2.38%
   ``check-utilization``  cells and macros at most 65% of the core        52.6%
   =====================  ==============================================  ==========================

``make signoff`` builds the level from synthesis to GDS, then runs
``signoff run signoff/tarvos_fb.toml`` and ``make checks``, and fails if
either fails. It runs outside CI. The first full run, signoff-1, was
made on run final-1, before the ECO stage existed, and failed on
electrical and on record. Run signoff-3 on the ECO layout final-2 passed
every check but a stale pending row. After the RTL freeze, run signoff-4
on the frozen outline (final-3) gave SIGNOFF PASS with all 29 checks,
and ``make checks`` then failed only on the ``clk`` port-register target
of the integration notes. The run table holds all of them.
