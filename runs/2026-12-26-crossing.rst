.. ----------------------------------------------------------------
.. 2026-12-26-crossing.rst
.. Release 1.11 runs, register port crossing and resets
.. ----------------------------------------------------------------

==============================================
Run record: register port crossing, 1.11
==============================================

Crossing
========

The acknowledge synchronizer of the register port was reset by
``reg_rst_n & rst_n`` on both stages, so a core reset cleared the
synchronized acknowledge at once, between ``reg_clk`` edges. It feeds
the front end's ``done``, ``finish``, ``idle`` and ``read_done``, and
through them ``request_q``, ``ack_q``, ``load_enable_q`` and the read
data flop, with no stage on ``reg_clk``. With ``rst_n`` falling 0.05 ns
before the edge that finishes a transfer, ``request_q`` and ``ack_q``
could resolve to different values of ``finish``. The crossing check
(``make crossing-check``) sweeps ``rst_n`` over a write and a read of
``FRAME`` and runs each trial again with the flops split wherever one of
those signals changes within 1 ns before an edge. On the RTL of release
1.10 (8bd7262), in the simulator::

   monitor: 630 asynchronous changes of done, finish, idle or read_done in 1144 trials and 60 split trials
   split trials: 60, failed 15
   split: write +219.25 ns at edge 48: request_q=0 ack_q=1: FAIL reg_ack of transfer 2 still high 10 us after reg_req fell
   split: write +219.25 ns at edge 48: request_q=1 ack_q=0: FAIL core served a write of 008 (00000033) during transfer 3, a read of FRAME; read 3 returned 00000022, which no core access of it read
   BENCH FAIL: 591 failures

With ``request_q`` low and ``ack_q`` high nothing is outstanding and
the port hangs until ``reg_rst_n``. With the reverse, ``reg_ack`` falls,
the next transfer is not loaded and the core serves the old one in its
place. Three more failing splits lie at a read's acknowledge, where
``ack_q`` rose before the read data flop was loaded. In Verilator the
same runs stopped at the front end's own assertion at the first split
with ``request_q`` low::

   [881050000] %Error: register_front_end.sv:138: Assertion failed in reg_cross_tb.dut.u_regs.u_front_end: register_front_end: acknowledge without a request

The core reset now clears only the first stage (``sync_bits`` gains
``clear_n``) and reaches the front end through the second stage at a
``reg_clk`` edge (61a1828). The core's read data shared the access
clock gate, which is open in reset, so a core reset could reload it
while the front end sampled it. It now has a gate of its own, enabled
by the access alone. The access itself was the synchronized request and
the inverted acknowledge. The reset clears both flops, and where the
acknowledge cleared first, its inverse could open the read data's gate
for a moment. The access now takes ``idle_q``, which the reset clears
like the request, so the reset can only close that gate (6d6a968, the
frozen RTL). That last hazard was found by reading the RTL and cannot be
shown at zero delay. After the mend no decision signal changes between
edges, no trial needs a split, and 54 trials still fall within 1 ns
before an edge with the synchronized acknowledge high.

``make crossing-planted`` clears both synchronizer stages by the core
reset again in a copy of the RTL (``ack_sync_reset``) and opens the
read data gate in reset in another (``read_gate``, seen by the check
that the read data is stable for a ``reg_clk`` period before it is
loaded). Both were caught.

DROPPED
=======

A write to ``DROPPED`` cleared the register file's count only. The
second word of a cycle in which both buses drop waits in the loop
controller's backlog and is passed on one a cycle, so the backlog and
the drop flags in flight went on counting after the write.
``drop_clear`` drops on both buses for 600 cycles in the start
hold-off, writes ``DROPPED`` 40 cycles after the last drop and reads it
1,300 cycles later. On the RTL of release 1.10, at two lanes::

   BENCH FAIL: read 044: 0000022e, expected 00000000

