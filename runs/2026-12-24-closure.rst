.. ----------------------------------------------------------------
.. 2026-12-24-closure.rst
.. Clock trees by design, hold correlation, clean-clone sign-off
.. ----------------------------------------------------------------

=================================
Run record: closure and sign-off
=================================

1 Causes and fixes
==================

Run signoff-4 on layout final-3 gave SIGNOFF PASS, but the ``clk`` port
registers reached 2.251 to 2.372 ns at the slow corner against the
neighbors' 2.4 to 2.7 ns, the skew of 0.557 ns left no room for a root
delay, and sign-off read +0.010 ns of hold at the fast corner. The tree
was the builder's own, rooted at the pin. Its latest sinks were the
capture banks of buffer A behind their gates and the projector's lanes,
whose gate stood in the north region while most of its bank lay in
channel B, so the builder's tree under it reached two channel-B
registers through the north region. Its earliest sinks were the macros.

The trunk is now laid by ``flow/clock_tree.tcl`` and the groups under
each branch and gate are balanced by ``flow/clock_balance.tcl``, first on
estimated wires after the tree and then both ways on extracted wires in
the ECO stage, where root delays centre the port registers and the latest
sink in the window (plan, section 5.1). The ECO stage extracts with the
kit's rules and sign-off's scaling per corner and repairs hold last, in
two rounds (plan, section 5.2). The Metal5 straps over the logic were
removed (plan, section 6), and the feed points are written by the build.

Four attempts on the way failed and were changed:

- With the builder's non-default rule on half of its levels, global
  routing overflowed by 157 tracks in the macro gaps; on the root nets
  only, by 23.
- Gates moved to the centres of their banks stood in the macro gaps and
  overflowed global routing by up to 307 tracks; they now stay where the
  placer put them unless their bank lies mostly in another region.
- The first clean-clone run, signoff-5 (commit 0051308), stopped on a
  region buffer and its net of the same name, which a Verilog netlist
  cannot hold, and on a clock net of ten sinks that the builder left over
  the fanout limit of 8. The nets were renamed, and the ECO stage splits
  such nets.
- A later clean-clone run found one buffer that the ECO had added for
  capacitance driving 312 fF once routed, against 300 fF. A second ECO
  round repairs what the routes of the first one break.

::

   FAIL  electrical   17 of 19 items passed, 81 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap10739/X 312.2 fF (at most 300)

The port registers were also matched by their timer names, which lack
the escapes of the layout's names, so only 12 of the 250 on the pin net
reached the port branches until commit cddfa21.

2 Clean-clone sign-off
======================

Run signoff-6 is ``make signoff`` on a fresh clone of commit 10b1815,
with ``build/`` linked to an empty folder outside the checkout: synthesis
to GDS (layout run final-5), the full ``signoff run
signoff/tarvos_fb.toml --record``, and ``make checks``. It took 25 min
42 s on the shared machine and ended with exit status 0.

::

   PASS  slack        39 of 39 items passed, 88 s
   PASS  clocks       16 of 16 items passed, 130 s
   PASS  gatesim      24 of 24 items passed, 278 s
   PASS  mutants      2 of 2 items passed, 329 s
   PASS  lvs          10 of 10 items passed, 523 s
   PASS  drc          3 of 3 items passed, 1412 s
   SIGNOFF PASS tarvos_fb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS slow clk     port registers 2.465 to 2.541 ns over 346 (target 2.4 to 2.7)
   PASS hold buffers 4.61% of cell area (2236 cells, 19821 of 429935 um2; limit under 8%)
   SCAN PASS
   6 passed, 0 failed

3 Before and after
==================

The following table compares the layout before this closure with the
clean-clone layout. Slacks are the worst of both modes.

.. table:: Table 1. Before and after

   ==================================  ===================  ===================
   Figure                              signoff-4 (final-3)  signoff-6 (final-5)
   ==================================  ===================  ===================
   Setup slack, slow                   +1.257 ns            +1.259 ns
   Hold slack, fast                    +0.010 ns            +0.098 ns
   Hold slack, typical                 +0.078 ns            +0.169 ns
   clk insertion, slow                 2.085 to 2.642 ns    2.268 to 2.644 ns
   clk skew, slow                      0.557 ns             0.376 ns
   clk port registers, slow            2.251 to 2.372 ns    2.465 to 2.541 ns
   reg_clk insertion, slow             2.531 to 2.563 ns    2.562 to 2.608 ns
   Hold buffers, share of cell area    2.38%                4.61%
   Cell area                           425,303 um2          436,113 um2
   Signal wire                         2,297,039 um         2,205,147 um
   Static drop, worst rail             0.024% (ir-4)        0.052%
   Power, workload run                 13.92 mW             13.93 mW
   Router markers, DRC markers         0, 0                 0, 0
   ==================================  ===================  ===================

The flow's own figures for final-5, from the ECO's extraction, were
+1.198 ns setup at the slow corner and +0.090 ns hold at the fast one.

4 Not checked
=============

The hold buffers nearly doubled, from 2.38% to 4.61% of the cell area.
The cause was not analysed beyond the count by end point, where the
loop window registers behind the ``loop_*`` inputs and the macros' data
inputs took most of the increase in a trial layout. A lower hold margin
before the ECO stage (``HOLD_SLACK_MARGIN``) overflowed global routing
in every trial: 432 tracks at 0.0 ns on an earlier tree, and 57 and 52
tracks at 0.05 and 0.02 ns on the tree of final-5, against 3 at 0.1 ns
(plan, section 7.1). The release
run and the hand-off views are recorded in the release record.
