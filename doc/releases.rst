.. ----------------------------------------------------------------
.. releases.rst
.. Releases of the block and their figures
.. ----------------------------------------------------------------

========================
Tarvos-FB release notes
========================

1 Releases
==========

Tarvos-FB is released as one flat block, ``tarvos_fb``, signed off at
103 MHz and, on the same layout, as a 120 MHz grade. From release 1.4 a
compact derivative in a square slot of 1,980 by 1,980 um is signed off
at 103 MHz beside it, and from release 1.9 a low-power derivative on
sixteen 512x64 SRAMs is built in the product's outline, signed off
from release 1.12. Each release was signed off in a clean-clone run
and stays buildable from its commit with ``make signoff`` (``git
checkout 97aab5a && make signoff`` rebuilds release 1.6). The releases,
their layouts and the runs that signed them off are given in the
following table.

.. table:: Table 1. Releases

   =======  =======  ==============================  ==============  ============  ======================
   Release  Commit   Subject                         Findings        Layouts       Sign-off runs
   =======  =======  ==============================  ==============  ============  ======================
   1.12     7574fa0  low-power derivative under      none            final-16,     signoff-26, signoff-27,
                     its cell area limit, compact                    compact-26,   release-35, release-36
                     column gap, two checks                          lp-33
   1.11     a8ead44  register port crossing,         none            final-16,     signoff-24, release-31
                     DROPPED clear and projector                     compact-23,   to release-34
                     checks mended, four layouts                     lp-17
                     rebuilt
   1.10     a96f54a  frame closing symbol, new       C1 to C6        final-15,     signoff-22, release-27
                     frozen RTL, four layouts                        compact-22,   to release-30
                     rebuilt                                         lp-10
   1.9      9f141e1  low-power derivative on         P1 to P10       final-14,     signoff-21, release-23
                     sixteen 512x64 SRAMs (not                       compact-21,   to release-26
                     signed off)                                     lp-9
   1.8      2257793  the standard's 8K carrier map   N1 to N6        final-14,     signoff-20, release-20
                     in place of the stand-in                        compact-21    to release-22
                     tables
   1.7      8aeb2b5  SRAM accesses that change no    M1 to M15       final-13,     signoff-18, release-17
                     buffer word or port value left                  compact-18    to release-19
                     out
   1.6      97aab5a  margin in the column gap,       L1 to L7        final-12,     signoff-17, release-14
                     shared tie cells                                compact-17    to release-16
   1.5      b65ca81  memory BIST                     J1 to J12, K1   final-11,     signoff-15, release-11
                                                     to K12          compact-16    to release-13
   1.4      80793a7  compact derivative              H1 to H18       final-9,      signoff-13, release-8
                                                                     compact-14    to release-10
   1.3      19b78ca  120 MHz grade                   G1 to G6        final-9       signoff-11, release-6,
                                                                                   release-7
   1.2      99ae92c  clipped-sample count as an ECO  E1 to E11       eco-1         signoff-10, release-5
                     on the release 1.1 layout
   1.1      f67ce20  power recovery                  P1 to P9        final-8       signoff-9, release-4
   1.0      567f82e  first full pass to GDS with     R1 to R6, S1    final-5       signoff-6, release-1
                     sign-off, RTL freeze, hand-off  to S6, C1 to
                     views and integration sheet     C4
   =======  =======  ==============================  ==============  ============  ======================

The findings are those of the design review, each with its fix and the
test or run that covers it.

2 Release 1.12, low-power cell area and compact gap
===================================================

2.1 Changes
-----------

Release 1.12 changes the layout flows of the two derivatives and adds
two checks. The RTL, the frozen RTL (commit 6d6a968) and the product's
layout final-16 with its sign-off run signoff-24 are release 1.11's
(plan, section 19; verification, sections 20.5 and 20.6). The changes
are the following:

- Low-power derivative: each read select is one multiplexer cell, held
  beside its bit's SRAM pins through global placement
  (``flow/read_mux.tcl``), the placer keeps the buffers and sizes of its
  late repair pass alone, and each region of a clock gate's bank that
  the macro rows part has a copy of the gate (``flow/gate_copies.tcl``),
  which takes the tree's balance aim from 2.60 to 2.01 ns. The layout
  lp-33 holds 433,166 um2 of cells against the limit of 436,113 um2,
  and the derivative is signed off.
- Compact derivative: a gap mouth of twelve gcell rows, and an ECO
  round that sets the reg_clk root delay cells by their routed delays
  (``ECO_ROOT_RECENTRE``). The column gap's worst gcell falls from 97%
  to 60% with reg_clk's port registers at 2.463 to 2.516 ns.
- Checks: ``make drop-write-check`` runs the interface's row on words
  dropped around a write to ``DROPPED``, and ``make read-gate-check``
  traces the enable of the core read data's clock gate in the netlists,
  each with its planted faults.
- CI runs its steps in lanes side by side (``scripts/lanes.py``).
- Documents: the integration sheet gives the low-power derivative's
  clock latency at its ports as its release layout has it.

Ports, registers, port cycles, throughput, the memory test, scan,
modes, clocks, outlines, pins and the SRAMs are unchanged.

2.2 Sign-off and hand-off
-------------------------

The release layouts are final-16 (product, release 1.11), compact-26
and lp-33. The clean-clone run signoff-26, a fresh clone of commit
5a79b2b, built the three layouts, found the product's and the
low-power derivative's final DEFs equal to signoff-24's, and ran
``make signoff-layout`` for the compact derivative: SIGNOFF PASS in
tarvos_fb_compact with 28 checks, and the own checks 12 of 12. The
clean-clone run signoff-27, a fresh clone of the tree of commit
6177067, built the three layouts again, found the product's and the
compact derivative's final DEFs equal to signoff-24's and signoff-26's,
and ran ``make signoff-layout`` for the low-power derivative. Every
check of sign-off passed but the goals, which failed on the pending row
of the cell area goal alone, since nothing failed under it any more.
Commit 7574fa0 removes that row. The own checks passed 22 of 23, the
column gap check failing on its pending item (section 2.5). Each run
renewed its configuration's record in ``runs/signoff.csv``.

The release runs, ``signoff run --release`` in the workspace with the
clones' records and layouts equal to theirs, gave SIGNOFF PASS with all
30 checks for tarvos_fb_compact (release-35) and tarvos_fb_lp
(release-36). The product's release runs release-31 and release-32 of
release 1.11 stand.

``make handoff`` built the views of both layouts, and every check
passed: handoff-29 (compact, 33 views, 53 supply shapes unchanged) and
handoff-30 (low-power derivative, 33 views). The product's views of
handoff-26 stand.

2.3 Own checks and goals
------------------------

The following table sets the two layouts against release 1.11. Every
figure comes from the sign-off runs signoff-26, signoff-27 and
signoff-24 and their own checks.

.. table:: Table 2. Release 1.12 against release 1.11

   ==================================  ===========================  ===========================
   Figure                              Compact, 1.11 / 1.12         Low power, 1.11 / 1.12
   ==================================  ===========================  ===========================
   Setup, slow, 9.708 ns               +1.227 / +0.875 ns           +0.960 / +0.677 ns
   SRAM read, slow, 9.708 ns           +1.497 / +1.477 ns           +2.054 / +1.347 ns
   Hold, fast                          +0.080 / +0.076 ns           +0.080 / +0.079 ns
   Cell area (goal 422,000; low power  421,403 / 421,030 um2        441,569 (missed) / 433,166
   436,113 um2)                                                     um2
   Synthesized cells                   20,176 / 20,176              21,330 / 21,330
   Hold buffers                        1,017, 2.00% / 1,013, 2.02%  881, 1.66% / 665, 1.28%
   Worst gcell of the column gap       97% (missed) / 60%           93% / 100% (missed)
   Power by sign-off, 103 MHz          8.49 / 8.56 mW               9.20 / 8.96 mW
   Clock, sequential, combinational,   2.34, 4.23, 1.31, 0.61 /     2.87, 4.27, 1.54, 0.52 /
   macros, mW                          2.39, 4.23, 1.32, 0.61       2.69, 4.25, 1.50, 0.52
   Power per access (goal 11.5 mW)     13.75 / 13.81 mW             13.25 / 13.02 mW
   Macros per access (goal 8.0 mW)     5.87 / 5.87 mW               4.57 / 4.57 mW
   Static IR drop, workload            0.041% / 0.041%              0.049% / 0.067%
   Final netlist against its RTL and   equal                        equal (the frozen RTL: with
   the frozen RTL                                                   the gate copies joined)
   ==================================  ===========================  ===========================

The low-power derivative's cell area falls by 8,403 um2: 2,041 um2 in
the clock tree, 2,858 um2 in buffers, 1,889 um2 in logic and 1,775 um2
in hold buffers (runs record of the trials). Its clock power falls by
0.18 mW with fewer balance cells. Its setup slack falls by 0.28 ns and
its SRAM read slack by 0.71 ns, a change that was not traced path by
path. The compact derivative's setup slack falls by
0.35 ns with the placement that the twelve-row mouth gives. Every
configuration still misses the per-access power goal (``tool:`` row of
``tb/pending``).

The clock trees, by ``make check-clocks`` on sign-off's parasitics,
give the following figures: clk insertion over every sink, skew and the
port registers, then reg_clk's insertion. The product's are release
1.11's (section 3.3, Table 6).

.. table:: Table 3. Clock figures of release 1.12

   =======  ==============================  ==============================
   Corner   Compact (compact-26)            Low power (lp-33)
   =======  ==============================  ==============================
   slow     2.146-2.619 / 0.473 /           2.161-2.646 / 0.486 /
            2.437-2.605; 2.463-2.516 ns     2.513-2.609; 2.540-2.618 ns
   typ      1.315-1.635 / 0.320 /           1.325-1.696 / 0.370 /
            1.501-1.605; 1.519-1.560 ns     1.559-1.653; 1.576-1.621 ns
   fast     0.855-1.093 / 0.238 /           0.864-1.158 / 0.293 /
            0.984-1.081; 1.001-1.038 ns     1.022-1.127; 1.049-1.080 ns
   =======  ==============================  ==============================

2.4 Checks
----------

Release 1.12 adds the following make targets.

.. table:: Table 4. Checks of release 1.12

   =============================  ==================================================================
   Target                         What it does
   =============================  ==================================================================
   make drop-write-check          a dropped word on either loop bus or both in each cycle from six
                                  before to three after the core access of a write to ``DROPPED``,
                                  in the start hold-off and after it, judged by reading ``DROPPED``,
                                  at two lanes and one, in the simulator and in Verilator
   make drop-write-planted        the drop-write check on six copies of the RTL with the clear
                                  planted late or held, and with every word a cycle off its place;
                                  all seven are caught
   make read-gate-check           the enable of the core read data's clock gate traced to flops in
                                  the synthesized and final netlists: the AND of the request
                                  synchronizer's second stage and the idle flag, both cleared by
                                  the core reset
   make read-gate-planted         the read-gate check on netlists with the idle flag inverted, the
                                  access from the inverted acknowledge, a hazard term and a lost
                                  reset; all are caught
   =============================  ==================================================================