The write now also empties the backlog and the drops in flight (the
loop controller's input ``drop_clear``), and the run passes. Its second
part writes in the middle of the drain of 1,000 double drops, and its
third repeats the first after the hold-off.

Projector checks
================

``moved_exact`` and ``tone_bound`` in the projector lane were qualified
by ``apply_s5``, from stages without reset on the projection unit's
gated clock. A core reset stops that clock with the old entries inside,
and at the first correction words after it they reach stage 5 and are
checked against the new symbol's limit. ``reset_tones`` resets the core
one to ten cycles after a correction word that holds a large reserved
tone, then starts a frame at a small ``TR.limit``. On the RTL of
release 1.10, in the four-state simulator::

   projector_lane: moved flag 0 for cell 58ad3c -> 042fbe
   projector_lane: tone 58ad3c outside its limit 66

Three of the seven resets fire at each lane count, and in the
four-state run every word is right. Both checks are now qualified by
``pending_q[5]``, the in-flight bit that the core reset clears, and the
run passes. The 24 assertions of the RTL were then read for the same
hazard: each reads only reset signals, ports, or unreset stages under a
valid bit that the reset clears.

Run in the mode of ``make reset-random`` (two states from a random
start, seeds 1 to 8), ``reset_tones`` fired ``tone_bound`` at seed 4 at
the first ``clk`` edge with ``rst_n`` low. That start leaves the
datapath reset released with no reset edge, so the reset never clears
the in-flight bits. This is an effect of the simulator's start, and the
run stays out of ``make reset-random``.

Before and after
================

The runs on the RTL of release 1.10 and on the frozen RTL gave the
following results.

.. table:: New runs and checks, release 1.10 and 1.11 RTL

   ===========================  ========================================  ============================
   Run                          8bd7262                                   6d6a968
   ===========================  ========================================  ============================
   drop_clear, two lanes        read 558, expected 0                      pass, 32,018 cycles, 0.36 s
   drop_clear, one lane         read 558                                  pass
   drop_clear, four states      read 556                                  pass
   reset_tones, two lanes       both checks fire, 3 of 7 resets           pass, 412,832 cycles, 4.0 s
   reset_tones, one lane        both checks fire, 3 of 7 resets           pass, 800,665 cycles, 7.2 s
   reset_tones, four states     both checks fire, 3 of 7 resets           pass
   crossing-check, simulator    591 failures, 15 of 60 splits fail        pass, no split
   crossing-check, Verilator    stopped by the front end's assertion      pass
   ===========================  ========================================  ============================

The crossing check gave the same figures at two lanes and at one lane,
and takes about 50 s for its four runs. ``make bench`` passes 48 of 48
at two lanes on the frozen RTL.

Low-power routing
=================

The low-power derivative's first layout from the new RTL with the flow
of release 1.10 (lp-12) overflowed global routing by 129 tracks in 77
gcells at x 930 to 970 um and y 1,330 to 1,470 um, in channel C just
east of the column gap. The congestion map put the demand on the local
nets of a cluster of read select cells (``a21oi``, ``o21ai``, ``a22oi``
and inverters) of buffer B's east SRAM. The placer had gathered the
selects there, and the SRAM's 128 pin nets ran along the channel to
them from pins that stand at 11.24 um over the macro's 784.48 um. A
lower density and the placer's routability settings did not take the
overflow out.

.. table:: Low-power derivative, trials on the new RTL

   =====  ================================================  ==========
   Trial  Change                                            Overflow
   =====  ================================================  ==========
   lp-12  flow of release 1.10                              129 tracks
   lp-13  placement density 0.52                            114 tracks
   lp-14  routability aim 0.9                               116 tracks
   lp-15  density cap 0.8                                   129 tracks
   lp-16  read selects at their pins                        none
   =====  ================================================  ==========

``flow/read_select.tcl`` moves each bit's select and the buffers and
inverters before it to the x of the bit's pins, midway between the
SRAM's two macros, before detailed placement. It moved 2,048 cells by
its count, in which a select reached from both macros counts twice,
and the layout routed with no overflow (lp-16).

Not checked
===========

No run holds a drop in the cycle of the write's own core access
(interface, Table 6), since the locked testbench cannot place a write
at a known core access cycle. The ``idle_q`` hazard rests on reasoning.
The crossing bench runs one ``clk`` period (9.708 ns) and one phase
against ``reg_clk``, and its ``+period_ns`` and ``+clk_phase_ns`` were
not swept. Verilator's run before the mend stopped at the assertion, so
the failure count before the mend is the simulator's alone.

Sign-off benches
================

The first clean-clone run (signoff-23, a fresh clone of e2fa326) took
the crossing bench as a seventh sign-off bench and failed on the
mutants check alone::

   ERROR mutants      0 of 1 items passed, 707 s
           error run: the bench does not build: %Error-PINNOTFOUND:
           tests/reg_cross/reg_cross_tb.sv:114:16: Parameter not found: 'LANES'

The mutant draws build each bench against the design flattened and
without parameters, where the bench's reads and deposits into the front
end by name (``dut.u_regs.u_front_end.done``) do not stand either. The
bench left sign-off (a8ead44) and stays in ``make crossing-check`` and
CI; the sixth bench, ``drop_clear`` and ``reset_tones``, builds there.

Compact derivative's gap
========================

The clean-clone run signoff-24 (a8ead44) signed off compact-23, but its
own gap check failed::

   worst gcell of the gap: 29 of 30 free tracks (97%) at (864.00, 1836.00) um
   FAIL the worst gcell is over the limit of 90%

The check reads twelve gcell rows above the stack. Its worst column,
864.00 to 871.20 um, holds the gap's VDD strap (868.68 um), which above
the mouth of two rows takes via stacks at every rail, and the global
routes of 18 nets cross it there, most of them of the loop's latched
settings registers placed over the strap. A mouth of twelve rows
(a28c734) took them out, and the signoff-25 clone confirmed the gap but
not the clock:

.. table:: Compact derivative with a mouth of two and of twelve rows

   ====================  =============  =============
   Figure                compact-23     compact-24
   ====================  =============  =============
   Worst gcell of gap    97%            60%
   Cell area             421,403 um2    421,044 um2
   Setup, slow           +1.227 ns      +0.875 ns
   reg_clk, slow         2.539-2.582    2.662-2.716
                         ns             ns (limit 2.7)
   ====================  =============  =============

The flow read compact-24's reg_clk port registers at 2.546 to 2.596 ns
after three root delay cells, 0.12 ns earlier than sign-off's
parasitics. Commit cdb6582 took the setting back, and compact-23 stands
with its gap item pending. Why the flow's reading of reg_clk after root
delay cells falls short of sign-off's by up to 0.12 ns was not traced.

Layouts and sign-off
====================

The layouts of the four configurations from the frozen RTL, their
equivalence with it, sign-off and the hand-off views are given in the
release notes, section 3.
