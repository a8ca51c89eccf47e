.. ----------------------------------------------------------------
.. 2026-12-23-first-signoff.rst
.. First routed layout, its sign-off and the ECO
.. ----------------------------------------------------------------

=======================================
First routed layout and sign-off run
=======================================

1 Run
=====

Runs cts-1, route-1 and final-1 took the placed design of place-1 through
the clock tree, routing, fill, the final database and the GDS, with the
flow of the working tree on commit 625cd6d. ``make final THREADS=8``
took 1 min 38 s from synthesis to GDS. Run signoff-1 was one full
``signoff run signoff/tarvos_fb.toml``, both modes and all three corners,
on that GDS and DEF. It took 21 min and ended in SIGNOFF FAIL with 28
checks passed and two failed: electrical and record. The own checks
(``make checks``) ran after it on its parasitics, and the clock check
failed on the port register target alone.

The figures below come from sign-off where it measures them, and from
``scripts/stage_timing.tcl`` (functional mode) for the stages before it.
Placement and the tree are timed on estimated wires, global route on the
same estimate, the final layout on extracted wires at nominal RC.

.. table:: Table 1. Stage figures, functional mode

   =========  ==========  ========  ========  ========  =========  =========  =========
   Run        Stage       Setup     Setup     Setup     Hold       Hold       Hold
                          slow      typ       fast      slow       typ        fast
   =========  ==========  ========  ========  ========  =========  =========  =========
   place-1    placement   +1.254    +3.239    +3.811    -0.484     -0.297     -0.197
   cts-1      tree        +1.288    +3.297    +3.822    +0.143     +0.142     +0.083
   route-1    global      +1.282    +3.297    +3.822    +0.233     +0.163     +0.097
   final-1    extracted   +1.329    +3.405    +3.941    +0.151     +0.091     +0.053
   signoff-1  sign-off    +1.174    +3.409    +3.981    +0.219     +0.092     +0.030
   final-2    extracted   +1.331    +3.413    +3.946    +0.146     +0.088     +0.052
   signoff-2  sign-off    +1.216    +3.414    +3.986    +0.213     +0.089     +0.028
   =========  ==========  ========  ========  ========  =========  =========  =========

Slacks are in ns, and the total negative slack was zero in every cell of
the table from cts-1 on. Shift mode at sign-off, signoff-1: setup +4.189,
+6.444 and +7.695 ns, hold +0.219, +0.092 and +0.030 ns (slow, typical,
fast). Signoff-2 gave the same setup in shift mode and hold of +0.213,
+0.089 and +0.028 ns.

2 Layout
========

The following table gives the routed layout against the placed one.

.. table:: Table 2. Layout figures

   =============================  ==============  ===============================
   Figure                         place-1         final-1 and signoff-1
   =============================  ==============  ===============================
   Instances in the netlist       24,172          26,085 (27,223 placed, diodes in)
   Cell area                      393,977 um2     427,199 um2
   Utilization of the core        54.3%           54.5%
   Hold buffers                   none            1,365 cells, 2.72% of cell area
   Global route overflow          not routed      9 tracks on 6 gcell edges
   Router and DRC markers         not routed      0 and 0
   LVS, antennas, grid            not routed      pass
   Static drop                    not run         0.05% (0.65 mV) on VDD and VSS
   Power, workload run            not run         14.09 mW
   Unapproved instances           0               0 at synthesis, tree, routed, final
   =============================  ==============  ===============================

Clock insertion and skew over every sink, macros included, are those of
``make check-clocks`` on the sign-off SPEF of each corner:

.. table:: Table 3. Clock trees of final-1

   ======  =======  ==============  ======  ======================
   Corner  Clock    Insertion (ns)  Skew    Port registers (ns)
   ======  =======  ==============  ======  ======================
   slow    clk      2.016 to 2.553  0.537   2.120 to 2.314
   slow    reg_clk  2.498 to 2.531  0.033   2.498 to 2.531
   typ     clk      1.252 to 1.623  0.372   1.326 to 1.446
   typ     reg_clk  1.549 to 1.572  0.023   1.549 to 1.572
   fast    clk      0.823 to 1.095  0.272   0.879 to 0.966
   fast    reg_clk  1.028 to 1.040  0.012   1.028 to 1.040
   ======  =======  ==============  ======  ======================

3 Misses
========

Electrical failed at the slow corner in both modes, and on capacitance at
the typical corner too::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst rebuffer6317/A 2.8 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst rebuffer6325/X 343.8 fF (at most 300)
    fail capacitance/func/typ_1p20V_25C: 2 pins over; worst rebuffer6325/X 307.5 fF (at most 300)

