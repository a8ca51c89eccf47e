.. ----------------------------------------------------------------
.. 2026-12-24-power.rst
.. Power recovery of release 1.1
.. ----------------------------------------------------------------

===================================
Run record: power recovery and 1.1
===================================

1 Starting point
================

Release 1.0 drew 13.93 mW on the workload run (sign-off run signoff-6),
3.92 mW of it in the clock network and 6.53 mW in the flops, and held
2,236 hold buffers, 4.61% of the cell area. The plan, section 8, reads
that report by class, cell kind and register set with
``scripts/power_report.py`` and sets out three measures: clock gates on
the 533 flops that hold in most cycles, clock trees sized to their
loads, and hold buffers fixed at their cause. The goals of release 1.1
(``signoff/tarvos_fb.toml``) are at most 11.5 mW and at most the cell
area of 1.0, and ``make check-hold`` holds the hold buffers to 3%.

2 Clock gates
=============

Synthesis was asked to infer gates first (runs cg-1 to cg-6, on the RTL
of 1.0). It found 108 bits, the skid entries on their common term
``cell_valid``, kept their multiplexers and tied the test enable low,
and gated no register with an asynchronous reset, whatever the register
policy or the reset options:

::

   Note: [SEQ-011] module tarvos_fb: 22 clock gates for 108 bits, of which 108 keep a multiplexer

The gates were therefore written in the RTL on seven register sets
(plan, Table 9), 15 gates for 533 flops (commit e0b4b19). Run gates-0
stopped at global routing with 347 tracks of overflow on 204 vertical
edges of the gap between the macro columns. The congestion report named
buffer A's write data registers, which the placer had put between the
back-to-back rows, from where their wires reach channel A only through
that gap:

::

   FAIL global route overflow 347 tracks on 204 gcell edges (limit 20)
   INFO 26 vertical edges near (800, 800) um

Placement blockages over both gaps took it to 1 track (run gates-1,
11.06 mW). Sign-off's RTL check then failed to read the RTL, because the
address registers, one array written by four processes on four gated
clocks, read as a memory:

::

   ERROR rtl          0 of 1 items passed, 20 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Each address register now lives in the generate block of its gate
(commit 001128d, run gates-2), and ``rtl``, ``equiv`` and ``gatesim``
passed.

3 Hold buffers
==============

The hold buffers of 1.0 and of run final-3 were traced chain by chain to
the ends that they serve, on sign-off's parasitics at the fast corner.
The following table gives them by end group, with the stage that
inserted those of 1.0.

.. table:: Table 1. Hold buffers by end group

   ==============  ===============  ===============  ======================
   Group           final-3          1.0 (final-5)    1.0 by tree, route,
                   buffers (um2)    buffers (um2)    ECO repair
   ==============  ===============  ===============  ======================
   macro data      336 (2,758)      636 (7,127)      475, 160, 1
   macro address   358 (2,838)      520 (4,558)      507, 13, 0
   macro control   16 (116)         52 (399)         46, 6, 0
   loop inputs     226 (2,230)      469 (3,556)      267, 136, 66
   reg inputs      113 (916)        114 (936)        111, 0, 3
   cell inputs     0                75 (544)         0, 0, 75
   port outputs    114 (907)        131 (951)        95, 1, 35
   scan shift      26 (203)         198 (1,452)      39, 54, 105
   scan controls   0                4 (29)           0, 2, 2
   flop to flop    0                37 (269)         0, 35, 2
   total           1,189 (9,968)    2,236 (19,821)   1,540, 407, 289
   ==============  ===============  ===============  ======================

Without their buffers the macro inputs need about as much hold in 1.0 as
in final-3, but 1.0's buffers carry two to three times the delay. The
balance after the tree put a cell on each macro clock pin, which adds
about 0.45 ns there at the slow corner, so the repairs after the tree
and after global routing saw the macro clocks about 0.12 ns late at the
fast corner. The ECO took those cells out, and no repair takes a buffer
out. The port groups lost or gained by which register the constraints
took for the mean arrival at each stage, the scan links by the 452 of
3,294 that cross clock groups, and the router's hold repair padded ends
that met the margin (one missed end, 271 buffers in the 1.0 ECO).

The first ECO session now takes the earlier hold buffers out once the
tree is final, reads the constraints on extracted wires, and repairs
hold once, at missed ends only. On the inputs of 1.0 that left 863
buffers, 1.75% (run hold-fix2, sign-off hold +0.049 ns), and on the
gated RTL 1,011, 1.97% (run gates-3).

4 Clock trees
=============

The tree work ran on the RTL of 1.0 (runs tree-0 to tree-5). The
following table gives its runs with 1.0. Power is sign-off's, setup and
hold are sign-off's where the run was signed off and else the flow's.

.. table:: Table 2. Clock tree runs on the RTL of release 1.0

   ======  ==========  ==========  ==================  =====  =========  =========  ========
   Run     Total (mW)  Clock (mW)  buf_2, buf_4,       Delay  Setup      Hold       Overflow
                                   buf_8 in the tree   cells  (ns)       (ns)       (tracks)
   ======  ==========  ==========  ==================  =====  =========  =========  ========
   1.0     13.934      3.919       0, 0, 630           71     +1.259     +0.098     3
   tree-1  12.957      2.943       205, 126, 279       76     +0.540     +0.098     2
   tree-2  12.184      2.250       540, 82, 19         44     +1.204     +0.089     7
   tree-3  12.346      2.454       412, 53, 139        33     +1.029     +0.090     4
   tree-4  not run     not run     not built           --     --         --         29
   tree-5  not run     not run     441, 63, 91         28     +1.080     +0.099     9
   ======  ==========  ==========  ==================  =====  =========  =========  ========