CI (``make ci``) runs both pairs of targets, the read-gate check on the
synthesized and placed netlists, and runs its steps in lanes side by
side, the three mutant draws of sign-off on five cores each. Run ci-37
at commit b2d2d4d, a fresh clone with an empty HOME on an otherwise idle
machine, passed 4 of 4 steps in 1,285 s (ci-place 87 s, ci-function
1,116 s, ci-equivalence 23 s, ci-early 59 s), against ci-35's 2,224 s;
the draws took 843 s (product), 1,115 s (memory test unit) and 873 s
(low-power wrapper). Run ci-36 at commit 9dde5e2, with the draws on four
cores each and two layout runs beside it, took 1,715 s. The mutant draws
of ci-37 gave 29 of 30 and 19 of 20 over all modules, 27 of 30 and 20 of
20 in the memory test unit, and 30 of 30 and 20 of 20 in the low-power
derivative's buffer and wrapper, as in release 1.11.

2.5 Open items
--------------

- The low-power derivative's column gap holds 6 gcells over the 90%
  target, at most 100% in the north band about two gcell rows above
  its mouth (``tb/pending``); release 1.11's lp-17 held 8 gcells at
  most 93%. A mouth of ten rows held it at 93% but took the cell area
  over its limit (trial lp-34). The cause was not traced.
- The low-power derivative's own proof against the frozen RTL takes the
  final netlist with its gate copies joined by a script that checks
  their structure, since the proof of the netlist as it stands gave no
  answer; sign-off's equivalence check proves the final netlist itself.
- The drop-write check runs on the RTL only, at one ``clk`` period and
  phase, and the read-gate check is one of structure, not of timing
  (verification, section 20.4).
- ``reset_tones`` is not in ``make reset-random`` (verification,
  section 20.4).
- CI took 1,285 s in ci-37 against its aim of 20 minutes.
- Every other open item of release 1.11 (section 3.5) stands.


3 Release 1.11, register port crossing
======================================

3.1 Changes
-----------

Release 1.11 mends three faults of release 1.10's RTL and lays out the
four configurations again from the new RTL (plan, sections 16.8 and 18;
verification, section 20; interface, sections 4 to 6). The changes are
the following:

- RTL (commit 6d6a968, the new frozen RTL, which supersedes bbd3b8a):
  the core reset clears only the first stage of the acknowledge
  synchronizer, so it reaches the ``reg_clk`` front end through the
  second stage and can no longer leave its request and acknowledge
  flops split at a finishing edge, which hung the register port or lost
  a transfer; the core's read data has a clock gate of its own, which a
  core reset can only close; a write to ``DROPPED`` also empties the
  loop's drop backlog and the drops in flight; the projector's checks
  ``moved_exact`` and ``tone_bound`` read only stages that hold a read
  in flight.
- Tests: the runs ``drop_clear`` and ``reset_tones`` in ``make bench``
  and a sixth sign-off bench, and ``make crossing-check`` and ``make
  crossing-planted`` in CI. Each new run fails on release 1.10's RTL.
- Documents: the interface, the specification and the integration sheet
  state the outcomes of the repaired crossing and settle eight places
  where they were false or left a reader to guess.
- Layout: the low-power derivative places the read select of each bit
  beside the bit's SRAM pins (``flow/read_select.tcl``), since on the new
  RTL its release 1.10 flow overflowed global routing by 129 tracks
  (plan, section 16.8). The product and the compact derivative keep
  their flows. Comments of the flow that disagreed with its settings say
  what the settings do. The frozen RTL of the equivalence check is
  6d6a968.

Ports, registers, port cycles, throughput, the memory test, scan,
modes, clocks, outlines, pins and the SRAMs are unchanged.

3.2 Sign-off and hand-off
-------------------------

The release layouts are final-16 (product), compact-23 and lp-17, built
from commit a8ead44. The clean-clone run signoff-24, on a fresh clone
of that commit, built the three layouts in 177 s and then ran each
layout's ``make signoff-layout``, the steps of ``make signoff``, side by
side. It gave SIGNOFF PASS in tarvos_fb, tarvos_fb_120 and
tarvos_fb_compact (28 checks each, the lock not being applicable
outside the workspace) and SIGNOFF OPEN in tarvos_fb_lp, whose cell
area goal stands on its row of ``tb/pending``. The own checks passed
28 of 28 for the product, 11 of 12 for the compact derivative and 22
of 23 for the low-power derivative, each failing its column gap check
on a pending item (section 3.5). The three final DEFs equal the
workspace's, and each run renewed its configuration's record in
``runs/signoff.csv``.

The compact derivative's gap check read 97% at three gcells of the
north band, twelve gcell rows above the stack, where the VDD strap in
the gap takes via stacks at every rail above the mouth of two rows and
the loop's latched settings registers stand over it. A mouth of twelve
rows (commit a28c734, layout compact-24) held the gap at 60% and the
cell area at 421,044 um2, but the clean-clone run signoff-25 read its
reg_clk tree at 2.662 to 2.716 ns at the slow corner against the limit
of 2.7 ns, where the flow had read 2.546 to 2.596 ns after three root
delay cells. Commit cdb6582 takes the setting back, and compact-23
stands.

The release runs release-31 to release-34, ``signoff run --release`` of
each configuration in the workspace with the clone's records, gave
SIGNOFF PASS with all 30 checks for tarvos_fb (release-31),
tarvos_fb_120 (release-32) and tarvos_fb_compact (release-33), and
SIGNOFF FAIL for tarvos_fb_lp (release-34) on its cell area goal alone,
since a release admits no pending item.

``make handoff`` built each layout's views, and every check passed:
handoff-26 (product, 44 views, both grades), handoff-27 (compact, 33
views) and handoff-28 (low-power derivative, 33 views). The SPEFs read
back, the abstracts match the outlines and pins, the supply pins are
unchanged (51 and 53 shapes), the derivative's pin check against the
product passes its 392 items (16 short straps listed), the models in
both modes at every corner match flat timing, and the stand-alone
constraints' pessimism is at most 1 ps.

3.3 Own checks and goals
------------------------

The following table sets each layout against release 1.10. Every figure
comes from the sign-off runs of signoff-24 and signoff-22, and the
per-access figures from ``make sram-power`` on them.

.. table:: Table 5. Release 1.11 against release 1.10

   ==================================  =======================  =======================  =======================
   Figure                              Product, 1.10 / 1.11     Compact, 1.10 / 1.11     Low power, 1.10 / 1.11
   ==================================  =======================  =======================  =======================
   Setup, slow, 9.708 ns               +1.527 / +1.589 ns       +1.331 / +1.227 ns       +1.032 / +0.960 ns
   Setup, slow, 8.333 ns               +0.151 / +0.213 ns       not a grade              not a grade
   Hold, fast                          +0.077 / +0.081 ns       +0.077 / +0.080 ns       +0.075 / +0.080 ns
   Cell area (goal 422,000; low power  417,858 / 418,368 um2    420,560 / 421,403 um2    440,925 / 441,569 um2
   436,113 um2)                                                                          (missed)
   Synthesized cells                   20,148 / 20,108          20,280 / 20,176          21,424 / 21,330
   Hold buffers                        620, 1.27% / 624, 1.20%  844, 1.64% / 1,017,      918, 1.72% / 881, 1.66%
                                                                2.00%
   Worst gcell of the column gap       80% / 87%                90% / 97% (missed)       87% / 93% (missed)
   Power by sign-off, 103 MHz          8.05 / 7.98 mW           8.63 / 8.49 mW           9.37 / 9.20 mW
   Clock, sequential, combinational,   2.05, 4.18, 1.19, 0.61   2.49, 4.23, 1.29, 0.61   3.08, 4.27, 1.50, 0.52
   macros, mW                          / 2.00, 4.19, 1.18,      / 2.34, 4.23, 1.31,      / 2.87, 4.27, 1.54,
                                       0.61                     0.61                     0.52
   Power per access (goal 11.5 mW)     13.30 / 13.23 mW         13.88 / 13.75 mW         13.42 / 13.25 mW
   Power at 120 MHz, by sign-off and   9.34 / 9.27 mW, 15.46 /  not a grade              not a grade
   per access (goal 13.4 mW)           15.39 mW
   Macros per access (goal 8.0 mW)     5.87 / 5.87 mW           5.87 / 5.87 mW           4.57 / 4.57 mW
   Static IR drop, workload            0.048% / 0.052%          0.037% / 0.041%          0.057% / 0.049%
   Unapproved instances                0 / 0                    0 / 0                    0 / 0
   Final netlist against its RTL and   equal                    equal                    equal
   the frozen RTL
   ==================================  =======================  =======================  =======================

The RTL changes add a clock gate, an idle flag and the drop clear to the
register port and the loop, and the synthesized netlists come out 40 to
104 cells smaller than release 1.10's, within synthesis' spread. Power
by sign-off falls by 0.07 to 0.17 mW, most of it in the clock trees.
The low-power derivative's clock falls by 0.21 mW, and its tree's
balance aim by 0.20 ns (2.507 against 2.708 ns): its clk tree reaches
2.587 ns with port registers at 2.429 to 2.558 ns, inside the limit and
window that release 1.10 missed. Lp-17 holds 644 um2 more cell area
than lp-10 and 0.07 ns less setup slack; how much of either the read
selects beside their pins (section 3.1) take was not separated from
the RTL's share. The compact derivative's hold buffers rise from 844 to
1,017 (2.00%, goal 3%). Every configuration misses the per-access goal
as in release 1.10 (``tool:`` row of ``tb/pending``). The workload
writes no ``DROPPED`` and resets no core, so the census (26,416.8
accesses a symbol) and the macros' figures are unchanged.

The clock trees, by ``make check-clocks`` on sign-off's parasitics,
give the following figures: clk insertion over every sink, skew and the
port registers, then reg_clk's insertion.

