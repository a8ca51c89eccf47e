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

The die is W by 1.5 W. The core is sized for 52% utilization of cells
and macros together, where the macros take 8 x 784.48 x 336.46 um =
2.112 mm2 and the synthesized cells 0.311 mm2. The core area is then
(2.112 + 0.311) / 0.52 = 4.66 mm2. With 10.08 um between core and die at
the sides, 18.90 um at the south and about 14 um at the north,
(W - 20.16)(1.5 W - 32.94) = 4.66 mm2 gives W = 1,783.68 um (3,716
sites) and a die height of 2,675.52 um. The core is 1,763.52 by
2,642.22 um (699 rows). The outline is fixed at RTL freeze.

4.2 Macro rows
--------------

The macros stand in four rows of two, pushed toward the south. Rows 1
and 2 hold buffer A and face each other across channel A, rows 3 and 4
hold buffer B around channel B, and rows 2 and 3 meet back to back with
a 40 um gap. Each channel is about 180 um high and open at both ends. The
two macros of a row stand 20 um apart. A row is 2 x 784.48 + 20 =
1,589 um wide, which leaves a west column of 50 um for the mapper's write
path and an east column of about 125 um for the stream out, projector
and loop bus registers, where both channels end. The stack is
4 x 336.46 + 2 x 180 + 40 = 1,746 um high, which leaves a north region
of about 900 um for the mapper, the register port and the clipper.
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

The clock enters on the east edge between the two channels, and the tree
is rooted at the pin. Its trunk runs down the east column into both
channels, with a separate branch to the north region, because a root at
the centre of the sinks would reach channel A around the macro rows over
about 4 mm. Metal1 to Metal4 are blocked over the macros. Insertion must
stay within 2.7 ns and skew within 0.6 ns over every sink, macros
included, with buffers of drive 8 at most. The macros are balanced with
the registers. The macros' input hold time (1.05 ns for data at the slow
corner) is repaired with the one approved delay cell, about two per
driven net.

6 Power grid
============

The grid has Metal1 rails, Metal5 horizontal straps, over the macros
too, and TopMetal1 vertical straps, which are the block's supply pins.
TopMetal2 is left to the chip. The static drop limit is 3% on each rail.