tree-1 let the builder choose among three sizes, which left
``sg13g2_buf_8`` on 138 of 441 leaves. tree-2 moved the branch buffers
of the two split banks beside their gates and sized every level after
the builder. That broke the builder's balance inside groups by up to
0.14 ns, and the earliest ``clk`` port register came to 2.389 ns,
under the window. tree-3 sizes the leaves only and is the change taken.
A fanout limit for the builder (tree-4) overflowed global routing in the
east column, and sizing the upper levels group by group (tree-5) put
the latest sink at 2.746 ns.

5 Integration
=============

On the gated RTL the tree changes gave run gates-4, where the root delay
of the ECO kept the first cell that widened the smaller window margin, a
0.22 ns delay cell, and the latest ``clk`` sink came to 2.714 ns:

::

   clock_balance: clk 1 root delay cells, port registers from 2.599 ns, latest sink 2.714 ns

It now tries each cell and keeps the best (run gates-5: 2.471 and
2.586 ns, 9.82 mW). Sign-off read +0.029 ns of hold at the fast corner
on gates-5, an address bit of buffer B at its macro, with the ECO margin
at 0.05 ns. At 0.08 ns it read +0.070 ns for 2.23% hold buffers (run
gates-6).

The clean-clone run signoff-7 (commit 6ea7c21, layout final-6) gave
SIGNOFF PASS with 29 checks and ``make checks`` 7 of 7 in 21 min 38 s,
at 9.83 mW. Its pins, placed by the flow, stood up to 60 um from those
of release 1.0, so the release run release-2 on it was stopped and the
pins were frozen to 1.0's positions (commit d2f6e5a). With them, chain 0
ended on an SRAM capture register, which the floorplan check counts as
a synchronizer first stage, and the stitcher now avoids such flops too
(run gates-7).

The clean-clone run signoff-8 (commit d2f6e5a, layout final-7) passed
as well, and so did the release run release-3 on it, but its clock
groups held 86 delay cells against 61 in 1.0. The clipper's gate stood
300 um from its 570 registers, and its bank set the balance aim 0.19 ns
above the next group. Gates far from a bank in one region now move to
its centre, and the ECO's root delay may also take a cell out (commit
cf8a0ab, run gates-8: 68 delay cells in the clock network).

6 Release 1.1
=============

Run signoff-9 is ``make signoff`` on a fresh clone of commit cf8a0ab,
with ``build/`` linked to an empty folder outside the checkout. It took
19 min 30 s and ended with exit status 0:

::

   PASS  power        4 of 4 items passed, 259 s
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS tarvos_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS slow clk     port registers 2.542 to 2.625 ns over 346 (target 2.4 to 2.7)
   PASS hold buffers 1.78% of cell area (851 cells, 7288 of 409356 um2; limit under 3%)
   equivalence: PASS .../final.v against the RTL
   7 passed, 0 failed

Run release-4, ``signoff run --release`` in the same clone at commit
f67ce20 (the recorded figures added), gave SIGNOFF PASS with 30 checks
in 10 min 33 s, ``record`` among them. It left out the kit's extra DRC
rules (a release of over 10,000 cells), and density was not checked.
``make handoff HANDOFF_RUN=final-8`` wrote the 24 views, and its model
check passed within 6, 2 and 1 ps at the slow, typical and fast corners
(run handoff-4).

7 Before and after
==================

The following table compares release 1.0 (signoff-6, final-5) with
release 1.1 (signoff-9, final-8). Slacks are sign-off's, the worst of
both modes.

.. table:: Table 3. Release 1.0 and 1.1

   ==================================  ===================  ===================
   Figure                              1.0                  1.1
   ==================================  ===================  ===================
   Power, workload run                 13.934 mW            9.778 mW
   Clock network                       3.919 mW             1.933 mW
   Sequential                          6.528 mW             4.434 mW
   Combinational                       1.735 mW             1.658 mW
   Macros                              1.753 mW             1.753 mW
   Setup slack, slow                   +1.259 ns            +1.224 ns
   Hold slack, fast                    +0.098 ns            +0.075 ns
   clk insertion, slow                 2.268 to 2.644 ns    2.373 to 2.643 ns
   clk skew, slow                      0.376 ns             0.270 ns
   clk port registers, slow            2.465 to 2.541 ns    2.542 to 2.625 ns
   reg_clk insertion, slow             2.562 to 2.608 ns    2.542 to 2.595 ns
   Hold buffers                        2,236, 4.61%         851, 1.78%
   Delay cells in the clock network    71                   68
   Clock gates                         18                   33
   Cell area                           436,113 um2          415,572 um2
   Signal wire                         2,205,147 um         2,147,755 um
   Global route overflow               3 tracks             8 tracks
   Static drop, worst rail             0.052%               0.046%
   ==================================  ===================  ===================

The flow's own figures for final-8 were +1.228 ns setup at the slow
corner and +0.080 ns hold at the fast one. The power by unit is printed
by ``scripts/power_report.py`` from the two runs' reports, and plan,
section 8.5, gives the register sets.

8 Not checked
=============

Power comes from a workload simulation without cell delays, so glitch
power is left out. The two branches that the gated RTL cannot reach
(the implicit else of the walk and list registers, which their gates
never clock) stay uncovered, at 99.5% of branches. The frozen-RTL check
needs the repository's history and runs in ``make checks`` only. The
equivalence proofs hold ``scan_en`` at 0. The tree of release 1.1 was
not tried with the levels above the leaves sized, beyond runs tree-2 and
tree-5, which failed the port window and the insertion limit.