.. table:: Table 6. Clock figures of release 1.11

   =======  ==============================  ==============================  ==============================
   Corner   Product (final-16)              Compact (compact-23)            Low power (lp-17)
   =======  ==============================  ==============================  ==============================
   slow     2.201-2.638 / 0.437 /           2.131-2.569 / 0.438 /           2.106-2.587 / 0.481 /
            2.498-2.609; 2.513-2.539 ns     2.450-2.556; 2.539-2.582 ns     2.429-2.558; 2.506-2.543 ns
   typ      1.361-1.650 / 0.288 /           1.317-1.609 / 0.292 /           1.295-1.645 / 0.350 /
            1.552-1.642; 1.560-1.578 ns     1.517-1.581; 1.573-1.601 ns     1.512-1.600; 1.554-1.579 ns
   fast     0.899-1.108 / 0.209 /           0.859-1.074 / 0.215 /           0.845-1.112 / 0.267 /
            1.028-1.107; 1.041-1.053 ns     0.972-1.069; 1.050-1.067 ns     0.988-1.083; 1.039-1.052 ns
   =======  ==============================  ==============================  ==============================

3.4 Checks
----------

Release 1.11 adds the following make targets and runs.

.. table:: Table 7. Checks of release 1.11

   =============================  ==================================================================
   Target                         What it does
   =============================  ==================================================================
   make bench                     ``drop_clear`` and ``reset_tones`` besides the earlier runs, 48
                                  runs at two lanes (50 in the low-power derivative)
   make crossing-check            a core reset at every 0.5 ns of a register transfer and 0.05 ns
                                  before each ``reg_clk`` edge, with the front end's flops split
                                  where one of their inputs changes between edges, at two lanes and
                                  one, in the simulator and in Verilator
   make crossing-planted          the crossing check on copies with both synchronizer stages
                                  cleared by the core reset and with the read data's gate open in
                                  reset; both are caught
   =============================  ==================================================================

CI (``make ci``) runs ``make crossing-check`` and ``make
crossing-planted`` and the sixth sign-off bench besides release 1.10's
steps. It passed 4 of 4 steps in run ci-35 at commit f694be2, a fresh
clone with an empty HOME, in 2,224 s (ci-place 83 s, ci-function
1,892 s, ci-equivalence 50 s, ci-early 198 s), over its aim of 20
minutes; ci-32 took 1,138 s. The three mutant draws, which now also run
the sixth sign-off bench, took 1,256 s of it. Run ci-34 at commit
4b1818e passed in 3,466 s beside the four release runs. Its mutant draws gave
29 of 30 and 19 of 20 over all modules, 27 of 30 and 20 of 20 in the
memory test unit, and 30 of 30 and 20 of 20 in the low-power
derivative's buffer and wrapper, as in release 1.10.

3.5 Open items
--------------

- The low-power derivative's cell area goal is missed: 441,569 against
  436,113 um2 (``tb/pending``), and it is not signed off while the goal
  stands. Its column gap holds 8 gcells over the 90% target, at most
  93%, in the gcell column that the west macros' edge cuts, between
  buffer B's back-to-back rows; the cause of the rise from 87% was not
  traced (``tb/pending``).
- The compact derivative's column gap holds 3 gcells over the 90%
  target, at most 97%, in the north band over the gap's VDD strap
  (``tb/pending``); the twelve-row mouth that took it out lengthened
  the reg_clk tree past its limit (section 3.2).
- The testbench cannot place a write to ``DROPPED`` at a known core
  access cycle, so the outcome of a drop in the write's own cycle
  (interface, Table 6) is stated but not run. The core access from a
  reset-cleared idle flag rests on reasoning, since a zero-delay
  simulation cannot show the gate glitch that it removes.
  ``reset_tones`` is not in ``make reset-random``, where a random start
  with the datapath reset released and no reset edge fires its check at
  the first edge (verification, section 20.4).
- The crossing check runs at one clock period and phase by default and
  reads the front end's flops by name, so it is no sign-off bench.
- CI takes 2,224 s against its aim of 20 minutes (ci-35).
- Every open item of release 1.10 (section 4.5) stands but the
  low-power derivative's clock insertion, which now meets its limit and
  window.

4 Release 1.10, frame closing symbol
====================================

4.1 Changes
-----------

Release 1.10 builds the frame closing symbol, which release 1.9 left to
the chip, and rebuilds the four layouts from the new RTL (specification,
sections 2.1 to 2.5; plan, section 17; design review, section 13, before
the RTL; verification, section 19; integration sheet, section 22). The
changes are the following:

- RTL (commit bbd3b8a, the new frozen RTL, which supersedes 4a470fd): the
  register ``CLOSING`` at 0x02C, whose field ``closing_en`` resets to 0
  and is taken at the frame's start with the other mapper settings. With
  it set, the last data symbol of a frame is built as a closing symbol,
  but in PP6 and PP8: edge pilots and a pilot on every carrier with
  k mod Dx = 0 at A_SP, inverted in MISO group 2 where k / Dx is odd
  (the edges where l is odd), and with TR the P2 symbols' reserved set at
  r + K_ext. With the field clear the block is release 1.9's, and every
  earlier case passes unchanged.
- Model and cases: the model's closing symbol, six new runs
  (``map_closing``, ``map_closing_group2``, ``map_closing_sequence``,
  ``map_closing_cut``, ``closing_ace``, ``closing_register``), two of
  them in a fifth sign-off bench.
- Checks: the count check's closing draw with ten closing plants, the
  null-phase timing check on both draws, ``make access-check-closing``
  in the product's own checks, and ``closing_register`` at 8.333 ns.
- Layout: the compact derivative recovers area after detailed placement
  and in two rounds at the tree stage (``flow/place_recover.tcl``,
  ``flow/compact.mk``), which keeps it under the cell area goal (plan,
  section 17.4). The product and the low-power derivative keep their
  flows. The frozen RTL of the equivalence check is bbd3b8a.

Ports, port cycles, the other registers, throughput, the memory test,
scan, modes, clocks, outlines, pins and the SRAMs are unchanged.

4.2 Sign-off and hand-off
-------------------------

The release layouts are final-15 (product), compact-22 and lp-10, built
from commit a96f54a. The clean-clone run signoff-22, ``make signoff`` on
a fresh clone of that commit, built the three layouts once in 1 h 42 min
and gave SIGNOFF PASS in tarvos_fb, tarvos_fb_120 and tarvos_fb_compact
(28 checks each, the lock not being applicable outside the workspace)
and SIGNOFF OPEN in tarvos_fb_lp, whose cell area goal stands on its row
of ``tb/pending``. The own checks passed 28 of 28 (product), 12 of 12
(compact) and 22 of 23 for the low-power derivative, whose clock check failed on its
pending item (section 4.5), so the run's exit status is 2 for the low-power derivative. The three final
DEFs equal the workspace's. Each run renewed its configuration's record
in ``runs/signoff.csv``, since the new RTL moves the timed and excepted
endpoints (4,004 against 3,992) and the compact derivative's setup slack
(+1.331 against +1.052 ns) beyond the record's bands.

The release runs release-27 to release-30, ``signoff run --release`` of
each configuration in the workspace with the clone's records, gave
SIGNOFF PASS with all 30 checks for tarvos_fb (release-27),
tarvos_fb_120 (release-28) and tarvos_fb_compact (release-29), and
SIGNOFF FAIL for tarvos_fb_lp (release-30) on its cell area goal alone,
since a release admits no pending item.

``make handoff`` built each layout's views, and every check passed:
handoff-23 (product, 44 views, both grades), handoff-24 (compact, 33
views) and handoff-25 (low-power derivative, 33 views). The SPEFs read
back, the abstracts match the outlines and pins, the supply pins are
unchanged (51 and 53 shapes), the derivative's pin check against the
product passes its 392 items (16 short straps listed), the models in
both modes at every corner match flat timing, and the stand-alone
constraints' pessimism is at most 1 ps.

4.3 Own checks and goals
------------------------

The following table sets each layout against release 1.9. Every figure
comes from the sign-off runs of signoff-22 and signoff-21, and the
per-access figures from ``make sram-power`` on them.

.. table:: Table 8. Release 1.10 against release 1.9

   ==================================  =======================  =======================  =======================
   Figure                              Product, 1.9 / 1.10      Compact, 1.9 / 1.10      Low power, 1.9 / 1.10
   ==================================  =======================  =======================  =======================
   Setup, slow, 9.708 ns               +1.555 / +1.527 ns       +1.052 / +1.331 ns       +1.121 / +1.032 ns
   Setup, slow, 8.333 ns               +0.180 / +0.151 ns       not a grade              not a grade
   Hold, fast                          +0.080 / +0.077 ns       +0.074 / +0.077 ns       +0.078 / +0.075 ns
   Cell area (goal 422,000; low        416,904 / 417,858 um2    420,142 / 420,560 um2    439,662 / 440,925 um2
   power 436,113 um2)                                                                    (missed)
   Synthesized cells                   20,076 / 20,148          20,147 / 20,280          21,605 / 21,424
   Hold buffers                        595, 1.23% / 620,        914, 1.81% / 844,        737, 1.36% / 918,
                                       1.27%                    1.64%                    1.72%
   Worst gcell of the column gap       83% / 80%                83% / 90%                97% / 87%
   Power by sign-off, 103 MHz          7.99 / 8.05 mW           8.50 / 8.63 mW           9.13 / 9.37 mW
   Clock, sequential, combinational,   2.02, 4.18, 1.17, 0.61   2.38, 4.22, 1.28, 0.61   2.82, 4.25, 1.54, 0.52
   macros, mW                          / 2.05, 4.18, 1.19,      / 2.49, 4.23, 1.29,      / 3.08, 4.27, 1.50, 0.52
                                       0.61                     0.61
   Power per access (goal 11.5 mW)     13.24 / 13.30 mW         13.75 / 13.88 mW         13.18 / 13.42 mW
   Power at 120 MHz, by sign-off and   9.27 / 9.34 mW, 15.40 /  not a grade              not a grade
   per access (goal 13.4 mW)           15.46 mW
   Macros per access (goal 8.0 mW)     5.87 / 5.87 mW           5.87 / 5.87 mW           4.57 / 4.57 mW
   Static IR drop, workload            0.055% / 0.048%          0.041% / 0.037%          0.059% / 0.057%
   Unapproved instances                0 / 0                    0 / 0                    0 / 0
   Final netlist against its RTL and   equal                    equal                    equal
   the frozen RTL
   ==================================  =======================  =======================  =======================

The product's power rises by 0.06 mW, each class by under 0.10 mW. The
compact derivative's clock rises by 0.11 mW: its tree has 36 more
balance delay cells and 23 more of the larger leaf buffers (218 against
182 ``sg13g2_dlygate4sd1_1``, 220 against 197 ``sg13g2_buf_4`` and
``sg13g2_buf_8``), which the placement that the new area recovery leaves
asks of the tree's balance; its sequential and combinational power rise
by 0.01 mW each. The low-power derivative's clock rises by 0.26 mW: its tree has 62 more
balance delay cells (284 against 222) and 27 more of the larger leaf
buffers, since its balance aim rose from 2.480 to 2.708 ns behind the
projector's branch for channel D (section 4.5), and its hold buffers
rose from 737 to 918. Every configuration misses the per-access goal
as in release 1.9 (``tool:`` row of ``tb/pending``). The workload keeps
``CLOSING`` clear, so the census (26,416.8 accesses a symbol) and the
macros' figures are unchanged.

