.. ----------------------------------------------------------------
.. 2026-12-26-closing.rst
.. Release 1.10 runs, frame closing symbol
.. ----------------------------------------------------------------

===========================================
Run record: frame closing symbol, 1.10
===========================================

Trials
======

The closing logic came to +1,050 um2 at whole-block synthesis
(synth-38) and the product's trial cl-1 to 417,858 um2, +954 um2, at
+0.157 ns by the router's timer at 8.333 ns. The compact derivative's
trial cl-2 came to 423,933 um2 and its last global route was a track
over in the projector's lanes::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (950.4, 1267.2) (979.2, 1296.0) um: 113% of what detailed routing can fill

Its placed cells were within 490 um2 of release 1.9's, and the growth
came at the tree stage, whose recovery took back its first two moves
whole and removed no buffer (release 1.9 removed 509 and put in 283)::

        0 |       0 |       0 |        0 |  ... |    1.240 |
      1sx |       0 |       0 |        0 |  ... |    1.194 |
      2bx |       0 |       0 |        0 |  ... |    1.194 |

A lower margin, every path or fewer kinds of move changed nothing
(cl-3 to cl-7). A second round, which starts from the first one's
result, removed 249 buffers (cl-8, 422,307 um2), and recovery after
detailed placement removed 566 and put in 264 (cl-15, 420,560 um2 at
+1.216 ns). The placement hook first sized into 20 unapproved cells
(cl-13), since the stage loads the design without the flow's list of
cells not to use; the hook now gives it that list. The derivative's
flow takes cl-15.

.. table:: Compact derivative, release 1.9 and the trials

   ===========  ============  ============  ===========  ===========
   Layout       Placed cells  Final cells   Buffers      Setup
   ===========  ============  ============  ===========  ===========
   compact-21   401,993 um2   420,142 um2   2,173        +1.052 ns
   cl-2         402,483 um2   423,933 um2   2,527        +1.192 ns
   cl-8         402,483 um2   422,307 um2   2,332        +1.205 ns
   cl-15        399,594 um2   420,560 um2   2,164        +1.216 ns
   ===========  ============  ============  ===========  ===========

The low-power derivative from the new RTL (cl-17) holds 440,925 um2,
1,263 um2 over lp-9. With cl-15's recovery (cl-18) its placed cells fell
by 5,070 um2 but its global route was a track over; it was stopped, as
the release asks no new attempt at that derivative's goal.

Release
=======

The clean-clone run signoff-22 at a96f54a (1 h 42 min) gave SIGNOFF PASS
in tarvos_fb, tarvos_fb_120 and tarvos_fb_compact and SIGNOFF OPEN in
tarvos_fb_lp (cell area goal pending); own checks 28 of 28, 12 of 12 and
22 of 23 (the low-power derivative's clock check failed on its pending clk insertion of 2.802 ns). Workspace runs before it, with the trials' layouts, failed
only the record check, as expected for a new RTL::

   fail excepted_endpoints: 4004, recorded as 3992 (within 0.02)
   fail setup_slack_ns: 1.3312, recorded as 1.0521 (within 0.194)

The clone renewed the records, and the release runs release-27 to
release-29 passed all 30 checks; release-30 failed tarvos_fb_lp on its
cell area goal alone. The hand-off runs handoff-23 to handoff-25 passed
every check.

The low-power derivative's clock check failed at the slow corner::

   FAIL slow clk     insertion 2.360 to 2.802 ns over 3406 sinks (limit 2.7)
   FAIL slow clk     port registers 2.673 to 2.802 ns over 347 (target 2.4 to 2.7)

Its balance aim rose from 2.480 to 2.708 ns, set by the projector's
branch for channel D (96 registers, 78 in lp-9), which stands beside the
gate in channel C, so its tree crosses a macro row::

   clock_balance: clk aim 2.708 ns, 315 cells added, 0 removed
   clk round 1: 2.708 clk_gate3_channel_d_branch 96 sinks, next 2.411

Trial lp-11 placed every such branch at the centre of its registers;
the wire from the gate to the branch is outside the tree builder's list
and stayed unbuffered, and the aim rose to 4.609 ns. It was stopped and
the item stands in ``tb/pending``. The flow's files were restored and
lp-10 rebuilt equal to the clone's, line by line.

Not checked: the kit's extra DRC rules (over 10,000 cells) and metal
density; a reset in a write to ``CLOSING``; the closing runs' spot
positions come from the generator's lists.
