.. ----------------------------------------------------------------
.. 2026-12-26-lp-area.rst
.. Low-power derivative cell area, trials lp-18 to lp-34
.. ----------------------------------------------------------------

==========================================
Run record: low-power derivative cell area
==========================================

The low-power derivative's release layout lp-17 holds 441,569 um2 of
cells, 5,456 um2 over the specification's limit of 436,113 um2, after
the trials of release 1.9 (plan, section 16.3). Trials lp-18 to lp-34
brought it to 433,166 um2 (lp-33) with two changes: one multiplexer
cell for each read select, held beside its pins through global
placement, and a copy of a clock gate for each region of its bank. Each
trial ran at four threads unless named otherwise, from synthesis to GDS
or until global routing overflowed. Cell areas are the sum of the cell
areas in the final DEF without fill and decap cells, which gives
sign-off's count for final-16 and lp-17. Setup (slow corner) and hold
(fast corner) are the ECO's final figures on its own extraction.

Cause
=====

The tree stage delays every group of registers to the arrival of the
latest group, the aim. ``clock_tree.tcl`` gives a gated bank whose
registers lie in two or more regions (a channel or the north band,
which the macro rows part) one branch buffer per region beside its one
gate, so the far regions are reached across one to three macro rows.
In lp-22 the projector's gate stood in channel C at y = 1,382 um, and
its branch to 25 registers in the north band set the aim::

   clock_balance: clk round 1 clk_gate4_north_branch                     25 sinks mean 2.595 ns
   clock_balance: clk round 1 clk_gate4_channel_c_branch                200 sinks mean 2.176 ns +sg13g2_dlygate4sd1_1
   clock_balance: clk aim 2.595 ns, 320 cells added, 0 removed

Most groups arrived near 2.0 ns, so the balance delayed them by up to
0.6 ns with 320 cells.

Synthesis maps each of the 512 read selects to an AND2 or NOR2B with an
A21O behind it, 21.77 um2. One ``sg13g2_mux2_1`` takes 18.14 um2 and a
single load on the select, so the swap also leaves select buffers and
inverters without loads. Placed freely, the multiplexers gathered east
of the column gap as the pairs had in lp-12, and global routing
overflowed in channel C, mostly at x = 936 to 950 um (lp-20)::

   read_mux: 512 read selects replaced by sg13g2_mux2_1, 161 select buffers and inverters deleted
   FAIL global route overflow 136 tracks (limit 0), as the last route reports

The placer repairs timing during global placement, and
``GPL_KEEP_OVERFLOW`` decides which of its buffers and sizes stay: none
at 0, those of its late pass at 0.2, and those of both passes when it
is unset (lp-17). At 0 the placed netlist held 10,578 to 12,722 um2
less, but global routing overflowed in channel C east of the gap every
time (lp-18, lp-21, lp-23 and lp-28), and after the tree stage the
difference had shrunk to between 6,715 um2 less and 1,023 um2 more.

Fix
===