The clock trees, by ``make check-clocks`` on sign-off's parasitics,
give the following figures: clk insertion over every sink, skew and the
port registers, then reg_clk's insertion.

.. table:: Table 9. Clock figures of release 1.10

   =======  ==============================  ==============================  ==============================
   Corner   Product (final-15)              Compact (compact-22)            Low power (lp-10)
   =======  ==============================  ==============================  ==============================
   slow     2.229-2.672 / 0.443 /           2.210-2.658 / 0.448 /           2.360-2.802 / 0.442 /
            2.536-2.656; 2.506-2.560 ns     2.538-2.628; 2.607-2.641 ns     2.673-2.802; 2.522-2.562 ns
                                                                            (missed)
   typ      1.373-1.674 / 0.301 /           1.365-1.687 / 0.322 /           1.454-1.786 / 0.332 /
            1.577-1.646; 1.554-1.590 ns     1.564-1.649; 1.615-1.641 ns     1.664-1.756; 1.566-1.590 ns
   fast     0.900-1.121 / 0.220 /           0.898-1.142 / 0.244 /           0.952-1.211 / 0.259 /
            1.043-1.096; 1.039-1.059 ns     1.019-1.102; 1.072-1.096 ns     1.095-1.186; 1.045-1.059 ns
   =======  ==============================  ==============================  ==============================

