.. ----------------------------------------------------------------
.. 2026-12-25-low-power.rst
.. The low-power derivative, release 1.9
.. ----------------------------------------------------------------

=================================================
Run record: the low-power derivative, release 1.9
=================================================

1 Floorplan
===========

The wrapper and the derivative's flow settings were written first and
tried from synthesis to GDS before any commit, each trial in about two
minutes at eight threads, judged at global route. The first placement
(lp-1, channels of 103.5 um) overflowed global routing by 263 tracks,
all horizontal, in channel D east of the column gap::

   [INFO GRT-9011] Tightest area (921.6, 1872.0) (950.4, 1900.8) um: 127% of
   what detailed routing can fill; 1.4% of the die is above 100%.

Its tie cells had also failed to share (1,336 groups split for want of
a free site). The macro placer had set soft blockages over the west
halves of the channels, which it took for dead space between macros, so
the placer crowded the buffers' cells into the east halves and the tie
cells found no site beside their pins::

   blk 53080 215240 847560 261990 soft 1
   blk 53080 261990 847560 308740 soft 1

With every soft blockage that lies wholly inside a channel taken out
(``gap_rows.tcl``; none in the product's or the compact derivative's
channels), overflow fell to 22 tracks and the ties shared as in the
product. The rest was channel C east of the gap, where buffer B's
capture registers, its address registers and the projector meet.
Channels of 122.4 um gave 55 tracks, 10 with a placement density of
0.55, and channels of 137.5 um with 0.55 gave none (lp-5).

2 Cell area
===========

lp-5 held 455,453 um2 of cells, 19,340 um2 over the goal of
436,113 um2. By class against the product's final-14 (sign-off's count,
which the script reproduced to the um2 on final-14):

.. table:: Table 1. Cell area by class, um2

   ==============  ==========  ==========  ==========  ==========
   Class           final-14    lp-5        lp-6        lp-9
   ==============  ==========  ==========  ==========  ==========
   Logic           136,062     150,120     149,926     149,741
   Buffers         17,567      26,316      24,950      23,633
   Inverters       17,086      20,544      20,416      20,071
   Clock tree      9,615       12,432      12,445      12,610
   Diodes          6,216       12,291      76          76
   Hold buffers    5,051       6,189       6,037       5,984
   Ties            3,745       5,421       5,421       5,429
   All             416,904     455,453     441,409     439,662
   ==============  ==========  ==========  ==========  ==========

The product places a diode beside every macro input and every gate on a
macro output net, on the belief that the macro LEF has no antenna data.
The kit's LEF gives every pin's gate or diffusion area (285 entries in
the 512x64 LEF), so the router's antenna repair and check see these
nets. Without the diodes (lp-6) the router's repair placed 14 diodes
and its check found no violation (``ANT-0002 Found 0 net violations``);
sign-off's antenna check passed. Area recovery before the tree stage
and no global-route repair (lp-7) gave 440,520 um2. The placer's timing
mode off (442,587 um2), the product's density of 0.60 (442,830 um2), a
one-hot select and select cells in the RTL (synthesis 344,776 and
348,572 um2 against 340,557 um2) gave nothing smaller.

3 Column gap
============

With the product's gap of 57.44 um every gap column held 53 gcells or
more over 90% after global routing (lp-7, ``make gap-usage``), at
100%. The rows between channels C and D carry 414 crossing nets against
223 in the product (``scripts/route_budget.py``). The gap now takes
7.2 um of the west column and 14.4 um of the east one (79.04 um, edges
on the router's grid): 97% at 20 gcells (lp-8). A mouth of eight gcell
rows free of cells above the stack left 9 gcells over 90% (lp-9),
all just above the mouth::

   885.6 2289.6 28/30   892.8 2318.4 30/30   907.2 2361.6 29/30

A gap of 93.44 um with the west column's rows taken out (lp-m)
overflowed global routing by 88 tracks (mouth of two rows) and 19
(eight rows), and was dropped. The 90% target stays missed.

4 Power and the clock tree
==========================

Sign-off of lp-7 gave 9.03 mW, against the product's 7.99 mW. The macros
fell from 5.87 to 4.57 mW by the per-access count, but the clock rose
from 2.02 to 2.73 mW and the combinational logic from 1.17 to 1.54 mW.
The tree stage had added 228 balance cells against the product's 90::

   clock_balance: clk aim 2.377 ns, 228 cells added, 0 removed   (lp-7)
   clock_balance: clk aim 1.932 ns, 90 cells added, 0 removed    (final-14)

The latest groups were the far branches of the projector's and the
mapper's clock gates (``clk_gate9_channel_d_branch`` at 2.377 ns), whose
banks now span channels B to D and the north band, while channel B's
port registers stood at 1.16 ns. A root at the mean height of the
region buffers (lp-p) raised the aim to 2.66 ns and added 249 cells. A
tree stage balanced to the mean of the registers (lp-q) added 64 cells,
but the ECO's first round stopped on an overlap after 30 routing
violations::

   [WARNING DRT-9910] 30 violations are left after 7 rounds; this layout does not close.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Neither was taken. The release layout lp-9 draws 9.13 mW by sign-off and
13.18 mW by the per-access count (product 13.24 mW).

5 Release layout
================

lp-9 was rebuilt from the committed RTL with the same result as its
trial (439,662 um2, ECO +1.047 ns). Its sign-off run in the workspace
passed every check but the cell area goal and the record, which a run
with ``--record`` writes. ``make checks VARIANT=lp`` passed every check
but ``gap-usage``; the product's and the compact derivative's final
DEFs, rebuilt with every shared script change, equal those of
release 1.8 line by line.

6 Release runs
==============

The clean-clone run signoff-21 (``make signoff`` on a fresh clone of
9f141e1) took 1 h 26 min: SIGNOFF PASS for the product, its 120 MHz
grade and the compact derivative with their records unchanged, SIGNOFF
OPEN for the low-power derivative (cell area goal pending); own checks
27 of 27, 12 of 12 and 22 of 23 (``gap-usage``, pending). Its three
final DEFs equal the workspace's. The release runs release-23,
release-24 and release-26 passed 30 checks each; release-25 failed the
low-power derivative on its cell area goal::

   SIGNOFF FAIL tarvos_fb_lp (not signed off): 29 passed; failed: goals

The derivative's hand-off (handoff-22) passed every check. CI passed
4 of 4 steps in 1,182 s (ci-30, 39df16e) and 1,033 s (ci-31, 5eba3ff).
