.. ----------------------------------------------------------------
.. 2026-12-25-bist.rst
.. Layouts of release 1.5 with the memory BIST
.. ----------------------------------------------------------------

=========================================
Release 1.5 layouts with the memory BIST
=========================================

1 Runs
======

Both layouts were rebuilt from the RTL with the memory BIST (commit
faee283 and the alignment commit 43e3587) on their release 1.4
floorplans. The RTL adds about 11,800 um2 of cells at synthesis
(20,352 cells against 19,283 in the derivative's synthesis, 3,443
registers against 3,371). The
runs that decided the flow settings are listed in the following table,
with the global route overflow of the product and of the derivative.

.. table:: Table 1. Layout trials

   ==========  ===================================================  ==============  ==============
   Run         Change                                               Product         Derivative
   ==========  ===================================================  ==============  ==============
   bist-1      release 1.4 flow                                     3 tracks        clock tree
                                                                                    stopped
   bist-2      split copies of branch buffers taken as group roots  not run         3 tracks
   bist-3      derate beside the gap stops at whole gcells          5 tracks        0
   bist-4      full Metal2 in the product's gap                     3 tracks        0
   bist-5      cut gcells by majority, narrow ones closed in rows   20 tracks       3 tracks
   bist-6      BIST registers in a north-east region                53 tracks       22 tracks
   bist-7      global routing without timing weights                1 track         57 tracks
   bist-8      majority rule, 200 rounds (product)                  123 tracks      3 tracks
   bist-9      compares in regions over whole channels              stopped         stopped
   bist-10     compares in two small boxes in channel B             2 tracks        0
   bist-11     derate above the stack from whole gcells; product    0               0
               without timing weights
   ==========  ===================================================  ==============  ==============

bist-11 became final-10 (product) and compact-15 (derivative).

2 Clock tree
============

The derivative stopped in bist-1 with::

    Error: cts.tcl, 90 clock_balance.tcl: u_loop.u_correct_window.data_q[15]$_DFF_PP0_/CLK is under no branch or gate

The BIST's registers added sinks to channel B's port branch, whose net
the balance step then split into two groups, with a copy of the branch
buffer for the second. The copy was named after the net, so the walk up
from a sink found no branch buffer and no clock gate. The copy now takes
the branch buffer's name with a suffix and counts as the root of its own
group. The product split no branch net and was not changed by it.

3 Global routing
================

Every overflow stood in the gap between the macro columns, at the
gcells that its edges cut or where wires leave it for a channel or the
north band. ``make gap-usage`` reads the router's own capacity and
usage of each gcell (blocked tracks count as used). In the release 1.4
product rebuilt in a scratch folder the gap was already full: 33 of 33
tracks at its worst gcell and full in 30 of 243 gcells of one column,
with 0 overflow. The BIST added vertical demand there: its request nets
to both channels, and, with its compares in the north band, both
buffers' read data (128 nets) across row 4, where the OR of the two
buffers had taken 64. ``scripts/route_budget.py`` counted 217 nets
across row 4 of the product against 166 in release 1.4.

The changes kept:

- The Metal2 derate for cell pins beside the gap stops at the last whole
  gcell before each edge, and above the stack at the first whole gcell
  row, since the cut gcells hold no cell pins (the cells keep 5 um off
  the macros). The product keeps all of its gap's Metal2, as the
  derivative already did.
- The two compares stand in small boxes in channel B
  (``UNIT_REGIONS``, ``flow/unit_region.tcl``), so that one mismatch bit
  a buffer crosses row 4.
- The product routes globally without timing weights
  (``-critical_nets_percentage 0``). With them the router kept the
  buffers' request nets, which have over +4 ns of slack, in the full gap
  and overflowed by 2 tracks. The derivative keeps the weights: without
  them its gap overflowed by 57 tracks (bist-7).

Placement regions of this placer are fences: the boxes keep other cells
out. Two trials (bist-6, bist-9) used large boxes and pushed the
buffers' own cells out of the north band's east or out of the channels;
they were reverted.

The gap's usage after global routing (``make gap-usage``) is given in
the following table.

.. table:: Table 2. Column gap after global routing

   ==========  ============================  ==============================  ========
   Layout      Worst gcell                   Whole gcells full               Overflow
   ==========  ============================  ==============================  ========
   final-10    33 of 33 tracks (cut gcell)   88 and 72 of 243 in its two     0
                                             whole columns
   compact-15  30 of 30 tracks               94, 146, 0, 0, 0 of 243 in its  0
                                             five whole columns
   ==========  ============================  ==============================  ========

Both gaps close with no overflow and no margin: a later change that adds
vertical wires near the middle of either stack is likely to overflow
again.

4 Port register of the derivative
=================================

``make checks VARIANT=compact`` on compact-15 failed its clock check::

    FAIL slow clk     port registers 2.372 to 2.565 ns over 346 (target 2.4 to 2.7)

with sign-off's parasitics, and 2.386 ns with the flow's. One register
was early, ``u_loop.request_q`` (``loop_sym_req``); the next stood at
2.431 ns. The ECO's root delays could add no cell, since the latest sink
(2.620 ns) left no room below 2.7 ns. A port register still early after
the root delays now gets a delay cell of its own at its clock pin, the
smallest that brings it 30 ps above the window's edge (the flow's
extraction read 14 ps later than sign-off's). The register took a
``sg13g2_buf_2``; the derivative rebuilt as compact-16 reads 2.431 to
2.565 ns with sign-off's parasitics (signoff-15). In the product two
registers of the time window stood inside the 30 ps guard (2.419 and
2.420 ns in the flow) and took one each, so the product was rebuilt too,
as final-11 (port registers 2.481 to 2.601 ns). A clean-clone run
already under way (signoff-14) was stopped for this and started again.

5 Figures
=========

The clean-clone run signoff-15 built final-11 and compact-16 and signed
them off. The figures against release 1.4 are given in the following
table.

.. table:: Table 3. Release 1.5 layouts against release 1.4

   ===============================  =================  =================  =================  =================
   Figure                           final-9 (1.4)      final-11           compact-14 (1.4)   compact-16
   ===============================  =================  =================  =================  =================
   Setup, slow, 9.708 ns            +1.606 ns          +1.565 ns          +1.467 ns          +1.480 ns
   Setup, slow, 8.333 ns            +0.231 ns          +0.190 ns          not signed off     not signed off
   Hold, fast                       +0.075 ns          +0.079 ns          +0.078 ns          +0.078 ns
   clk skew, slow                   0.476 ns           0.412 ns           0.430 ns           0.503 ns
   Power at 103 MHz                 9.89 mW            9.94 mW            10.28 mW           10.33 mW
   Power at 120 MHz                 11.49 mW           11.55 mW           not signed off     not signed off
   Cell area                        418,678 um2        429,022 um2        418,255 um2        430,399 um2
   Hold buffers                     485, 0.96%         509, 0.93%         895, 1.82%         908, 1.76%
   Signal wire                      2,125,730 um       2,149,531 um       2,007,177 um       2,033,209 um
   ===============================  =================  =================  =================  =================

6 Not checked here
==================

The trials bist-1 to bist-11 were judged at global routing and by
partial sign-off on snapshots; DRC, LVS, the bench, coverage, mutants
and gate-level runs were left to the clean-clone sign-off. The power
during a memory test was not measured.