The worst path of each class at the slow corner (``make path-classes``
on sign-off's parasitics) is given against release 1.9 in the following
table.

.. table:: Table 10. Worst path of each class, slow corner, release 1.9 / 1.10

   ===================  ====================  ====================  ====================  ====================
   Class                Product, 9.708 ns     Product, 8.333 ns     Compact, 9.708 ns     Low power, 9.708 ns
   ===================  ====================  ====================  ====================  ====================
   SRAM read            +1.555 / +1.526       +0.180 / +0.151       +1.473 / +1.487       +2.135 / +1.812
   SRAM inputs          +5.817 / +5.487       +4.442 / +4.112       +6.112 / +5.929       +4.457 / +5.126
   Buffer read          +3.805 / +3.676       +2.430 / +2.301       +2.738 / +2.367       +1.999 / +2.099
   BIST requests        +3.549 / +3.377       +2.174 / +2.002       +1.566 / +2.093       +1.727 / +1.835
   Buffer requests      +3.022 / +3.165       +1.647 / +1.790       +2.326 / +2.015       +2.076 / +1.593
   Projector            +1.852 / +1.870       +0.477 / +0.495       +1.097 / +1.387       +1.421 / +1.551
   Mapper               +2.925 / +3.519       +1.550 / +2.144       +2.475 / +2.861       +1.122 / +1.522
   Clipper bound        +1.755 / +1.920       +0.380 / +0.545       +1.247 / +1.331       +1.157 / +1.031
   Loop in              +4.424 / +4.376       +3.049 / +3.001       +4.437 / +4.278       +4.297 / +3.513
   Loop out             +3.860 / +3.355       +2.485 / +1.980       +4.140 / +3.883       +3.544 / +3.469
   Cell in              +2.240 / +2.294       +0.865 / +0.919       +1.128 / +1.478       +1.885 / +1.063
   Cell out             +3.495 / +3.686       +2.120 / +2.311       +3.737 / +3.803       +3.742 / +3.681
   reg_clk to clk       +3.646 / +4.023       +2.271 / +2.648       +2.490 / +3.111       +3.513 / +3.462
   clk to reg_clk       +8.477 / +7.743       +7.102 / +6.368       +7.117 / +6.870       +7.471 / +7.844
   ===================  ====================  ====================  ====================  ====================

The mapper's class, which holds the closing logic, gains 0.59 ns in the
product and 0.39 ns in the compact derivative: the closing compare acts
in the setup cycle only, and the layouts placed the mapper's walk closer
to its lists. The closing logic measured +1,050 um2 at whole-block
synthesis (synth-38) and +954 um2 in the product's layout, against the
plan's estimate of about 1,000 um2.

4.4 Checks
----------

Release 1.10 adds the following make targets and draws.

.. table:: Table 11. Checks of release 1.10

   =============================  ==================================================================
   Target                         What it does
   =============================  ==================================================================
   make count-check               the closing draw besides the full draw: 34 configurations, N_FC
                                  cells in every closing symbol and every written word equal to the
                                  model
   make count-planted             13 one-line plants, ten of them in the closing logic, each held
                                  to the counts or words that it must change
   make null-timing-check         both draws
   make access-check-closing      the access count on ``closing_ace`` against its census, at both
                                  lane counts, in the product's own checks
   make bench-120                 ``closing_register`` at 8.333 ns besides the earlier runs
   =============================  ==================================================================

CI (``make ci``) runs the closing draw of the count check and of the
null-phase timing check and the fifth sign-off bench besides release
1.9's steps. It passed 4 of 4 steps in 1,138 s in run ci-32 at commit
60ede5b, a fresh clone with an empty HOME, which holds the release's
code and records (ci-place 43 s, ci-function 1,003 s, ci-equivalence
33 s, ci-early 58 s), within its aim of 20 minutes; ci-31 took 1,033 s.
Its mutant draws gave 29 of 30 and 19 of 20 over all modules, 27 of 30
and 20 of 20 in the memory test unit, and 30 of 30 and 20 of 20 in the
low-power derivative's buffer and wrapper, as in release 1.9.

4.5 Open items
--------------

- The low-power derivative's cell area goal is missed: 440,925 against
  436,113 um2 (``tb/pending``), and it is not signed off while the goal
  stands. Its column gap now holds every gcell under the 90%
  target (87%, closing release 1.9's row), but its clk tree reaches
  2.802 ns at the slow corner against the limit of 2.7 ns, with port
  registers up to 2.802 ns against the window of 2.4 to 2.7 ns: the
  projector's branch for channel D sets the tree's balance aim
  (``tb/pending``).
- Which frames carry a closing symbol, and the closing symbol's pilots,
  inversions and reserved set, rest on the public implementation and
  were not compared with the standard's text; the counts confirm the
  pilots' places and the tones only.
- The closing runs hold their spot carriers at positions from the same
  lists as the generator; no run resets the block in a write to
  ``CLOSING``, and the testbench's read-back of the settings registers
  after a reset in a transfer leaves ``CLOSING`` out (review finding C2).
- Every open item of release 1.9 (section 5.5) stands but the low-power
  derivative's column gap, which now holds every gcell under 90%.

5 Release 1.9, the low-power derivative
=======================================

5.1 Changes
-----------

Release 1.9 adds a fourth configuration, the low-power derivative
``tarvos_fb_lp``, beside the three of release 1.8, which stay as
released (their final DEFs, rebuilt with every shared script change,
equal those of release 1.8 line by line). The derivative builds each
1024x64 SRAM from two of the kit's 512x64 macros and enables only the
macro that holds the word, in the product's outline with the product's
signal pins and full-height supply straps (specification, section 4;
plan, section 16, reviewed before the RTL in design review, section
12). Its checks are described in the verification document, section
18, and what the chip must know in the integration sheet, section 21.
The changes are the following:

- RTL: the derivative's file list takes its own SRAM wrapper
  (``rtl/lp/sram_1024x64.sv``): address bit 3 selects the macro, the
  other macro's enable, write and read stay low, and a select register
  loaded at the read edge passes the read data in the product's cycle.
  The product's RTL text is unchanged; the derivative's frozen RTL is
  the frozen sources with this wrapper.
- Layout (``VARIANT=lp``, ``flow/lp.mk``): eight macro rows of two,
  each SRAM's macros facing each other across a channel of 137.5 um, a
  column gap of 79.04 um and a mouth of eight gcell rows, a placement
  density of 0.55, no diodes at the macro pins (the router's antenna
  repair and check read the kit's antenna areas), area recovery before
  the tree stage and no global-route repair.
- Shared scripts take any number of macro rows and take out the macro
  placer's soft blockages inside channels; they leave the other layouts
  unchanged.
- Checks: a bench model of the 512x64 macro, two memory test runs on
  faults on both sides of the select, an assertion at the macro pins,
  ``make wrapper-check``, the wrapper's own mutant draw, the access
  count's per-macro check and ``make pin-check``.

Function, ports, port cycles, registers, throughput, the memory test
and its results, scan ports and chains, modes and clocks are the
product's. The 120 MHz grade is the product's only.

5.2 Sign-off and hand-off
-------------------------

The release layouts are final-14 and compact-21 of release 1.8 and
lp-9. The clean-clone run signoff-21, ``make signoff`` on
a fresh clone of commit 9f141e1, built the three layouts once in
1 h 26 min and gave SIGNOFF PASS in tarvos_fb, tarvos_fb_120 and
tarvos_fb_compact (28 checks each, the lock not being applicable
outside the workspace) and SIGNOFF OPEN in tarvos_fb_lp: 27 checks
passed and its cell area goal stands open on its row of ``tb/pending``.
The own checks passed 27 of 27 (product), 12 of 12 (compact) and 22 of
23 for the derivative, whose column gap check failed on its pending
item, so the run's exit status is 1. The three final DEFs equal the
workspace's (final-14, compact-21 and lp-9). Later commits change
records, documents, the hand-off's outline setting of the derivative
and the resolution of its picture only.

The release runs release-23 to release-26, ``signoff run --release`` of
each configuration in the workspace on the same layouts with the
clone's records, gave SIGNOFF PASS with all 30 checks, the lock and the
record included, for tarvos_fb (release-23), tarvos_fb_120 (release-24)
and tarvos_fb_compact (release-26), and SIGNOFF FAIL for tarvos_fb_lp
(release-25): 29 checks passed, and the cell area goal fails, since a
release admits no pending item.

``make handoff VARIANT=lp`` built the derivative's views in run
handoff-22 (33 views), and every check passed: the SPEFs read back,
the abstract against the outline and pins, the pin check against the
product's abstract in place of the supply table (392 items, 16 short
straps listed as the derivative's difference), the models in both modes
at every corner against flat timing, and the stand-alone constraints'
pessimism (at most 1 ps). The product's and the compact derivative's
views stand from handoff-20 and handoff-21, since their layouts are
unchanged.

5.3 Own checks and goals
------------------------

The following table gives the derivative's own checks and goals against
the product's. Every figure of the derivative comes from the sign-off
of lp-9 unless the last column names another run.

.. table:: Table 12. Own checks and goals of the low-power derivative

   ==================================  ======================  ====================  ====================  ============
   Check or goal                       Limit                   Product (final-14)    Derivative (lp-9)     Run
   ==================================  ======================  ====================  ====================  ============
   Power on the workload, by sign-off  11.5 mW                 7.99 mW               9.13 mW               signoff-21b
   Power, per access                   11.5 mW (own goal)      13.24 mW (missed)     13.18 mW (missed)     signoff-21b
   Macros, per access                  8.0 mW                  5.87 mW               4.57 mW               signoff-21b
   Macros without the data's savings   for the chip's budget   8.78 mW (8.90 mW      6.49 mW (6.58 mW      census-2
                                                               extended)             extended), clock
                                                                                     pins
   Clock, sequential, combinational    rise over 0.10 mW       2.02, 4.18, 1.17 mW   2.82, 4.25, 1.54 mW   signoff-21b
                                       traced                                        (traced, plan 16.5)
   Cell area                           436,113 um2             416,904 um2           439,662 um2           signoff-21b
                                                                                     (missed)
   Hold buffers                        3% of cell area         595, 1.23%            737, 1.36%            signoff-21b
   Worst gcell of the column gap       90% after global        83%                   97% (missed)          signoff-21b
                                       routing
   Global route overflow               none                    0                     0                     signoff-21b
   Clock insertion, skew (slow)        2.7 ns, 0.6 ns          2.622 ns, 0.404 ns    2.569 ns, 0.453 ns    signoff-21b
   Port registers (slow)               2.4 to 2.7 ns           2.466 to 2.572 ns     2.418 to 2.569 ns     signoff-21b
   Static IR drop, workload            3% per rail             0.055%                0.059%                signoff-21b
   Static IR drop, macros at the       3% per rail             0.055% (8.90 mW)      0.060% (6.58 mW)      ir-budget-5
   data-independent figure
   Current density, supply grid        within the LEF's        Metal1 29.4%          Metal1 35.1%          ir-budget-5
                                       limits
   Memory test, by sign-off            for the chip            14.16 mW              13.03 mW              test-power-10
   Footprint, signal pins,             the product's           reference             392 items equal, 16   checks-lp-1
   full-height straps                                                                short straps listed
   Unapproved instances                0 at every stage        0                     0                     signoff-21b
   Final netlist                       equal to its RTL and    equal                 equal                 signoff-21b
                                       frozen RTL
   ==================================  ======================  ====================  ====================  ============

The following table sets the derivative against the product at
103 MHz (final-14, signoff-20).

.. table:: Table 13. The low-power derivative against the product

   ====================================  ===========================  ===========================
   Figure                                Product (final-14)           Derivative (lp-9)
   ====================================  ===========================  ===========================
   Die, core                             4,932,847 / 4,812,805 um2    the same
   Cells and macros over the core        52.2% placed                 58.9% placed, 59.0% final
   Setup, slow, 9.708 ns / hold, fast    +1.555 / +0.080 ns           +1.121 / +0.078 ns
   clk sinks / skew / ports; reg_clk,    2.218-2.622 / 0.404 /        2.116-2.569 / 0.453 /
   slow                                  2.466-2.572; 2.530-2.624 ns  2.418-2.569; 2.539-2.612 ns
   The same, typical                     1.356-1.633 / 0.277 /        1.298-1.642 / 0.344 /
                                         1.553-1.602; 1.570-1.626 ns  1.509-1.642; 1.577-1.619 ns
   The same, fast                        0.881-1.102 / 0.221 /        0.840-1.112 / 0.272 /
                                         1.025-1.070; 1.047-1.085 ns  0.987-1.112; 1.053-1.082 ns
   Power by sign-off                     7.99 mW                      9.13 mW
   Clock, sequential, combinational,     2.02, 4.18, 1.17, 0.61 mW    2.82, 4.25, 1.54, 0.52 mW
   macros
   Per access: macros, total             5.87, 13.24 mW               4.57, 13.18 mW
   Cell area                             416,904 um2                  439,662 um2
   Hold buffers                          595, 1.23%                   737, 1.36%
   Wire length                           1.872 m                      2.649 m
   Global route overflow                 none                         none
   Static IR drop, workload              0.055%                       0.059%
   ====================================  ===========================  ===========================

The worst path of each class at the slow corner (``make path-classes``
on sign-off's parasitics) is given in the following table.

.. table:: Table 14. Worst path of each class at 9.708 ns, slow corner

   ===================  ====================  ====================
   Class                Product (final-14)    Derivative (lp-9)
   ===================  ====================  ====================
   SRAM read            +1.555 ns             +2.135 ns
   SRAM inputs          +5.817 ns             +4.457 ns
   Buffer read          +3.805 ns             +1.999 ns
   BIST requests        +3.549 ns             +1.727 ns
   Buffer requests      +3.022 ns             +2.076 ns
   Projector            +1.852 ns             +1.421 ns
   Mapper               +2.925 ns             +1.122 ns
   Clipper bound        +1.755 ns             +1.157 ns
   Loop in / out        +4.424 / +3.860 ns    +4.297 / +3.544 ns
   Cell in / out        +2.240 / +3.495 ns    +1.885 / +3.742 ns
   reg_clk to clk       +3.646 ns             +3.513 ns
   clk to reg_clk       +8.477 ns             +7.471 ns
   ===================  ====================  ====================

.. image:: images/tarvos_fb_lp_final.png
   :width: 200
   :alt: Final layout of the low-power derivative

The final layout of the derivative's current release (lp-33, release
1.12), with its sixteen macros in eight rows and the logic in the
channels and the north band.

5.4 Checks
----------

Release 1.9 adds the following make targets. ``make checks
VARIANT=lp`` runs the derivative's own checks: those of the compact
derivative, the SRAM model check of both sizes, the access count with
its plants and scoreboard, the power-up runs, the assertion plants, the
wrapper check and the pin check with their plants.

.. table:: Table 15. Checks of release 1.9

   ========================  ==================================================================
   Target                    What it does
   ========================  ==================================================================
   make wrapper-check        the derivative's SRAM wrapper against the product's on the bench's
                             models in every cycle, directed and random accesses
                             (wrapper-check-planted: two planted copies)
   make pin-check            the derivative's abstract against the product's: footprint, every
                             signal pin and full-height strap (pin-check-planted: one pin moved)
   ========================  ==================================================================

CI (``make ci``) now places the three layouts side by side, proves the
derivative's placed netlist, runs its early check, the lock, design and
bench checks of its configuration, the wrapper's mutant draw, the
wrapper check with its plants and the derivative's assertion plants,
access count and power-up runs, and prints its time by step. It passed
4 of 4 steps in 1,182 s in run ci-30 at commit 39df16e (ci-place 51 s,
ci-function 1,062 s, ci-equivalence 17 s, ci-early 52 s), and 4 of 4 steps in 1,033 s in run
ci-31 at commit 5eba3ff, which holds the release's code and records
(ci-place 35 s, ci-function 927 s, ci-equivalence 17 s, ci-early
53 s).

5.5 Open items
--------------

- The derivative's cell area goal is missed: 439,662 against
  436,113 um2 (``tb/pending``), and the derivative is not signed off
  while it stands. Its column gap holds 9 gcells over the 90% target
  (97%).
- The derivative saves 0.06 mW of the product's 13.24 mW per access:
  its macros draw 1.30 mW less, and its clock tree's balance cells and
  the repair of its longer wires take back the rest (plan, section
  16.5). The per-access goal of 11.5 mW stays missed in every
  configuration.
- The detection of the wrapper's select faults by the memory test rests
  on review runs; the wrapper check runs one seed.
- Every open item of release 1.8 (section 6.6) stands.

6 Release 1.8, the standard's 8K carrier map
============================================

6.1 Changes
-----------

Since release 1.0 the continual pilot sets, the reserved carriers and
the frame-level PN sequence had been stand-ins of the standard's size
and shape. Release 1.8 builds the standard's 8K carrier map, with values
transcribed from a public implementation of the standard (GNU Radio's
DVB-T2 pilot generator) and held to the standard's counts of data cells
(specification, sections 2.1 to 2.5; plan, section 15, reviewed before
the RTL in design review, section 11). Its checks are described in the
verification document, section 17, and what the chip must know in the
integration sheet, sections 19 and 20. The changes are the following:

- Continual pilots: the standard's set per pattern, the same carriers in
  both modes plus extended mode's additions; PP6, which the standard has
  at 8K only for other FFT sizes, has none.
- Scattered pilots in extended mode count their phase from K_ext.
- Reserved carriers of data symbols follow the scattered pilots (s(l));
  P2 symbols reserve their own 72 carriers, with TR on or off, and have
  band, MISO edge and partner pilots, so each holds 4,398 cells.
- The reference sequence starts at w(48) in normal mode, the PN chips
  are the standard's, and group 2 inverts only the continual pilots on
  pilot-bearing carriers with k / Dx odd.

Ports, registers, timing at the ports, the memory BIST, the SRAM access
rules of release 1.7, outlines, signal and supply pins are unchanged.
The workload still takes 43,444 cycles a symbol, within 93,000. The RTL
of this release (commit 4a470fd) is the frozen RTL, and ``make
equivalence-frozen`` proves each final netlist equal to it. It
supersedes release 1.7's (commit 1f0d59c), whose map was the stand-in.

The derivative's layout came to 422,922 um2 with the new RTL, over the
goal of 422,000 um2, and now recovers area before its tree-stage repair
(plan, section 15.4): 420,142 um2 at +1.052 ns of setup slack.

6.2 Sign-off and hand-off
-------------------------

The release layouts are final-14 (product) and compact-21 (derivative).
The clean-clone run signoff-20, ``make signoff`` on a fresh clone of
commit 2257793, built both layouts once and gave SIGNOFF PASS in all
three configurations with their records in 1 h 7 min 22 s (28 checks
each, the lock not being applicable outside the workspace). Every own
check of both layouts passed (``make checks``, 27 of 27 for the product
and 12 of 12 for the derivative). Both final DEFs equal those of the
workspace's runs final-14 and compact-21. Later commits change records
and documents only.

The release runs release-20, release-21 and release-22, ``signoff run
--release`` of each configuration in the workspace on the same layouts
with the clone's records, passed all 30 checks each, the lock and the
record included. The first try of release-21 failed one gate-level run
(``counters``, no verdict printed) when the machine's disk filled up
under the parallel runs; run again, it passed. As releases of over
10,000 cells they leave out the kit's extra DRC rules. The blocks carry
no metal fill, so density is left to the chip.

``make handoff`` built the views of both layouts in runs handoff-20
(product) and handoff-21 (derivative), and every check passed: the
models against flat timing in both modes at every grade, the abstract
against the outline and pins, the supply pins against release 1.6 (51
and 53 shapes unchanged) and the stand-alone constraints' pessimism (at
most 1 ps). The derivative's shift-mode item of release 1.7 is closed:
the flat timing had taken a recovery path of ``rst_n`` ahead of a worse
clock gating check on the same clock, since the timer returns one path
for each path group in the order of the groups; it now takes each
port's path of least slack (run handoff-18 showed it on the release 1.7
layouts).

6.3 Own checks and goals
------------------------

The README's table gives the specification's targets. The following
table gives the own checks of the layouts, the footprint and the goals
of release 1.8 alone. Every figure comes from signoff-20 unless the last
column names another run.

.. table:: Table 16. Own checks and goals of release 1.8

   ==================================  ======================  ====================  ==================  ===================  ============
   Check or goal                       Limit                   Product, 103 MHz      Product, 120 MHz    Derivative, 103 MHz  Run
   ==================================  ======================  ====================  ==================  ===================  ============
   Cell area                           release goal            416,904 um2           same layout         420,142 um2          signoff-20
                                       422,000 um2
   Macros on the workload, per access  release goal 8.0 mW at  5.87 mW               6.84 mW             5.87 mW              signoff-20
                                       103 MHz
   Macros without the data's savings   for the chip's budget   8.78 mW (8.90 mW      10.23 mW (10.37     8.78 mW (8.90 mW)    census-2
                                       (plan, section 14.1)    extended)             mW)
   Clock, sequential, combinational    rise over 0.10 mW       none (-0.24 mW)       none (-0.28 mW)     none (-0.34 mW)      signoff-20,
                                       traced, against                                                                        signoff-18
                                       release 1.7
   Worst gcell of the column gap       release goal 90% after  83%                   same layout         83%                  signoff-20
                                       global routing
   Static IR drop, macros at 8.90 mW   3% per rail             0.055%                                    0.041%               ir-budget-3,
                                                                                                                              ir-budget-4
   Footprint, signal and supply pins   those of release 1.7    unchanged (LEF        same layout         unchanged (LEF,      handoff-20,
                                                               check, 337 pins,                          DEF, slot, supply    handoff-21
                                                               supply pins)                              pins)
   Global route overflow               none before detailed    0                     same layout         0                    signoff-20
                                       routing
   Unapproved instances                0 at synthesis, tree,   0, 0, 0, 0            same layout         0, 0, 0, 0           signoff-20
                                       routing, final
   Final netlist                       equal to the RTL and    equal                 equal               equal                signoff-20
                                       the frozen RTL of
                                       release 1.8
   Carrier tables                      the standard's figures  45 of 45 (make        same RTL            same RTL             table-1
                                                               table-check)
   Cells and words per symbol          the standard's counts,  248 symbols,          same RTL            same RTL             count-1
                                       the model's words       851,384 words (make
                                                               count-check)
   Null-phase timing                   N_null + 2 cycles       248 of 248 symbols    same RTL            same RTL             count-1
   Carrier map runs on the netlist     pass                    7 of 7                same layout         7 of 7               signoff-20
   SRAM accesses against the census    equal (make             every pass equal,     same RTL            same RTL             signoff-20
                                       access-check)           both lane counts
   ==================================  ======================  ====================  ==================  ===================  ============