``flow/read_mux.tcl`` (the derivative's ``PRE_GLOBAL_PLACE_TCL``)
replaces each bit's pair by a multiplexer on the SRAM's select register
before global placement and deletes the select buffers and inverters
left without loads. Each multiplexer stands FIRM midway between the
SRAM's two macros at the x of its bit's pins, so global placement draws
the capture registers to it, and ``read_select.tcl`` releases it before
detailed placement. The placer keeps its late pass alone
(``GPL_KEEP_OVERFLOW`` 0.2). With both, lp-24 routed without overflow at
437,365 um2, still 1,252 um2 over the limit (c7c7532).

``flow/gate_copies.tcl`` (``PRE_CTS_TCL``, which then runs
``clock_tree.tcl``) gives each region of a bank that spans regions a
copy of the gate on the same clock, enable and test enable, at the
centre of that region's registers. The gate keeps the region that holds
most of them. lp-33 has eight copies, three of the projector's gate and
one each of the mapper's clock, settings and skid entry gates, the
clipper's gate and the memory test unit's gate. ``PLACE_HOOKS`` and
``TREE_HOOKS`` in ``flow.mk`` key the stages on these files for the
derivative alone, so the product's and the compact derivative's stage
keys do not change (6177067). The copies on lp-22's placement (lp-27)
gave the following figures at the tree stage. Neither trial routed.

.. table:: Tree stage on the placement of lp-22, without and with gate copies

   ==========================  ============  ============
   Figure at the tree stage    lp-22         lp-27
   ==========================  ============  ============
   Clock gate copies           none          10
   Balance aim, clk            2.595 ns      2.008 ns
   Balance cells               320           96
   Hold buffers                921           680
   Clock tree                  13,675 um2    9,845 um2
   Hold buffers, area          7,566 um2     5,712 um2
   All cells                   441,349 um2   432,812 um2
   Global route overflow       13 tracks     10 tracks
   ==========================  ============  ============

In lp-33 the clipper's gate (428 registers) set the aim at 2.149 ns, and
the stage added 129 balance cells.

The copies have no gate in the RTL to pair with, and the proof of
lp-33's final netlist against the frozen RTL came out undecided, with
the copies listed as registers without a partner. For the derivative,
``make equivalence-frozen`` now first runs
``scripts/merge_gate_copies.py``. It shows that each copy takes its
gate's clock, enable and test enable through buffers, delay cells and
inverter pairs alone, replaces the copy by a buffer on the gate's
output, and the proof runs on that joined netlist. On lp-33 it joined
eight copies and the joined netlist was proved equal to the frozen RTL.
On a copy of lp-33's final netlist with another enable on the memory
test unit's channel D copy, the script stopped::

   FAIL merge_gate_copies: u_bist.u_gate.u_icg_channel_d/GATE is reached from ('_01916_', False), its gate's from ('_01279_', False)

Trials
======

The following table lists the trials. Overflow is that of the stage's
last global route.

.. table:: Low-power derivative, cell area trials

   =====  ===================================================  ========  ========  =========
   Trial  Change                                               Overflow  Setup     Cell area
                                                               (tracks)  (ns)      (um2)
   =====  ===================================================  ========  ========  =========
   lp-18  lp-17, ``GPL_KEEP_OVERFLOW`` 0                       10
   lp-19  lp-17, more area recovery at the tree stage          1
   lp-20  multiplexers placed freely                           136
   lp-21  lp-20, ``GPL_KEEP_OVERFLOW`` 0                       116
   lp-22  multiplexers FIRM at their pins                      13
   lp-23  lp-22, ``GPL_KEEP_OVERFLOW`` 0                       44
   lp-24  lp-22, ``GPL_KEEP_OVERFLOW`` 0.2                     none      +0.567    437,365
   lp-25  lp-23, cells spread again after the placer's repair  none      +0.007    439,255
   lp-26  lp-24 with gate copies                               none      +0.583    433,166
   lp-27  lp-22 with gate copies                               10
   lp-28  lp-23 with gate copies                               44
   lp-29  lp-27 at eight threads                               10
   lp-30  placement region for the mapper's continual table    127
   lp-31  lp-17, selects swapped after global placement        none      +0.406    439,007
   lp-32  lp-31 with gate copies                               none      +0.785    438,009
   lp-33  lp-26 at eight threads (adopted)                     none      +0.583    433,166
   lp-34  lp-33, gap mouth of ten gcell rows                   none      +0.665    436,158
   =====  ===================================================  ========  ========  =========

lp-18 to lp-23 and lp-27 to lp-29 stopped at global routing. lp-19 kept
lp-17's placement byte for byte and had 144 um2 fewer cells after the
tree stage, which left one track of overflow in channel C. lp-25 routed,
but the later repairs put the area back and left setup at +0.007 ns.
lp-31 let the placer place the pairs and swapped them afterwards, and
routed at 439,007 um2. In lp-32, with the other groups at 2.006 ns or
earlier, the loop's settings gate, on its own 123 registers in the
north band, set the aim::

   clock_balance: clk round 1 u_loop.u_settings_gate.u_icg              123 sinks mean 2.286 ns

lp-34 took the worst gcell of the gap from 100% to 93% with one gcell
over 90%, but its cells exceed the limit by 45 um2, and it was not
taken.

lp-26's routed netlist is byte for byte lp-33's, with the same cell
classes. lp-29 gave lp-27's aim, balance cells, hold buffers and
overflow, and a further run of lp-27 at two threads gave its placed DEF
and tree stage netlist byte for byte. That run was built into lp-26's
folder, so lp-26's final DEF is no longer at hand. lp-31 was built in
the folder named for trial 30 and lp-32's log is named for trial 31.
No folder or log of lp-30 was found, and its overflow is from the trial
notes alone, as is the cell area of lp-32, whose build was overwritten.

Results
=======

The following table gives the cell area by class of the product's
release layout and of lp-17, lp-24 and lp-33, with the count of hold
buffers in parentheses.

.. table:: Cell area by class, um2

   ===================  ============  ============  ============  ============
   Class                final-16      lp-17         lp-24         lp-33
   ===================  ============  ============  ============  ============
   Flops, clock gates   221,081       221,702       221,647       221,892
   Logic                137,637       148,745       146,792       146,856
   Buffers              18,725        26,022        24,081        23,164
   Inverters            16,034        19,675        19,721        19,499
   Clock tree           9,642         12,472        12,287        10,431
   Other delay cells    392           87            334           363
   Hold buffers         4,946 (624)   7,318 (881)   7,085 (856)   5,543 (665)
   Antenna diodes       6,189         54            54            54
   Ties                 3,723         5,494         5,363         5,363
   All                  418,368       441,569       437,365       433,166
   ===================  ============  ============  ============  ============

The multiplexers and the placer's late pass took 1,953 um2 out of logic
and 1,941 um2 out of buffers (lp-24). The gate copies took 1,856 um2
out of the clock tree, 1,542 um2 of hold buffers and 917 um2 of buffers,
and added 245 um2 of clock gates (lp-33). The ties were not recounted
against the least that eight loads within 90 um allow (plan, section
13.3), which the trial notes put about 250 um2 below the 5,363 um2
used. The following table compares lp-33 with lp-17.

.. table:: Low-power derivative, release layout and adopted trial

   ==============================  ===============  ===============
   Figure                          lp-17            lp-33
   ==============================  ===============  ===============
   Cell area                       441,569 um2      433,166 um2
   Margin to the limit             -5,456 um2       +2,947 um2
   Setup, slow                     +0.547 ns        +0.583 ns
   Hold, fast                      +0.081 ns        +0.080 ns
   Global route overflow           none             none
   Detailed route violations       0                0
   Hold buffers, share of area     1.66%            1.28%
   Worst gcell of the gap          93% (8 over)     100% (6 over)
   clk insertion, slow             2.106-2.587 ns   2.175-2.666 ns
   clk port registers, slow        2.429-2.558 ns   2.531-2.629 ns
   clk skew, slow                  0.481 ns         0.491 ns
   reg_clk port registers, slow    2.506-2.543 ns   2.563-2.635 ns
   ==============================  ===============  ===============

The clock figures of lp-17 come from ``make check-clocks`` on sign-off's
parasitics (signoff-24), those of lp-33 from the check's own
extraction, which read reg_clk about 0.03 ns later than sign-off's on
compact-24. ``make checks VARIANT=lp`` on lp-33 passed 21 of 23. The
gap check failed, with three gcells over 90% in the column at 835.20 um
and three in the column at 885.60 um::

   worst gcell of the gap: 30 of 30 free tracks (100%) at (885.60, 2304.00) um
   FAIL the worst gcell is over the limit of 90%

``check-macro-power`` could not run for want of a sign-off run's
activity and report. An earlier run of the checks passed 18 of 23. The
proof of the final netlist was undecided before the merge step, and the
two pin checks had no final database of the product in the build
folder.

What failed or was not checked
==============================

Sign-off of lp-33 runs separately and is not reported here, so its DRC,
LVS, antennas, power, IR drop, timing on sign-off's parasitics and
sign-off's own count of its cell area are not confirmed by this record.
The gap check fails at 100%, worse than lp-17's 93%, and stays pending.
The joined netlist does not hold a copy's latch before its first low
phase, and the final netlist with its copies is proved only by
sign-off's own equivalence check. ``GPL_KEEP_OVERFLOW`` 0 was said in
the trial notes to save 3,000 to 7,000 um2, but no such trial routed
but lp-25, which ended 1,890 um2 above lp-24. The setting that lp-19
changed is not printed in its log. Every trial but lp-24, lp-26 and
lp-33 ran from settings that were not committed, and lp-25's second
spreading from a script outside the repository.
