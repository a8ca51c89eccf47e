.. ----------------------------------------------------------------
.. 2026-12-26-compact-gap.rst
.. Compact gap mouth and reg_clk root delays
.. ----------------------------------------------------------------

=====================================================
Run record: compact gap mouth and reg_clk root delays
=====================================================

Cause
=====

The compact derivative's reg_clk tree stands beside its pin in the
north band (registers at x = 1,050 to 1,250 um, y = 1,930 to 1,960 um),
far from the column gap. The twelve-row mouth of compact-24 changed the
placement around it, and the trees under the front end's two clock
gates came out longer. The read gate stood 40 um further east, the
builder's first buffer under it 100 um away, and the tree stage's
balance put a buffer ahead of the load gate to match. From the root
buffer to the port registers the tree took 0.816 to 0.870 ns against
0.728 to 0.771 ns in compact-23, on sign-off's parasitics. The ECO's
root delays are there to take up such a change. Its first round
wanted 0.15 ns more at the root of compact-24 and made four moves for
it (compact-23: one), but the cells it added took 0.29 ns once routed.

The ECO and sign-off extract with the same rules file and cut
resistances, read the same slow Liberty files and scale the capacitance
by the same 1.12. The difference lies in the stage. Each trial of the
first round's root delay takes a root cell out and puts it back as a
new cell, so the nets of all but two of the ten root cells of
compact-24 carried no parasitics when the round chose its moves. A
replay of that step on compact-24's routed database gave the same
reading as the ECO::

   clock_balance: reg_clk 3 root delay cells added, 1 removed, port registers from 2.546 ns, latest sink 2.596 ns

On those bare nets the timer read each delay cell at 0.198 to 0.203 ns
and each sg13g2_buf_2 at 0.095 to 0.118 ns. Routed, the same chain gave
0.203 to 0.224 ns and 0.107 to 0.124 ns, and reached the root buffer
0.138 ns later (1.862 against 1.724 ns). The trees under the root
matched within 5 ps in both readings. compact-23 needed one move and
read 0.06 ns early. The flow's extraction of a final database reads
reg_clk about 0.027 ns later than sign-off's (compact-24: 2.689 to
2.742 ns against 2.662 to 2.716 ns), which errs on the safe side of the
upper limit.

The window of 2.4 to 2.7 ns is checked by ``make check-clocks``, which
reads sign-off's SPEF where a sign-off run of the layout has left one,
with the derates of the constraints. Sign-off's own clock check lists
each clock's mean arrival at its port registers about 5% below those
figures, as the late derate of 1.05 would account for (compact-24:
reg_clk 2.563 ns), and checks the port skew and the clock slew, not the
window.

Fix
===

The mouth of twelve rows stays. The second ECO round, on the routed
result of the first, now reads the root chain once, works out its moves
from the routed delay of each root cell, and only then makes them
(``ECO_ROOT_RECENTRE``, set in the compact settings alone). A first
try that ran the round-1 procedure again in round 2 (compact-25)
misread once more, by the same 0.12 ns::

   compact-25  clock_balance: reg_clk 1 root delay cells added, 1 removed, port registers from 2.491 ns, latest sink 2.544 ns
               eco: final  reg_clk port registers 2.613 to 2.666 ns, latest sink 2.666 ns
   compact-26  eco: reg_clk port registers from 2.689 ns, latest sink 2.742 ns on routed wires; 1 root cell moves, expected from 2.486 ns, latest 2.540 ns
               eco: final  reg_clk port registers 2.488 to 2.542 ns, latest sink 2.542 ns

compact-26 took one delay cell out of the reg_clk root and moved no
clk root cell. Its layout is compact-24's up to the ECO.

The following table gives the figures of the four layouts. The clock
figures are ``make check-clocks`` on the parasitics of the sign-off run
named (``--only clocks`` for compact-25 and compact-26); setup and hold
of compact-26 come from ``--only slack,electrical``.

.. table:: Compact derivative, mouth and root delays

   ======================  ===========  ===========  ===========  ===========
   Figure                  compact-23   compact-24   compact-25   compact-26
   ======================  ===========  ===========  ===========  ===========
   Worst gcell of gap      97%          60%          60%          60%
   reg_clk by the ECO      2.478-2.520  2.546-2.596  2.491-2.544  2.486-2.540
   reg_clk, slow           2.539-2.582  2.662-2.716  2.584-2.638  2.463-2.516
   clk port registers      2.450-2.556  2.437-2.605  2.437-2.605  2.437-2.605
   clk insertion, skew     2.569, 0.438 2.619, 0.473 2.619, 0.473 2.619, 0.473
   Setup, slow             +1.227       +0.875       not run      +0.875
   Hold, fast              +0.080       +0.075       not run      +0.076
   Cell area (um2)         421,403      421,044      not run      not run
   Sign-off runs           signoff-24   signoff-25   clocks-25    clocks-26,
                                                                  slack-26
   ======================  ===========  ===========  ===========  ===========

Sign-off's size check was not run on compact-26. The Liberty area of
its cells, less the 169 to 176 um2 by which that sum exceeds sign-off's
figure on compact-23 and compact-24, is about 421,030 um2.

Checks
======

``make checks VARIANT=compact`` on compact-26 passed 11 of 12. It read
the clocks on the flow's own extraction, because no full sign-off run
was made, and ``check-macro-power`` failed for want of sign-off's
activity and report. The product's and the low-power derivative's final
DEF files, built again with the changed ECO script, are byte for byte
those of final-16 and lp-17.

Not done
========

No full sign-off run was made of compact-26, so DRC, LVS, antennas,
power, IR drop, the SRAM read figure and the cell area by sign-off are
unchecked. The placement of the latched settings registers off the
strap and a mouth between two and twelve rows were not tried. The first
round's root delay, which the product and the low-power derivative use
too, still reads its chain without wires.