The macros' figures are counted once per access (``make sram-power``).

6.4 Against release 1.7
-----------------------

The figures of release 1.8 against those of release 1.7 are given in the
plan, section 15.8 (Tables 36 and 37): cell area 415,240 to 416,904 um2
(product) and 417,303 to 420,142 um2 (derivative); setup at 8.333 ns
+0.157 to +0.180 ns; power by sign-off 8.26 to 7.99 mW (product) and
8.87 to 8.50 mW (derivative); totals per access 13.59 to 13.24 mW and
14.20 to 13.75 mW. The memory test draws 14.16 mW at 103 MHz and 16.46 mW at 120 MHz (product) and 14.64 mW (derivative) by sign-off's power check on the memory test's window (14.18, 16.49 and 14.58 mW in release 1.7), and the floor with no symbol in flight is 2.88 and 3.33 mW (product) and 3.21 mW (derivative).

The clock figures of the release layouts (``make check-clocks``,
insertion over every sink, skew, and the port registers at the slow
corner) are given in the following table.

.. table:: Table 17. Clock figures of release 1.8

   ==========  ==========================================  =========================================
   Corner      Product: clk sinks / skew / ports; reg_clk  Derivative: clk sinks / skew / ports;
                                                           reg_clk
   ==========  ==========================================  =========================================
   slow        2.218-2.622 / 0.404 / 2.466-2.572;          2.233-2.649 / 0.416 / 2.515-2.644;
               2.530-2.624 ns                              2.510-2.565 ns
   typical     1.356-1.633 / 0.277 / 1.553-1.602;          1.380-1.643 / 0.263 / 1.532-1.643;
               1.570-1.626 ns                              1.556-1.592 ns
   fast        0.881-1.102 / 0.221 / 1.025-1.070;          0.903-1.098 / 0.195 / 0.989-1.098;
               1.047-1.085 ns                              1.040-1.060 ns
   ==========  ==========================================  =========================================

6.5 Checks
----------

Release 1.8 adds the following make targets. ``make checks`` runs the
carrier map runs on each final netlist, and for the product also the
table, count and null-phase checks with their plants. The differential
run against release 1.6 (``make diff-check``) has left ``make checks``
and the CI, since every pilot now differs; its result stands for
release 1.7.

.. table:: Table 18. Checks of release 1.8

   ========================  ==================================================================
   Target                    What it does
   ========================  ==================================================================
   make table-check          every carrier set and the PN chips against the standard's entry
                             counts, sums, sums of squares and CRC-32 (table-planted: two
                             planted slips)
   make count-check          cells and tones per symbol of the model and the mapper against the
                             standard's counts, and every written word against the model
                             (count-planted: three planted faults)
   make null-timing-check    one cycle per null word between the last write and ``fill_done``
                             (null-timing-planted: the null phase one word short)
   make map-netlist          the seven carrier map runs on a final netlist
   ========================  ==================================================================

CI (``make ci``) now runs the table check and its plants, the count
check and the null-phase check in place of the differential run's short
draw. It passed 4 of 4 steps in 882 s in run ci-28 at commit 2257793, and in
657 s in run ci-29 at commit 610e7b8, which holds the release's
documents.

6.6 Open items
--------------

- The power goals are missed by the per-access count, as in release
  1.7 (``tool:`` row of ``tb/pending``): 13.24 against 11.5 mW at
  103 MHz, 15.40 mW against 13.4 mW at 120 MHz, and 13.75 mW in the
  derivative.
- The macros' 5.87 mW rests on the testbench's data; without it they
  draw 8.78 mW (8.90 mW in extended mode), over the goal of 8.0 mW.
- The rules that no count of cells decides rest on the public
  implementation and were not compared with the standard's text: the
  K_ext / Dx term of the reserved shift (PP7 and PP8), the group-2
  inversion of continual pilots, the reference offset and P2 pilot
  signs, and the frame closing symbols, which the block does not build.
- Every other open item of release 1.7 (section 7.8) stands, but the
  derivative's shift-mode timing model (closed) and the stand-in
  tables (replaced).

7 Release 1.7, SRAM access energy
=================================

7.1 Changes
-----------

Release 1.7 is the power release that follows the ``tool:`` row of
release 1.6. Counted once per access, the SRAMs drew more than half of
the block's power. Release 1.7 leaves out the SRAM accesses that change
no buffer word and no port value, and rebuilds both layouts from the new
RTL (plan, section 14, reviewed before the RTL in design review, section
10). Its checks are described in the verification document, section 16,
and the chip's power figures in the integration sheet, sections 17 and
18. The changes are the following:

- The mapper no longer writes the null words between the two halves of
  the carrier range (687 words in normal and 639 in extended mode), but
  spends their cycles as before. The loop sends them as null cells
  without reading them, and the projector neither reads nor writes them.
- The projector neither reads nor writes a word whose corrections are
  zero, and writes back only a cell that its rule moved.
- Every port keeps its behavior in every cycle. A differential run
  drives release 1.6's RTL beside the new one through every case of the
  locked testbench at both lane counts and compares every output in
  every cycle (``make diff-check``).

Per symbol of the workload the SRAMs take 26,747 accesses in place of
45,056, and the macros draw 5.98 mW at 103 MHz by the per-access count
(10.54 mW in release 1.6, against a goal of 8.0 mW). Without the savings
that rest on the testbench's data (zero and unchanged corrections) they
would draw 8.78 mW, or 8.90 mW in extended mode.

The RTL of this release (commit 1f0d59c) is the frozen RTL, and ``make
equivalence-frozen`` proves each final netlist equal to it. It
supersedes the frozen RTL of release 1.5 (commit 43e3587), which made
every access.

7.2 Sign-off and hand-off
-------------------------

The release layouts are final-13 (product) and compact-18 (derivative).
The clean-clone run signoff-18, ``make signoff`` on a fresh clone of
commit 8aeb2b5, built both layouts once and gave SIGNOFF PASS in all
three configurations with their records in 1 h 13 min 52 s (28 checks
each, the lock not being applicable outside the workspace). Every own
check of both layouts passed (``make checks``, 21 of 21 for the product
and 11 of 11 for the derivative). Both final DEFs equal those of the
workspace's runs final-13 and compact-18 line by line. Later commits
change records and documents only.

The release runs release-17, release-18 and release-19, ``signoff run
--release`` of each configuration, passed all 30 checks each. As
releases of over 10,000 cells they leave out the kit's extra DRC rules.
The blocks carry no metal fill, so density is left to the chip. CI
(``.ci/run`` on a fresh clone with an empty HOME) passed 4 of 4 steps in
690 s in run ci-27 at commit abfb83f, which holds the release's
documents, and in 783 s in run ci-26 at commit 8aeb2b5.

``make handoff`` built the views of both layouts in runs handoff-16
(product) and handoff-17 (derivative). Every check of the product's
views passed. Of the derivative's, the timing model of shift mode failed
its comparison with flat timing, because it asks 24 ps (typical) and 21
ps (fast) more recovery time at ``rst_n`` than flat timing does, against
a tolerance of 20 ps. Every other check passed, and the supply pins of
both layouts equal release 1.6's.

7.3 Own checks and goals
------------------------

The README's table gives the specification's targets. The following
table gives the own checks of the layouts, the footprint and the goals
of release 1.7 alone. Every figure comes from signoff-18 unless the last
column names another run.

