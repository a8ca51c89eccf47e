.. ----------------------------------------------------------------
.. 2026-12-24-compact.rst
.. Run record of the compact derivative
.. ----------------------------------------------------------------

==================================
Compact derivative run record
==================================

Release 1.4 puts the release 1.3 design into a slot of 1,980.00 by
1,980.00 um and signs it off at 103 MHz beside the product (plan,
section 11). The trials compact-1 to compact-14 were built with
``make final VARIANT=compact`` at 9.708 ns, each from the stage that its
change reached, with 8 threads. Setup and hold of the trials are the
flow's own figures after the ECO stage. Overflow is the overflow over
the adjusted capacity that the last route of the route stage reports,
read again for every trial with the corrected check (section 3).

1 Column gap and global route
=============================

compact-1 kept the product's macro stack, with its 20 um gap between
the macro columns. The route stage stopped at the overflow check:

.. code-block:: text

   FAIL global route overflow 9 tracks on 8 gcell edges (limit 0)
   INFO 3 vertical edges near (800, 500) um
   INFO 3 vertical edges near (800, 1200) um
   violation type: Vertical congestion
           comment: capacity:11 usage:13 congestion:2
           bbox = (842.4000, 1425.6000) - (849.6000, 1432.8000) on Layer -

Every edge stood in the column gap where it meets a channel. In the
slot the logic that stood in the product's north region stands beside
the macro rows, and rows 3 and 4 are crossed by 73% and 111% more nets
(plan, Table 17), most of them through the gap. The trials that
followed are given in the following table.

.. table:: Table 1. Trials of the column gap

   ==========  =================================================================  ==========
   Run         Change                                                             Overflow
   ==========  =================================================================  ==========
   compact-1   product's stack and settings                                       9 tracks
   compact-2   gap 40 um; the VDD strap at 871.68 um now stands in it             8 tracks
   compact-3   full Metal2 in the gap between the back-to-back rows               0
   compact-5   a clock gate moved 43 um (since taken back)                        8 tracks
   compact-6   full Metal2 in the gap over the whole stack                        15 tracks
   compact-8   gap 20 um again, full Metal2 between the back-to-back rows         2 tracks
   compact-9   gap 40 um, straps at 74.4 um from 3 um; VSS at 868.68 um in gap    22 tracks
   compact-10  full Metal2 in the gap over the whole stack                        3 tracks
   compact-12  gap 43.04 um with both edges on the 7.2 um gcell grid              0
   ==========  =================================================================  ==========

compact-3 and compact-5 differ only by one clock gate moved 43 um, so a
few tracks came and went with small changes, and no setting was kept
for one zero. The last overflow stood on gcells cut by a macro edge,
which kept about a third of their capacity (capacity 6 to 15 against
about 30 in a whole gcell). With the gap edges at 850.24 and 893.28 um,
within 0.64 um of gcell lines, every route of the stage stored no
overflow marker at all, and compact-12 to compact-14 went to detailed
routing with none. The strap change of compact-9 was meant to take
TopMetal1 out of the gap, but the grid places VSS half a pitch after
VDD, and the VSS strap at 868.68 um stands in it (design review,
finding H2). The routes closed with it.

2 Clock of the clipper
======================

In compact-4 (the layout of compact-3) the clipper's registers stood in
the east column and the north band, its gate was split into a channel B
branch (459 registers) and a north branch (139), and both branches
stood beside the gate at (1,853, 1,427.6) um, about 340 um from the
north registers. On extracted wires in the ECO:

.. code-block:: text

   clock_balance: clk round 1 clk_gate13_north_branch   139 sinks mean 2.692 ns -sg13g2_buf_2
   clock_balance: clk round 2 clk_gate13_north_branch   139 sinks mean 2.662 ns
   clock_balance: clk aim 2.428 ns, 13 cells added, 2 removed

``make check-clocks`` then failed at the slow corner: skew 0.642 ns and
port registers from 2.364 ns. Placement estimates had put the north
group 0.08 ns early, so the tree stage had delayed it. Two fixes were
tried:

