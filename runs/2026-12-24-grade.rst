.. ----------------------------------------------------------------
.. 2026-12-24-grade.rst
.. Run record of the 120 MHz grade
.. ----------------------------------------------------------------

===============================
120 MHz grade run record
===============================

Release 1.3 closes the release 1.2 design at 8.333 ns in the release 1.2
outline and pins, and signs the one layout off at both periods (plan,
section 10). The runs below decided the layout. Setup and hold of the
trials are the flow's own figures after the ECO stage (the kit's
extraction rules, slow and fast corners), unless a sign-off run is
named.

1 Trials of the release 1.2 flow
================================

Run trial-120 placed the merged RTL with the release 1.2 flow and the
period set to 8.333 ns. Run base-120 took the same flow to the final
layout. Only the SRAM read missed:

.. code-block:: text

   u_buffer_a.u_sram_0.u_macro/A_CLK            2.296  (late)
   u_buffer_a.u_sram_0.u_macro/A_DOUT[56]       7.695
   rebuffer11033/X (sg13g2_buf_1)               0.114
   rebuffer5058/X (sg13g2_buf_1)                0.115
   capture_q[56]/CLK                           10.511  (early)
   clock uncertainty / pessimism / setup       -0.300  +0.114  -0.308
   slack (VIOLATED)                            -0.203

The macro shared the deep branch of its region's registers, which had
been delayed by balance cells, so it was clocked only 0.12 ns ahead of
its capture register, and two buffers stood on a 10 um read net. The
macro's Liberty gives ``A_DOUT`` a capacitance limit of 6.4e-14 pF,
which every repair tries to meet by buffering.

2 Macros ahead, read nets without buffers
=========================================

Each run below changed one cause found in the run before it.

- grade-1: the macros of each region on a branch of their own, aimed
  0.40 ns ahead, and the read data buffers taken out after the tree.
  Setup +0.121 ns, but the route stage's repair put a buffer back on
  some read nets for the capacitance limit.
- grade-2: the read data nets are ``dont_touch`` after the buffers go
  (the antenna diodes of the route stage connect to them all the same).
  The SRAM read rose to +0.246 ns, but the latest ``clk`` sink reached
  2.805 ns against the limit of 2.7 ns. The ECO stage had split the
  projector's branch net (10 loads) with a buffer behind the branch
  buffer, which put that bank of 506 registers 0.1 ns behind every
  other group after the balance.
- grade-3: the split moved to the tree stage. Latest sink 2.615 ns, skew
  0.518 ns at slow, setup +0.275 ns. A sign-off run of both
  configurations on grade-3 gave setup +0.267 ns at 8.333 ns and
  +1.642 ns at 9.708 ns, and failed ``power`` of the 120 MHz
  configuration, whose workload still ran at 9.708 ns. The
  configuration now passes the bench ``+period_ns=8.333``. The run was
  stopped before its end, because the next trial overwrote its layout.
- grade-4: after the design review (findings G1 and G4), the advance is
  0.35 ns and the split copies the driver onto the same input instead of
  adding a level.

The following table gives the figures of the trials.

.. table:: Table 1. Trials at 8.333 ns

   =========  =========  ========  ===========  ==========  ========  =============
   Run        Setup      Hold      Latest sink  Skew, slow  Overflow  Hold buffers
   =========  =========  ========  ===========  ==========  ========  =============
   base-120   -0.222 ns  0.080 ns  not checked  not checked 5         834 (1.57%)
   grade-1    +0.121 ns  0.081 ns  2.674 ns     0.565 ns    not kept  not checked
   grade-2    +0.104 ns  0.080 ns  2.805 ns     0.574 ns    not kept  not checked
   grade-3    +0.275 ns  0.081 ns  2.615 ns     0.518 ns    5         514 (0.99%)
   grade-4    +0.234 ns  0.081 ns  2.607 ns     0.483 ns    2         485 (0.96%)
   =========  =========  ========  ===========  ==========  ========  =============

3 Layout final-9 and its sign-off
=================================

``make signoff`` in the workspace rebuilt grade-4 from the committed
files as layout final-9, with the same figures, and gave SIGNOFF PASS
for both configurations (29 checks each) and ``make checks`` 8 of 8
(run grade-so-1). The SRAM read path of final-9 at 8.333 ns on
sign-off's parasitics:

.. code-block:: text

   u_buffer_b.u_sram_0.u_macro/A_CLK            2.141  (late)
   u_buffer_b.u_sram_0.u_macro/A_DOUT[2]        7.703
   capture_q[2]/CLK                            10.565  (early)
   clock uncertainty / pessimism / setup       -0.300  +0.118  -0.309
   slack (MET)                                 +0.229

The following table compares base-120 with final-9.

.. table:: Table 2. Before and after, 8.333 ns

   =============================  ==================  ==================
   Figure                         base-120            final-9
   =============================  ==================  ==================
   SRAM read slack                -0.203 ns           +0.229 ns
   Macro clock, late (slow)       2.296 ns            2.141 ns
   Capture register, early        2.178 ns            2.232 ns
   Cells on the read net          2 buffers           none
   Setup slack (flow)             -0.222 ns           +0.234 ns
   Hold buffers                   834, 1.57%          485, 0.96%
   Global route overflow          5 tracks            2 tracks
   =============================  ==================  ==================

Not checked in the trials: sign-off of base-120, grade-1 and grade-2,
and the clock check of base-120.

4 Clean clone and release
=========================

Run signoff-11 was ``make signoff`` on a fresh clone of commit f1d4e3e
with ``build/`` linked to an empty folder. It built final-9 again, with
a DEF equal to the workspace's, and gave SIGNOFF PASS in both
configurations with the figures of grade-so-1, and ``make checks`` 8 of
8, in 45 min 58 s. The release runs release-6 and release-7 (``signoff
run --release`` of each configuration on final-9) passed 30 checks each:

.. code-block:: text

   SIGNOFF PASS tarvos_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tarvos_fb_120: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not checked: the kit's extra DRC rules (a release of over 10,000 cells)
and metal density (the block carries no fill).