.. table:: Table 19. Own checks and goals of release 1.7

   ==================================  ======================  ====================  ==================  ===================  ============
   Check or goal                       Limit                   Product, 103 MHz      Product, 120 MHz    Derivative, 103 MHz  Run
   ==================================  ======================  ====================  ==================  ===================  ============
   Macros on the workload, per access  release goal 8.0 mW at  5.98 mW               6.97 mW             5.99 mW              signoff-18
                                       103 MHz
   Macros without the data's savings   for the chip's budget   8.78 mW (8.90 mW      10.23 mW (10.37     8.78 mW (8.90 mW)    signoff-18
                                       (plan, section 14.1)    extended)             mW)
   Clock, sequential, combinational    release goal +0.10 mW   -0.67 mW              -0.77 mW            -0.35 mW             signoff-18,
                                       against release 1.6                                                                    signoff-17
   Worst gcell of the column gap       release goal 90% after  87%                   same layout         77%                  signoff-18
                                       global routing
   Static IR drop, macros at 8.90 mW   3% per rail             0.049%                                    0.040%               ir-budget-1,
                                                                                                                              ir-budget-2
   Supply current density              within the technology   18.7% of a rail's                         35.8%                ir-budget-1,
                                       LEF's limit, at the     limit                                                          ir-budget-2
                                       macros' budget
   Footprint, signal and supply pins   those of release 1.6    unchanged (LEF        same layout         unchanged (LEF,      handoff-16,
                                                               check, 337 pins,                          DEF, slot, supply    handoff-17
                                                               supply pins)                              pins)
   Global route overflow               none before detailed    0                     same layout         0                    signoff-18
                                       routing
   Unapproved instances                0 at synthesis, tree,   0, 0, 0, 0            same layout         0, 0, 0, 0           signoff-18
                                       routing, final
   Final netlist                       equal to the RTL and    equal                 equal               equal                signoff-18
                                       the frozen RTL of
                                       release 1.7
   Scan chains of the final netlist    every chain, with       8 of 8                same layout         8 of 8               signoff-18
                                       capture
   Memory BIST on the final netlist    pass, clean and with a  pass                  same layout         pass                 signoff-18
                                       fault
   Unknowns after power-up and reset   none at a port, the     none (make            none (make          same RTL             xpower-1,
                                       clipper or an SRAM      xcheck-power, 15 of   xcheck-120)                              signoff-18
                                                               15)
   Clock-ratio runs                    pass at the grade's     pass                  5 of 5 at 8.333 ns  as the product       signoff-18
                                       period                                        (make bench-120)
   Ports against release 1.6           no difference in any    73 of 73 runs (make   same RTL            same RTL             diff-1
                                       cycle                   diff-check)
   SRAM accesses against the census    equal (make             every pass equal,     same RTL            same RTL             access-1
                                       access-check)           both lane counts
   ==================================  ======================  ====================  ==================  ===================  ============

The macros' figures are counted once per access (``make sram-power``).
The current density is an own check against the technology LEF.

7.4 Against release 1.6
-----------------------

The figures of release 1.7 against those of release 1.6 are given in the
following table (plan, section 14.7, and the run record of release 1.7).
Release 1.6 was measured on final-12 and compact-17 (signoff-17),
release 1.7 on final-13 and compact-18 (signoff-18). The memory test's
figures by sign-off come from runs test-power-5 to test-power-8. The
access counts are averages over the workload's symbols, rounded. The
path figures are the worst setup path of each class at the slow corner
at 9.708 ns.

.. table:: Table 20. Release 1.7 against release 1.6

   ============================================  ===================  ===================  ===================  ===================
   Figure                                        Product, 1.6         Product, 1.7         Derivative, 1.6      Derivative, 1.7
   ============================================  ===================  ===================  ===================  ===================
   SRAM fill writes a workload symbol            4,096                3,409                4,096                3,409
   Symbol and output pass reads, each of four    4,096                3,409                4,096                3,409
   Correction pass reads, three passes           4,096                2,565, 2,566, 2,567  4,096                2,565, 2,566, 2,567
   Correction pass writes, three passes          4,096                807, 753, 445        4,096                807, 753, 445
   Macros per access, 103 MHz                    10.54 mW             5.98 mW              10.54 mW             5.99 mW
   Macros per access, 120 MHz                    12.28 mW             6.97 mW
   Macros by sign-off, 103 MHz                   1.75 mW              0.65 mW              1.75 mW              0.65 mW
   Clock, sequential, combinational              2.27, 4.48, 1.53 mW  2.02, 4.26, 1.33 mW  2.39, 4.54, 1.64 mW  2.46, 4.34, 1.42 mW
   Total per access, 103 MHz                     18.82 mW             13.59 mW             19.11 mW             14.20 mW
   Total per access, 120 MHz                     21.89 mW             15.81 mW
   Total by sign-off, 103 MHz                    10.03 mW             8.26 mW              10.32 mW             8.87 mW
   Total by sign-off, 120 MHz                    11.65 mW             9.59 mW
   Energy a workload symbol, per access          8.34 uJ              6.02 uJ              8.47 uJ              6.29 uJ
   Energy a symbol over the floor, per access                         4.77 uJ                                   4.85 uJ
   Memory test by sign-off, 103 MHz              14.29 mW             14.18 mW             14.61 mW             14.58 mW
   Memory test per access, 103 MHz                                    30.03 mW                                  30.42 mW
   Cell area                                     417,308 um2          415,240 um2          420,435 um2          417,303 um2
   SRAM read at 8.333 ns                         +0.070 ns            +0.155 ns
   SRAM read                                     +1.445 ns            +1.530 ns            +1.493 ns            +1.480 ns
   SRAM inputs                                   +6.120 ns            +5.678 ns            +5.370 ns            +6.479 ns
   Buffer read                                   +3.143 ns            +3.812 ns            +2.829 ns            +2.963 ns
   BIST requests                                 +3.561 ns            +3.362 ns            +2.814 ns            +2.663 ns
   Clipper                                       +2.100 ns            +1.852 ns            +1.632 ns            +1.593 ns
   Loop in, loop out                             +4.255, +3.891 ns    +4.433, +3.909 ns    +4.400, +4.143 ns    +4.110, +4.095 ns
   Cell in, cell out                             +2.566, +3.629 ns    +2.492, +3.359 ns    +1.638, +3.392 ns    +1.603, +3.871 ns
   reg_clk to clk, clk to reg_clk                +4.103, +8.091 ns    +3.666, +7.400 ns    +3.069, +7.695 ns    +3.320, +8.391 ns
   Hold buffers                                  643                  711                  976                  965
   ============================================  ===================  ===================  ===================  ===================

The energy of a symbol over the floor is defined in the integration
sheet, section 17.2. Release 1.6's open item on the product's clock
power (+0.08 mW over release 1.5) no longer applies, because the clock
network fell to 2.02 mW from 2.27 mW. The cause of the fall was not
traced, so the item is closed by the figure and not by a fix (plan,
section 14.7).

7.5 Product and derivative
--------------------------

The two layouts of release 1.7 are compared at 103 MHz in the following
table (signoff-18). The path classes are the worst setup path of each
class at the slow corner from ``make path-classes`` on sign-off's
parasitics (plan, section 14.7).

.. table:: Table 21. Product and derivative at 103 MHz, release 1.7

   ===========================================================  ========================================  ========================================
   Figure                                                       Product                                   Derivative
   ===========================================================  ========================================  ========================================
   Die area, core area                                          4,932,847 um2, 4,812,808 um2              3,920,400 um2, 3,807,812 um2
   Utilization, cells and macros over the core                  52.5%                                     66.4%
   SRAM read into its capture register                          +1.530 ns (+0.155 ns at 8.333 ns)         +1.480 ns
   SRAM address and data in                                     +5.678 ns                                 +6.479 ns
   Buffer requests (loop, projector, mapper)                    +3.088 ns (+1.713 ns at 8.333 ns)         +2.541 ns
   Projector stages                                             +1.711 ns (+0.336 ns at 8.333 ns)         +1.511 ns
   Buffer read, and BIST compare                                +3.812 ns (+2.437 ns at 8.333 ns)         +2.963 ns
   BIST requests into the buffers' registers                    +3.362 ns (+1.987 ns at 8.333 ns)         +2.663 ns
   Clipper bound                                                +1.852 ns                                 +1.593 ns
   Loop inputs, outputs                                         +4.433, +3.909 ns                         +4.110, +4.095 ns
   Cell inputs, outputs                                         +2.492, +3.359 ns                         +1.603, +3.871 ns
   reg_clk to clk, clk to reg_clk                               +3.666, +7.400 ns                         +3.320, +8.391 ns
   clk insertion, slow, typical, fast                           2.207-2.590, 1.362-1.620, 0.895-1.086 ns  2.103-2.602, 1.293-1.639, 0.847-1.086 ns
   clk skew, slow, typical, fast                                0.383, 0.258, 0.191 ns                    0.499, 0.346, 0.239 ns
   clk port registers, slow, typical, fast                      2.488-2.590, 1.531-1.612, 1.004-1.085 ns  2.447-2.580, 1.547-1.595, 0.987-1.061 ns
   reg_clk, slow, typical, fast                                 2.606-2.652, 1.620-1.648, 1.084-1.101 ns  2.555-2.600, 1.580-1.611, 1.053-1.071 ns
   Clock network, sequential, combinational, macros (sign-off)  2.02, 4.26, 1.33, 0.65 mW                 2.46, 4.34, 1.42, 0.65 mW
   Tie cells                                                    513                                       510
   Signal wire                                                  1,872,901 um                              1,986,689 um
   ===========================================================  ========================================  ========================================

The buffer requests are the paths from the loop, the projector and the
mapper into the buffers' registers.

7.6 Pictures
------------

Both layouts hold the eight SRAMs in four rows at the south-west, with
the channel registers at their pins and the clock trunk in the east
column. The product keeps the mapper, clipper and register port in its
north region. The derivative's north band is 193 um high, so its mapper
stands in channel B and the north band, and its clipper in the east
column. In both, the memory BIST's two compares stand in two small boxes
in channel B. The derivative's final layout is shown in Figure 1.

.. figure:: images/tarvos_fb_compact_final.png
   :width: 300px
   :alt: Final layout of tarvos_fb_compact

   Figure 1. Compact derivative, 1,980 by 1,980 um (layout compact-26
   of release 1.12)

Figures 2 and 3 give the share of the vertical tracks (Metal2 and
Metal4) that global routing uses in each gcell, blue at none, green at
half, yellow at 90% and red at full. The column gap lies between the
white lines, and the macros are grey. The yellow stripes are the power
straps' via stacks. ``make gap-picture`` draws them.

.. figure:: images/tarvos_fb_gap_congestion.png
   :width: 300px
   :alt: Vertical track usage of tarvos_fb after global routing

   Figure 2. Vertical track usage of the product after global routing (run final-13)