- compact-13 aimed every group of the ECO at the latest group instead of
  the mean. The balance ran away (latest sink 2.756 ns, skew 0.754 ns)
  and was dropped.
- compact-14 stands the branch of a region away from the gate at the
  centre of its registers, east of the macro stack only, where no macro
  row lies between the regions. The north group came to 2.446 ns against
  2.447 ns for the channel B group.

.. table:: Table 2. Clock at the slow corner before and after the branch rule

   ======================  ===========================  ===========================
   Figure                  compact-12 (flow extraction)  compact-14 (sign-off SPEF)
   ======================  ===========================  ===========================
   clk insertion           2.075 to 2.613 ns             2.179 to 2.608 ns
   clk skew                0.538 ns                      0.430 ns
   clk port registers      2.407 to 2.613 ns             2.445 to 2.602 ns
   Setup, slow (flow)      +1.605 ns                     +1.467 ns
   Hold, fast (flow)       +0.080 ns                     +0.081 ns
   ======================  ===========================  ===========================

3 Overflow reading
==================

While the trials ran, the overflow check was found to read a stale
report. The router writes a congestion report only when a route stores
markers, and an incremental route that stores none leaves the markers
of the stage's earlier route in the report that it names. compact-3 was
first judged at 1 track and compact-11 failed the check for a missing
report, though its routes had left no overflow. Release 1.3's final-9
showed 2 tracks in the same way. The check now reads the stage's log
(plan, section 11.9), and the design review's finding H1 made the last
route's own report count first. It was seen to fail on a log whose last
route reports 4 tracks and on a log without the route that writes the
report.

4 Sign-off of compact-14
========================

Run compact-so-1 was ``signoff run signoff/tarvos_fb_compact.toml`` in
the workspace on compact-14, in 16 min 54 s. Every check passed but
``record``, which needs a run with ``--record``: setup +1.467 ns, hold
+0.078 ns, power 10.28 mW, cell area 418,260 um2, static drop 0.041%,
DRC and LVS clean. ``make checks VARIANT=compact`` passed 7 of 7.

5 The product
=============

After the flow changes the product was built again in the workspace
(run product-same-1): its final DEF equals final-9's line by line
(727,001 lines). Its route stage reads 0 tracks of overflow with the
corrected check, against the 2 tracks recorded for final-9.

6 Clean-clone runs
=================

Three clean-clone runs of ``make signoff`` were stopped before
signoff-12. The first two were stopped for changes to the overflow check
(design review, finding H1) and to the route stage's key, whose patterns
had broken the shell that hashes the key. Stopping them by the name of
the make command left the shell loop of the sign-off runs alive, which
went on into the third run's folder: the log of the third showed a
120 MHz run failing on files that had been deleted under it. The third
run was stopped too, and every process of the clone was ended.

signoff-12, on a fresh clone of commit 251ac44 in a folder and process
group of its own, ran to the end in 66 min 26 s with SIGNOFF PASS in all
three configurations and every own check passing (10 of 10 and 7 of 7),
and the product's final DEF equal to final-9. Its derivative, however,
differed from compact-14:

.. code-block:: text

   def_compare: FAIL 627952 lines differ, first at line 1282:
     reference: COMPONENTS 112922 ;
     layout:    COMPONENTS 113123 ;
   tarvos_fb_compact,synth_cells,20159

``make signoff`` builds the product and then the derivative in
sub-makes, and the product's exported ``CLK_PERIOD`` of 8.333 ns reached
the derivative's make through the environment, where its default did
not replace it. The derivative was synthesized and laid out at 8.333 ns
(20,159 cells, the product's synthesis) and signed off at 9.708 ns
(setup +1.450 ns, 10.26 mW). CI placed it at 8.333 ns for the same
reason. Each layout now sets its period by assignment (commit a6c7c5f),
and signoff-13 is the clean-clone run of that commit.

7 Not checked
=============

The gap's routes closed with 0 overflow in three runs of one floorplan
(compact-12 to compact-14), with margin unmeasured. The VSS strap in the
gap was left in place. The clock gate of the clipper drives about
340 um of wire to its far branch (0.169 ns edge at slow), which sign-off
accepts and no own check bounds.
