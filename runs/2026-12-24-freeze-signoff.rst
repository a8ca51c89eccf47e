.. ----------------------------------------------------------------
.. 2026-12-24-freeze-signoff.rst
.. Sign-off of the ECO layout and of the frozen outline
.. ----------------------------------------------------------------

=========================================
Run record: sign-off at RTL freeze
=========================================

1 Runs
======

Run signoff-3 was a full ``signoff run signoff/tarvos_fb.toml --record``
on the ECO layout final-2 (commit acc0d7d). It passed 29 checks and
failed only ``record``, because the pending row for the record had
nothing left under it:

::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row tarvos_fb:record: remove the row
   SIGNOFF FAIL tarvos_fb (not signed off): 29 passed; failed: record

The row was removed. No check of that run called for an RTL change, so
the RTL was frozen there and the outline was sized again from the placed
cells (plan, section 4.1). Run final-3 rebuilt the layout on the new
outline from synthesis to GDS in 1 min 35 s with ``make final``, and run
signoff-4 was a full run with ``--record`` on it (commit 8b9c112, 22 min
on the shared machine):

::

   PASS  electrical   19 of 19 items passed, 93 s
   PASS  slack        39 of 39 items passed, 94 s
   PASS  clocks       16 of 16 items passed, 142 s
   PASS  drc          3 of 3 items passed, 1328 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarvos_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Figures
=========

The following table compares the two layouts. Slacks are the worst of
both modes at the corner named.

.. table:: Table 1. Before and after the outline change

   ==================================  ===================  ===================
   Figure                              signoff-3 (final-2)  signoff-4 (final-3)
   ==================================  ===================  ===================
   Die                                 1783.68 x 2675.52    1813.44 x 2720.16
   Setup slack, slow                   +1.216 ns            +1.257 ns
   Hold slack, fast                    +0.028 ns            +0.010 ns
   Cell area                           427,295 um2          425,303 um2
   Utilization                         54.5%                52.7%
   clk insertion, slow                 2.033 to 2.548 ns    2.085 to 2.642 ns
   clk skew, slow                      0.516 ns             0.557 ns
   Power, workload run                 14.07 mW             13.92 mW
   Router markers, DRC markers         0, 0                 0, 0
   ==================================  ===================  ===================

3 Open
======

``make checks`` on signoff-4's parasitics passed the cell audit at every
stage, the hold-buffer share (2.38%) and utilization, and failed the
port-register target of the integration notes:

::

   PASS slow clk     insertion 2.085 to 2.642 ns over 3268 sinks (limit 2.7)
   PASS slow clk     skew 0.557 ns (limit 0.6)
   FAIL slow clk     port registers 2.251 to 2.372 ns over 346 (target 2.4 to 2.7)

The latest sinks are the capture banks of buffer A behind their clock
gates. Lifting the port registers by a delay ahead of the tree would take
them past 2.7 ns, so the tree's skew must come down first, for example by
building the planned trunk into both channels instead of the builder's
own topology. The miss stands in signoff/pending under check-clocks.

The fast-corner hold slack of +0.010 ns is positive but thin. The
power feed points were generated for the earlier outline and were
regenerated for final-3 after this run; the drop was then measured
again (run ir-4 in the run table): 0.024% (0.29 mV), as before.

4 Rebuild
=========

A clean clone of commit 2905d8a passed ``make ci`` (4 passed, 0 failed, 2 min
12 s, with an empty HOME) and rebuilt the layout with ``make final`` in
1 min 9 s. Its final netlist was byte-identical to that of run final-3.
The full sign-off was not repeated on the clone.