.. figure:: images/tarvos_fb_compact_gap_congestion.png
   :width: 300px
   :alt: Vertical track usage of tarvos_fb_compact after global routing

   Figure 3. Vertical track usage of the derivative after global routing (run compact-18)

7.7 Checks
----------

The checks of the SRAM accesses and the power figures of release 1.7 are
run by the make targets in the following table. ``make checks`` runs the
own checks of a layout: cells, clocks, tie nets, gap usage, hold share,
utilization, scan, the memory BIST on the final netlist, four-state
reset, equivalence with the frozen RTL and the macros' power goal. For
the product it adds the clock-ratio runs, the SRAM model check at its
full draw and the RTL checks of release 1.7 (differential run, access
count and scoreboard with their plants, power-up runs, assertions).

.. table:: Table 22. Checks of release 1.7

   ======================  ==================================================================
   Target                  What it does
   ======================  ==================================================================
   make sram-power         SRAM power with each access's energy counted once, on sign-off's
                           activity, against the block's goals and the macros' goal of 8.0 mW
   make check-macro-power  the macros' goal of 8.0 mW alone, with its PASS or FAIL line
   make diff-check         every output against release 1.6's RTL in every cycle, over every
                           case at both lane counts (DIFF_DRAW=short for CI)
   make access-check       each SRAM's reads and writes per symbol and pass against the
                           census, with the written-word scoreboard (access-planted,
                           access-scoreboard, access-scoreboard-planted)
   make xcheck-power       four-state runs from power-up in both carrier-mode orders, with no
                           unknown at a port, the clipper or an SRAM
   make assertion-check    each assertion of the access skips fired by its planted fault
   make test-power-idle    the power floor, with no symbol in flight
   make ir-budget          the static drop with the macros at 8.90 mW, and the supply current
                           density
   make path-classes       the worst setup path of each path class at the slow corner
   ======================  ==================================================================

CI (``make ci``) places the product at 8.333 ns and the derivative at
9.708 ns with their floorplan and scan checks, and runs the coverage and
mutants once over all modules and once in the memory BIST unit alone. It
also runs the clock-ratio runs at 8.333 ns, the SRAM model check at its
short draw, the differential run's short draw, the access count, the
power-up runs and the assertion plants, the equivalence of both placed
netlists with the RTL, and the early sign-off checks on both placed DEFs
(the product's at both periods).

7.8 Open items
--------------

Two goals of the release are missed, and the ``tool:`` row of
``tb/pending`` gives them. Counted once per access (``make
sram-power``), the product draws 13.59 mW on the workload at 103 MHz
against its goal of 11.5 mW, and 15.81 mW at 120 MHz against 13.4 mW
(the derivative 14.20 mW). Sign-off's own power check, which weighs the
SRAM's access states as if they were independent, gives 8.26, 9.59 and
8.87 mW. Both counts are estimates from a simulation's activity. The
fill and the read passes of the carrier words alone need more than the
goal leaves for the macros (plan, section 14.6). The macro goal of the
release, 8.0 mW by the per-access count, is met (5.98 mW).

The other open items are the following:

- The macros' 5.98 mW rests on the testbench's data. Its neighbor
  returns another bin's residue, so many corrections are zero. Without
  those savings the macros draw 8.78 mW (8.90 mW in extended mode), over
  the 8.0 mW goal. The chip's budgets take that figure (integration
  sheet, section 17.3).
- The derivative's shift-mode timing model gives ``rst_n`` a recovery
  check 24 ps (typical) and 21 ps (fast) above flat timing, over the
  hand-off check's tolerance of 20 ps (handoff-17). The model is the
  pessimistic side. Its cause inside the router's model writer was not
  traced. The product's views, and the derivative's in function mode,
  agree within the tolerance.
- The continual-pilot, reserved-carrier and frame-level PN tables are
  stand-ins of the standard's size and shape, generated by
  ``scripts/gen_tables.py``, because the standard's text was not at hand
  (specification, section 2.3). They stay stand-ins until the text is at
  hand.
- The sign-off draw places no mutant in the new skip logic. Mutants that
  only add an access would survive the locked testbench, and the
  access-count check's plants answer each class (verification, section
  16.5). The written-word scoreboard sees extra reads only, and the
  differential run is two-state.
- The access count is held to the census on the workload only. The
  census models no restart, no reset inside a pass and no abandoned
  fill.
- Current density is checked on supply nets only, against the technology
  LEF's limits at minimum width (at most 18.7% of a rail's limit in the
  product and 35.8% in the derivative), because the kit's layout-rules
  document could not be read on this machine. Signal nets' current
  density and crosstalk are not checked.
- The router's tree builder and repairs give every tied SRAM pin its own
  tie cell again (tools document, section 3). The flow shares them again
  after each such stage, and only ``make check-ties`` on the final DEF
  shows that they stay shared.
- Synthesis area moves by about 2% with any change of the RTL text.
  Release 1.7 synthesizes at high effort, and the cell-area margins are
  6,760 um2 (product) and 4,697 um2 (derivative).
- ``bist_clean`` fails at 8.333 ns, because it cannot place its second
  test's status read. The BIST runs stay at 9.708 ns in the bench, and
  the 120 MHz test power takes the first test of ``bist_netlist``.
- The memory BIST does not test retention, coupling between SRAMs, the
  SRAMs' own BIST port, or the read select registers (scan tests those).
  Coupling within a word is detected by type only. No run places a fault
  in the capture or read select registers, and the hand-back of the
  buffers under ``scan_mode`` is not observed.
- The timing models time the reset pins by their recovery checks, not by
  the block's reset bounds. The stand-alone SDC's credit per output was
  shown to replace the first delay in the router's timer only.
- The clock-ratio runs at 8.333 ns run at the right period only because
  the two-state simulator takes the first ``+period_ns``. Sign-off runs
  both extra benches in coverage and mutants only.
- The scan test runs without delays and masks the bits fed by SRAM read
  data, which the memory BIST tests. The load-cycle test of ``CLIPPED``
  rests on the synchronizer latency of the RTL.
- The loop windows' port registers load in every cycle and stay ungated.
  Power comes from a simulation without cell delays, so glitch power is
  left out.
- The frozen-RTL check and the differential run need git history, so the
  frozen check is not in CI (the differential run's short draw is).

8 Release 1.6, gap margin and shared tie cells
==============================================

Release 1.6 gives the column gap between the macro columns its margin,
with the two macros of a row 57.44 um apart, and shares the tie cells of
the SRAM pins (design review, section 9, plan, section 13, verification,
section 15, and integration sheet, section 16). Its product layout
final-12 has a worst gap gcell of 87% and 511 tie cells. The layouts
final-12 and compact-17 were signed off in the clean-clone run
signoff-17 and the release runs release-14 to release-16, and their
views were built in runs handoff-14 and handoff-15. The product's clock
power was left open at +0.08 mW over release 1.5, and release 1.7 closed
that item (section 7.4). The placed product of release 1.6 is shown in
Figure 4.

.. figure:: images/tarvos_fb_placed.png
   :width: 300px
   :alt: Placed layout of tarvos_fb, release 1.6

   Figure 4. Placed product, release 1.6 (placement of final-12)

The channel registers stand at the macro pins, the stream-out and loop
registers in the east column, and the mapper, clipper and register port
in the north region. The column gap and the tie nets are checked by the
make targets in the following table.

.. table:: Table 23. Checks of the column gap and the tie nets

   ==================  ======================================================================
   Target              What it does
   ==================  ======================================================================
   make gap-usage      the router's usage of the column gap after global routing, held to 90%
   make gap-demand     the nets through the column gap by class
   make gap-picture    the picture of the vertical usage after global routing, gap marked
   make check-ties     every tie net of the final DEF: loads, span, wire per gate, none in
                       the gap
   ==================  ======================================================================

9 Release 1.5, memory BIST
==========================

Release 1.5 adds the memory BIST, which is started and read through the
register port and tests every word of the eight SRAMs with March C- at
the core clock (design review, section 8, plan, section 12,
verification, section 14, and integration sheet, section 15). Its RTL,
commit 43e3587, was the frozen RTL until release 1.7. The layouts
final-11 and compact-16 were signed off in the clean-clone run
signoff-15 and the release runs release-11 to release-13. The memory
BIST and the testbench's SRAM model are checked by the make targets in
the following table.

.. table:: Table 24. Checks of the memory BIST

   ======================  ==================================================================
   Target                  What it does
   ======================  ==================================================================
   make bist-netlist       a clean memory test, then one with a placed fault, on a final
                           netlist
   make sram-model-check   the testbench's SRAM model against the kit's
                           (SRAM_CHECK_DRAW=short or full)
   make test-power         power of the final layout during the memory test, at both periods
   ======================  ==================================================================

10 Release 1.4, compact derivative
==================================

Release 1.4 adds the compact derivative of the same design in a square
slot of 1,980 by 1,980 um, signed off at 103 MHz beside the product
(design review, section 7, plan, section 11, verification, section 13,
and integration sheet, section 14). The derivative's layout compact-14
and the product's final-9 were signed off in the clean-clone run
signoff-13 and the release runs release-8 to release-10, and their views
were built in runs handoff-8 and handoff-9. Layout targets take
``VARIANT=compact`` for the derivative.

11 Release 1.3, 120 MHz grade
=============================

Release 1.3 signs off the product's layout as a 120 MHz grade (design
review, section 6, plan, section 10, and verification, section 12). Its
layout final-9 was signed off at 103 and 120 MHz in the clean-clone run
signoff-11 and the release runs release-6 and release-7. ``make
bench-120`` runs the testbench runs that the clock ratio can change at
8.333 ns, and ``make xcheck-120`` the four-state reset check at that
period.

12 Release 1.2, clipped-sample count
====================================

Release 1.2 adds the clipped-sample count as an ECO on the release 1.1
layout (design review, section 5, plan, section 9, and verification,
section 11). The clean-clone run signoff-10 rebuilt the release 1.1
database and applied the ECO (layout eco-1), and the release run
release-5 signed it off with the ECO's own configuration.

13 Release 1.1, power recovery
==============================

Release 1.1 is the power recovery (design review, section 4, plan,
section 8, and integration sheet, section 11). Its layout final-8 was
signed off in the clean-clone run signoff-9 and the release run
release-4.

14 Release 1.0, first release
=============================

Release 1.0 is the first full pass to GDS with sign-off, and the RTL
freeze. It closes the cases of the plan review (R1 to R6 and S1 to S6)
and the closure findings C1 to C4 (design review, sections 2 and 3), and
adds the hand-off views and the integration sheet. Its layout final-5
was signed off in the clean-clone run signoff-6 and the release run
release-1.
