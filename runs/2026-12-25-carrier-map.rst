.. ----------------------------------------------------------------
.. 2026-12-25-carrier-map.rst
.. The standard's 8K carrier map, release 1.8
.. ----------------------------------------------------------------

===================================================
Run record: the standard's carrier map, release 1.8
===================================================

1 Map and mapper
================

The model and the table generator were rewritten first, and the model's
map was rebuilt by script from the specification's rules for every
pattern, mode, TR setting and l mod Dy: every count of cells was the
standard's (C_DATA, C_DATA - 72 with TR, 4,398 per P2 symbol), and no
reserved carrier fell on a pilot. The RTL then passed 32 of the 33
regenerated runs at once. The counters run failed on the bench's wait
for a gate::

   BENCH FAIL: cell source never reached cell 65535 at 6470872000

Its 65,536 frame-start cells each abandon a P2 symbol, and the walk to a
P2 symbol's first cell now passes the MISO edge pilots (about ten
cycles where the stand-in map took seven), which is more than the
bench's 600,000 cycles for one gate. The case now sends them in two
halves. The clipper case had asserted a symbol with an odd number of
cells whose last cell lies on an even bin; only PP6 has odd counts in
the standard's map, and its last cell lies on carrier K_max - 1, so the
case takes PP6 and no longer asks for the even bin.

A trial synthesis of the mapper alone (area-1) put the P2 partner pilots
into the walk rather than into 70 more table entries, which saved
545 um2.

2 Layouts
=========

Both layouts were built from the new RTL before its commit (final-14
and compact-19), in under two minutes of layout time each. Sign-off in
the workspace passed every check of both but the record of release 1.7's
figures. The derivative's cell area, however, was 422,922 um2, over the
goal of 422,000 um2. Counted by cell kind against release 1.7's
compact-18, the rebuffering cells of timing repair had grown by 230
(+2,252 um2) and the fanout buffers by 86 (+628 um2). The tree stage's
repair showed why::

   release 1.7:  2b |  643 | 823 | 218 | ... |  1.474 | ...
   release 1.8:  2bx|    0 | 597 |   0 | ... |  1.532 | ...

In release 1.7 its buffer step took out 726 buffers; in release 1.8 the
same step would have cost 0.04 ns of 1.57 ns of slack and was taken
back. The derivative now recovers area before that repair.

.. table:: Table 1. Area recovery trials, derivative

   ==========  =========================================  ==========  ============  ==============
   Trial       Setting                                    Overflow    Setup (ns)    Cell area
   ==========  =========================================  ==========  ============  ==============
   compact-19  none                                       0           +1.488        422,922 um2
   compact-20  recover power 100%, margin 0.8 ns          2 tracks    stopped
   compact-21  recover power 50%, margin 1.0 ns           0           +0.960        420,142 um2
   ==========  =========================================  ==========  ============  ==============

The setup figures are the router's at the ECO's end; sign-off gave
compact-21 +1.052 ns. The product's final DEF is the same with and
without the hook, which only the derivative's settings turn on.

3 Hand-off
==========

The derivative's shift-mode model of release 1.7 had failed its check
with ``rst_n`` 24 ps (typical) and 21 ps (fast) over flat timing. A
probe of the flat shift constraints at typical showed two path groups
for ``rst_n`` rising into ``clk``::

   u_buffer_a.select_q[1]$_DFF_PP0_/RESET_B  slack 37.116535  required 41.241672  arrival 4.125136
   u_regs.u_file.u_access_gate.u_icg/GATE   slack 37.092598  required 40.830090  arrival 3.737490

The flat timing took the first path returned, the recovery path of the
group ``asynchronous`` (1.328 ns), while the model's arc is the worst
check, the clock gating check of the group ``clk`` (1.352 ns). Flat
timing and the in-context run now take the path of least slack. Run
handoff-18 on the release 1.7 layouts passed every check with all twelve
models unchanged, and handoff-20 and handoff-21 on the release layouts
pass too.

4 Checks
========

The table check (table-1), the count and null-phase checks (count-1)
and the carrier map runs (map-1) passed, and each was seen to fail on
its plants. A design review finding (N1) showed that counts cannot see
a wrong offset of the reserved list; the count check now also compares
every written word with the model, and its third plant (extended P2
symbols with the normal-mode offset) fails no count and 16
configurations by word. The access count against the recount of the
census (census-2) matched every row.

5 Verdicts
==========

The clean clone of commit 2257793 (signoff-20) built both layouts once
in 1 h 7 min 22 s, with final DEFs equal to those of final-14 and
compact-21, and ran every own check (27 of 27 for the product, 12 of 12
for the derivative). A first clean clone (signoff-19, commit 8610296)
was stopped after 19 minutes, once compact-19 showed the derivative
over the goal.

::

   SIGNOFF PASS tarvos_fb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tarvos_fb_120: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tarvos_fb_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The release runs, ``signoff run --release`` in the workspace on the same
layouts with the clone's records::

   SIGNOFF PASS tarvos_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tarvos_fb_120: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tarvos_fb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first try of the 120 MHz release run stopped in a gate-level run
when the disk filled up (``counters``: the bench printed no verdict); the
rerun passed. The layouts' hand-off views (handoff-20, handoff-21) pass
every check. The memory test draws 14.16 and 16.46 mW (product, 103 and
120 MHz) and 14.64 mW (derivative) by sign-off's power check (runs
test-power-10 and test-power-11); with the macros at 8.90 mW the static
drop is 0.055% and 0.041%, and the supply current density at most 29.4%
and 32.2% of a Metal1 limit (ir-budget-3, ir-budget-4).

Not checked: the rules that no count decides against the standard's
text; the kit's extra DRC rules (left out over 10,000 cells); density.