Every pin over belongs to a net of 500 to 770 um that runs through the
20 um gap between the two macros of a row, driven by ``sg13g2_buf_1``:
the read terms of buffer A on their way to the read join in channel B,
and write data from the mapper down to channel B. The repairs of the flow
judged them on estimated wires with no margin, and sign-off extracts the
slow corner with 12% more capacitance. A flow margin of 20% on slew and
capacitance was tried on a copy of the build and left 61 tracks of
global route overflow. The fix is the ECO of section 4.

Record failed because ``runs/signoff.csv`` has no row yet. The first
full run with ``--record`` after electrical passes writes it.

The clock check missed only the integration target for the clk port
registers (2.120 to 2.314 ns against 2.4 to 2.7 ns). One delay cell ahead
of the clk tree adds about 0.2 ns, which would lift the port registers
to about 2.35 ns and the latest sinks, the capture banks of buffer A
behind their clock gates, to about 2.75 ns, past the 2.7 ns limit. The
skew must come down first, and the tree builder left 0.24 ns by its own
estimate and 0.54 ns after routing.

4 Electrical ECO
================

The ECO stage (``flow/eco.tcl``) extracts the routed layout at nominal
RC, sizes and buffers every driver over 85% of its slew or capacitance
limit, holds every other cell in place, and routes the touched nets
again. Its database replaces the flow's fill stage, so that the final
report and the GDS of run final-2 come from it. It resized 25 cells,
added 7 buffers and rerouted 62 nets in 5 s, and the router closed with
no marker.

Run signoff-2 repeated, on final-2, the checks that the ECO can change:
placement, routing, antenna, grid, equiv, slack, clocks, electrical, drc
and lvs, in 19 min with its own output folder. All passed. Electrical
failed only on the rows of ``signoff/pending`` that no longer had a miss
under them, and those rows were removed::

    fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

.. table:: Table 4. Before and after the ECO

   ===========================  ===========  ===========
   Figure                       final-1      final-2
   ===========================  ===========  ===========
   Slew pins over, slow         6            0
   Capacitance pins over        8 and 2      0 and 0
   Setup slack, slow (ns)       +1.174       +1.216
   Hold slack, fast (ns)        +0.030       +0.028
   clk insertion, slow (ns)     2.016-2.553  2.033-2.548
   clk skew, slow (ns)          0.537        0.516
   Cell area (um2)              427,199      427,295
   Router and DRC markers       0 and 0      0 and 0
   ===========================  ===========  ===========

The next full run is made on final-2 with ``--record``, which writes
the missing row of ``runs/signoff.csv``. The clk port registers need
the tree's skew to come down first: the capture banks of buffer A, behind
their clock gates, arrive 0.5 ns after the macros of buffer B, and only
with that spread below about 0.3 ns can a root delay lift the port
registers into their window without passing 2.7 ns.

5 Flow changes that led here
============================

The stock tree with drive 8, 4 and 2 buffers every 150 um was 27 to 32
levels deep, with an estimated insertion of 3.8 to 4.5 ns and 0.69 ns of
skew. The tree of
drive 8 buffers alone, bounded to 0.25 ns of skew, is 11 to 14 levels
deep. Global routing first overflowed by about 1,500 tracks, nearly all
in the gaps between the macros, where every vertical wire between the
north region and the channels passes unless it takes a column. Regions
that held each buffer's logic in its channel, and the read join in the
east column, made it worse (4,841 and 2,065 tracks against about 1,900 in the same
trial). Derating Metal2 only where
cells stand, and giving the gaps all their tracks, brought it to 9
tracks, which the detailed router closed in every trial.

A first version of the clock check extracted parasitics without reading
them back, which left the clock nets almost unloaded and showed 1.1 ns
too little insertion. The first full sign-off run was stopped one minute
in when this was found, and the layout that it had started on, with four
delay cells ahead of the clk tree, reached 3.80 to 4.45 ns at sign-off's
slow corner. Its results were not kept.

6 Not checked
=============

The full run was made once, on final-1. On final-2 the function, logic
structure and crossings, power, drop, constraint and record checks were
not run again, since the ECO changed only the sizes of 25 cells, 7
buffers and 62 routes. Density rules were not checked by the DRC.

Each own check was seen to fail once on a bad input: the clock check on
a missing DEF and on a SPEF of an older layout, the overflow check at a limit of 0 and on
a report line that it could not read, the hold buffer check at a limit
of 2% and on a cut DEF, and the utilization check at a limit of 50% and
on a missing DEF. The clock check also fails on final-1 and final-2
themselves, on the clk port registers.

The scan shift simulation and the four-state reset simulation are not
part of this run. Antenna diodes stand at the macro pins, but no antenna
deck stricter than sign-off's was run on the GDS.
