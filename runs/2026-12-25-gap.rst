.. ----------------------------------------------------------------
.. 2026-12-25-gap.rst
.. Layouts of release 1.6, gap margin and shared ties
.. ----------------------------------------------------------------

===============================================
Release 1.6 layouts, gap margin and shared ties
===============================================

1 Starting point
================

Both release 1.5 layouts (final-11, compact-16) reached 0 overflow with
the worst gcell of the column gap at its capacity. ``make gap-usage``
over free tracks (plan, section 13.2) read them as follows, and failed
with its new limit of 90%::

    product     worst gcell of the gap: 21 of 21 free tracks (100%) at (842.40, 1238.40) um
    derivative  worst gcell of the gap: 30 of 30 free tracks (100%) at (849.60, 532.80) um

A gcell of the gap with no wire read 11 of 15 Metal2 tracks used in the
product, at the height of row 1, where no net has a reason to pass. The
final DEF showed why: the rows crossed the gap, and the power grid fed
each rail piece there with a 5 um via stack from Metal1 to TopMetal1,
every 3.78 um, from straps that it had added in the gap (product VDD at
851.90 um and VSS at 858.74 um, derivative VSS at 856.46 um; the
derivative's core VDD strap at 868.68 um also stood there). ``make
gap-demand`` (``scripts/gap_demand.tcl`` and ``scripts/gap_classes.py``)
gave the nets through the gap by class (plan, Table 26): buffer buses,
with no tie net and a few clock, scan and reset nets.

2 Trials
========

Each trial was judged at global route (timing weights on in both
layouts unless stated). The following table gives the global route
overflow and the worst gcell of the gap, read as ``make gap-usage``
reads it at the time of the trial.

.. table:: Table 1. Trials of release 1.6

   =======  ====================================================  ======================  ======================
   Run      Change                                                Product                 Derivative
   =======  ====================================================  ======================  ======================
   gap-1    rows out of the gap, 1.5 macro positions              0; 100% (88 nets a      1 track (east
                                                                  row, 141 of 243 gcells  column)
                                                                  of a column full)
   gap-2    macros on the gcell grid (product gap 43.04 um,       1 track; 88 to 103%     1 track (channel B,
            derivative 849.76 to 892.80 um)                                               strap column)
   gap-3    10-15% of the gap's tracks held back (region          5,405 tracks            2 tracks
            adjustment), 43.04 um
   gap-4    57.44 um gaps; with the 10% reserve in a second run   0; 87% but 100% in the  0; 100% in the east
                                                                  row at the stack top    edge column; 61
                                                                  (reserve: overflow)     tracks with reserve
   gap-5    mouth above the stack, shared tie cells               0; 87%                  3 tracks (channel B,
                                                                                          strap column 1310.4)
   gap-6    derivative: 200 congestion rounds                     not run                 3 tracks, the same;
                                                                                          east edge column 100%
                                                                                          in 10 gcells
   gap-7    ties shared again after the tree (product);           1 track (north band,    2 tracks; edge column
            placement density 0.55 (derivative)                   strap column 1699.2)    at 97-100% in 9 gcells
   gap-8    derivative gap 50.24 um (849.76 to 900.00 um)         not run                 0; 80% (87% at 0.55)
   gap-9    Metal2 kept whole in the core straps' gcell columns   1 track (Metal4,        1 track (channel B)
                                                                  strap column 1699.2)
   gap-10   the repaired netlist routed once more in full         1 track over the        0; 87%, but 1,948 tie
                                                                  adjusted capacity       cells
                                                                  (channel B corner)
   gap-11   ties shared again after the repairs of global         0; 100% at (871.20,     0; 83%
            routing and of each ECO round                         1785.60)
   gap-12   rails under the strap over the gap held off for       0; 87%                  0; 90%
            five gcell rows above the mouth
   =======  ====================================================  ======================  ======================

gap-12 became the release layouts, final-12 (product) and compact-17
(derivative).

3 Causes and fixes
==================

The via stacks were the first cause. With the rows out of the gap
(gap-1) the blocked tracks were gone, but the router filled the
product's 20 um gap with 88 nets at the height of each row. The gap is
the shortest way between the channels and the north band for the
registers of the middle of each channel, and global routing keeps a net
there until the gap overflows. At 43.04 um the product's whole gcells
stood at 88 to 97% (gap-2). A reserve held back by a region adjustment
did not hold: the buses had no other short path, and the product
overflowed by 5,405 tracks (gap-3). At 57.44 um the product's gap fell
to 87% but for the gcell row that the top of row 4 cuts, where the
north band's Metal2 derate began and the wires leaving the gap turned
(gap-4). The mouth, two gcell rows more of blockage, full Metal2 and no
rows, took them (gap-5).

In the derivative the VSS strap at 905.88 um stood 1.32 um inside the
57.44 um gap, and its via stacks on the rails of the channels and the
back-to-back rows filled the gap's east edge column (gap-6, gap-7)::

    VSS via via1_2_5000_440_1_12_410_410 903480 880520 908280 880960
    VSS Metal1 903380 880520 1969920 880960

At 50.24 um the strap clears the gap by 3.38 um (gap-8).

The router's tree builder and its repairs give every tied SRAM pin its
own tie cell again: 1,440 tie cells were added back after the tree of
gap-7 (the router's message is quoted in ``tools/README.rst``). It did so with groups of any span above about 12 um, and the tie cells'
settings of the router (``set_opt_config -keep_tie_cells``,
``-keep_port_buffers``) did not stop it. The sharing step therefore runs
after the tree, after the repairs of global routing and after the
repairs of each ECO round (gap-7, gap-11), and the ECO routes the tie
nets anew.

Four of the five small overflows of gap-5 to gap-9 stood in the gcell
column of a core strap, where the via stacks block about ten of the 15
Metal2 and Metal4 tracks at every rail and the cells' derate came on
top. Those columns keep their Metal2 (gap-9). The last track came from
the incremental routes after the repairs, which get up to three passes
and no congestion rounds, and left an overflow of 6 tracks before their
passes and 1 after. The repaired netlist is now routed once more in full, and the overflow
is read from that route (gap-10). The one track of gap-10 in the
product, over the adjusted capacity of a gcell with free tracks left,
was gone once the ties were shared before that route (gap-11). The
product's strap over the gap (VSS at 871.68 um) then fed the first rails
above the mouth, and its gcell there read 30 of 30 tracks (gap-11). The
rows under it, 1 um wider on each side, start five gcell rows higher
(gap-12).

4 Results
=========

The figures of the release layouts are given in the plan (section 13.5)
and the README, from the clean-clone run signoff-16. ``make
gap-usage`` on them::

    product     worst gcell of the gap: 26 of 30 free tracks (87%) at (892.80, 1425.60) um
    derivative  worst gcell of the gap: 27 of 30 free tracks (90%) at (864.00, 1843.20) um

The derivative's worst gcell stands in the column of its VDD strap over
the gap, 58 um above the stack, above the rows that are held off. It
reads 90% with the strap's via stacks counted as used.

5 Checks seen to fail
=====================

``make gap-usage`` failed on the database of final-11 (21 of 21 free
tracks, over the limit of 90%). ``make check-ties`` failed on a DEF of a
shared placement edited to hold a net of nine loads and a tie cell in the
gap, and, with an antenna ratio of 75 in place of 200, on 19 nets of
final-11 whose routed wire its weakest gate did not allow. The
hand-off's supply pin comparison failed on a missing abstract.

6 Not done
==========

The reserve of gap-3 and gap-4 was not tried at 57.44 um with the
mouth. No trial moved a core strap, since the fixes above met the
limit with every strap in place.
