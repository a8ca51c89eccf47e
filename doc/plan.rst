.. ----------------------------------------------------------------
.. plan.rst
.. Implementation plan, floorplan and clocking
.. ----------------------------------------------------------------

=========================
Tarvos-FB implementation
=========================

1 Design
========

Tarvos-FB is implemented as one flat block, ``tarvos_fb``, on IHP SG13G2
with a restricted cell list, at 103 MHz. Its function is given in the
specification, and its ports and registers in the interface document.
This document gives the implementation: the sizes and margins, the
memories, the floorplan, the clocks, the power grid and the flow.

2 Sizes
=======

The first synthesis at the slow corner gave the sizes in the following
table (run synth-1 of the run table). ``LANES`` is 2, the value whose
count lies nearest the plan's estimate of 32,000 cells. The estimate was
high because the buffers' and the loop controller's logic is mostly
registers and selects.

.. table:: Table 1. Synthesized size

   =====  ======  =====  =========================
   Lanes  Cells   Flops  Cell area without macros
   =====  ======  =====  =========================
   2      19,270  3,341  0.311 mm2
   1      15,635  3,005  not recorded
   =====  ======  =====  =========================

The drop backlog of the loop controller grew from 14 to 16 bits after
the freeze (design review, finding C4). Synthesis of that RTL in run
final-5 gave 19,235 cells and 3,343 flops, and sign-off counted 28,139
placed cells in its final layout (run signoff-6).

3 Memories
==========

Each symbol buffer is four ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros.
A macro is 784.48 by 336.46 um, with all signal pins on its bottom edge
and its supply pins on Metal4. At the slow corner its clock-to-output is
7.3 to 7.6 ns, so each macro's read data goes straight into a 64-bit
capture register placed at its pins, and the selection between the four
capture registers and the two buffers happens in the next cycle. The
read path then keeps about 1.3 ns of the 9.708 ns period. Only address
and control are registered per macro. The write data register is shared
by the four macros of a buffer, so each write data net drives four macro
pins.

4 Floorplan
===========

4.1 Outline
-----------

The RTL was frozen at commit acc0d7d, after the first routed layout and
sign-off run called for no RTL change. One change followed, for a test
that failed (the drop backlog, design review finding C4, commit
aaa60fe), and left the outline as it was. The outline was then fixed from
the placed cells of run place-1. The die is W by 1.5 W. The core is
sized for 52% utilization of cells and macros together, where the
macros take 8 x 784.48 x 336.46 um = 2.112 mm2 and the placed cells
(scan flops and placement repairs included) 0.394 mm2. The core area is
then (2.112 + 0.394) / 0.52 = 4.818 mm2. With 10.08 um between core and
die at the sides, 18.90 um at the south and about 17 um at the north,
(W - 20.16)(1.5 W - 32.94) = 4.818 mm2 gives W = 1,813.3 um, rounded up
to 3,778 sites. The outline is given in the following table.

.. table:: Table 2. Outline at RTL freeze

   ==========  ==========================  =============================
   Item        Size                        Area
   ==========  ==========================  =============================
   Die         1,813.44 x 2,720.16 um      4,932,847 um2 (die_area_um2)
   Core        1,793.28 x 2,683.80 um      4,812,808 um2
   Core grid   3,736 sites x 710 rows
   ==========  ==========================  =============================

Before the freeze the core was sized from the synthesized cells alone
(0.311 mm2, die 1,783.68 by 2,675.52 um), which the runs up to signoff-3
used.

4.2 Macro rows
--------------

The macros stand in four rows of two, pushed toward the south. Rows 1
and 2 hold buffer A and face each other across channel A, rows 3 and 4
hold buffer B around channel B, and rows 2 and 3 meet back to back with
a 40 um gap. Each channel is about 180 um high and open at both ends. The
two macros of a row stand 20 um apart (57.44 um from release 1.6,
section 13). A row is 2 x 784.48 + 20 =
1,589 um wide, which leaves a west column of 50 um for the mapper's write
path and an east column of about 154 um for the stream out, projector
and loop bus registers, where both channels end. The stack is
4 x 336.46 + 2 x 180 + 40 = 1,746 um high, which leaves a north region
of about 940 um for the mapper, the register port and the clipper.
Macros are placed in orientation N or FS only, so that the Metal5
straps cross their Metal4 supply pins. Rows 1 and 3 are FS and rows 2
and 4 are N, so that every row's pins face its channel.

Besides a keep-out ring of 5 um around each macro, placement blockages
cover the gap between the macro columns and the gap between the
back-to-back rows. A cell in either gap reaches the channels only
through the column gap, whose vertical tracks the buffers' buses already
take. The netlist of release 1.1 first placed buffer A's write data
registers between the back-to-back rows, and global routing overflowed
by 347 tracks on the column gap (run gates-0), against 1 track with the
blockages (run gates-1).

4.3 Pins
--------

The cell input is on the west edge, the loop buses and ``clk`` on the
east edge, and the register port, ``reg_clk``, the resets and the test
pins on the north edge.

5 Clocks
========

5.1 Trees
---------

Each clock enters at its pin, ``clk`` on the east edge between the two
channels and ``reg_clk`` on the north edge, and its tree is built in two
parts. ``flow/clock_tree.tcl`` lays the trunk before the tree builder
runs, finding every object by query. A root buffer stands at the pin.
The ``clk`` sinks are divided into three regions: channel A (south of the
back-to-back gap), channel B (up to the top of row 4) and the north
region. Each region has a region buffer in the east column, where the
channels open and the north region begins, and under it a branch buffer
for its registers and macros, a branch buffer for the registers that the
``clk`` ports reach or that reach them, and the region's clock gates. A
gate's own delay stands for a branch buffer and its tree for the
branch's. The placer puts most gates beside their banks. A gate whose
bank lies mostly in another region moves to the centre of that part of
the bank, and a bank that spans two regions gets a branch buffer in
each, so that no tree under a gate crosses a macro row twice (the
projector's gate drove two registers in channel B through the north
region before). The branch buffers of a split bank stand beside its
gate, and the gate's own net is left out of the builder's list, since
the builder made that net of two loads three levels deep (about
0.5 ns), which set the balance aim of every other group. ``reg_clk`` has
one region. The builder then buffers the trunks and builds the leaf
levels under every branch and gate, with clusters of eight sinks at
most (the Liberty fanout limit), from ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_buf_8``, sized for a slew of 0.15 ns at
the slow corner on estimated wires (about 0.10 ns at the typical
corner, where sign-off allows 0.15 ns). After the builder each leaf
buffer gets the smallest of the three sizes that keeps its registers'
edges within that slew. The levels above the leaves keep the builder's
sizes: sized the same way, they left up to 0.14 ns of spread inside
groups that the builder had balanced to 0.03 ns, and the ``clk`` port
registers fell below the window (run tree-2). Metal1 to Metal4 are
blocked over the macros, so the trunks cross the macro rows on Metal5.

The groups of sinks under each branch buffer and each gate are then
balanced against each other by ``flow/clock_balance.tcl``. After the
tree a group that lies 0.15 ns behind the latest group gets a
``sg13g2_dlygate4sd1_1`` (about 0.2 ns at the slow corner), and one that
lies 0.06 ns behind an ``sg13g2_buf_2``, on wires estimated from the
placement. The macros aim 0.25 ns early, because their data inputs need
1.05 ns of hold at the slow corner and a later macro clock costs hold
buffers on every write data and address bit. The estimates read the
channels up to 0.3 ns earlier than the extracted routes, so the ECO
stage balances again on extracted wires, toward the mean arrival of the
registers, and takes a balance cell out of a group that lies late. Delay
cells ahead of each root buffer then bring the port registers into the
neighbors' window of 2.4 to 2.7 ns at the slow corner: the tree stage
fills the root to 0.1 ns short of the window, and the ECO stage keeps a
cell only where it widens the smaller of the two margins, from the
earliest port register to 2.4 ns and from the latest sink to 2.7 ns.
Each cell is tried there, and each cell already ahead of the root is
tried without, and the best move is made, since the first cell that
widened the margin, a delay cell of 0.22 ns, had put the latest sink at
2.714 ns (run gates-4).

Run final-8 holds 614 tree buffers (434 ``sg13g2_buf_2``, 36
``sg13g2_buf_4`` and 144 ``sg13g2_buf_8``, against 630
``sg13g2_buf_8`` in release 1.0), 76 balance cells on ``clk`` groups (57
``sg13g2_dlygate4sd1_1`` and 19 ``sg13g2_buf_2``, against 61 and 6 over
18 gates in release 1.0), one on a ``reg_clk`` group, 3 delay cells
ahead of the ``clk`` root, and 7 delay cells and 3 buffers ahead of the
``reg_clk`` root, 68 delay cells in all against 71. A gate whose bank
lies in one region but more than 100 um from the gate moves to the
bank's centre: the clipper's gate stood 300 um from its 570 registers
beside its enable logic, the builder spent two single stages on the
way, and that bank set the balance aim 0.19 ns above the next group,
which cost the ``clk`` groups 86 delay cells (run final-7). The
``reg_clk`` tree has 81 sinks in the north region and reaches about
0.8 ns by itself, so the delay chain ahead of its root supplies the
rest (1.61 to 1.78 ns in release 1.0, early and late, slow corner, on
sign-off's parasitics). A tree of buffers and wire long enough for that
would take about 16 more stages across the north region. The chain is
common to every ``reg_clk`` register, so the timer removes its share of
the derates on paths inside the clock (0.17 ns between the early and
late readings of the chain in release 1.0), but a neighbor's timing of
the register port sees it in full.

Insertion must stay within 2.7 ns and skew within 0.6 ns over every
sink, at every corner. The following table gives the trees of run
final-8, measured by ``make check-clocks`` on the parasitics of the
clean-clone sign-off run signoff-9. Skew is the spread of the late
arrivals over all sinks.

.. table:: Table 3. Clock trees, run final-8

   ======  =======  ==============  =========  ====================
   Corner  Clock    Insertion (ns)  Skew (ns)  Port registers (ns)
   ======  =======  ==============  =========  ====================
   slow    clk      2.373 to 2.643  0.270      2.542 to 2.625
   slow    reg_clk  2.542 to 2.595  0.053      2.542 to 2.595
   typ     clk      1.462 to 1.652  0.190      1.574 to 1.628
   typ     reg_clk  1.577 to 1.608  0.031      1.577 to 1.608
   fast    clk      0.956 to 1.101  0.145      1.036 to 1.082
   fast    reg_clk  1.050 to 1.072  0.022      1.050 to 1.072
   ======  =======  ==============  =========  ====================

The ``clk`` port registers stand 0.142 ns inside the low end of the
window and the latest sink 0.057 ns inside its high end, and the skew
is 0.330 ns inside its limit. The earliest sinks are the macros, which
aim 0.25 ns early. In release 1.0 (run final-5) the figures were 2.268
to 2.644 ns over every ``clk`` sink, a skew of 0.376 ns and port
registers at 2.465 to 2.541 ns. Before the trunk was laid by script (run
final-3) the builder's own tree, rooted at the pin with a bound on its
estimate of skew, gave 2.085 to 2.642 ns and a skew of 0.557 ns, with
the port registers at 2.251 to 2.372 ns.

5.2 Hold and scan enable
------------------------

Hold is repaired after the tree and after global routing with the
approved cells only, on estimated wires, with a margin of 0.1 ns. These
buffers keep room for the final ones through global routing, but they
were made against trees that the ECO stage still changes (the macros'
balance cells stood during both repairs, which put the macro clocks
about 0.12 ns late at the fast corner), and in release 1.0 no step took
a buffer out again, so 4.61% of the cell area went to hold buffers where
sign-off needed about 1.3%. The first ECO session therefore takes every
earlier hold buffer out once the balance and the root delays are final,
reads the constraints on the extracted wires as sign-off reads them,
and repairs hold once on the final tree, to a margin of 0.08 ns at the
fast corner, at the ends that miss it only. It extracts with the kit's
rules and scales each corner's capacitance as sign-off does, and checks
setup, slew and capacitance in the same session. A second ECO session
repairs what the routes of the first one's cells broke. At a margin of
0.05 ns sign-off read +0.029 ns on an address bit of buffer B (run
gates-5), so the margin is 0.08 ns. The flow's and sign-off's worst
slack per corner are given side by side in the following table, for run
final-8 and sign-off run signoff-9 (worst of both modes).

.. table:: Table 4. Slack in the flow and in sign-off, run final-8

   ======  ================  ====================  ===============  ===================
   Corner  Setup, flow (ns)  Setup, sign-off (ns)  Hold, flow (ns)  Hold, sign-off (ns)
   ======  ================  ====================  ===============  ===================
   slow    +1.228            +1.224                +0.156           +0.168
   typ     not timed         +3.000                not timed        +0.133
   fast    +3.533            +3.538                +0.080           +0.075
   ======  ================  ====================  ===============  ===================

Run final-8 holds 851 hold buffers (694 ``sg13g2_buf_1``, 148
``sg13g2_dlygate4sd1_1`` and 9 larger buffers), 1.78% of the cell
area against the release's goal of 3% and the specification's limit of
8%. ``scan_en`` reaches its 3,343 flops and 33 clock gates through a
buffer tree with a fanout of 8 at most.

6 Power grid
============

The grid has Metal1 rails under TopMetal1 vertical straps, which are the
block's supply pins, and Metal5 horizontal straps over the macros, which
join the macros' Metal4 supply pins to TopMetal1. TopMetal2 is left to
the chip. The static drop limit is 3% on each rail.

Up to run final-3 the Metal5 straps ran over the logic too, at a pitch of
30.24 um. They joined TopMetal1 only and fed no rail, since the rails are
on Metal1 and reach TopMetal1 through their own via stacks, yet they took
about 7% of the Metal5 tracks over the logic. They now stand over the
macros only. The signal wire on Metal5 and the drop before and after are
given in the following table.

.. table:: Table 5. Metal5 straps over the logic

   ==============================  =========================  =========================
   Figure                          With straps (signoff-4)    Without (signoff-6)
   ==============================  =========================  =========================
   Metal5 signal wire              751,194 um                 733,351 um
   All signal wire                 2,297,039 um               2,205,147 um
   Static drop, worst rail         0.024% (0.29 mV, ir-4)     0.052% (0.63 mV)
   ==============================  =========================  =========================

The drop is computed with the block fed where the chip would feed it.
The chip is assumed to cross the block with TopMetal2 straps of each
supply every 100 um, VSS on the hundreds and VDD halfway between, and to
drop a via wherever a strap crosses a TopMetal1 strap of its own net.
That gives 653 feed points on VDD and 660 on VSS.
``scripts/power_sources.tcl`` writes them beside the layout, into
``build/tarvos_fb/power.toml``, at placement and again from the final
DEF, and the sign-off configuration includes that file, so that no run
reads the feed points of an earlier grid. The drop doubled without the
straps over the logic and stays 58 times under its limit. The layouts
differ in more than the straps (signoff-6 is on the new clock trees),
so the wire figures compare whole layouts.

7 Flow
======

7.1 Stages
----------

Each stage keeps its database and is keyed by the contents of its inputs
and its section of ``flow/config.mk``, so a change restarts the flow at
the stage that it touches. The following table lists the stages after
placement with their work.

.. table:: Table 6. Stages after placement

   ==================  ===============  ==========================================================
   Stage               Target           Work
   ==================  ===============  ==========================================================
   Clock tree          ``make cts``     trunks, builder's leaves, balance on estimates, root
                                        delays to 0.1 ns short of the window, port budgets, repair
   Global route        ``make route``   macro pin diodes, capacity, repair, overflow check
   Detailed route      ``make route``   routing, antenna repair, fill cells
   ECO                 ``make final``   extraction per corner, fanout split, balance both ways,
                                        root delays, earlier hold buffers out, slew, capacitance,
                                        setup and hold repair, incremental routing
   Final               ``make final``   final database, DEF, netlist, GDS, feed points
   ==================  ===============  ==========================================================

From synthesis to GDS the flow takes about 2 minutes on 8 threads.

Signals route on Metal2 to Metal5, and reach the Metal1 pins. Metal2 is
derated for global routing only where cells stand, so the 20 um gaps (release 1.5)
between the macros of a row keep all of their tracks. Every vertical
wire between the north region and the channels passes the macro rows in
the west column, those gaps or the east column. The overflow that the
incremental routing of the last repairs leaves is judged before detailed
routing, and up to 20 tracks go on. Run final-8 left 8 tracks on 7
gcell edges, which the detailed router closed.

Global routing is sensitive to the hold buffers that the repairs after
the tree and after global routing insert. Changes to the clock tree that
moved the hold repair, such as a fanout split after the tree, a reserve
cell in every group, gates moved to the centres of their banks or the
builder's non-default rule on half of its levels, left 76 to 339 tracks
of overflow in the macro gaps and the east column, where a layout with
the same placement left 11. On the tree of final-5 a hold margin of
0.05 or 0.02 ns before the ECO stage, in place of 0.1 ns, left 57 and 52
tracks. Such changes were kept out of the tree stage
or undone, and the fanout split is made in the ECO stage, after routing.
A gap of 40 um between the macros of a row did not help (79 tracks).
A fanout limit of 8 for the builder left 29 tracks in the east column
(run tree-4).

A diode (``sg13g2_antennanp``) stands beside each macro input that
logic drives and beside each gate on a macro output. The rule was made
on the belief that the macro LEF carries no antenna data. It does (gate
and metal areas on ``Metal2``), and the diodes are kept as a margin. Fill uses fill cells only, because decap cells placed
after routing break rule M1.b.

7.2 Checks
----------

``make checks`` runs the checks that sign-off does not make, each on the
final layout. A check that cannot run, or reads a SPEF that does not
match the layout, fails. The following table lists them with their
results in the clean-clone run signoff-9 (layout final-8).

.. table:: Table 7. Own checks, run final-8

   ======================  ==============================================  ==========================
   Target                  Check                                           final-8
   ======================  ==============================================  ==========================
   ``check-cells``         no unapproved instance at synthesis, tree,      0, 0, 0, 0
                           routing and final netlist
   ``check-clocks``        insertion, skew and port registers, three       pass (Table 3)
                           corners
   ``check-hold``          hold buffers under 3% of cell area, the goal    1.78%
                           of release 1.1 (the specification's limit is
                           8%)
   ``check-utilization``   cells and macros at most 65% of the core        52.4%
   ``scan-shift``          every scan chain of the final netlist, one      8 of 8 chains
                           capture edge a pattern
   ``xcheck``              no unknown control output after reset, and a    pass
                           run with an injected unknown that must fail
   ``equivalence-frozen``  the final netlist equal to the frozen RTL       pass, three proofs
                           (release 1.0 for final-8, release 1.2 from
                           release 1.3 on), and the synthesis netlist
                           equal to its netlist register by register,
                           clock gates taken as load enables
   ======================  ==============================================  ==========================

``make signoff`` builds the level from synthesis to GDS, then runs
``signoff run --record`` of both grades (``signoff/tarvos_fb.toml`` and
``signoff/tarvos_fb_120.toml``) and ``make checks``, and fails if any
of them fails. It runs outside CI. The clock check runs after
sign-off and reads its SPEF files. The run table holds every sign-off
run, and the run records describe them.

8 Power
=======

8.1 Release 1.0
---------------

Release 1.0 draws 13.93 mW on the workload run (sign-off run signoff-6,
typical corner). Three quarters of it is the clock: the clock pins of the
flops and the tree that drives them. The following table gives the
power by class and by cell kind, from sign-off's report and its power
per instance, summed by ``scripts/power_report.py``.

.. table:: Table 8. Power of release 1.0 by class and cell kind, run signoff-6

   =================================  =======  ===========================================
   Class or cell kind                 mW       Cells
   =================================  =======  ===========================================
   Clock network                      3.919    640 tree buffers (3.687 mW, all
                                               ``sg13g2_buf_8``), 71 balance delay cells
                                               (0.191 mW), 18 clock gates (0.042 mW)
   Sequential                         6.528    3,343 flops
   Combinational                      1.735    20,696 logic cells and 2,236 hold buffers
                                               (0.151 mW)
   Macros                             1.753    8 SRAMs
   Total                              13.934
   =================================  =======  ===========================================

A flop whose clock is never gated draws about 4.4 uW, almost all of it
in the clock pin, whether its data move or not. Behind one of the 18
gates a flop draws 0.5 to 1.9 uW. The flops that load in few cycles yet
see every clock edge are the targets of the recovery. They are listed
in the next table with their loads, their power in release 1.0 and the
saving that gating them on their own load enables should give. The
estimate adds one ``sg13g2_buf_8`` leaf (5.4 uW) for every eight flops,
since the leaves under a closed gate stop too, keeps the share of
cycles in which the gate opens, and leaves 0.3 uW to each gated flop.

.. table:: Table 9. Flops that hold in most cycles, release 1.0

   ==========================================  =====  ======  =============================  ==========
   Registers                                   Flops  mW 1.0  Load                           Saving, mW
   ==========================================  =====  ======  =============================  ==========
   mapper settings (``staged_q``,              152    0.680   a frame start accepted, and    0.74
   ``active_q``)                                              the first cell of a frame
   mapper walk and carrier register            76     0.333   a setup, a step of the walk    0.30
   (``carrier_q``, ``word_q``, ``slot_*``)                    (about one cycle in six), a
                                                              null word
   mapper skid entries                         62     0.242   a push or a pop of a cell      0.19
   continual-pilot and reserved-carrier        84     0.352   a restart or a hit             0.36
   list pointers
   register file counters (``DROPPED``,        48     0.208   a drop, a symbol, a frame      0.23
   ``SYMBOLS``, ``FRAMES``)                                   or a clear
   loop hold-off and drop backlog              31     0.137   after a reset, and while the   0.15
                                                              backlog holds words
   symbol buffer address registers             80     0.305   a hit on their macro, a        0.26
                                                              quarter of the accesses
   Total                                       533    2.257                                  2.23
   ==========================================  =====  ======  =============================  ==========

Each set gets one ``clock_gate`` wrapper whose enable is the union of
the loads of its registers, and every gate takes ``scan_en`` as its test
enable, as the 18 gates of release 1.0 do. The registers keep their load
enables, so their contents are those of release 1.0 in every cycle,
which the equivalence job proves register by register (section 8.3).
Synthesis was tried first with inferred gates (the approved
``sg13g2_slgcp_1``, test enable tied low). It gated only 108 bits of the
mapper's skid on the common term ``cell_valid`` and kept their
multiplexers, and left every register with an asynchronous reset
ungated, so the gates are written in the RTL. A gate whose registers have
an asynchronous reset also opens in reset, as the register file's
access gate does, so that a simulator that sees no falling reset edge
still loads the reset values.

Two sets stay ungated. The inbound loop port registers (``data_q`` of
both windows, 96 flops, 0.43 mW) load in every cycle, and a gate on
``port_valid`` would leave other contents in them when the bus is idle,
although no consumer reads them then. The window and residue counters
(39 flops, 0.16 mW) count in about two thirds of the cycles, since the
passes take 28,672 of the 43,444 cycles of a symbol, which leaves under
0.05 mW to gain.

The new gates put 533 more flops behind gates, so their groups join the
balance of section 5.1. Among them are the skid entries, which are port
registers of the cell input and must stay in the neighbors' window. The
enables come from registers and from ``cell_valid``, and reach each gate
before its clock edge, which stands up to 1 ns ahead of the flops'
edges.

8.2 Clock trees
---------------

In release 1.0 every tree buffer was an ``sg13g2_buf_8`` (630 cells,
3.69 mW), and a leaf of eight flops (about 35 fF) needs none that large.
On such a leaf ``sg13g2_buf_2`` gives an edge of 0.13 ns at the slow
corner for 27% of the internal energy of ``sg13g2_buf_8`` (0.020
against 0.073 pJ a cycle, typical Liberty). The builder now chooses
among the three sizes for a slew of 0.15 ns at the slow corner, and each
leaf buffer then gets the smallest size that meets it (section 5.1).
The gated nets of the two banks that span two regions are left out of
the builder, which had built them three levels deep, and a gate far
from a bank in one region moves to its centre, so that no bank sets the
balance aim of every other group. On the RTL of
release 1.0 these changes alone took the clock network from 3.92 to
2.45 mW (run tree-3). The risks were the port window, which the tree
change moved by up to 0.14 ns when the levels above the leaves were
sized as well (run tree-2, left out), and routing, which a fanout limit
for the builder overflowed (run tree-4, left out).

8.3 Hold buffers
----------------

The hold buffers of release 1.0 were counted by end group on sign-off's
parasitics: 1,208 on the macro inputs, 469 on the loop inputs, 198 on
scan shift links, 320 on other ports, 37 between flops and 4 on the
scan controls, 4.61% of the cell area against 2.38% in run final-3.
Without buffers the macro
inputs need about as much hold as in final-3. The buffers carried two
to three times the delay because the repairs after the tree and after
global routing saw the macro clocks about 0.12 ns later than the final
tree, and no repair takes a buffer out. The fix lies in the ECO stage
(section 5.2), which now repairs hold once on the final tree. On the
inputs of release 1.0 it left 1.75% (run hold-fix2).

8.4 Function
------------

The clock gates leave the function of release 1.0 unchanged. The bench
runs pass as they are, with 43,444 cycles a symbol, and ``make
equivalence-frozen`` proves the synthesis netlist of release 1.1 equal
to that of the frozen RTL register by register (3,343 pairs), and the
final netlist equal to the frozen RTL, each with the clock gates taken
as load enables (verification document, section 10). The scan test of
the final netlist shifts through the 33 gates with ``scan_en`` high and
captures through them with their enables.

8.5 Results
-----------

The clean-clone run signoff-9 (layout final-8) gave SIGNOFF PASS with
every goal of the release met. Its power is compared with release 1.0
in the following table, by class as sign-off reports it and by cell
kind from its power per instance.

.. table:: Table 10. Power on the workload, release 1.0 and 1.1

   ======================  ==============  ==============
   Class or cell kind      1.0 (mW)        1.1 (mW)
   ======================  ==============  ==============
   Clock network           3.919           1.933
   Sequential              6.528           4.434
   Combinational           1.735           1.658
   Macros                  1.753           1.753
   Total                   13.934          9.778
   Tree buffers            3.687 (640)     1.660 (636)
   Balance delay cells     0.191 (71)      0.199 (68)
   Clock gates             0.042 (18)      0.074 (33)
   Hold buffers            0.151 (2,236)   0.043 (851)
   ======================  ==============  ==============

The gated register sets of Table 9 drew 2.255 mW in release 1.0 and
0.19 mW in release 1.1, a saving of 2.06 mW in their flops against the
2.23 mW estimated with their leaves. The settings, list pointers,
counters and status registers now draw almost nothing, the walk and
carrier registers 0.08 mW, the skid entries 0.05 mW and the address
registers 0.06 mW. The largest remaining flop loads are the clipper
and projector lanes behind their gates (1.81 mW, 1,002 flops), which
work in every pass, and the two loop windows (0.56 mW, 130 flops),
whose port registers load in every cycle.

9 Release 1.2 ECO
=================

Release 1.2 adds the clipped-sample count of the specification, section
3.4, as a functional ECO on the routed database of release 1.1 (layout
final-8). The RTL, testbench, constraints and flow of release 1.1 stay
as they are, so that ``make`` rebuilds that database. The change to
RTL, model and tests is a patch in ``eco/``, which make applies to a
copy under ``build/``, and the layout change is a scripted stage on the
rebuilt database.

9.1 Logic
---------

The patch adds one module, ``clip_count``, inside the time clipper,
where the clip decisions and the sample pipeline already are. It is
clocked by the clipper's gated datapath clock. The gate's enable is
``time_valid`` or any of ``valid_q[8:2]``, the output register
included, so the gate is open in every cycle that a sample is in the
pipeline or on ``loop_res``. The module holds two 14-bit registers of
scan flops with an asynchronous reset on the core reset, so that a core
reset clears both.

- ``count_q`` adds the clipped lanes of each valid sample at stage 5
  (``valid_q[5]`` with each lane's ``clip_s5``). A sample with
  ``start_q[5]`` replaces the count instead of adding to it, so a
  restarted pass restarts the count.
- ``clipped_q`` takes ``count_q`` when the loop controller raises
  ``clip_load``, which is ``residue_done`` (the last residue of the time
  pass is on ``loop_res``) while ``iterations_left_q`` is 0. The last
  sample left stage 5 three cycles earlier, so the count is complete,
  and the datapath gate is open in that cycle because ``valid_q[8]`` is
  high.

The register file gets ``clipped_q`` as an input and a case of its read
multiplexer for address 0x050. Every other read returns zero at that
address today, so in the layout the new case is an OR of the decoded
address and ``clipped_q`` into the D inputs of ``read_data_q[13:0]``.
Those flops hold their value through the clock gate of the access, not
through a select at D, so the OR acts only in the access cycle. The
stage checks that no D cone of ``read_data_q`` holds its own output
before it adds the gates.

The following table gives the estimate of the added cells.

.. table:: Table 11. Cells of the ECO, estimate

   ==============================  =====  =====================================================
   Part                            Cells  Content
   ==============================  =====  =====================================================
   ``count_q``                     60     14 scan flops, adder of 0 to 2, restart and hold
   ``clipped_q``                   30     14 scan flops and their load selects
   ``clip_load``                   2      zero test of ``iterations_left_q`` and the AND
   Read multiplexer input          20     decode of 0x050 and 14 OR gates
   Clock leaf buffers              4      ``sg13g2_buf_2``, as the tree's leaves
   Reset and scan enable buffers   8      four on each net, seven flops each
   Hold buffers                    66     71 new or rewired ends, most without need
   Total                           190
   ==============================  =====  =====================================================

The ECO's configuration allows up to twice this estimate
(``cells_added`` at most 380). No logic cell of release 1.1 is removed.
The fill cells on the sites that the new cells take are removed, and
the gaps are filled again.

9.2 Placement
-------------

The stage-5 flops of both clipper lanes, ``valid_q[5]`` and
``start_q[5]`` stand at x = 1.33 to 1.54 mm and y = 1.95 to 2.26 mm in
the north region, ``residue_done_q`` at (1.27, 1.94) mm and the read
data flops of the register file at x = 1.16 to 1.21 mm, y = 2.22 to
2.31 mm. Each new cell is placed at the centre of the pins that it
connects and legalized into free sites, while every cell of release 1.1
stays locked, so that no cell moves. The north region is 52% full, so
free sites lie within a few rows of every such centre. The counter and
``clipped_q`` go beside the clipper, and the 14 read wires run about
0.5 mm to the register file, against a budget of the whole period.

9.3 Clock
---------

The new flops join the datapath clock of the clipper (gate
``u_clipper.u_clock_gate``). Its 72 leaf buffers drive 8 flops each
except five, so the leaves have 6 free places, too few for 28 flops. The
stage therefore adds four ``sg13g2_buf_2`` leaf buffers, each with up to
7 new flops, on the level-4 branch nets of that gate that lie nearest
to the flops. Those nets drive 3 to 6 leaves, so the fanout limit of 8
holds. A new leaf has the depth and cell of the existing leaves, so its
flops fall inside the insertion window of ``clk``. The new leaves add
load to their branch nets, which delays the existing leaves there by a
few picoseconds. The window of every corner is measured again by ``make
check-clocks`` on the ECO layout.

The core reset and ``scan_en`` reach their flops through buffered nets
with up to 8 loads, so the 28 new loads of each are driven by new
buffers, seven flops each, on the nets of the clipper's flops that have
room.

9.4 Scan
--------

The new flops are scan flops with ``scan_en`` on their scan enables.
They join the chain whose link lies nearest to them among the links
between two flops on ``clk``, so that no shift path crosses into
``reg_clk``: the link from one flop to the next is cut and the 28 flops
are stitched into it in order of position. ``scan_in*`` and ``scan_out*`` keep their flops, so the
ports and their timing stay as they were, and only that chain grows by
28 bits. The scan shift test runs on the ECO's final netlist.

9.5 Hold and routing
--------------------

Hold is repaired on the new and rewired ends: the D and scan inputs of
the new flops, the D inputs of ``read_data_q[13:0]`` and the scan input
of the flop after the inserted segment. Each end under the flow's
margin of 0.08 ns at the fast corner gets delay cells by
``insert_buffer`` on its load pin. The other ends keep their release
1.1 paths, but the new leaves, the added loads and the rerouted nets
change their delays by a few picoseconds. The stage reports every end
at the fast corner, and an existing end that falls under zero is
repaired in the same way and listed in the run record. Routing is
incremental, from the 1.1 routes, with the wires of each net whose pins
changed taken out first. The frozen check keeps ports, pins, pin
order, outline and placement, so no start cell moves or changes.

9.6 Spare cells
---------------

Release 1.2 adds no spare cells. The requirements ask that every cell
serves the function, and a later change of this kind needs new base
layers anyway unless spares of the right kind stand at the right place,
which cannot be known now. A later ECO will again be a base-layer
change, scripted as this one.

9.7 Results
-----------

The stage (``make eco-layout``, layout run eco-1) added 145 cells and
moved none, against the estimate of 190. No new end needed a hold cell,
since the worst new end held 0.195 ns at the fast corner against the
margin of 0.08 ns. The new leaves went to two level-4 branches of the
clipper gate, which now drive 6 and 8 loads, the scan segment between
two stage-4 flops of clipper lane 0, and 258 fill cells gave way to the
new cells. The router reported no violation after the incremental
route. The ECO's sign-off run eco-so-1 (``signoff run`` of the ECO
configuration on eco-1) passed every check but ``record``, which only a
run with ``--record`` can pass, and the clean-clone run signoff-10 then
gave SIGNOFF PASS on the same layout with its record. The figures
against release 1.1 are given in the following table.

.. table:: Table 12. Release 1.1 and the ECO layout

   ===============================  =================  =================
   Figure                           1.1 (signoff-9)    1.2 (eco-so-1)
   ===============================  =================  =================
   Cells added, moved, removed      none               145, 0, 0
   Nets routed again                none               198
   Setup slack, slow                +1.224 ns          +1.224 ns
   Hold slack, fast                 +0.075 ns          +0.075 ns
   Power on the workload            9.778 mW           9.817 mW
   Clock network                    1.933 mW           1.942 mW
   Sequential                       4.434 mW           4.462 mW
   Combinational                    1.658 mW           1.661 mW
   Cell area                        415,572 um2        418,442 um2
   Signal wire                      2,147,755 um       2,161,511 um
   clk skew, slow                   0.270 ns           0.271 ns
   clk port registers, slow         2.542 to 2.625 ns  2.544 to 2.625 ns
   ===============================  =================  =================

The clock figures are those of ``make check-clocks`` on sign-off's
parasitics, and the rest come from sign-off.

10 Release 1.3, 120 MHz grade
=============================

Release 1.3 builds a new layout of the release 1.2 design for a core
clock of 120 MHz (8.333 ns) in the same outline and with the same pins,
and signs that one layout off twice: as the 103 MHz product against the
specification's limits, and as the 120 MHz grade against the limits of
the grade, which differ only in the ``clk`` period. The constraints
take the period from ``CLK_PERIOD``, which each sign-off configuration
sets for its modes and the flow sets to 8.333 ns. Outline, pins, macro
count and kind, lanes, power grid layers, scan ports and chains, the
register map and every cycle at the ports stay as in release 1.2.

10.1 Path classes at 8.333 ns
-----------------------------

Two trials of the release 1.2 RTL at 8.333 ns ran the release 1.2 flow
unchanged: run trial-120 up to placement (wires estimated from the
placement, ideal clocks) and run base-120 to the final layout (the
flow's extraction with the kit's rules, propagated clocks). Both include
scan flops, clock gates, the 5% derates and the 0.3 ns setup
uncertainty. ``make path-classes`` reports the worst setup path of each
class at the slow corner, as the following table gives. The buffer read
class starts at the capture registers and ends at the loop stream or
the projector. The clipper class holds every path between the clipper's
registers, with the bound's two multiplies and the reciprocal lookup.

.. table:: Table 13. Worst setup slack of each path class at 8.333 ns, slow corner

   ====================  ==========  ==========  ===========================================================
   Class                 trial-120   base-120    Worst path of base-120
   ====================  ==========  ==========  ===========================================================
   SRAM read             -0.057 ns   -0.203 ns   ``A_DOUT[56]`` of buffer A macro 0 to its capture register
   SRAM inputs           +5.492 ns   +5.078 ns   write data register to ``A_DIN[34]``
   Buffer read           +2.826 ns   +2.280 ns   capture register to ``u_loop.u_stream.sym_data_q``
   Clipper bound         +0.817 ns   +0.618 ns   ``level_q[3]`` to lane 1 ``scaled_s5[25]``
   Loop inputs           +2.937 ns   +2.950 ns   ``loop_corr_start`` (3.9 ns budget)
   Loop outputs          +2.434 ns   +2.847 ns   ``start_q[8]`` to ``loop_res_start`` (3.9 ns budget)
   Cell inputs           +1.147 ns   +1.142 ns   ``cell_valid`` into the mapper's skid (4.4 ns budget)
   Cell outputs          +1.928 ns   +2.186 ns   ``cell_ready`` (4.4 ns budget)
   reg_clk to clk        +5.070 ns   +3.888 ns   register-port address to ``read_data_q``, 8.333 ns bound
   clk to reg_clk        +6.650 ns   +6.104 ns   core reset into the acknowledge synchronizer
   ====================  ==========  ==========  ===========================================================

The trial-120 figures of the crossing classes are against a bound of
9.708 ns, which the constraints still held then. Only the SRAM read
misses. The trial-120 figure of the other classes is
the value at 9.708 ns less 1.375 ns or so, and every class but the
clipper keeps more than 1 ns.

10.2 Budgets
------------

At the slow corner a macro's clock-to-output is 7.34 ns in its Liberty
at the tree's slew of 0.15 ns and the read net's load of about 5.4 fF
(capture register, antenna diode and 10 um of wire), or 7.71 ns with
the late derate. The capture register (``sg13g2_sdfrbpq_1``) needs
0.31 ns of setup. With the 0.3 ns uncertainty the read path takes
8.32 ns of the 8.333 ns period before any cell on the read net or any
clock skew. In base-120 the macro was clocked 2.296 ns after the clock
pin (late), its capture register 2.178 ns after it (early, with
0.114 ns of the common path's pessimism given back), and two buffers
(0.229 ns) stood on the read data net, which repair had put there
against ideal clocks. (Release 1.3 gave the macro's capacitance limit
on ``A_DOUT`` as a second cause, read as 6.4e-14 pF. The Liberty gives
0.064 pF with a unit of 1 pF, which the read nets of about 5 fF meet,
so that cause was wrong; the release 1.5 review found it, finding J12.
No other cause was traced, and the read nets stay kept from repair.) The read
path therefore needs its capture register clocked later than the macro
by about 0.2 ns more than in base-120, and no cell on the read data.

The other classes need no change. The clipper's bound keeps 0.6 ns or
more: it is the latency of the specification (8 cycles, ports
included), and no RTL change is made for the grade. The loop and cell
port budgets are absolute (3.9 and 4.4 ns) and keep over 1 ns. The
register-port crossing is bounded by one ``clk`` period, now 8.333 ns,
and keeps over 3.8 ns. The shift mode (40 ns) keeps its bounds.

10.3 SRAM read
--------------

Three answers were weighed:

- Capture registers at the macro pins with no cell between. The
  registers already stand within 10 um of their pins. Taking off the
  buffers gives 0.11 to 0.23 ns, which brings base-120 to about
  +0.03 ns, too little for the sign-off's extraction.
- A capture flop with a shorter setup. The scan flops of the approved
  list need 0.32 ns of setup at this corner with sharp edges, against
  0.19 ns for ``sg13g2_dfrbpq_1``, but the 512 capture registers must
  stay in the scan chains (full scan).
- The macros clocked earlier than their capture registers. The macro
  inputs keep about 5 ns of setup, and a macro's inputs need 1.05 ns of
  hold at the slow corner, so an earlier macro clock costs little there.

The grade takes the third answer together with the first. Each macro
row's region gets a branch buffer of its own for its four macros beside
the region buffer, so that the macros no longer share the deep branch
of the region's registers, and the balance aims every macro 0.35 ns
ahead of the registers' aim (``CLOCK_MACRO_ADVANCE``, 0.25 ns in
release 1.2, when the macros shared a branch and mostly could not
reach it). The aim is the latest group after the tree and the mean
arrival of the registers in the ECO stage. The buffers on the read data
are taken out after the tree is built, and the 64 read data nets of
each macro are kept out of every later repair (``dont_touch``), because
the macro's capacitance limit would make the repair buffer them again.
The macro branch then splits from the capture register's clock path at
the region buffer, about 1.2 ns from the pin, so that about 0.1 ns of
common-path pessimism is given back.

The advance is bounded by the skew limit of 0.6 ns over every sink and
by the port window. A macro lands up to 0.06 ns (the balance's smallest
step) ahead of its aim, and the registers spread over about 0.10 ns
above the mean, so the skew at the slow corner is at most about
0.35 + 0.06 + 0.10 = 0.51 ns. The root delays keep the port registers
and the latest sink inside 2.4 to 2.7 ns as before, and the macros'
insertion is about 2.1 ns at the slow corner. The macro inputs lose the
advance in setup at slow, and gain it in hold, but hold is repaired at
the fast corner, where the tree and the advance scale by about 0.42, so
the gain there is about 0.15 ns on each macro input, about one
``sg13g2_buf_1``. At the typical and fast corners the skew scales down
with the tree.

The builder left 10 loads on the branch net of the projector's bank in
channel B (506 registers), over the fanout limit of 8. The ECO stage
split that net before, with a buffer behind the branch buffer, which
added a level of about 0.2 ns after the balance and put that bank
0.1 ns behind every other group, so that the latest sink reached
2.805 ns (run grade-2). The split now happens in the tree stage, before
the groups are balanced, and adds no level: where the driver is a
buffer whose input net has room, each further group of up to 8 loads
gets a copy of that buffer beside it, on the same input (run grade-4).
An earlier split in the tree stage, with a buffer behind the driver,
had overflowed global routing by 76 to 339 tracks (section 7.1); this
one left 2 tracks.

10.4 103 MHz sign-off of the 120 MHz layout
-------------------------------------------

The same database is signed off at 9.708 ns with the product's limits.
Setup slack grows by 1.375 ns on every path with one period, and by the
same amount on the one-period bounds of the crossings and resets, which
follow ``CLK_PERIOD``. The scan ports' delays in the functional mode
are half a period in each grade. Hold, the clock trees, the port
windows, the electrical checks, routing, DRC and LVS do not depend on
the period. Power is measured at each grade's own frequency on the same
workload (the 120 MHz configuration runs the workload at 8.333 ns), and
the static IR drop of each grade follows its own power.

10.5 RTL
--------

No path report at 8.333 ns asks for an RTL change, so the RTL is that
of release 1.2 and the locked testbench runs unchanged.

10.6 Results
------------

The committed flow builds layout final-9, which equals run grade-4.
Sign-off passed it in both configurations (run grade-so-1, 29 checks
each), and ``make checks`` passed 8 of 8. The worst setup path of each
class at the slow corner, from ``make path-classes`` on sign-off's
parasitics, is given in the following table against release 1.2
(layout eco-1, on the parasitics of its sign-off run eco-so-1).

.. table:: Table 14. Worst setup slack of each path class, slow corner

   ====================  =============  =============  =============
   Class                 1.2, 9.708 ns  1.3, 9.708 ns  1.3, 8.333 ns
   ====================  =============  =============  =============
   SRAM read             +1.224 ns      +1.604 ns      +0.229 ns
   SRAM inputs           +6.202 ns      +5.875 ns      +4.500 ns
   Buffer read           +3.034 ns      +2.858 ns      +1.483 ns
   Clipper bound         +1.471 ns      +2.148 ns      +0.773 ns
   Loop inputs           +4.334 ns      +4.347 ns      +2.972 ns
   Loop outputs          +3.906 ns      +3.986 ns      +2.611 ns
   Cell inputs           +2.132 ns      +2.507 ns      +1.132 ns
   Cell outputs          +3.581 ns      +3.417 ns      +2.042 ns
   reg_clk to clk        +4.711 ns      +4.479 ns      +3.104 ns
   clk to reg_clk        +7.615 ns      +7.187 ns      +5.812 ns
   ====================  =============  =============  =============

In final-9 the macro of the worst read path is clocked at 2.141 ns
(late) and its capture register at 2.232 ns (early), with 0.118 ns of
common-path pessimism given back, and no cell stands on the read net.
Sign-off's worst setup slack is +0.231 ns at 8.333 ns and +1.606 ns at
9.708 ns, and its worst hold slack +0.075 ns at the fast corner in both.
The other figures of the layout are given in the following table.

.. table:: Table 15. Release 1.2 and layout final-9

   ===============================  ==================  ==================
   Figure                           1.2 (eco-1)         1.3 (final-9)
   ===============================  ==================  ==================
   clk insertion, slow              2.373 to 2.644 ns   2.115 to 2.590 ns
   clk skew, slow / typ / fast      0.271 / 0.192 /     0.476 / 0.355 /
                                    0.147 ns            0.263 ns
   clk port registers, slow         2.544 to 2.625 ns   2.440 to 2.531 ns
   Hold buffers                     851, 1.77%          485, 0.96%
   Cell area (sign-off)             418,442 um2         418,678 um2
   Signal wire                      2,161,511 um        2,125,730 um
   Global route overflow            8 tracks            2 tracks
   Power, 103 MHz                   9.82 mW             9.89 mW
   Power, 120 MHz                   not built           11.49 mW
   ===============================  ==================  ==================

11 Release 1.4, compact derivative
==================================

The compact derivative is the release 1.3 design (the same RTL, eight
1024x64 macros, two lanes) in a square slot of 1,980.00 by 1,980.00 um,
signed off at 103 MHz beside the product. It keeps the product's cell
list, scan ports and chains, register map, pin names, the edge of every
interface and the order of the pins along it, the power grid layers,
the clocks and the port budgets. The outline, the macro stack, the pin
positions, the power straps and the clock tree are its own. Its layout
is built with ``VARIANT=compact``, which adds ``flow/compact.mk`` over the
product's layout settings and keeps its own build folder, and it is
signed off by its own configuration at 9.708 ns. The square outline and
the utilization of about 66% depart from the product's floorplan rule
(height 1.5 times the width, 52% at the freeze), since the chip gives
the slot.

All figures of this section are from the trial layouts compact-1 to
compact-14 of the run table, built from the release 1.3 RTL at 9.708 ns
with scan flops, clock gates, the 5% derates and the 0.3 ns setup
uncertainty. Placement figures are on estimated wires, clock figures on
the flow's extraction with the kit's rules.

11.1 Outline
------------

The core keeps the product's margins of 10.08 um (21 sites) at the sides
and 18.90 um (5 rows) at the south. The north margin is 18.18 um, against
17.46 um in the product, since the rows fill the core in whole rows. The figures are
given in the following table. The utilization counts the placed cells
(scan flops and placement repairs in) with the macros, as the product's
outline did at the freeze. ``scripts/check_floorplan.py`` judges it on
the placed DEF against 66% +-2%, and the product's against 52% +-2%.

.. table:: Table 16. Outline of the derivative

   ======================  ============================  =============================
   Item                    Derivative                    Product
   ======================  ============================  =============================
   Die                     1,980.00 x 1,980.00 um        1,813.44 x 2,720.16 um
   Die area                3,920,400 um2                 4,932,847 um2
   Core                    1,959.84 x 1,942.92 um        1,793.28 x 2,683.80 um
   Core grid               4,083 sites x 514 rows        3,736 sites x 710 rows
   Placed cells            0.398 mm2 (compact-14)        0.401 mm2 (final-9)
   Utilization             65.9%                         52.2%
   ======================  ============================  =============================

11.2 Macro stack
----------------

The macros keep the product's arrangement: four rows of two at the
south-west of the core, rows 1 and 2 (buffer A) and rows 3 and 4 (buffer
B) facing each other across a channel of about 180 um, rows 2 and 3 back
to back 40 um apart, orientations FS, N, FS, N, so that the Metal5 straps
cross the macros' Metal4 supply pins. The stack is 1,750 um high on the row grid and
leaves a north band of 193 um. The product's north region was 938 um
high and held the mapper, the register port and the clipper. In the
slot those move into the east column, channel B and the north band.

A vertical wire between channel A, channel B and the north band passes
the macro rows in the west column, in the gap between the macro columns
or in the east column, on Metal2 and Metal4. A horizontal wire along a
channel uses Metal3 and Metal5. ``scripts/route_budget.py`` counts, on
the placed DEF, the nets whose pin box crosses the middle of each row
or crosses the column gap inside a channel, against the tracks of those
layers after the global router's adjustments (half of Metal2 and Metal4
beside the macros, 90% of Metal3 and Metal5 in the channels). A net that
detours counts once, so the counts are a lower bound. The following
table gives them.

.. table:: Table 17. Route budget across the macro stack, placed design

   =============================  ==================  ==================
   Cut                            Derivative          Product
   =============================  ==================  ==================
   Row 2, nets / tracks           226 / 814 (28%)     226 / 467 (48%)
   Row 3, nets / tracks           390 / 814 (48%)     226 / 467 (48%)
   Row 4, nets / tracks           351 / 814 (43%)     166 / 467 (36%)
   Channel A at the gap           229 / 777 (29%)     217 / 777 (28%)
   Channel B at the gap           311 / 777 (40%)     313 / 777 (40%)
   =============================  ==================  ==================

Both channels keep their width: channel B, the busier one, needs 40% of
its horizontal tracks in both layouts. Rows 3 and 4 are crossed by 73%
and 111% more nets than in the product, since the logic that stood in
the product's north region now stands beside them. Most of that demand
takes the column gap, which lies in the middle of the stack. The
budget's cuts stay under half of their tracks, but the tracks are not
spread evenly: the gap offers about 80 of the 814 tracks across a row
and takes the nets of the middle of the stack. Global routing of the
placed trials measured it. The following table gives the overflow over
the adjusted capacity that the last route of the route stage reports
(section 11.9), for every trial that changed the floorplan or the
routing settings.

.. table:: Table 21. Column gap and global route overflow of the trials

   ==========  ========  ==============================  =======================  ==========
   Run         Gap       Gap Metal2                      TopMetal1 strap in gap   Overflow
   ==========  ========  ==============================  =======================  ==========
   compact-1   20 um     derated where channels cross    none                     9 tracks
   compact-2   40 um     derated where channels cross    VDD at 871.68 um         8 tracks
   compact-3   40 um     full between rows 2 and 3       VDD at 871.68 um         0
   compact-5   40 um     full between rows 2 and 3       VDD at 871.68 um         8 tracks
   compact-6   40 um     full over the stack             VDD at 871.68 um         15 tracks
   compact-8   20 um     full between rows 2 and 3       none                     2 tracks
   compact-9   40 um     full between rows 2 and 3       VSS at 868.68 um         22 tracks
   compact-10  40 um     full over the stack             VSS at 868.68 um         3 tracks
   compact-12  43.04 um  full over the stack             VSS at 868.68 um         0
   compact-14  43.04 um  full over the stack             VSS at 868.68 um         0
   ==========  ========  ==============================  =======================  ==========

Every overflow stood on gcell edges of the gap where it meets a channel
or the back-to-back gap. compact-3 and compact-5 differ only by a clock
gate moved 43 um, so an overflow of a few tracks came and went with
small changes, and a setting was judged by its margin, not by one zero.
Three changes took the gap from 9 tracks to none:

- The gap is under a placement blockage over the whole stack, so it
  holds no cell pins, and it keeps all of its Metal2 tracks
  (``ROUTE_GAP_METAL2_FULL``). The product derates Metal2 by 0.65 in the
  gap where it crosses the channels and the north region, as in every
  area where cells stand.
- A gcell cut by a macro edge kept about a third of its capacity, and
  those gcells carried most of the overflow. With the gap from 850.24 to
  893.28 um (43.04 um) its edges lie within 0.64 um of the global
  router's 7.2 um gcell lines, and every route of the stage finished
  with no overflow (compact-12 to compact-14).
- The strap pitch was changed to keep TopMetal1 out of the gap, but only
  the VDD strap moved out. The VSS strap of the new pitch stands at
  868.68 um inside the gap (section 11.5), with its via stacks to the
  rails, and the routes closed with it.

The west column is 55.68 um and the east column 292.16 um.

11.3 Regions
------------

No placement region is set. The placer puts each unit by its
connections, and ``scripts/unit_regions.py`` gives the cell area of each
unit in each part of the floorplan, in the following table (compact-14,
placed, um2). The west column holds 129 um2 (diodes and two cells) and
is left out.

.. table:: Table 18. Cell area by unit and region, compact-14 placed

   ============  =========  =========  ==========  ==========  ==========
   Unit          Channel A  Channel B  East        North band  All
   ============  =========  =========  ==========  ==========  ==========
   Mapper        0          22,925     0           23,937      46,862
   Buffer A      30,542     0          15          0           30,571
   Buffer B      0          30,487     71          0           30,573
   Loop          0          3,914      7,620       14,733      26,267
   Projector     0          21,303     13,285      708         35,296
   Clipper       0          0          29,649      9,834       39,483
   Registers     0          0          0           20,191      20,191
   Unnamed       9,464      44,798     59,008      54,933      168,302
   All           40,006     123,426    109,648     124,589     397,798
   Density       13.7%      42.2%      21.4%       33.0%
   ============  =========  =========  ==========  ==========  ==========

The placement follows the data flow. The cell input enters on the west
edge into the north band, where half of the mapper stands, and the
other half writes into buffer B's channel and, through the column gap,
into channel A. The read data leave each channel eastward to the loop
stream in the east column and the north band, which drives the east
edge. The returned samples enter the east edge beside the north band,
and the clipper stands in the east column below them and sends the
residues back out there. The corrections enter the east edge at channel
B, where the projector stands, and the projector writes into both
buffers. Channel B is the densest region (42%), which the product's
channel B also was (33%). The unnamed cells are repair buffers and logic
that synthesis left without a unit's name.

11.4 Pins
---------

``scripts/pin_derive.py`` derives the pin positions from the product's
(``flow/pin_positions_compact.tcl``, generated and committed with the
command in its header). Each pin keeps its edge, its order along the
edge, its layer and its shape, and is snapped to the track pitch at
least 0.84 um from its neighbour. The ports that the product placed
beside its macro stack keep their heights, since the stack is the same.
The others are moved into the north band, as the following table gives.
The floorplan check holds the placed pins to their edges and to the
product's order along each edge.

.. table:: Table 19. Pins of the derivative

   ==================================  =====  ==========================  ==========================
   Group                               Pins   Product                     Derivative
   ==================================  =====  ==========================  ==========================
   West: cell input                    33     y 1,933.26 to 1,990.38      y 1,832.88 to 1,890.00
   East: ``clk``                       1      y 894.18                    y 894.18
   East: stream and corrections        103    y 1,236.90 to 1,431.78      the same
   East: time samples and residues     100    y 1,824.90 to 2,340.66      y 1,782.48 to 1,937.46
   North: register port, test, resets  100    x 2.40 to 1,810.08          the same
   ==================================  =====  ==========================  ==========================

``clk`` stays on the east edge at the back-to-back gap, between the
channels, which the trunk of its tree needs.

11.5 Power grid
---------------

The layers and the macros' Metal5 grid are the product's. The
TopMetal1 straps of each supply are 5 um wide, and the grid places the
second supply half a pitch after the first. The product's pitch of 75.6
um from 30 um would put a strap at 871.68 um, inside the wider
column gap. The derivative's pitch is 74.4 um from 3 um (``PDN_CORE_STRAPS``).
The grid puts VSS at the offset: VSS stands at 13.08 um plus multiples
of 74.4 um, and VDD half a pitch on, at 50.28 um plus multiples of
74.4 um, which puts one VDD strap at 868.68 um inside the gap (design
review, finding H2, where the two supplies were named the other way;
the final DEFs give the names used here and in section 13). A core strap
of each supply stands in the west column, where the product has only
VSS. That is 27 VDD and 26 VSS straps over
1,960 um against 24 and 23 over 1,793 um in the product, for
about the same power, so the static drop was estimated at the product's
(0.056% at 103 MHz in signoff-11). Sign-off measured 0.041% on VDD and
0.039% on VSS (section 11.10), with the layout's own feed points
(``build/tarvos_fb_compact/power.toml``, 520 on VDD and 525 on VSS).

11.6 Clock trees
----------------

The product's tree is kept: a root at the ``clk`` pin, one region buffer
each for channel A, channel B and the north band in the east column, and
branches for registers, port registers and macros. The macros stay
0.35 ns ahead of the registers (``CLOCK_MACRO_ADVANCE``). At 9.708 ns
the SRAM read keeps about 1.3 ns without it, but the advance also eases
hold into the macro inputs at the fast corner, which took 851 hold
buffers in release 1.2 and 485 in release 1.3.

In the slot the clipper's 598 registers stand in the east column and in
the north band, so its gate is split into a channel B branch (459) and a
north branch (139). The product lays a split bank's branches beside the
gate. In compact-4 and compact-12 the north branch stood about 340 um from its registers and
reached them 0.13 to 0.23 ns after the mean of the other groups on
extracted wires, which no balance cell takes back. The port registers
then started 7 ps after 2.4 ns at the slow corner, the latest sink stood
at 2.613 ns, and the skew was 0.538 ns (compact-12, ``make
check-clocks`` on the flow's extraction). East of the macro stack no
macro row lies between the regions, so there the branch of a region
away from the gate now stands at the centre of its registers
(``flow/clock_tree.tcl``). The product's east-most split gate (the
projector's) stands at x 1,361 um, west of the stack's east edge at
1,649.44 um, so its tree is unchanged (section 11.8). In compact-14 the
clipper's north group lies at 2.446 ns against 2.447 ns for its channel B
group. The clock gate now drives about 340 um of wire to the far
branch: sign-off's parasitics give 0.169 ns of edge at its input at the
slow corner (design review, finding H3).

The root delays are set as in the product, at the tree stage to 0.1 ns
short of the 2.4 ns low end of the window and in the ECO stage to centre
the port registers and the latest sink in 2.4 to 2.7 ns. The trunk is
shorter than the product's: its north branch stands 1,789 um from the
south edge against 2,487 um. Aiming every group at the mean of its
registers at 2.407 ns took one root delay cell in compact-14. The
clock figures of compact-14 from ``make check-clocks`` on sign-off's
parasitics are given in the following table.

.. table:: Table 22. Clock figures of compact-14, sign-off parasitics

   ======  ==================  =====  ===================  ==================  =====
   Corner  clk, every sink     Skew   clk port registers   reg_clk             Skew
   ======  ==================  =====  ===================  ==================  =====
   slow    2.179 to 2.608 ns   0.430  2.445 to 2.602 ns    2.440 to 2.546 ns   0.106
   typ     1.347 to 1.617 ns   0.271  1.527 to 1.600 ns    1.513 to 1.576 ns   0.063
   fast    0.879 to 1.076 ns   0.197  0.991 to 1.073 ns    1.007 to 1.049 ns   0.042
   ======  ==================  =====  ===================  ==================  =====

At the slow corner the port registers keep 45 ps above 2.4 ns and the
latest sink 92 ps under 2.7 ns, and the skew keeps 170 ps under
0.6 ns.

An ECO aim at the latest group was also tried (compact-13). The balance
then ran to 2.756 ns and a skew of 0.754 ns and was dropped.

11.7 Hold and scan
------------------

Hold is repaired as in the product: to 0.1 ns at the fast corner after
the tree and after global routing, and to 0.08 ns on the final tree in
the ECO, which first takes out the earlier buffers. The scan chains are
stitched by location as in the product, eight chains, seven on ``clk``
and one on ``reg_clk``. The clipper's bound of 8 cycles is the RTL's,
and the placed trial keeps +1.512 ns on it (Table 20).

.. table:: Table 20. Worst setup slack of each path class, compact-14 placed, 9.708 ns

   ====================  ==========  =========================================================
   Class                 Slack       Worst path
   ====================  ==========  =========================================================
   SRAM read             +1.309 ns   ``A_DOUT[63]`` of buffer B macro 0 to its capture register
   SRAM inputs           +7.110 ns   access register to ``A_REN`` of buffer A macro 2
   Buffer read           +3.839 ns   capture register to ``u_loop.u_stream.sym_data_q``
   Clipper bound         +1.512 ns   ``level_q[2]`` to lane 1 ``scaled_s5[25]``
   Loop inputs           +4.338 ns   ``loop_sym_req``
   Loop outputs          +3.978 ns   ``valid_q[8]`` to ``loop_res_valid``
   Cell inputs           +2.103 ns   ``cell_frame_start`` into the mapper's skid
   Cell outputs          +4.088 ns   ``cell_ready``
   reg_clk to clk        +5.870 ns   register-port address to ``read_data_q``
   clk to reg_clk        +7.098 ns   core reset into the acknowledge synchronizer
   ====================  ==========  =========================================================

11.8 The product's layout
-------------------------

The flow scripts that both layouts use changed: the macro stack, the
strap pitch and the pin file became layout settings, the global routing
adjustment of the gap and the clock branch rule above act only where the
derivative's settings or its floorplan reach them, and the overflow
check reads the stage's log (section 11.9). ``make product-unchanged``
builds the product from the release 1.3 commit in a folder of its own
and compares its final DEF with the current one, line by line
(``scripts/def_compare.py``). The product built from this release's
flow gave a final DEF equal to final-9's, line by line (727,001 lines,
SHA-256 beginning c03e1b5c), and the feed points are written from that
DEF by an unchanged script. The clean-clone run of this release runs
the check in the product's ``make checks`` (section 11.10).

11.9 Global route overflow
--------------------------

The overflow check read the congestion report of the stage's last
incremental route. The router writes that report only when the route
stores overflow markers, and otherwise leaves the markers of an earlier
route of the stage in place, with a warning in the log that names the
report. Release 1.3's 2 tracks on final-9 were of that kind: they were
left by the incremental route after the first repair, and the two later
routes stored none. The check (``scripts/route_overflow.py``) now reads
the stage's log. The last route's own report of the overflow that it
left counts first. A report left from an earlier route, or no report
at all, counts as no overflow only when that route reports none and the
stage went on to its own report. With that reading the product's final-9
and the derivative both reached detailed routing with no overflow. The
run table keeps final-9's 2 tracks as they were read then.

11.10 Results
-------------

The clean-clone run signoff-13 built both layouts once and signed off
the derivative (layout compact-14) at 103 MHz. Its figures against the
product's at 103 MHz are given in the following table, with the path
classes from ``make path-classes`` on sign-off's parasitics at 9.708 ns.

.. table:: Table 23. Product and derivative at 103 MHz

   ===================================  ======================  ======================
   Figure                               Product (final-9)       Derivative (compact-14)
   ===================================  ======================  ======================
   Utilization, final                   52.4%                   66.3%
   Setup slack, slow                    +1.606 ns               +1.467 ns
   Hold slack, fast                     +0.075 ns               +0.078 ns
   SRAM read                            +1.604 ns               +1.466 ns
   SRAM inputs                          +5.875 ns               +6.243 ns
   Buffer read                          +2.858 ns               +2.980 ns
   Clipper bound                        +2.148 ns               +1.662 ns
   Loop inputs / outputs                +4.347 / +3.986 ns      +4.313 / +3.922 ns
   Cell inputs / outputs                +2.507 / +3.417 ns      +1.927 / +3.912 ns
   reg_clk to clk / clk to reg_clk      +4.479 / +7.187 ns      +5.686 / +7.562 ns
   Power (clock, sequential,            9.89 mW (2.07, 4.47,    10.28 mW (2.34, 4.50,
   combinational, macros)               1.60, 1.75)             1.68, 1.75)
   Static drop, VDD                     0.056%                  0.041%
   Hold buffers                         485, 0.96%              895, 1.82%
   Cell area                            418,678 um2             418,255 um2
   Signal wire                          2,125,730 um            2,007,177 um
   Global route overflow                0                       0
   ===================================  ======================  ======================

The clipper's bound keeps +1.662 ns, 0.49 ns less than in the product,
on the 8 cycles of the RTL. The cell inputs lose 0.58 ns, since the
mapper's skid stands farther from the west pins. The clock network
takes 0.27 mW more, for the 895 hold buffers and the balance cells of a
tree whose groups differ more in length. No path report asks for an
RTL change.

12 Release 1.5, memory BIST
===========================

Release 1.5 adds a memory BIST for the eight SRAMs (specification,
section 6; Tarvos-FB interface, section 7) and rebuilds both layouts
from the new RTL with their floorplans kept. This section was written
before the RTL, from the SRAM's Liberty and simulation model, the 1.4
layouts (final-9, compact-14) and their path reports.

12.1 Port
---------

Each SRAM has a functional port (``A_CLK``, ``A_MEN``, ``A_WEN``,
``A_REN``, ``A_ADDR``, ``A_DIN``, ``A_BM``) and a BIST port
(``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``). The
facts that decide between them:

- The SRAM's simulation model selects every input and the clock with
  ``A_BIST_EN``: with it high the array is written and read on
  ``A_BIST_CLK`` with the BIST inputs, and ``A_DOUT`` is launched from
  that clock.
- The Liberty of each corner gives ``A_BIST_EN`` a capacitance and no
  timing check, and its only arc to ``A_DOUT`` is from ``A_CLK``. A BIST
  read on ``A_BIST_CLK`` is therefore timed only if ``A_BIST_CLK`` is
  the same net as ``A_CLK``, and a change of ``A_BIST_EN`` near a clock
  edge, or while ``A_MEN`` or ``A_BIST_MEN`` is high, is not timed at
  all: it switches the array's clock inside the macro.
- ``A_CLK`` is ``clk`` with no gate (every SRAM is clocked in every
  cycle), on a branch aimed 0.35 ns ahead of the registers (section
  10.3), and the product's SRAM read keeps +0.229 ns at 8.333 ns.
- The functional inputs come from the buffers' own registers: SRAM
  inputs kept +5.875 ns (product) and +6.243 ns (derivative) at
  9.708 ns, and +4.500 ns in the product at 8.333 ns (Tables 14, 23).
- Tie cells: 1,963 in final-9 (816 high, 1,147 low). The BIST ports
  hold 1,144 of the low ones (143 pins a SRAM) and the masks 512 of the
  high ones.

The BIST uses the functional port, with its select at the inputs of the
buffers' registers (the write and read requests, word and write data
that enter ``symbol_buffer``), not at the SRAM pins. Reasons:

1. Every SRAM input keeps its present driver, its register, and its
   timing; the register to SRAM paths and the read nets (SRAM output to
   capture register) do not change, so the read at 8.333 ns keeps its
   path, its Liberty arc and its budget. Sign-off covers the BIST read
   at both periods with the functional read, because it is the same
   path; the only new paths are those into the buffers' registers
   (from the BIST's registers, one select level) and from the capture
   and select registers to the BIST's result registers.
2. ``A_BIST_EN`` and ``A_BIST_CLK`` stay tied low, so the macro's clock
   select never switches and needs no constraint; no untimed path is
   added.
3. The test also covers what the BIST port would bypass: the buffers'
   address, write data and control registers, the capture registers and
   the read select, that is the read path that scan capture masks.

The cost: the 1,144 tie cells of the BIST ports stay (none leaves), and
the select adds one level (a 2:1 select) on the paths into the buffers'
registers. With the BIST port, 79 pins a SRAM (632 tie cells, 4,587 um2)
would take BIST drivers instead, and a 77-bit bus (address, data,
controls) would run to all eight SRAMs across the macro rows, beside the
untimed clock select; the area freed by the ties would go into that
bus's buffers.

12.2 Unit
---------

``u_bist`` (``rtl/bist_unit.sv``) holds three modules, one a file:

- ``bist_sequencer``: the March C- element, background, word counter
  (12 bits, up or down) and operation phase; one operation a cycle to
  both buffers, then 4 waiting cycles after each element; it drives the
  select, the read and write requests, the word and the two write data
  values (even and odd bits).
- ``bist_compare``, one per buffer: from the buffer's read data, two
  32-bit all-ones and two any-one reductions (even and odd bits), chosen
  by the expected value, give one mismatch bit, registered; no XOR per
  bit.
- ``bist_result``: ``busy``, ``done``, ``refused``, the eight fail flags
  and the first-fail record, and the start decision (specification,
  Table 12).

A read requested in cycle t is compared in cycle t + 3 on the buffer's
read data (after its capture and select registers), and the registered
mismatch reaches the result stage in cycle t + 4. The SRAM and address
of the read come from the BIST's own count, not from the buffer: a
result counter (12 bits) walks the element's words in order, one step
for each read that reaches the result stage, and a 3-stage pipeline
carries the read's address parity to the compare for the checkerboard.
Each buffer is compared on its own read data, so a fault in buffer A's
select or address registers cannot hide or move a fail of buffer B. The
wait of 4 cycles after each element keeps the element and background of
the result stage equal to those of the read. A first draft of this
section took the SRAM and address from buffer A's select and address
registers, which are under test themselves (findings J1, K3), and
compared in t + 3 without a register (finding J5).

The datapath (mapper, loop, clipper, projector) takes a reset of its
own, ``data_rst_n``, from a second two-flop synchronizer
(``u_data_reset``) whose input is ``rst_n`` AND NOT (``busy`` AND NOT
``scan_mode``). The register port, the buffers and the BIST stay on the
core reset. So a test holds the datapath in reset, and its end releases
it through the synchronizer; in scan mode the synchronizer's bypass
gives ``rst_n`` alone, as today.

The select at the buffers is ``busy`` AND NOT ``scan_mode``. ``busy``
clears on the edge after ``scan_mode`` rises. The BIST's flops are
clocked through one clock gate whose enable is ``busy`` or a write to
``BIST_START``, with ``scan_en`` as its test enable: idle, they take no
clock. The SRAMs' clock pins are not touched.

12.3 Timing
-----------

New paths and their budgets at 9.708 ns (8.333 ns), from the 1.4 path
classes:

- BIST registers to the buffers' registers and clock gate enables
  (word, data, requests; one select level and the hit decode): like the
  mapper's and projector's write requests today, inside the SRAM-input
  class's margin (+5.875 / +4.500 ns); the select net fans out to about
  170 select cells a layout and gets a buffer tree.
- Mapper, projector and loop requests to the same registers: one select
  level more, about 0.15 to 0.25 ns at slow, against +2.5 ns or more in
  their classes at 9.708 ns.
- Capture and select registers to the result registers (compare): the
  read data select, a 32-bit reduction (three levels of 4-input gates),
  the expected-value choice and the result enables, about 3 ns at slow
  before wires; the mismatch is registered there, and the flags and
  record load a cycle later (finding J5); a new class ``bist_compare`` in
  ``make path-classes`` (capture registers to BIST registers), and
  ``bist_requests`` for the paths from the BIST's registers.
- ``busy`` to the datapath synchronizer's clear pins: a recovery and
  removal path within ``clk``, timed by sign-off like the synchronizer's
  outputs. The assertion reaches the datapath's flops through clear
  arcs that timing does not follow, so the datapath's status and event
  outputs enter the register file through an AND with NOT ``busy``,
  whose change at the start is timed from ``busy`` (finding J6).
- Hold at fast: the new paths start at flops of the same clock tree;
  the flow's hold repair treats them like the rest. The estimate below
  allows 50 hold buffers.

12.4 Area
---------

.. table:: Table 24. BIST cell estimate, one layout

   ==========================================  =====  =============
   Part                                        Cells  Area (um2)
   ==========================================  =====  =============
   Flops: sequencer 39, compares 2, results    70     4,450
   29 (scan flops with reset, 63.5 um2)
   Select at the buffers (2 x 90 bits,         180    3,270
   ``mux2_1`` 18.1 um2)
   Compare (2 x 4 x 32-bit reductions and      90     1,100
   choice)
   Sequencer, result counter and result logic  150    1,300
   Register file decode and read select        60     600
   Datapath synchronizer, clock gate, status   45     450
   masks
   Select net tree, write value nets, clock    60     570
   leaves, reset and scan-enable buffers
   Hold buffers (allowance)                    50     800
   Total                                       705    12,540
   ==========================================  =====  =============

The cell-area goal (436,113 um2) leaves 17,435 um2 above final-9
(418,678 um2) and 17,858 um2 above compact-14 (418,255 um2), so the
estimate leaves about 4,900 um2. The reviewers' recount of the first
draft (findings J10, K-list) gave 9,900 to 11,200 um2 without the result
counter and compare registers that the review then added. Tie cells:
none leaves (the SRAMs' BIST ports stay tied, section 12.1); the
register file may take a few more constants.

12.5 Floorplan and routes
-------------------------

Both floorplans are kept: die, core, macro rows, channels, straps and
pins. The BIST has no region of its own; the placer puts its cells by
their nets: the select cells with the buffers' input registers in the
channels, the compares along each buffer's read data, which run from
the channels to the loop and projector in the north band, and the
sequencer and results between them and the register file.

New nets that cross the macro rows: the BIST's word (12), write data
values (2), requests (4) and select (1, or its tree) to buffer B's
channel, about 20 nets, and the two mismatch bits back, against 226 to
390 nets on the 814 tracks of the columns beside and between the macros
(derivative, placed, section 11). The compares stand on the buffers'
read data, which already runs from the channels to the north band, so
no address or select net returns. Across the derivative's column gap
(about 80 tracks a row in release 1.5, the stack's weakest point, section 11.2): the
same 22 nets at most, against 229 and 311 nets on 777 horizontal tracks
in channels A and B. The route budget (``scripts/route_budget.py``) is recounted on
the placed layouts and the gap's worst gcell usage given after global
routing (section 12.7).

12.6 Power
----------

Idle, the BIST's flops take no clock (one gate), the select is static,
and the compares follow the buffers' read data during the loop's reads
(about 90 cells). The estimate is under 0.05 mW on the workload at
103 MHz, against 1.61 mW (product) and 1.22 mW (derivative) of headroom
to the 11.5 mW goal, and under 0.06 mW at 120 MHz against 1.91 mW of
headroom to that grade's goal of 13.4 mW (11.49 mW in final-9). The
first draft named only the 103 MHz goal (findings J4, K4).

During a test the datapath is held in reset, and its clock gates whose
enable includes the reset open, while both buffers take an access every
cycle. Power in a test is therefore above the workload's: an estimate of
about 3.4 mW for the macros (two accesses a cycle against 1.04) and
release 1.0's level for the gated registers gives about 14 mW at
103 MHz. No goal covers test mode; the figure is an estimate and is not
measured (finding K11). The macros' 3.4 mW follows sign-off's
weighting of the SRAM's access states; counted once per access they
draw about 21 mW in a test (integration, section 17, release 1.7).

12.7 Plan of work
-----------------

1. Specification, interface and this section; a review by a fresh
   reviewer before any RTL (design review, release 1.5 section).
2. RTL: ``bist_sequencer``, ``bist_compare``, ``bist_result``,
   ``bist_unit``, the select and taps in ``symbol_buffer``, the
   registers in ``register_file``, ``u_data_reset`` at the top.
3. Model and testbench: the model's BIST registers and rules; the
   testbench's own SRAM model with injectable faults (a model written
   from the kit's views, used in place of the kit's simulation model in
   every simulation); new runs in a bench of their own; the registers
   run gains the BIST registers.
4. Layouts: both rebuilt with their floorplans; route budget,
   overflow, path classes with ``BIST compare``, clocks, hold, power.
5. Checks: every own check of release 1.4 on both layouts; a BIST run
   (clean pass, then one injected fault) on each final netlist in
   ``make checks``.
6. The RTL of release 1.5 becomes the frozen RTL: the frozen-RTL check
   proves the final netlists equal to it. ``make product-unchanged``,
   which proved the product layout equal to release 1.3's, retires,
   since the product is rebuilt.

12.8 Results
------------

The layouts final-11 (product) and compact-16 (derivative) were built
from the RTL of commit 43e3587 on their release 1.4 floorplans; the run
record of the release 1.5 layouts gives the trials. Two flow changes
were needed besides the routing settings of 12.5: the clock balance
step takes a split copy of a branch buffer as the root of its group,
and the two compares stand in small placement boxes in channel B, since
placed in the north band they drew both buffers' read data across row
4 (128 nets where the OR of the buffers had taken 64). The product
routes globally without timing weights, which moves the buffers'
request nets out of its full 20 um gap. Both layouts reach detailed
routing with no global route overflow, and both gaps are full at their
worst gcell (``make gap-usage``).

The worst path of each class at the slow corner (``make
path-classes``, sign-off's parasitics) is given in the following table.

.. table:: Table 25. Path classes of release 1.5

   ===================  ====================  ====================  ====================
   Class                final-11, 9.708 ns    final-11, 8.333 ns    compact-16, 9.708 ns
   ===================  ====================  ====================  ====================
   SRAM read            +1.565 ns             +0.190 ns             +1.479 ns
   SRAM inputs          +6.086 ns             +4.711 ns             +5.776 ns
   Buffer read          +3.300 ns             +1.925 ns             +3.519 ns
   BIST compare         +3.300 ns             +1.925 ns             +3.519 ns
   BIST requests        +4.011 ns             +2.636 ns             +2.879 ns
   Clipper bound        +2.250 ns             +0.875 ns             +1.644 ns
   Loop in / out        +4.027 / +3.425 ns    +2.652 / +2.050 ns    +4.305 / +4.170 ns
   Cell in / out        +2.429 / +3.527 ns    +1.054 / +2.152 ns    +2.189 / +3.357 ns
   reg_clk to clk       +3.669 ns             +2.294 ns             +3.681 ns
   clk to reg_clk       +7.636 ns             +6.261 ns             +8.457 ns
   ===================  ====================  ====================  ====================

The worst buffer-read path now ends at a BIST compare register, at
+1.925 ns at 8.333 ns, above release 1.4's buffer read (+1.483 ns).
The figures are from ``make path-classes`` on the parasitics of the
clean-clone run signoff-15. The
SRAM read at 8.333 ns keeps +0.190 ns (release 1.4: +0.229 ns); its
path is unchanged, and the 39 ps come from the rebuilt clock tree.

Cell area grew by 10,344 um2 (product) and 12,144 um2 (derivative),
against the estimate of 12,540 um2 (Table 24); both stay under the goal
of 436,113 um2 by 7,091 and 5,714 um2 (signoff-15). No tie cell left, as planned:
the product holds 1,973 tie cells (827 high, 1,146 low) against 1,963
in final-9, the ten more holding constants of the new read data, and
the derivative 1,993.
Power on the workload rose by 0.05 mW in both layouts (9.94 and
10.33 mW at 103 MHz, 11.55 mW at 120 MHz). The ECO gives a port
register that the root delays leave early a clock delay cell of its own
(the run record): two in the product and one in the derivative.

13 Release 1.6, gap margin and shared tie cells
===============================================

Release 1.6 rebuilds both layouts from the frozen RTL of release 1.5
(commit 43e3587) with routing margin in the column gap between the
macro columns and with shared tie cells. The die, core, pins, macro
rows, channels, orientations and strap pitch of each layout are kept.
This section was written from the 1.5 layouts (final-11, compact-16)
and from global-route trials of the flow changes below,
before the layouts of the release.

13.1 Gap demand in release 1.5
------------------------------

``make gap-demand`` lists every net that global routing takes through
the gap on a vertical layer, and ``scripts/gap_classes.py`` sorts the
nets by the registers, macros and ports of their cones. The following
table gives the nets of the 1.5 layouts by class and the nets that
cross the height of each part of the stack inside the gap.

.. table:: Table 26. Nets through the column gap, release 1.5

   ==============  ========  ==========  =========  =====  =====  =====
   Class           Layout    Nets        Length     Row 2  Row 3  Row 4
   ==============  ========  ==========  =========  =====  =====  =====
   Buffer buses    product   249         40.4 mm    37     43     38
   Clock           product   12          0.6 mm     0      0      1
   Scan            product   14          0.8 mm     0      0      2
   Reset           product   3           0.9 mm     1      1      0
   Buffer buses    compact   249         96.5 mm    118    118    10
   Memory BIST     compact   12          4.5 mm     0      0      12
   Clock           compact   5           1.4 mm     1      1      2
   Scan            compact   17          4.3 mm     1      1      10
   Reset           compact   7           1.7 mm     1      1      2
   Other           compact   68          22.9 mm    0      0      66
   ==============  ========  ==========  =========  =====  =====  =====

Buffer buses are the write data, address and request nets from the
mapper, projector and memory BIST in the north band to each buffer's
input registers, and the read data from the buffers' capture and select
registers to the projector, loop and BIST compares. No tie net crosses
the gap. These nets must pass the macro rows: the gap, the west column
and the east column are the only vertical paths, and the gap is the
shortest for registers of the middle of each channel.

The full gcells are not caused by these nets alone. The gap holds no
cells, but its rows had rails, and the power grid feeds each rail piece
of the gap with a via stack from Metal1 to TopMetal1 every 3.78 um. Where
no core strap crossed a piece, the grid added straps of its own in the
gap, beside each macro row: a VDD strap at 851.90 um and a VSS strap at
858.74 um in the product, a VSS strap at 856.46 um in the derivative,
whose core VDD strap at 868.68 um also stands in the gap. Each 5 um
stack blocks about ten Metal2 and ten Metal4 tracks. The following table
gives the tracks of the gap at the height of a macro row as global
routing counts them, where a gcell with no wire shows only its blocked
tracks.

.. table:: Table 27. Vertical tracks of the gap at a macro row, release 1.5

   ==========  ======  ========  ==================  =======
   Layout      Gap     Tracks    Blocked by stacks   Free
   ==========  ======  ========  ==================  =======
   Product     20 um   82        44                  38
   Derivative  43 um   178       48                  130
   ==========  ======  ========  ==================  =======

13.2 Gap fix
------------

The fix has five parts, each tied to the gcells that it relieves. They
were judged at global route in trials gap-1 to gap-12 (run record of
release 1.6).

* The rows are taken out of the gap over the stack and its mouth
  (``flow/gap_rows.tcl``, after the rows are cut at the macros), so the
  gap has no rails, no via stacks and no added straps. A core strap
  that crosses the gap (VSS at 871.68 um in the product, VDD at
  868.68 um in the derivative) stays, on TopMetal1 only. Trial gap-1
  showed the blocked tracks gone, but global routing with timing
  weights then filled the product's 20 um gap with 88 nets a row.
* The product's gap is 57.44 um wide, from 842.56 to 900.00 um, and the
  derivative's 50.24 um, from 849.76 to 900.00 um: eight and seven
  gcells of 7.2 um, with the east edge on a gcell line and the west edge
  0.16 um past one, the closest that the 0.48 um site grid allows for
  the macro's width. The product's width comes out of its east column,
  which narrows from 154 to 119 um, and 2.4 um out of its west column
  (48 um). The derivative's west column is 55.20 um (55.68 in 1.5) and
  its east column 285.44 um (292.16). At 43.04 um (trial gap-2) the
  product's whole gcells were still at 88 to 97%. At 57.44 um the
  derivative's VSS strap at 905.88 um stood 1.32 um inside the gap's
  east edge, and its via stacks on the rails of the channels and the
  back-to-back rows filled the edge column (trial gap-7: 9 gcells at 97
  to 100%); at 50.24 um the strap clears the gap by 3.38 um.
* The wires that leave the gap at the top of the stack turned in the
  gcell row that the top of row 4 cuts, where the north band's Metal2
  derate began (trial gap-4: 28 to 30 of 30 tracks in that row). The
  gap's placement blockage, its full Metal2 and its lack of rows now
  reach two gcell rows further up, a mouth of about 17 um that holds no
  cells. The core strap over the gap then fed the first rails above the
  mouth, and its gcell there was full (trial gap-11: 30 of 30 at
  871.20, 1785.60 um). The rows under that strap, 1 um wider than it on
  each side, are held off for five more gcell rows.
* Four of the five small overflows of trials gap-5 to gap-9 (one to
  three tracks) lay in a gcell column of a core strap, whose via stacks block about ten of the 15
  Metal2 and Metal4 tracks at every rail, and where the cells' Metal2
  derate of 0.65 came on top. Those columns now keep their Metal2.
* The incremental routes after the stage's repairs get a few passes
  and no congestion rounds, and left one gcell edge a track over
  (gap-9). The repaired netlist is routed once more in full
  (``flow/route_final.tcl``), and the overflow is read from that route.

A reserve of 10 or 15% of the gap's tracks held back from global
routing by a region adjustment (trials gap-3 and gap-4) overflowed by
61 to 5,405 tracks, since the buses had no other short path, and was
dropped. Global routing runs with timing weights in both layouts.

``make gap-usage`` reads the router's usage and capacity of Metal2 and
Metal4 in each gcell of the gap, from the bottom of the stack to twelve
gcell rows above its top, so the channels, the mouth and the first rows
of the north band are read. The router counts tracks under an
obstruction as used. Where a macro spans a gcell's height, the tracks
under it are taken out of both usage and capacity, so a gcell that the
west edge cuts is read over its free tracks. Above the mouth the cells'
derate and the straps' via stacks count as used. The check fails if
any gcell is over 90%, and if a gcell shows less usage than its
blocked tracks. It failed on the database of release 1.5 (final-11:
21 of 21 free tracks at 842.40, 1238.40 um).

13.3 Shared tie cells
---------------------

The release 1.5 layouts hold 1,973 and 1,993 tie cells of 7.26 um2,
one per SRAM pin (1,664 pins: 143 low and 65 high on each SRAM) and one
per few logic pins (2,026 pins, mostly the reset pins of flops without a
reset). A tie cell's Liberty gives no limit, so the library's
``default_max_fanout`` of 8 applies, and the timer checks no constant
net. Each tie cell therefore drives at most N = 8 pins.

The span D bounds the wire of a tie net, so that no piece of it breaks
the antenna rule before the tie cell's diffusion (0.30 um2) joins it.
The rule allows 200 times the gate area in cumulative metal. An SRAM
input has a gate area of 0.20085 um2 and 1.6263 um2 of its own Metal2,
which leaves 38.5 um2 of wire, or 193 um at 0.20 um wide, for a piece
that reaches only one SRAM gate. A net whose pins lie in a box of
half-perimeter D routes in about 2D at most (a trunk and a stub to each
pin), so D = 90 um. The logic loads have larger gates (0.3276 um2 at a
flop's reset, 0.2262 um2 at a data input), so the same D holds for them.
The 2D bound is not exact: eight pins on a ring around their tie cell
need exactly 2D, and some SRAM pins carry more metal of their own. An
``A_BIST_ADDR`` pin's own antenna ratio reaches 68.93, which leaves
(200 - 68.93) x 0.20085 / 0.20 = 131.6 um of wire, and the smallest
approved logic gate (0.1092 um2, a flop's data input or a delay cell)
allows 109.2 um. ``make check-ties`` therefore also holds the routed
wire of every tie net to the allowance of its weakest pin, (200 - its
ratio) x its gate area / 0.20 um, besides the span.

``flow/tie_share.tcl`` runs after detailed placement. It finds every
pin that a tie cell drives, groups each SRAM's pins along its edge and
the logic pins by location, at most N pins of one kind within D less
10 um, keeps one tie cell of each group on a free site beside its pins
outside the gap, and removes the rest. The span includes the tie cell,
and the 10 um are for the cells that later stages still move. No pin is
tied to a rail. The router's tree builder and its repairs give every
tied SRAM pin its own tie cell again, so the step runs again
after the clock tree, after the repairs of global routing and after the
repairs of each ECO round, whose routes then take in the tie nets. Run on the placed
1.5 databases, the step gave the following counts.

.. table:: Table 28. Tie cells at N = 8 and D = 90 um, 1.5 placements

   ==========  ======  ======  ======  ========  ==========================
   Layout      Before  After   SRAM    Logic     Area recovered
   ==========  ======  ======  ======  ========  ==========================
   Product     1,973   492     216     276       10,749 um2
   Derivative  1,993   490     216     274       10,908 um2
   ==========  ======  ======  ======  ========  ==========================

With that area recovered, the cell area of release 1.5 becomes about
418,300 um2 (product) and 419,500 um2 (derivative), under the release
goal of 422,000 um2. ``make check-ties`` holds every tie net of the
final DEF to N loads and D, every tie net routed and no tie cell in the
gap, and reports the routed length of each.

13.4 Supply pins
----------------

The TopMetal1 straps are the block's supply pins. The core straps keep
their pitch and positions, and the grid puts VSS at the offset and VDD
half a pitch on. The straps that the grid had added in the gap (product:
VDD at 851.90 um and VSS at 858.74 um, beside each of the four macro
rows; derivative: VSS at 856.46 um, likewise) are no longer built,
since the gap holds no rails. The grid also adds a VDD strap in the
product's west column (21.98 um in release 1.5), where no VDD core
strap crosses the rows; it moves with the narrower column. The
hand-off compares every supply pin with release 1.5 and lists each
difference, and the integration sheet gives the list.

13.5 Results
------------

The release layouts are final-12 (product) and compact-17 (derivative),
built once from a clean clone and signed off in run signoff-17. The
following table sets their figures against release 1.5 (signoff-15).

.. table:: Table 29. Release 1.6 against release 1.5

   ==================================  ===============================  ===============================
   Figure                              Product (1.5 / 1.6)              Derivative (1.5 / 1.6)
   ==================================  ===============================  ===============================
   Gap                                 20.00 / 57.44 um                 43.04 / 50.24 um
   Worst gcell of the gap              100% / 87%                       100% / 87%
   Global route overflow               0 / 0 (timing weights on)        0 / 0
   Tie cells                           1,973 / 511                      1,993 / 511
   Cell area                           429,022 / 417,308 um2            430,399 / 420,435 um2
   Hold buffers                        509, 0.93% / 643, 1.30%          908, 1.76% / 976, 1.93%
   Power, workload, 103 MHz            9.94 / 10.03 mW                  10.33 / 10.32 mW
   Power, workload, 120 MHz            11.55 / 11.65 mW
   Setup, slow, 9.708 ns               +1.565 / +1.446 ns               +1.480 / +1.470 ns
   Setup, slow, 8.333 ns               +0.190 / +0.071 ns
   Hold, fast                          +0.079 / +0.073 ns               +0.078 / +0.083 ns
   Signal wire                         2,149,531 / 1,886,091 um         2,033,209 / 2,008,860 um
   Static IR drop                      0.051% / 0.048%                  0.039% / 0.040%
   ==================================  ===============================  ===============================

The tie cells of both layouts are counted by kind and load in the
following table (``make check-ties`` on the final DEFs of signoff-15
and signoff-17).

.. table:: Table 31. Tie cells by kind and load

   ==============  ===============  ===============  ===============  ===============
   Kind and load   Product 1.5      Product 1.6      Derivative 1.5   Derivative 1.6
   ==============  ===============  ===============  ===============  ===============
   tiehi, SRAM     520 (520 pins)   80 (520 pins)    520 (520 pins)   80 (520 pins)
   tiehi, logic    307 (2,024)      285 (2,024)      327 (2,024)      285 (2,024)
   tielo, SRAM     1,144 (1,144)    144 (1,144)      1,144 (1,144)    144 (1,144)
   tielo, logic    2 (2)            2 (2)            2 (2)            2 (2)
   Total           1,973            511              1,993            511
   ==============  ===============  ===============  ===============  ===============

Cell area fell by 11,714 um2 in the product, about the 10,749 um2 of
ties that section 13.3 estimated and some repair buffers less. In the
derivative the repair of global routing, which only spent area there
(242 buffers and 147 resized cells with no violation in signoff-16,
where the derivative's cell area was 422,721 um2), is left out, and the
slew, capacitance and hold repairs of the ECO remain. The product's
power rose by 0.08 mW (0.10 mW at 120 MHz), over the release's bound of
0.05 mW. Its clock delay cells rose from 72 to 150 (0.20 to 0.39 mW):
the projector's clock gate feeds 280 registers in channel B and 260 in
the north band (197 in release 1.5), whose branch stands beside the gate
and whose tree took three levels, so that its group reached 2.237 ns at
the tree stage against 1.922 ns, and every other group is delayed to it.
Two other attempts did not serve. With the far branch at the centre of
its registers the weak gate drove the long net, and the tree's aim rose
to 3.18 ns with 380 cells. With the balance aimed at the mean of the
groups the tree needed 39 cells, but its latest sink stood at 2.87 ns
with the port registers at 2.35 ns, over the insertion limit of 2.7 ns.
The item stays open. The projector's gate stands
at x 1,456 um, west of the stack's new east edge at 1,684.48 um, so the
rule of section 11.6 leaves the product's tree as it was.

The power check of sign-off weighs the SRAM's access states as if its
enable, write and read were independent, but the design enables an
SRAM only to write or to read. ``make sram-power`` counts the Liberty's
energy of each access once from the same activity. It gives about
10.5 mW of macros on the workload at 103 MHz, against 1.75 mW, and a
total of about 18.8 mW against the goal of 11.5 mW (21.9 mW against
13.4 mW at 120 MHz). The same weighting stood behind the power figures
of every earlier release. It is an estimate from the activity, not a
measurement, and stands as a ``tool:`` row of ``tb/pending``.

The worst setup path of each class at the slow corner (``make
path-classes`` on sign-off's parasitics) is given in the following
table.

.. table:: Table 30. Worst path of each class, release 1.6, slow corner

   ===================  ====================  ====================  ====================
   Class                Product, 9.708 ns     Product, 8.333 ns     Derivative, 9.708 ns
   ===================  ====================  ====================  ====================
   SRAM read            +1.445 ns             +0.070 ns             +1.493 ns
   SRAM inputs          +6.120 ns             +4.745 ns             +5.370 ns
   Buffer read          +3.143 ns             +1.768 ns             +2.829 ns
   BIST compare         +3.143 ns             +1.768 ns             +2.829 ns
   BIST requests        +3.561 ns             +2.186 ns             +2.814 ns
   Clipper bound        +2.100 ns             +0.725 ns             +1.632 ns
   Loop in / out        +4.255 / +3.891 ns    +2.880 / +2.516 ns    +4.400 / +4.143 ns
   Cell in / out        +2.566 / +3.629 ns    +1.191 / +2.254 ns    +1.638 / +3.392 ns
   reg_clk to clk       +4.103 ns             +2.728 ns             +3.069 ns
   clk to reg_clk       +8.091 ns             +6.716 ns             +7.695 ns
   ===================  ====================  ====================  ====================

The SRAM read keeps +0.070 ns at 8.333 ns (release 1.5: +0.190 ns); the
east macros moved 35 um east, and the read path's clock skew moved with
the rebuilt tree.

14 Release 1.7, SRAM access energy
===================================

Sign-off's power check weighs each access state of the SRAM's Liberty by
the product of the enable, write and read duties, and the design raises
an SRAM's enable only to write or read. Counted once per access from the
same activity (``make sram-power`` on signoff-17), the eight SRAMs draw
10.54 mW on the workload at 103 MHz, more than half of the block's
18.82 mW. Release 1.7 leaves out the accesses that change no buffer word
and no port value. It changes the RTL of the mapper, the loop controller
and its stream-out, and the projection unit only; every port keeps its
behavior in every cycle, and the testbench of release 1.5 and the
limits stay as they are.

14.1 Census
-----------

``scripts/sram_census.py`` counts, from the model, the accesses of each
symbol of a case in release 1.6's order: the mapper writes all 4,096
words; each iteration reads every word in its symbol pass and reads and
writes every word in its correction pass; the output pass reads every
word. It puts each access in the first class that it meets:

- *null*: the word's two bins hold no carrier in the symbol's carrier
  mode. Carrier k lies in bin (k - K_max/2) mod 8,192, so the null
  words are 1,705 to 2,391 in normal mode (687 words) and 1,729 to
  2,367 in extended mode (639 words), in P2 and data symbols alike. The
  mapper's null-word phase writes exactly these words, after the word of
  carrier K_max and before the word of carrier 0. They hold zero
  values, and the projector leaves them so (class unchanged).
- *zero*: a correction-pass word whose applied corrections are all
  zero. The applied corrections are the raw values on the correction
  port: both bins at two lanes, and at one lane the held even bin (when
  one is held) and the odd bin; the cell classes are not known before
  the read. The projection rules (specification, section 3.3, Table 9)
  then give x' = x for every class: ACE and L1-ACE move a cell only with
  d non-zero, and a TR cell gets x + 0 limited to T, which is x because
  a TR cell never lies outside T (section 14.2).
- *unchanged*: a correction-pass write that writes the word back as it
  was read: pilots, null cells, dummies, rotated PLPs and BPSK data
  (class unchanged), ACE and L1-ACE cells whose flags or signs do not
  let them move or that already lie at their bound, and TR cells at T
  with a correction outward.
- *needed*: every other access.

The energy of a write is 110.92 pJ and of a read 91.83 pJ (the
Liberty's internal power of ``A_CLK`` in its two access states at the
typical corner, sign-off's power corner). The census counts the clock
pin's energy only. The data pins' energy (``A_DIN``), which the Liberty
gives whatever the enable, is in sign-off's macro figure and so in
``make sram-power``'s, and a skipped write moves no data pin, because
the buffer's write data register loads only with a write request. Every
figure of this section is an estimate from the Liberty and the model's
activity. On the workload (normal mode, pattern PP7, three
iterations, six symbols; run census-1) the census gives, per symbol:

.. table:: Table 32. SRAM accesses per symbol on the workload, release 1.6

   ========================  ======  ======  =========  =======  ======
   Pass, kind                null    zero    unchanged  needed   all
   ========================  ======  ======  =========  =======  ======
   Mapper fill, write        687     0       0          3,409    4,096
   Symbol pass, read (x3)    687     0       0          3,409    4,096
   Correction 1, read        687     844.3   0          2,564.7  4,096
   Correction 1, write       687     844.3   1,757.8    806.8    4,096
   Correction 2, read        687     843.0   0          2,566.0  4,096
   Correction 2, write       687     843.0   1,812.8    753.2    4,096
   Correction 3, read        687     842.3   0          2,566.7  4,096
   Correction 3, write       687     842.3   2,122.0    444.7    4,096
   Output pass, read         687     0       0          3,409    4,096
   All accesses              7,557   5,059   5,693      26,747   45,056
   ========================  ======  ======  =========  =======  ======

One symbol takes 43,444 cycles on the workload, 421.8 us at 103 MHz. Its
accesses take 4.450 uJ, 10.55 mW, which agrees with ``make sram-power``
(10.54 mW from sign-off's activity). Leaving out each class saves:

- null: 0.746 uJ a symbol, 1.77 mW (16.8%). This class does not rest on
  the data: every symbol of the mode has it.
- zero: 0.513 uJ, 1.22 mW (11.5%).
- unchanged: 0.631 uJ, 1.50 mW (14.2%). Of its 5,693 words a symbol,
  3,789 hold an ACE or L1-ACE cell that did not move, 20 a TR cell and
  1,884 only cells of class unchanged.

With all three left out the macros draw 6.07 mW on the workload; with
the null class alone, 8.78 mW. The zero and unchanged classes rest on
the workload's data: the bench's neighbor returns the residue of bin
b + 2,474 as the correction of bin b, so every bin whose partner is not
clipped (null bins, small cells, and at CLIP.level 450 most of the
inner constellation points) gets a zero correction, and its profile
(20% rotated PLPs, dense QAM, pattern PP7) sets how many cells may
move. A transform neighbor spreads every clipped sample over all bins,
so that nearly every word then gets a non-zero correction: the zero
class can vanish, and the unchanged class then holds the words of class
unchanged cells (about 1,900 of 4,096 a pass here) and the ACE cells
that cannot move. The figure that does not rest on the data is every
access made except the null words: 8.78 mW at 103 MHz in normal mode and
8.90 mW in extended mode, which has 48 null words fewer (10.23 and
10.37 mW at 120 MHz), at the typical corner. It is a mean over a symbol.
Within a correction pass one buffer takes a read and a write in every
cycle, and the mapper may write the other, and a memory test accesses
both buffers in every cycle. Those peaks, and the same figures with the
fast corner's energies, are given for the chip's supply and IR budgets
in the integration document (section 16).

14.2 Changes
------------

Three rules, each in the unit that makes the access:

1. Null words. The mapper keeps its null-word phase, cycle for cycle,
   but presents no write in it, so ``cell_ready`` and ``fill_done`` move
   by no cycle. It reports the symbol's carrier mode with ``fill_done``
   beside the frame-first flag. The mode is the mapper's active setting,
   which loads only when a symbol starts from the waiting state with the
   first cell of a frame and holds through the symbol's walk, its
   null-word phase and ``fill_done``; a cell of the next frame that is
   already queued changes only the staged setting. The loop controller
   keeps the mode for each buffer and latches the taken buffer's mode
   with the loop settings.
   The stream-out presents no read for a null word of that mode and
   sends the word as before: with no read in its slot, the buffer's read
   select registers are clear and its read data is zero, which is the
   word's content in release 1.6 (zero values; the tags never leave on
   ``loop_sym``). The projector presents no read and no write for a
   null word.
2. Zero corrections. The projector presents no read and no write for a
   word whose applied corrections are zero: both bins at two lanes, and
   at one lane the held even bin (when one is held) and the odd bin.
3. Unchanged results. Each projector lane flags, at its last stage, a
   cell that its rule moved: a move with a non-zero step and room on
   the step's side of the bound. For ACE and L1-ACE a move needs a
   non-zero step of the cell's own sign and a cell strictly inside its
   bound min(O + E, 2047), so every move changes the cell; a cell at or
   outside the bound is left as it is, since the rule takes the larger of
   abs(x) and the limited sum and never pulls a cell in. For TR the cell
   changes unless the step is zero or the cell is already at T on the
   step's side. The lanes hold the two cells of the word in the same
   cycle at both lane counts (at one lane the held even bin and the odd
   bin), so the write enable is the word's last-stage valid, less a
   restart in that cycle, and the OR of the two lanes' flags. A skipped
   word enters the lanes with its apply flags clear, so neither lane
   flags it.

Rules 2 and 3 rest on one invariant: a TR cell never lies outside
[-T, T] with T the symbol's latched limit. The mapper writes every
reserved tone as zero in each symbol (and rule 1 never skips one, since
no reserved tone is in a null word), and every projector write of a TR
cell limits it to the same T, which is latched when the buffer is taken
and holds for the symbol.

What each unit does in the cases that the change touches:

- Skipped read in the symbol and output passes: the word is sent in its
  cycle as a zero word, with ``loop_sym_valid``, ``_start``, ``_final``
  and ``_frame`` as before; the read pipeline's valid stages run for
  every word, read or not.
- Buffer content of a null word: after power-up unknown, after a memory
  test the test's last background, after a symbol of the other carrier
  mode that symbol's cells in the 24 words at each end of the normal
  mode's null range (the extended mode's null words lie inside the
  normal mode's). No functional pass reads a null word of its symbol's
  mode, and the mapper writes every other word of the symbol before the
  buffer is full, so every word that a pass reads was written in the
  same symbol. A P2 symbol and a data symbol of one mode have the same
  null words.
- One lane: the stream reads a word in every other cycle, the rule is
  the same; the projector issues a word with its odd bin.
- A correction ``_start`` inside an open window: the words in flight
  are still counted for every word taken, read or not, so the restart
  drops what release 1.6 dropped; a dropped skipped word had nothing to
  write. Every write not presented by the cycle of the new first word is
  dropped (specification, section 3.3), so no write of the old window
  lands after the new window has read a word, however close two starts
  follow each other. The projector's ``busy``, which ends the iteration, follows
  every word taken as before, so the iteration ends in the same cycle.
- A core or datapath reset, or a memory test, in the middle of a pass:
  as before, the pass is abandoned and the buffer released; the mode
  flags are reset with the roles, and the next symbol is mapped before
  it is read.
- The memory BIST and scan: unchanged. The BIST enters ahead of the
  buffers' request registers and tests every word; the new registers
  join the scan chains.

The new compare and enable logic lies inside the projector's fixed
write delay of six cycles: the null and zero decodes act in the cycle of
the correction, on the read request (the same cycle as release 1.6's
read enable), and the moved flags are registered with the new cells at
the last stage. No pipeline stage is added, so the restart rule of
specification section 3.3 keeps its words.

14.3 Assertions
---------------

Each is seen to fire on a planted fault in a copy of the RTL, in the
simulator that checks assertions (verification, section 16):

- ``tarvos_fb``: no read of a null word of the looped symbol's mode; no
  mapper write of a null word of its symbol's mode; no projector write
  of a null word.
- ``projection_unit``: no read for a word whose applied corrections are
  zero.
- ``projector_lane``: a moved flag equals the change of the cell (the
  new cell differs from the old) at the last stage of every applied
  word; a TR cell read with a correction lies inside [-T, T].
- ``loop_stream``: the read data of a word that was not read is zero.

14.4 Verification
-----------------

- The locked testbench, every run, on the RTL and on each final
  netlist, with its coverage and mutants at sign-off's bars.
- A differential run drives the RTL of release 1.6 (97aab5a) and the
  new RTL side by side with every case of the locked bench, at two lanes
  and one lane, and compares every output in every cycle, failing on
  the first difference; it fails on a copy with the mapper's null-word
  phase shortened. Short draw in CI, all cases in ``make checks``.
- An access-count check counts each SRAM's reads and writes per symbol
  and pass in simulation and holds them to the census's counts with the
  three classes left out; it fails on a copy with one skip disabled. The
  locked bench sees only the ports, so a mutant that only adds an
  access survives it; each such survivor is listed and answered by this
  check.
- Four-state runs: the reset run, and a run from power-up with no memory
  test (a frame in extended mode, then one in normal mode, through both
  buffers, three iterations, at two lanes and one lane) show no unknown
  at a port or at the clipper's input, and no unknown control at an SRAM
  in any cycle, address in an access or data in a write (the address and
  write data registers have no reset, as in release 1.6).

14.5 Cost and timing
--------------------

Estimated cells, one layout: the loop's three mode registers and select
(about 200 um2), two null-word decodes of 12 bits against two pairs of
constants (about 200 um2), the projector's zero decode of 48 bits
(about 200 um2) and four moved flags with two registers (about
250 um2): about 850 um2, less the mapper's null write. The derivative
had 1,565 um2 below the cell-area goal of 422,000 um2.

The decodes sit on the read and write requests, which go to the
buffers' request registers: the class "SRAM inputs" of Table 30
(+4.745 ns at 8.333 ns). The moved flags lie between two projector
stages (stage 5 to 6), which release 1.6 did not name as a class; the
flags add a 13-bit OR and a select beside the stage's add and limit. The
SRAM read path (+0.070 ns at 8.333 ns), from the macro's data to the
capture registers, is not touched.

The path from the loop's and projector's registers through the decodes
to the buffers' request registers and their clock gates' enables is
reported as its own class (``buffer requests``), and the projector's
stages as another, from this release on. Release 1.7 rebuilds both
layouts, so the SRAM read at 8.333 ns (+0.070 ns in release 1.6, moved
by -0.039 and -0.120 ns in the last two rebuilds with the clock tree)
is a gate of the release. If it fails, the macros' clock advance is
raised from 0.35 to 0.40 ns, which keeps the skew within 0.6 ns, or the
change is placed by ECO on the release 1.6 databases.

Release 1.7 is a new frozen RTL, not an ECO: ``make
equivalence-frozen`` compares each layout with the RTL of its commit,
and the RTL of release 1.6 (97aab5a) equals that of release 1.5
(43e3587) file for file. With the hold, clock and repair buffers that
the release 1.2 ECO added to its logic (about 40%), the new logic is
about 1,200 um2 of layout cell area. If the derivative lands over
422,000 um2, its repair settings are revisited before any function is
touched.

14.6 Goals
----------

On the workload at 103 MHz, by the per-access count of ``make
sram-power``: macros at most 8.0 mW in each layout (6.07 mW from the
census), with a PASS or FAIL line of their own; the clock, sequential
and combinational classes of sign-off no more than 0.10 mW above
release 1.6's. The 8.0 mW goal is met on the bench's data; the figure
that does not rest on the data (8.78 mW, normal mode) is reported
beside it and would miss it. The goals of 11.5 and 13.4 mW stay stated
against the total by the per-access count, and they will be missed:
release 1.6 draws 8.28 mW outside the macros by that count, so the
total comes to about 14.4 mW at 103 MHz (about 16.7 mW at 120 MHz), and
the fill and the four read passes of the carrier words alone need more
than the 3.2 mW that the goal leaves for the macros. Every other target
and own check of release 1.6 stays, on both layouts.

14.7 Results
------------

The release layouts are final-13 (product) and compact-18 (derivative),
built with the floorplans and flow of release 1.6 from the RTL of
commit 1f0d59c, with synthesis at high effort (run record of release
1.7). At medium effort the product's synthesis had drawn 6,777 um2 more
than release 1.6's and its layout came to 423,860 um2, over the goal.
The following table sets the release against release 1.6 (signoff-17).

.. table:: Table 33. Release 1.7 against release 1.6

   ====================================  ===============================  ===============================
   Figure                                Product (1.6 / 1.7)              Derivative (1.6 / 1.7)
   ====================================  ===============================  ===============================
   SRAM accesses a symbol (workload)     45,056 / 26,747                  45,056 / 26,747
   Macros, per access, 103 MHz           10.54 / 5.98 mW                  10.54 / 5.99 mW
   Macros, per access, 120 MHz           12.28 / 6.97 mW
   Macros, by sign-off, 103 MHz          1.75 / 0.65 mW                   1.75 / 0.65 mW
   Clock, sequential, combinational      2.27, 4.48, 1.53 /               2.39, 4.54, 1.64 /
                                         2.02, 4.26, 1.33 mW              2.46, 4.34, 1.42 mW
   Total by sign-off, 103 MHz            10.03 / 8.26 mW                  10.32 / 8.87 mW
   Total by sign-off, 120 MHz            11.65 / 9.59 mW
   Total per access, 103 MHz             18.82 / 13.59 mW                 19.11 / 14.20 mW
   Total per access, 120 MHz             21.89 / 15.81 mW
   Energy a workload symbol, per access  8.34 / 6.02 uJ                   8.47 / 6.29 uJ
   Cell area                             417,308 / 415,240 um2            420,435 / 417,303 um2
   Setup, slow, 9.708 ns                 +1.446 / +1.532 ns               +1.470 / +1.485 ns
   Setup, slow, 8.333 ns                 +0.071 / +0.157 ns
   Hold, fast                            +0.073 / +0.080 ns               +0.083 / +0.078 ns
   Hold buffers                          643, 1.30% / 711, 1.39%          976, 1.93% / 965, 1.90%
   Worst gap gcell                       87% / 87%                        87% / 77%
   Tie cells                             511 / 513                        511 / 510
   Static IR drop                        0.048% / 0.049%                  0.040% / 0.040%
   ====================================  ===============================  ===============================

The macros fell to 5.98 mW per access (goal 8.0 mW), about the 6.07 mW
of the census. The energy of a workload symbol counts every class and
the floor, over the workload's 443.2 us a symbol at 103 MHz; the clock, sequential and combinational classes fell by
0.67 mW (product) and 0.35 mW (derivative), since the projector, the
stream and the mapper's write registers load less often (goal: no more
than 0.10 mW above release 1.6). The totals per access still miss the
goals of 11.5 and 13.4 mW (section 14.6). The product's clock network
fell from 2.27 to 2.02 mW with the rebuilt tree; its cause was not
traced, so the open item of section 13.5 on the product's clock power
is closed by the figure, not by a fix.

The worst path of each class at the slow corner (``make path-classes``
on sign-off's parasitics) is given in the following table.

.. table:: Table 34. Worst path of each class, release 1.7, slow corner

   ===================  ====================  ====================  ====================
   Class                Product, 9.708 ns     Product, 8.333 ns     Derivative, 9.708 ns
   ===================  ====================  ====================  ====================
   SRAM read            +1.530 ns             +0.155 ns             +1.480 ns
   SRAM inputs          +5.678 ns             +4.303 ns             +6.479 ns
   Buffer read          +3.812 ns             +2.437 ns             +2.963 ns
   BIST compare         +3.812 ns             +2.437 ns             +2.963 ns
   BIST requests        +3.362 ns             +1.987 ns             +2.663 ns
   Buffer requests      +3.088 ns             +1.713 ns             +2.541 ns
   Projector            +1.711 ns             +0.336 ns             +1.511 ns
   Clipper bound        +1.852 ns             +0.477 ns             +1.593 ns
   Loop in / out        +4.433 / +3.909 ns    +3.058 / +2.534 ns    +4.110 / +4.095 ns
   Cell in / out        +2.492 / +3.359 ns    +1.117 / +1.984 ns    +1.603 / +3.871 ns
   reg_clk to clk       +3.666 ns             +2.291 ns             +3.320 ns
   clk to reg_clk       +7.400 ns             +6.025 ns             +8.391 ns
   ===================  ====================  ====================  ====================

The SRAM read at 8.333 ns, the release's gate, stands at +0.155 ns
(+0.070 ns in release 1.6), so the fallback of section 14.5 was not
needed.

15 Release 1.8, the standard's 8K carrier map
==============================================

Since release 1.0 the continual pilot sets, the reserved carriers and
the frame-level PN sequence have been stand-ins of the standard's size
and shape. Release 1.8 builds the standard's 8K carrier map, as the
specification now gives it (sections 2.1 to 2.5, Tables 2 and 3), from
values transcribed from a public implementation of the standard (GNU
Radio's DVB-T2 pilot generator). It changes the carrier mapper and its
table package only. Every port, register, outline, pin, clock, mode and
limit of release 1.7 stays, and so do the SRAM access rules of
section 14.2.

15.1 Differences from release 1.7
---------------------------------

The map of release 1.7 differs from the standard's in more than the
table values. The following table lists each difference and what the
mapper now does.

.. table:: Table 35. Carrier map, release 1.7 and release 1.8

   ====  ==========================  ===============================  ==========================================
   No.   Item                        Release 1.7                      Release 1.8
   ====  ==========================  ===============================  ==========================================
   1     Continual pilots            stand-in set of 40 + 4p          standard's set per pattern, 43 to 53
                                     carriers, moved by K_ext in      carriers; same indices in extended mode
                                     extended mode                    plus 0 to 5 band carriers; PP6 none
   2     Scattered pilots,           k mod (Dx Dy) = Dx (l mod Dy)    (k - K_ext) mod (Dx Dy) = Dx (l mod Dy);
         extended mode                                                differs in PP7 and PP8 only
   3     Reserved carriers,          stand-in set, moved by K_ext     standard's set moved by s(l), which
         data symbols                                                 follows the scattered pilots
   4     P2 symbols                  data symbols' reserved set       own reserved set at r + K_ext, reserved
                                     with TR on, no other rule        with TR on or off; band, MISO edge and
                                                                      partner pilots; 4,398 cells
   5     Reference sequence          w(k) in both modes               w(k + 48) in normal mode
   6     Group 2, continual pilots   inverted where k / Dx is odd     inverted only where k mod Dx = 0 and
                                                                      k / Dx is odd
   7     PN sequence                 stand-in, 258 chips              standard's chips 0 to 256
   8     PP6                         stand-in continual set           no continual pilots; counts alternate
                                                                      6,674 / 6,673 (normal, no TR)
   ====  ==========================  ===============================  ==========================================

Every count of data cells that the map gives is the standard's. Items 3
(the K_ext / Dx term in PP7 and PP8), 5, 6 and the P2 pilots' signs are
not decided by any count, and the specification lists them among the
rules not compared with the standard's text. Frame closing symbols stay
outside the block.

15.2 Mapper
-----------

The mapper keeps its walk of one carrier per cycle, its two sorted
carrier lists, its pack stage and its null-word phase. The changes are
these:

1. Continual list. The table holds, for each pattern code, the
   normal-mode set followed by the extended additions, which all lie
   above carrier 6,816, so the list stays sorted. The mode selects the
   count, and no entry is moved. The table holds 344 entries (432 in
   release 1.7).
2. Reserved list. The table holds the data symbols' 72 carriers, then
   the P2 symbols' 72. The symbol selects the part, and a 7-bit offset
   register, loaded in the setup cycle, moves every entry by s(l) in a
   data symbol or by K_ext in an extended P2 symbol. s(l) is at most
   90 (PP8, Dx = 6, l mod 16 = 15), from a 4-bit by 5-bit product.
3. Scattered phase. In extended mode the pilot-spacing count starts at
   -(K_ext / Dx) mod 16 instead of 0: 0 in PP1, 8 in PP2, PP3 and PP8,
   12 in PP4 and PP5, 14 in PP6 and PP7. K_ext / Dx is even in every
   pattern, so the count's lowest bit stays the parity of k / Dx, which
   the group-2 inversions use.
4. P2 pilots. Two magnitude compares give the band carriers, four
   equality compares per mode the MISO edge pilots. A partner pilot is
   found without a table entry: on a carrier with k mod 3 = 1, the
   reserved list compares its next entry with k + 1 (the walk's carrier
   increment, shared); on k mod 3 = 2, a flag records that carrier
   k - 1 was reserved. A P2 reserved carrier with TR off is written as a
   pilot of value zero, which is class unchanged.
5. Reference. The generator starts each symbol from all ones in
   extended mode and from the state of w(48) (0x37F) in normal mode.
6. Group 2. A continual pilot is inverted only where the pilot-spacing
   position is zero (k mod Dx = 0) and the count is odd.
7. PN. The package holds chips 0 to 256.

The null words depend on K_max alone, so the null-word phase, the loop's
and projector's null decodes and ``rtl/null_word.sv`` do not change.
``scripts/gen_tables.py`` holds the typed values and writes
``rtl/fb_tables_pkg.sv`` and ``model/tables.py``. The model builds the
map by the specification's rules apart from the RTL's walk: it finds
the partner pilots from the P2 set by the pair rule.

15.3 Path class
---------------

The mapper gets a path class of its own (``mapper`` in ``make
path-classes``): every path from a register to a register or clock gate
enable of the mapper. It holds the walk's type decision (from the
carrier register through the lists' entry compares, the P2 pilot terms
and the type logic into the carrier register's flags and the lists'
shift enables, in one cycle), the setup cycle's loads (the offset
product s(l), the scattered phase's start, the reference start state,
the PN chip) and the pilot value. Paths from the cell port are in the
class ``cell_in``, and every endpoint of ``clk`` is in ``clk_all``.

15.4 Cost and timing
--------------------

A trial synthesis of the mapper alone (generic mapping to the kit's
typical Liberty, run area-1) gives 67,494 um2 for release 1.7 and
69,791 um2 for release 1.8, +2,297 um2. With the partner pilots held as
70 more table entries it gave 70,335 um2, so the walk finds them
instead. With the layout's buffers (about 40%, section 14.5) the
change is about 3,200 um2 of layout cell area, within the margins of
6,760 um2 (product) and 4,697 um2 (derivative) to the 422,000 um2 goal,
but not beyond the synthesis spread of about 2% that any change of RTL
text brings. Both layouts were therefore built from the new RTL at the
release settings before the RTL was committed (trials final-14 and
compact-19): the whole block synthesizes to 2,435,843 um2 with the
macros (2,433,377 um2 in release 1.7). By sign-off's count, which
takes in the antenna diodes and other physical-only cells that the hold
check's count of the final DEF leaves out (410,688 and 416,728 um2), the layouts hold
416,904 um2 (product) and 422,922 um2 (derivative) of cells. The
derivative was over the goal by 922 um2: the repair of its tree stage,
which in release 1.7 took out 726 buffers for area, now took that step
back because it cost 0.04 ns of its 1.57 ns of slack, and placement
kept 230 more rebuffering cells. The derivative now recovers area
before that repair (``repair_timing -recover_power 50 -setup_margin
1.0``, ``CTS_RECOVER_POWER`` and ``CTS_RECOVER_MARGIN`` in
``flow/compact.mk``). Trial compact-20 recovered every path above
0.8 ns and overflowed global routing by 2 tracks; trial compact-21, the
adopted one, gives about 420,160 um2 at +0.960 ns. The product's layout
is unchanged by the hook (the same final DEF).

At 8.333 ns the mapper's class adds to the release 1.7 type decision a
13-bit compare against the next carrier and the band and edge compares,
which run in parallel with the list's own compare, and two gate levels
of P2 terms. The trial layouts close at +0.186 ns (product, 8.333 ns)
and +1.488 ns (derivative, 9.708 ns) at the slow corner by the router's
timer. If the class fails, the compare with k + 1 moves one carrier
earlier, into a register. The SRAM read at 8.333 ns (+0.155 ns in release 1.7) is
not touched, but the layouts are rebuilt, so it stays a gate of the
release with the fallback of section 14.5.

15.5 SRAM access rules and census
---------------------------------

The null words are those of K_max, which does not change, so the null
class of the census keeps 687 and 639 words a symbol. The zero class
depends on the corrections alone, and the unchanged class on the cells'
classes and moves: a P2 reserved carrier with TR off is class
unchanged, like a pilot, and with TR on is a TR cell like a data
symbol's reserved carrier. No rule of section 14.2 changes. The census
(``scripts/sram_census.py``) is recounted from the new model on the
regenerated workload, whose cell counts change (PP7, normal mode, TR on:
6,626 cells a data symbol), and ``make access-check`` holds the RTL to
the recount.

15.6 Verification
-----------------

The cases and power cases are regenerated from the new model with their
names and purposes; the clipper run's odd symbol now comes from PP6,
the only pattern with odd counts. New checks and runs:

- ``make table-check``: the generator's outputs held to each set's
  entry count, sum, sum of squares and CRC-32 and to the PN chips'
  CRC-32, typed in apart from the generator; seen to fail with PP7's 485
  typed as 458 and with one PN chip flipped.
- ``make count-check``: the model and the RTL (the mapper alone in a
  testbench that counts the cells and tones written per symbol) give
  the standard's cells per data and P2 symbol in every pattern, mode, TR
  setting and l mod Dy, and 72 tones a symbol with TR on, and every word
  that the mapper writes equals the model's; seen to fail with a
  continual pilot moved onto a scattered-pilot carrier, without the
  reserved set's shift, and with the normal-mode offset in extended P2
  symbols (caught by the word compare alone).
- ``make null-timing-check``: ``fill_done`` follows the last word write
  by the null words plus the constant of the specification (section
  2.2), seen to fail with the null phase one word short. The
  differential run against release 1.6's RTL leaves ``make checks`` and
  the CI, since every pilot changes; its result stands for release 1.7.
- New runs for what counts cannot see, each holding a few pilot values
  and positions worked out from the rules apart from the model:
  extended PP7 and PP8 with TR on through every l mod Dy, the reference
  offset, the group-2 continual pilots in PP1 and PP7, the P2 partner
  and reserved carriers with TR off, the band pilots, the PN chips of
  the longest frame's last symbols, PP6, and a sequence of frames that
  change mode, pattern and TR and abandon a data symbol and a P2 symbol
  with a pair held (``map_sequence``). ``make map-netlist`` plays them
  on each final netlist.

15.7 Layouts and goals
----------------------

Both layouts are rebuilt from the new RTL with the floorplans and flow
of release 1.7. Every target and own check of release 1.7 applies to
each, with the mapper's class at 9.708 and 8.333 ns added to the path
classes, the macros' per-access power held to 8.0 mW on the regenerated
workload, and the clock, sequential and combinational power given
against release 1.7's, any rise over 0.10 mW traced to the map or to
the workload's new cells.

15.8 Results
------------

The release layouts are final-14 (product) and compact-21 (derivative),
built with the floorplans and flow of release 1.7 from the RTL of
commit 4a470fd. The derivative recovers area before its tree-stage
repair (section 15.4). The clean-clone run signoff-20 built both and
signed off all three configurations. The following table sets the
release against release 1.7 (signoff-18).

.. table:: Table 36. Release 1.8 against release 1.7

   ====================================  ===============================  ===============================
   Figure                                Product, 1.7 / 1.8               Derivative, 1.7 / 1.8
   ====================================  ===============================  ===============================
   Cell area                             415,240 / 416,904 um2            417,303 / 420,142 um2
   Setup, 9.708 ns                       +1.532 / +1.555 ns               +1.485 / +1.052 ns
   Setup, 8.333 ns                       +0.157 / +0.180 ns
   Hold, fast                            +0.080 / +0.080 ns               +0.078 / +0.074 ns
   Power by sign-off, 103 MHz            8.26 / 7.99 mW                   8.87 / 8.50 mW
   Clock, sequential, combinational      2.02, 4.26, 1.33 /               2.46, 4.34, 1.42 /
                                         2.02, 4.18, 1.17 mW              2.38, 4.22, 1.28 mW
   Macros per access, 103 MHz            5.98 / 5.87 mW                   5.99 / 5.87 mW
   Total per access, 103 MHz             13.59 / 13.24 mW                 14.20 / 13.75 mW
   Hold buffers                          711, 1.39% / 595, 1.23%          965, 1.90% / 914, 1.81%
   Worst gap gcell                       87% / 83%                        77% / 83%
   Tie cells                             513 / 516                        510 / 506
   Static IR drop                        0.049% / 0.055%                  0.040% / 0.041%
   ====================================  ===============================  ===============================

Per symbol of the regenerated workload the SRAMs take 26,416.8 accesses
(census-2; 26,747 in release 1.7): the null words and the fill and pass
reads are as before, and the correction passes differ with the new
cells. The figure that does not rest on the data stays 8.78 mW in
normal mode and 8.90 mW in extended mode, because the null words depend
on K_max alone. The clock, sequential and combinational classes fell in
both layouts, so no rise needs tracing; the steady symbol period on the
workload is 43,444 cycles as before, and sign-off's power is a mean
over the whole workload run (273,905 cycles, 45,650 cycles a symbol).
The totals per access still miss the goals of 11.5 and 13.4 mW
(section 14.6).

The worst path of each class at the slow corner (``make path-classes``
on sign-off's parasitics) is given in the following table. The mapper's
class keeps +1.550 ns at 8.333 ns.

.. table:: Table 37. Worst path of each class, release 1.8, slow corner

   ===================  ====================  ====================  ====================
   Class                Product, 9.708 ns     Product, 8.333 ns     Derivative, 9.708 ns
   ===================  ====================  ====================  ====================
   SRAM read            +1.555 ns             +0.180 ns             +1.473 ns
   SRAM inputs          +5.817 ns             +4.442 ns             +6.112 ns
   Buffer read          +3.805 ns             +2.430 ns             +2.738 ns
   BIST compare         +3.805 ns             +2.430 ns             +2.738 ns
   BIST requests        +3.549 ns             +2.174 ns             +1.566 ns
   Buffer requests      +3.022 ns             +1.647 ns             +2.326 ns
   Projector            +1.852 ns             +0.477 ns             +1.097 ns
   Mapper               +2.925 ns             +1.550 ns             +2.475 ns
   Clipper bound        +1.755 ns             +0.380 ns             +1.247 ns
   Loop in / out        +4.424 / +3.860 ns    +3.049 / +2.485 ns    +4.437 / +4.140 ns
   Cell in / out        +2.240 / +3.495 ns    +0.865 / +2.120 ns    +1.128 / +3.737 ns
   reg_clk to clk       +3.646 ns             +2.271 ns             +2.490 ns
   clk to reg_clk       +8.477 ns             +7.102 ns             +7.117 ns
   ===================  ====================  ====================  ====================

The SRAM read at 8.333 ns, the release's gate, stands at +0.180 ns, so
the fallback of section 14.5 was not needed.

16 Release 1.9, the low-power derivative
=========================================

The macros draw 5.87 mW of the product's 13.24 mW on the workload by the
per-access count, and 8.78 mW without the savings that rest on the
testbench's data. Release 1.9 adds a fourth configuration,
``tarvos_fb_lp``, that builds each 1024x64 SRAM from two of the kit's
512x64 macros and enables only the macro that holds the word. It keeps
the product's RTL, ports, cycles, register map, outline, signal pins
and full-height supply straps, so that it can replace the product in
the chip. The product, its 120 MHz grade and the compact derivative
stay as released in 1.8.

The derivative departs from two requirements. It has sixteen 512x64
macros, eight in each buffer, where the product has eight 1024x64
macros, and it fills the product's outline at about 59% of cells and
macros where the product starts at 52%.

16.1 Macro
----------

The kit's 512x64 macro is of the 1024x64 macro's family, with the same
pins but one address bit, the same pin positions along its lower edge
and the same supply pins. The following table gives the figures of the
two macros from the kit's data sheets and Liberty files.

.. table:: Table 38. The kit's 1024x64 and 512x64 macros

   ==================================  ==================  ==================
   Figure                              1024x64             512x64
   ==================================  ==================  ==================
   Size                                784.48 x 336.46 um  784.48 x 191.34 um
   Area                                263,946 um2         150,102 um2
   Write energy (A_CLK), typ / slow    110.92 / 86.23 pJ   80.02 / 66.28 pJ
   Read energy (A_CLK), typ / slow     91.83 / 68.04 pJ    68.90 / 55.88 pJ
   Clock edge, not enabled, WEN high   0.50 pJ (typ)       0.55 pJ (typ)
   Read access, slow                   7.27 ns             6.42 ns
   Antenna gate area of an input       0.20085 um2         0.20085 um2
   ==================================  ==================  ==================

The Liberty charges a clock edge with ``A_WEN`` or ``A_REN`` high even
while ``A_MEN`` is low, and an ``A_DIN`` toggle whether or not the macro
is enabled. The macro that does not hold the word therefore keeps its
enable, write and read pins low, while its data inputs follow the shared
write data.

16.2 SRAM wrapper
-----------------

The derivative's file list takes ``rtl/lp/sram_1024x64.sv`` in place of
the product's wrapper, with the same module name and ports, so no other
RTL text changes. Address bit 3 selects the macro (macro 0 for words
with bit 3 low), and bits 9 to 4 and 2 to 0 address the word in it. The
enable, write and read of each macro are those of the wrapper gated by
the select. At the read edge a register loads the select bit, and a
64-bit multiplexer behind it passes the read data of that macro to the
wrapper's output in the cycle that the product's macro gives it.
Neither macro changes its output on a write, so the register loads on
reads only, and the output holds the last word read as the product's
does.

Bit 3 is the only address bit that keeps both words of every two-word
fault of the memory test's cases in one macro: ``alias,0,5,900`` and
``alias,7,1000,12`` differ in bit 3 in neither word pair, and
``set1_rise,1,10,33,600,33`` has words 10 and 600, both with bit 3 set.
Any bit but bit 0 keeps the memory test's checkerboard background
within each macro, and any bit keeps the March order of addresses
within each macro, so the test works on each macro as on one SRAM.
Bit 3 also keeps the cases' two-word faults in one macro. A fault
between two words of different macros cannot occur in silicon, so the
bench's 512x64 model refuses one.

16.3 Area
---------

The wrapper adds 512 two-input selects, eight select registers and the
select logic, and the layout adds ties and repair at 1,216 macro pins
in place of 616. The trials were judged by sign-off's count of cell
area, which takes in antenna diodes and ties. The following table gives
the classes of cells of the product (final-14) and of the trials lp-5,
which placed a diode at every macro pin as the product does, lp-7, and
lp-9, the release layout (runs record of release 1.9).

.. table:: Table 39. Cell area by class, product and trials, um2

   ==============  ==================  ==========  ==========  ==========
   Class           Product (final-14)  lp-5        lp-7        lp-9
   ==============  ==================  ==========  ==========  ==========
   Flops           219,691             220,292     220,292     220,270
   Logic           136,062             150,120     149,926     149,741
   Buffers         17,567              26,316      24,402      23,633
   Inverters       17,086              20,544      20,437      20,071
   Clock tree      9,615               12,432      12,421      12,610
   Hold buffers    5,051               6,189       5,688       5,984
   Antenna diodes  6,216               12,291      93          76
   Ties            3,745               5,421       5,414       5,429
   Others          1,871               1,847       1,847       1,849
   All             416,904             455,453     440,520     439,662
   ==============  ==================  ==========  ==========  ==========

Synthesis maps each select to an AND-OR pair (21.8 um2), 11,150 um2
for the 512 bits, and the whole block to 340,557 um2 of cells against
the product's 324,380 um2. The remaining growth is layout: the write
data of each buffer now reach eight macro pins in two channels, the
stack is 460 um taller, and the tree reaches sixteen macros.

The product places a diode beside every macro input and every gate on
a macro output net (``global_route.tcl``), as release 1.0 did on the
belief that the macro LEF carries no antenna data. The kit's LEF gives
every input's gate area and every output's diffusion area, so the
router's antenna repair and check, and sign-off's antenna check, judge
these nets as they are. The derivative leaves the diodes out
(``MACRO_PIN_DIODES`` 0): the router's repair then placed 17 diodes and
its check found no violation, and the antenna check of sign-off passes.
It also recovers area before the tree stage's repair, as the compact
derivative does, and leaves out the global-route stage's repair, whose
buffers the ECO took out again. Trials with the placer's timing mode
off and with the product's placement density gave 442,587 and
442,830 um2 (section 16.11).

The release layout lp-9 holds 439,662 um2, 3,549 um2 over the goal of
436,113 um2 and 22,758 um2 over the product. The goal is missed after
the attempts of lp-5 to lp-9 (section 16.11), and the synthesis spread of about
2% (about 6,500 um2) that any change of RTL text brings is larger than
the miss: two other writings of the select came to 344,776 and
348,572 um2 of synthesis. The miss stands in ``tb/pending``, and the
derivative is not signed off while it stands.
Release 1.12 meets the goal with one multiplexer cell for each select
and copies of the clock gates (section 19).

16.4 SRAM read
--------------

The read path runs from the macro's clock pin through its access, the
select and the wire to the capture register of its bank. The macros are
clocked 0.35 ns ahead of the registers, the access takes 6.42 ns and the
select with its wire 0.52 ns (a buffer, the AND-OR pair). On sign-off's
parasitics trial lp-7 keeps +2.006 ns at 9.708 ns at the slow corner
(``A_DOUT[3]`` of buffer A's SRAM 0 macro 1 to its capture register),
against the product's +1.555 ns with its 7.27 ns macro. The address and
data inputs keep about 5.7 ns.

16.5 Census and power
---------------------

The wrapper changes no access of a buffer, so the census of release 1.8
stands: 26,416.8 accesses a symbol of the workload (census-2). Each
access now clocks one 512x64 macro. The following table gives the
macros' clock-pin power by the census (``scripts/sram_census.py``,
typical Liberty, 43,444 cycles of 9.708 ns a symbol).

.. table:: Table 40. Clock-pin power of the macros by the census

   ==========================================  ==========  ==========
   Accesses                                    1024x64     512x64
   ==========================================  ==========  ==========
   As made (all three skips)                   5.98 mW     4.45 mW
   Null words skipped only (data-independent)  8.78 mW     6.49 mW
   No skip                                     10.55 mW    7.79 mW
   ==========================================  ==========  ==========

The data pins do not fall. In the product's sign-off activity the
macros' pins other than the clock drew 0.18 mW, and each write data
and address bit now drives two macro pins. By the per-access count on
the sign-off activity of trial lp-7 (``make check-macro-power``) the
macros draw 4.57 mW, under the goal of 8.0 mW, against the product's
5.87 mW, and about 6.8 mW without the data's savings (the census's
6.49 mW of clock pins and the data pins). The rest of the block rose
instead of staying: sign-off gives lp-7 8.51 mW without the macros
against the product's 7.37 mW, as the following table gives, so the
block draws 13.08 mW by the per-access count against the product's
13.24 mW, 1.6 mW over the goal of 11.5 mW. The goal stays missed and
stands beside the product's in the ``tool:`` row of ``tb/pending``.

.. table:: Table 44. Power by class, sign-off, workload at 103 MHz

   ==========================  ==================  ==================
   Class                       Product (final-14)  lp-7
   ==========================  ==================  ==================
   Clock                       2.02 mW             2.73 mW
   Sequential                  4.18 mW             4.25 mW
   Combinational               1.17 mW             1.54 mW
   Macros, by sign-off         0.61 mW             0.52 mW
   Macros, per access          5.87 mW             4.57 mW
   All, per access             13.24 mW            13.08 mW
   ==========================  ==================  ==================

The clock's rise traces to the tree's balance. A bank that spans two
regions under one clock gate gets a branch buffer for each region
beside the gate (section 11.6). The stack now parts the mapper's and
the projector's banks over channels B to D and the north band, and the
far branches of their gates arrive up to 2.38 ns at the tree stage,
against 1.93 ns for the product's latest group. The tree stage brings
every group to the latest, so it added 228 balance cells against the
product's 90 (196 delay cells and 59 buffers in the final tree against
75 and 32), and the trunk took 38 buffers against 15. The
combinational rise is the repair of longer wires (Table 39) and the
selects (0.02 mW). Section 16.11 gives the two changes of the tree
that were tried.

16.6 Outline and macro stack
----------------------------

The outline and core are the product's (die 1,813.44 by 2,720.16 um,
core 4,812,808 um2). Cells and macros fill 58.9% of the core at
placement (lp-7, 0.431 mm2 of placed cells and 2.402 mm2 of macros) and
59.1% in the final layout, with a tolerance of 2 points in the
floorplan check. The sixteen macros stand in eight rows
of two at the south-west of the core, with a west column of 40.8 um, a
column gap of 79.04 um (835.36 to 914.40 um) and an east column of
104.5 um. Each SRAM's
macro 0 stands in an odd row, mirrored, and its macro 1 above it in
the next row, so that both face one channel; the rows of two SRAMs stand
back to back with 43 um between them. Buffer A takes rows 1 to 4
(channels A and B), buffer B rows 5 to 8 (channels C and D). Each
channel is 137.5 um (``MACRO_ROWS`` of 135 um snapped to the rows), and
the stack rises to 2,228.76 um, 460 um above the product's, which leaves
a north band of 474 um. Eight gcell rows above the gap are kept free
of cells (``GAP_MOUTH_ROWS``; two in the product).

The macro placer sets soft blockages over spaces between macros that it
takes for dead space. At 103.5 um the west halves of the channels were
among them, the placer crowded the buffers' cells into the east halves,
and global routing overflowed by 263 tracks (lp-1). ``gap_rows.tcl``
takes out every soft blockage that lies wholly inside a channel (8 in
the derivative, none in the product).

16.7 Route capacity
-------------------

The track budget (``scripts/route_budget.py`` on the placed trial) takes
each net as the box around its pins. A net that crosses a macro row
must pass it in the west column, the column gap or the east column on
Metal2 and Metal4, of whose tracks half are taken as free, 467 tracks;
a net that crosses the column gap inside a channel takes that channel's
Metal3 and Metal5 tracks, 90% free. The following table gives the
demand of lp-9 against the product's.

.. table:: Table 41. Route demand against tracks, placed trials

   ====================  ==================  ==========================
   Cut                   Product (final-14)  lp-9
   ====================  ==================  ==========================
   Rows 2 and 3          166 of 467          190 of 467
   Row 4                 223 of 467          220 of 467
   Rows 5 to 8                               256, 422, 410, 360 of 467
   Channel A             207 of 777          96 of 589
   Channel B             310 of 777          146 of 589
   Channel C                                 213 of 589
   Channel D                                 146 of 589
   ====================  ==================  ==========================

The channels are lightly loaded by this count. The overflow of the
narrower trials stood in channel C just east of the column gap, where
buffer B's capture registers, its address registers and the projector
meet: 22 tracks with channels of 103.5 um (lp-2), 55 and 10 tracks with
122.4 um (lp-3, and lp-4 at a placement density of 0.55), none at
137.5 um with a density of 0.55, which the derivative takes. The rows
between channels C and D carry twice the product's crossing nets, and
the column gap of 57.44 um then held 53 gcells of each column over 90%
(lp-7). The wider gap of lp-9 holds 9 gcells over 90%, at most 97%,
all just above the mouth where the wires turn into the north band. The
target of 90% stays missed and is listed in ``tb/pending``.

16.8 Regions and read selects
-----------------------------

No placement region is set. The following table gives the cell area of
the release layout by region, against the product's final layout.

.. table:: Table 42. Cell area by region, um2

   ============  ==================  ==================
   Region        Product (final-14)  lp-9
   ============  ==================  ==================
   Channel A     33,338              17,157
   Channel B     83,375              30,012
   Channel C                         85,017
   Channel D                         74,474
   East column   29,323              53,875
   North band    270,852             178,922
   ============  ==================  ==================

The north band shrinks from 1.674 to 0.850 mm2 and holds 179,000 um2
of cells (21%), the clipper, the register port, half of the mapper and
the loop's windows. The mapper's other half, the projector and buffer
B's logic move into channels C and D (39% and 35% of their free area),
and the projector and the clipper into the east column. Buffer A's logic
stays in channels A and B.

The read select of each data bit, with the buffers and inverters before
it, is placed beside the bit's ``A_DOUT`` pins, midway between the
SRAM's two macros in the channel that they face
(``flow/read_select.tcl``, set as ``PRE_DETAIL_PLACE_TCL`` of the
derivative). It runs before detailed placement, which then legalizes
the cells. The 64 ``A_DOUT`` pins of the 512x64 macro stand at a pitch
of 11.24 um over its width of 784.48 um, so the selects spread along
the channel, and only their 64 outputs run along it to the capture
registers. Left to the placer, the selects of buffer
B's east SRAM gathered just east of the column gap, and the SRAM's 128
pin nets ran along channel C to them. Global routing then overflowed
in 77 gcells at x 930 to 970 um and y 1,330 to 1,470 um, all on local
nets of that cluster of selects. The product and the compact derivative
have one macro for each SRAM and no read select.

The following table gives the trials on the RTL of release 1.11 that
led to this placement.

.. table:: Table 49. Read select trials of the low-power derivative

   =====  ===================================================  ===================
   Trial  Change                                               Global route
                                                               overflow
   =====  ===================================================  ===================
   lp-12  flow of release 1.10                                 129 tracks
   lp-13  lp-12 with placement density 0.52                    114 tracks
   lp-14  lp-12 with a routability aim of 0.9                  116 tracks
   lp-15  lp-12 with a density cap of 0.8                      129 tracks
   lp-16  lp-12 with the read selects at their pins            none
   =====  ===================================================  ===================

The derivative takes lp-16's placement, with the placement density of
0.55 and the placer's settings of release 1.10.

16.9 Pins
---------

Every signal pin stands at the product's position
(``flow/pin_positions.tcl``), which the floorplan check holds exactly.
The cell input on the west edge (y 1,933 to 1,990 um) now faces
channel D through the west column and reaches the mapper in channel D
and the north band. On the east edge ``clk`` (y 894.18 um) faces
channel B, the stream and correction pins (y 1,237 to 1,432 um) face
row 5 and channel C, and the time and residue pins (y 1,825 to
2,341 um) face row 7, channel D, row 8 and the north band. Each reaches its
unit through the east column, which is free of macros.

16.10 Power grid
----------------

The core grid is the product's: Metal1 rails and TopMetal1 straps 5 um
wide at 75.6 um from 30 um, which are the block's supply pins, so every
full-height strap stands where the product's does. The macros' Metal5
grid (2 um at 30.24 um, under the 39 um band in which ``VDD!`` reaches
the macro's edge) covers all sixteen macros, and joins them to the
TopMetal1 straps above. Straps that the grid stops at macro edges over
the west column follow the macro rows, so they differ from the
product's; the pin check lists them as the derivative's difference. The
macros' power falls by about a quarter and the core's stays, so the
static drop is estimated at the product's 0.055%.

16.11 Clock tree, hold and scan
-------------------------------

The product's tree is kept with one region for each channel and the
north band: a root at ``clk``, a region buffer for each of channels A to
D and the north band in the east column, and branches for registers,
port registers and macros. The clk port registers stand in channels C
and D and in the north band. The tree now reaches sixteen macro clock
pins and 3,386 flops (the other 81 are on ``reg_clk``), with the macros
0.35 ns ahead of the registers,
and the root delays bring the port registers into 2.4 to 2.7 ns at the
slow corner as in the product.

Two changes of the tree were tried against the balance cells of
section 16.5. With the root in the east column at the mean height of
the region buffers (lp-p) the far groups came no earlier, since the
pin's wire to the root added to every group, the aim rose to 2.66 ns
and 249 cells were added. With the tree stage balancing to the mean of
the registers (lp-q) it added 64 cells, but the ECO's first round left
30 routing violations and an overlap, and stopped. Neither was taken.

Hold is repaired at the fast corner as in the product. The write data
and addresses now reach twice the macro inputs, and lp-9 holds 737
hold buffers (1.36% of cell area) against the product's 595. The eight
select registers join the scan chains, which stay eight, seven on
``clk`` and one on ``reg_clk``, stitched by location.

The trials of release 1.9, each from synthesis to GDS in about two
minutes at eight threads, are listed in the following table.

.. table:: Table 43. Layout trials of the low-power derivative

   =====  =============================================  ==============  ===========  =============
   Trial  Change                                         Overflow        Setup, slow  Cell area
   =====  =============================================  ==============  ===========  =============
   lp-1   channels 103.5 um, density 0.60                263 tracks
   lp-2   channel soft blockages taken out               22 (71) tracks
   lp-3   channels 122.4 um                              55 tracks
   lp-4   channels 122.4 um, density 0.55                10 (19) tracks
   lp-5   channels 137.5 um, density 0.55                none            +1.149 ns    455,453 um2
   lp-6   no macro pin diodes, area recovery             none            +0.399 ns    441,409 um2
   lp-7   and no global-route repair                     none            +0.376 ns    440,520 um2
   lp-e   lp-6, placer's timing mode and recovery off    none            +1.038 ns    442,587 um2
   lp-g   lp-6 with density 0.60                         none            +0.646 ns    442,830 um2
   lp-8   lp-7, gap 79.04 um                             none            +0.850 ns    442,839 um2
   lp-9   lp-8, mouth of eight rows (release)            none            +1.047 ns    439,662 um2
   lp-m   lp-9, gap 93.44 um, west column without rows   88 / 19 tracks
   lp-p   lp-9, clock root at the regions' mean height   none            +1.106 ns    439,215 um2
   lp-q   lp-9, tree stage balanced to the mean          none            stopped
   =====  =============================================  ==============  ===========  =============

Overflow is that of the first global route, and in parentheses after
the repairs of the stage. Setup is the ECO's figure on extracted wires
at 9.708 ns with the scan controls free, whose worst path can be a
recovery path from the reset bypass; sign-off's functional figure was
+0.817 ns for lp-7 and +1.121 ns for lp-9. The worst gap gcell was
100% in lp-7, 97% in lp-8 (20 gcells over 90%) and 97% in lp-9 (9).

16.12 Verification and goals
----------------------------

The locked bench runs on the derivative's RTL at two lanes, one lane
and in four states, and on its final netlist, with a model of the
512x64 macro (``tb/models/sram_512x64.sv``) that takes the 1024x64
model's fault syntax and places each fault in the macro and at the
local address that hold the word. Two new memory test runs place faults
on both sides of the select (``bist_halves``) and in each macro of each
SRAM (``bist_each_half``). An assertion at the macro pins holds that at
most one macro of an SRAM is enabled and that the other has every
control low. The wrapper gets coverage and a mutant draw of its own
(``signoff/tarvos_fb_lp_mutants.toml``). The own checks of release 1.8 that hold the
layout, the buffers or the SRAMs run on the derivative (the table,
count and null-phase checks hold the mapper, which the wrapper does not
touch, and run with the product's on the shared RTL), ``make
wrapper-check`` runs the derivative's wrapper against the product's in
every cycle on directed and random accesses, and a pin check holds the
derivative's LEF to the product's.
The derivative's goals are the product's: power at most 11.5 mW on the
workload at 103 MHz by sign-off and cell area at most 436,113 um2,
with the per-access total against 11.5 mW as an own goal.

16.13 Results
-------------

The release layout of the derivative is lp-9, built with ``make final
VARIANT=lp`` from the committed RTL; its sign-off run in the workspace
gives the figures below, and the clean-clone run and the release runs
are given in the release notes. The following table sets it against
the product's layout final-14 at 103 MHz (signoff-20).

.. table:: Table 45. The low-power derivative against the product

   ====================================  ===========================  ===========================
   Figure                                Product (final-14)           Derivative (lp-9)
   ====================================  ===========================  ===========================
   Die, core                             4,932,847 / 4,812,805 um2    the same
   Cells and macros over the core        52.2% placed                 58.9% placed, 59.0% final
   Setup, slow, 9.708 ns                 +1.555 ns                    +1.121 ns
   Hold, fast                            +0.080 ns                    +0.078 ns
   clk, every sink, slow                 2.218 to 2.622 ns, 0.404     2.116 to 2.569 ns, 0.453
   clk, every sink, typ                  1.356 to 1.633 ns, 0.277     1.298 to 1.642 ns, 0.344
   clk, every sink, fast                 0.881 to 1.102 ns, 0.221     0.840 to 1.112 ns, 0.272
   clk port registers, slow              2.466 to 2.572 ns            2.418 to 2.569 ns
   reg_clk, slow                         2.530 to 2.624 ns            2.539 to 2.612 ns
   Power by sign-off                     7.99 mW                      9.13 mW
   Clock, sequential, combinational      2.02, 4.18, 1.17 mW          2.82, 4.25, 1.54 mW
   Macros by sign-off                    0.61 mW                      0.52 mW
   Macros per access                     5.87 mW                      4.57 mW
   Total per access                      13.24 mW                     13.18 mW
   Cell area                             416,904 um2                  439,662 um2
   Hold buffers                          595, 1.23%                   737, 1.36%
   Wire length                           1.872 m                      2.649 m
   Global route overflow                 none                         none
   Worst gap gcell                       83%                          97%
   Static IR drop, workload              0.055%                       0.059%
   ====================================  ===========================  ===========================

The per-access count puts the derivative 0.06 mW under the product: the
macros draw 1.30 mW less, and the clock (+0.80 mW), the combinational
logic (+0.37 mW) and the sequential cells (+0.07 mW) take back all but
0.06 mW of it. The rise of the clock traces to the tree's balance
(section 16.5), that of the combinational logic to the repair of the
longer wires and to the selects. The goals of 11.5 mW by the per-access
count and of 436,113 um2 of cells stay missed, the latter in
``tb/pending``. The worst path of each class at the slow corner
(``make path-classes`` on sign-off's parasitics) is given in the
following table.

.. table:: Table 46. Worst path of each class at 9.708 ns, slow corner

   ===================  ====================  ====================
   Class                Product (final-14)    Derivative (lp-9)
   ===================  ====================  ====================
   SRAM read            +1.555 ns             +2.135 ns
   SRAM inputs          +5.817 ns             +4.457 ns
   Buffer read          +3.805 ns             +1.999 ns
   BIST compare         +3.805 ns             +1.999 ns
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

The SRAM read gains 0.58 ns from the faster macro. The paths between
the channels and the north band lose up to 1.8 ns to the taller stack
(buffer read, BIST requests, the mapper's list gate), and every class
keeps more than 1.1 ns.

17 Release 1.10, frame closing symbol
=====================================

The specification of release 1.9 left the frame closing symbol to the
chip, which cannot build it outside the block, since the symbol's
pilots, tone reservation and ACE are the block's. Release 1.10 builds
it in the mapper, enabled per frame by ``CLOSING.closing_en`` (address
0x02C, reset 0). With the field clear the block behaves as in release
1.9, so every earlier case passes unchanged. No port, existing register,
cycle count, SRAM, outline or pin changes. The rules are those of the
public implementation from which the carrier map was transcribed, and
were not compared with the standard's text (specification, section
2.3).

17.1 Function
-------------

The following table sets each point of the closing symbol against the
transcribed rules and gives what the design does.

.. table:: Table 47. Frame closing symbol

   ====  ===========================  ==========================================================================
   No.   Item                         Design
   ====  ===========================  ==========================================================================
   1     Which frames close           the last data symbol l = L_data + 1 where ``closing_en``, taken at the
                                      frame's start, is set; never in PP8 (no closing symbol in the
                                      standard) nor the PP6 code (no 8K figures; the public implementation's
                                      are zero); with ``FRAME.data_symbols`` 0 or 1 the only data symbol; none
                                      in a frame cut short by ``cell_frame_start``
   2     Map                          edge pilots, a closing pilot on every k mod Dx = 0, all at A_SP with the
                                      reference of the symbol's own l; no continual pilots; N_FC cells
   3     MISO group 2                 closing pilots inverted where k / Dx is odd, edge pilots where l is odd
                                      (overriding at k = 0 and K_max); pairs over the cell positions in
                                      carrier order
   4     Tone reservation             with ``tr_en`` the P2 set at r + K_ext, class TR, zero before the
                                      reduction; without it those carriers hold cells
   5     Unmodulated cells            N_FC - C_FC input cells of kind data and value zero, placed by the
                                      chip's interleaver; never moved (specification, section 2.5)
   6     Abandonment and counters     ``cell_frame_start`` inside the closing symbol abandons it like any
                                      other; ``SYMBOLS``, ``FRAMES`` and ``loop_sym_frame`` unchanged
   ====  ===========================  ==========================================================================

Items 1 to 4 rest on the transcribed rules. The counts of cells (N_FC)
confirm the pilots' positions and the 72 tones, and nothing else: every
Dx and K_ext are multiples of 3 and no entry of the P2 set is, so a
closing symbol whose set was not moved by K_ext gives the same count.
The pilots' values, the inversions and the set's offset are held by
word checks and spot values (section 17.6).

17.2 Mapper
-----------

The mapper knows the closing symbol from counters that it already has.
In the setup cycle a compare of the symbol counter with the frame's
last symbol, ANDed with the field and the two pattern exclusions, sets a
register ``closing_q`` for the symbol, and selects the P2 part of the
reserved table with the P2 offset (K_ext in extended mode, 0 in normal
mode) in place of the shift s(l). In the walk the pilot-spacing position
(``dx_pos_q``) and count (``dx_count_q``), which the scattered pilots
use, give the closing pilots and their inversion: a carrier is a pilot
where the position is zero or the carrier is an edge, and the count's
lowest bit is the parity of k / Dx in both modes, since K_ext / Dx is
even in every pattern (section 15.2). The continual list runs as in a
data symbol and its hits are ignored. The pilot value takes A_SP and
the closing inversion in a branch of its own ahead of the edge branch.
The pack stage, the Alamouti pairing and the null-word phase are
unchanged. The new logic is one register, a 9-bit compare, two 3-bit
compares and a few gates in the type and value decisions, and the
register file's one-bit ``CLOSING``, staged and applied with the other
mapper settings.

17.3 Path class
---------------

The closing logic lies in the mapper's class (``mapper`` in ``make
path-classes``, section 15.3). The compare with the last symbol acts in
the setup cycle only, into ``closing_q`` and the reserved list's first
entry and offset. In the walk ``closing_q`` is a register, so the type
decision gains one 2:1 select and the value one branch.

17.4 Cost and timing
--------------------

Whole-block synthesis of the new RTL (run synth-38) gives 2,436,893 um2
with the macros against 2,435,843 um2 for release 1.9, +1,050 um2
(20,156 cells against 20,084, 3,463 registers against 3,459). The
margins to the cell area goal of 422,000 um2 are 5,096 um2 (product,
416,904 um2) and 1,858 um2 (compact derivative, 420,142 um2). In
release 1.8 whole-block synthesis grew by 2,466 um2 (2,433,377 to
2,435,843 um2) and the compact layout by 5,619 um2, 2.3 times as much,
so the layouts were built from the new RTL at the release settings
before the RTL commit.

The following table gives the trial layouts from the uncommitted RTL.
Area is sign-off's count of cells in the final DEF, setup and hold the
flow's figures at the slow and fast corners by the router's timer, at
8.333 ns for the product and 9.708 ns for the compact derivative.

.. table:: Table 48. Trial layouts of release 1.10

   =======  =========  ======================================  ===========  ========  =======  ===============================
   Trial    Layout     Settings                                Cell area    Setup     Hold     Result
   =======  =========  ======================================  ===========  ========  =======  ===============================
   cl-1     product    release 1.9                             417,858 um2  +0.157    +0.081   taken
   cl-2     compact    release 1.9                             423,933 um2  +1.192    +0.081   route overflow 1 track
   cl-3     compact    tree recovery margin 0.8 ns             424,330 um2  +1.202    +0.081   over the goal
   cl-4     compact    tree recovery margin 0.9 ns             424,183 um2  +1.218    +0.080   over the goal
   cl-5     compact    tree recovery of every path             as cl-2                         route overflow 1 track
   cl-6     compact    tree recovery by buffer removal and     as cl-2                         route overflow 1 track
                       sizing alone
   cl-7     compact    tree recovery without new logic         as cl-2                         route overflow 1 track
   cl-8     compact    tree recovery in two rounds             422,307 um2  +1.205    +0.081   over the goal
   cl-9     compact    two rounds at 0.8 ns                    422,984 um2  +1.058    +0.083   over the goal
   cl-10    compact    three rounds                            422,271 um2  +1.205    +0.081   over the goal
   cl-11    compact    two rounds, placer not timing driven    429,548 um2  +0.640    +0.082   over the goal
   cl-12    compact    two rounds, placement density 0.66      423,659 um2  +1.036    +0.081   over the goal
   cl-13    compact    recovery after detailed placement       none                            stopped at placement,
                                                                                                   unapproved cells
   cl-14    compact    cl-13 at a 1.2 ns margin, cells         422,597 um2  +1.194    +0.081   no recovery at placement
                       approved
   cl-15    compact    recovery after detailed placement at    420,560 um2  +1.216    +0.081   taken
                       1.0 ns and two tree rounds
   cl-16    compact    cl-15 with one tree round               421,102 um2  +1.184    +0.081   under the goal
   cl-17    low power  release 1.9                             440,925 um2  +0.897    +0.080   goal open since 1.9
   cl-18    low power  cl-15's recovery                        none                            route overflow 1 track
   =======  =========  ======================================  ===========  ========  =======  ===============================

The product's layout grows by 954 um2, within its margin, and its setup
at 8.333 ns is +0.157 ns against +0.186 ns in release 1.8's trial. The
compact derivative grew by 3,791 um2. Its cell audit after placement
is within 490 um2 of release 1.9, but the tree stage's recovery, which
in release 1.9 took out 509 buffers and put in 283, now took back its
first sizing and buffer moves whole (rows "1sx" and "2bx" of its table)
and removed no buffer, at any margin or share of paths. A second round
that starts from the first round's result removes 249 buffers and puts
in 90 (cl-8). Recovery after detailed placement, before the tree,
removes 566 buffers and puts in 264, and with the tree's two rounds
the layout comes to 420,560 um2, 1,440 um2 under the goal, at +1.216 ns
(cl-15). The stage's design is loaded without the list of cells not to
use, so the hook gives it that list (cl-13 sized into 20 unapproved
cells). The derivative takes cl-15's settings (``flow/place_recover.tcl``,
``PLACE_RECOVER_POWER``, ``PLACE_RECOVER_MARGIN`` and
``CTS_RECOVER_ROUNDS`` in ``flow/compact.mk``). The product and the
low-power derivative keep their flows.

The low-power derivative grows by 1,263 um2 with the release 1.9 flow
(cl-17, 440,925 um2 against lp-9's 439,662 um2), so its cell area goal
of 436,113 um2, open since release 1.9, is missed by 4,812 um2 and
stays in ``tb/pending`` with the release layout's figure. The compact
derivative's recovery cuts the low-power derivative's placed cells by
5,070 um2 but overflows its global routing by a track (cl-18). The release asks no new attempt
at the derivative's rows, so it was not pursued.

At 8.333 ns the mapper's class has +2.643 ns on the product's placed
trial with ideal clocks (cl-1), and the SRAM read path, which the
change does not touch, stays the gate of the 120 MHz grade.

17.5 SRAM access rules and census
---------------------------------

The null words depend on K_max alone and do not change. A closing
symbol writes every reserved tone as zero, as every other symbol does,
so the invariant of the zero and unchanged skips holds (section 14.2):
no TR cell lies outside [-T, T]. A closing symbol's words hold more
pilots (a pilot on every Dx-th carrier, against one in Dx Dy and the
continual pilots) and, with TR, the P2 set, so fewer of its words are
written back by the projector, and the unmodulated cells of value zero
never move. No skip rule changes. The workload keeps ``closing_en``
clear, so the census (census-2, 26,416.8 accesses a symbol) and the
power figures of release 1.9 stand. ``make access-check-closing``
holds the accesses of ``closing_ace``, whose frames all close, to the
census of that case at both lane counts (review finding C3).

17.6 Verification
-----------------

- ``make count-check`` sweeps the closing symbol where the mapper runs
  alone: PP1 to PP5 and PP7, both carrier modes, TR on and off, MISO
  group 1 and 2, closing symbols at odd and even l. The model and the
  RTL give exactly N_FC cells (N_FC - 72 with TR), typed in from the
  standard's figures apart from the generator, and every written word
  equals the model's. PP6 and PP8 frames with the field set give their
  data symbols' counts in their last symbol.
- ``make count-planted`` adds a named one-line plant for each closing
  term, confined to the closing logic: the pilot term (k mod Dx), the
  pilot amplitude, the k / Dx inversion, the edge inversion by l, the
  reserved-set select, the K_ext offset, pilots in place of cells on the
  P2 set with TR off, the PP6 and the PP8 exclusion, and the last-symbol
  compare. Each must pass every count that it cannot change and fail on
  the closing symbol's words.
- New cases, each with closing carriers worked out from the rules apart
  from the model and the generator: ``map_closing`` (extended mode with
  TR, normal mode without), ``map_closing_group2`` (closing symbol at
  odd and even l), ``map_closing_sequence`` (the field set, cleared and
  written in mid-frame across frames, ``FRAME.data_symbols`` 0 and 1),
  ``map_closing_cut`` (PP6 and PP8 with the field set,
  ``cell_frame_start`` inside the closing symbol), ``closing_ace`` (three iterations of ACE and TR on closing
  symbols with unmodulated cells, OUTER 0 for their constellation and
  non-zero corrections on their bins, in both groups) and
  ``closing_register`` (reset value, unused bits and point of effect of
  ``CLOSING`` after each reset). Sign-off takes two of them as a bench
  of their own (``[[extra_bench]]``), and ``make bench`` and ``make
  map-netlist`` take all of them.
- Every earlier run, check and plant of release 1.9 runs on the new RTL
  and netlists. A run whose every frame closes measures the throughput
  against 93,000 cycles.

17.7 Continuous integration
---------------------------

CI took 1,033 s in ci-31 (ci-place 35 s, ci-function 927 s,
ci-equivalence 17 s, ci-early 53 s). The closing sweep adds about 9 s
to ``make count-check`` (15 s to 24 s), and the null-phase timing check
runs the closing draw too. Sign-off's bench gains two runs (about 1 s
each at two lanes), which every bench, coverage and mutant run of
ci-function plays. The other closing cases, the count plants and the
netlist runs stay out of CI, in ``make bench``, ``make checks`` and
``make signoff``. CI's time by step is measured again on the release
commit and given in the README if it passes 20 minutes.

17.8 Layouts and goals
----------------------

All four layouts are rebuilt from the new RTL with the floorplans and
flows of release 1.9, and every target and own check of release 1.9
applies to each, with the goals unchanged. The checks that held a
layout's final DEF equal to an earlier release's are re-based to this
release's, since the netlist changes.

17.9 Results
------------

The release layouts are final-15 (the product, as trial cl-1),
compact-22 (as cl-15) and lp-10 (as cl-17), built from commit a96f54a
and signed off in the clean-clone run signoff-22. The product and the
compact derivative meet every target, goal and own check of release
1.9: cell area 417,858 and 420,560 um2, setup +1.527 ns at 9.708 ns and
+0.151 ns at 8.333 ns (SRAM read +0.151 ns) in the product and +1.331 ns
in the compact derivative. The low-power derivative keeps its cell area
goal open (440,925 um2) and misses the clock insertion limit at the slow
corner (2.802 ns against 2.7 ns), since the projector's branch for
channel D, which drives 96 registers across a macro row from the gate
in channel C, sets its tree's balance aim at 2.708 ns; both stand in
``tb/pending``. Its column gap now holds every gcell under 90%. The
release notes, section 4, give every figure against release 1.9.

18 Release 1.11, register port crossing
=======================================

Release 1.11 mends three faults of the RTL of release 1.10 and lays
out the four configurations again from the new frozen RTL, commit
6d6a968: the product at 103 and 120 MHz, the compact derivative and the
low-power derivative. No port, register address, cycle count, SRAM,
outline or pin changes.

18.1 RTL
--------

The changes are given in the following table.

.. table:: Table 50. RTL changes of release 1.11

   ====================  ========================================  ==============================================================
   Change                Modules                                   Design
   ====================  ========================================  ==============================================================
   Crossing              ``sync_bits``, ``register_port``          the core reset clears only the first stage of the acknowledge
                                                                   synchronizer (input ``clear_n``), so it reaches the ``reg_clk``
                                                                   front end through the second stage at a ``reg_clk`` edge, and
                                                                   an acknowledge already in the second stage still reaches it;
                                                                   ``reg_rst_n`` clears both stages
   Read data gate        ``register_file``                         the core's read data has a clock gate of its own, enabled by
                                                                   the core access alone, so it is closed in reset and a core
                                                                   reset never changes the read data that the front end samples
   Core access           ``register_file``                         the access is the synchronized request and ``idle_q``, a flop
                                                                   cleared by the core reset that holds the inverse of the
                                                                   request of the cycle before, in place of the inverted
                                                                   acknowledge; both inputs clear in reset, so a core reset can
                                                                   only close the read data's gate
   ``DROPPED`` clear     ``register_file``, ``loop_controller``    a write to ``DROPPED`` also empties the loop's drop backlog and
                                                                   the drops in flight (input ``drop_clear``), so no word dropped
                                                                   before the write is counted after it
   Projector checks      ``projection_unit``, ``projector_lane``   ``moved_exact`` and ``tone_bound`` read stage 5 only where the
                                                                   in-flight bit ``pending_q[5]``, which the core reset clears,
                                                                   is set (input ``checked``, used by the checks alone)
   ====================  ========================================  ==============================================================

Outside reset the core access equals that of release 1.10. The reasons
of sign-off's crossings say that the core reset clears only the first
stage of the acknowledge synchronizer and that the core's read data
holds through a core reset.

18.2 Layouts
------------

The floorplans and flows of release 1.10 stand, except that the
low-power derivative places its read selects beside their pins
(section 16.8). Every target, goal and own check of release 1.10
applies to each layout, and the equivalence of each final netlist is
proved against the frozen RTL of commit 6d6a968. The tests of the three
faults are given in the testbench document (verification, section 20).

The release layouts are final-16, compact-23 and lp-17, signed off in
the clean-clone run signoff-24. The following table gives their main
figures against release 1.10's layouts.

.. table:: Table 51. Release 1.11 layouts against release 1.10

   ==============================  ==========================  ==========================  ==========================
   Figure                          Product, final-15 /         Compact, compact-22 /       Low power, lp-10 /
                                   final-16                    compact-23                  lp-17
   ==============================  ==========================  ==========================  ==========================
   Cell area                       417,858 / 418,368 um2       420,560 / 421,403 um2       440,925 / 441,569 um2
   Setup, slow, 9.708 ns           +1.527 / +1.589 ns          +1.331 / +1.227 ns          +1.032 / +0.960 ns
   Hold, fast                      +0.077 / +0.081 ns          +0.077 / +0.080 ns          +0.075 / +0.080 ns
   clk insertion, slow             2.672 / 2.638 ns            2.658 / 2.569 ns            2.802 / 2.587 ns
   Worst gcell of the column gap   80% / 87%                   90% / 97%                   87% / 93%
   ==============================  ==========================  ==========================  ==========================

The compact derivative's gap check reads twelve gcell rows above the
stack, where above the mouth of two rows the VDD strap in the gap
takes via stacks at every rail and, in compact-23, the loop's latched
settings registers stand over it (97% at three gcells). A mouth of
twelve rows held the gap at 60% (trial cg-1, layout compact-24) but its
reg_clk tree reached 2.716 ns at the slow corner by sign-off's
parasitics, where the flow read 2.596 ns after three root delay cells,
so compact-23 stands and the gap item is pending. The low-power
derivative's gap reads 93% at eight gcells in the column that the west
macros' edge cuts, and its clk tree now meets its limit and window.
The release notes, section 3, give every figure.

19 Release 1.12, low-power cell area and compact gap
====================================================

Release 1.12 brings the low-power derivative under its cell area limit
and the compact derivative's column gap under its 90% target, both by
changes to their layout flows alone. The RTL, the frozen RTL (commit
6d6a968), the product's layout final-16 and its sign-off run
signoff-24 stand. No port, register, cycle count, SRAM, outline or pin
changes.

19.1 Low-power read selects
---------------------------

Synthesis maps each of the 512 read selects of the SRAM wrappers to an
AND2 or NOR2B and an A21O, 21.77 um2 a bit. Before global placement
``flow/read_mux.tcl`` replaces each pair by one ``sg13g2_mux2_1``
(18.14 um2) on the SRAM's select register and deletes the select
buffers and inverters that it leaves without loads. Each multiplexer
stands fixed midway between its SRAM's two macros at the x of its bit's
pins until ``read_select.tcl`` releases it before detailed placement,
so global placement draws the capture registers to it. Placed freely
from the start, the multiplexers gathered east of the column gap, where
global routing overflowed by 136 tracks (trial lp-20). The placer keeps
the buffers and sizes of its late repair pass alone
(``GPL_KEEP_OVERFLOW`` 0.2), with which lp-24 routed without overflow.

19.2 Low-power clock gate copies
--------------------------------

The macro rows part the core into regions: the channels between facing
rows and the north band. A clock gate whose bank has registers in two
or more regions reached the far ones through branches across the macro
rows, up to 0.6 ns after the local groups, and those branches set the
balance aim of the whole tree. ``flow/gate_copies.tcl`` gives each such
region a copy of the gate on the same clock, enable and test enable, at
the centre of the region's registers, before the tree is built. On one
placement the copies took the aim from 2.60 to 2.01 ns and the tree
stage's balance cells from 320 to 96 (trials lp-22 and lp-27). The
release layout has eight copies: three of the projector's gate and one
each of the mapper's clock, settings and skid entry gates, the
clipper's gate and the memory test unit's gate.

A copy has no gate of the RTL to pair with, so the own proof of the
final netlist against the frozen RTL gave no answer. For this
derivative ``make equivalence-frozen`` first checks that each copy
takes its gate's clock, enable and test enable through buffers and
inverter pairs alone, replaces it by a buffer on the gate's output and
proves that netlist (``scripts/merge_gate_copies.py``, which fails on a
copy with another enable planted). Sign-off's equivalence check proves
the final netlist itself.

19.3 Compact gap and reg_clk root
---------------------------------

The compact derivative keeps twelve gcell rows above the stack free of
cells (``GAP_MOUTH_ROWS`` 12), so that the VDD strap in the column gap
takes no via stacks at the rails through the gap check's window and no
register stands over it. That mouth moved the register port's clock
gates and lengthened the reg_clk tree, and the ECO's first round, which
chooses the root delay cells on nets that it reads without wires, read
the port registers 0.12 ns early (compact-24). Where
``ECO_ROOT_RECENTRE`` is set, the second ECO round reads the routed
root chain once, works out its moves from the routed delay of each root
cell and only then makes them. Only the compact derivative sets it.

19.4 Checks and continuous integration
--------------------------------------

Two checks close gaps of release 1.11's verification: the drop-write
bench places a dropped word in each cycle around the core access of a
write to ``DROPPED``, and the read-gate check traces the enable of the
core read data's clock gate in the netlists (verification, sections
20.5 and 20.6). CI runs its steps in lanes side by side
(``scripts/lanes.py``), the three mutant draws of sign-off on five
cores each.

19.5 Layouts
------------

The release layouts are final-16 (product, release 1.11), compact-26 and
lp-33. The following table gives the figures of the two new layouts
against release 1.11's.

.. table:: Table 52. Release 1.12 layouts against release 1.11

   ==============================  ==========================  ==========================
   Figure                          Compact, compact-23 /       Low power, lp-17 /
                                   compact-26                  lp-33
   ==============================  ==========================  ==========================
   Cell area                       421,403 / 421,030 um2       441,569 / 433,166 um2
   Setup, slow, 9.708 ns           +1.227 / +0.875 ns          +0.960 / +0.677 ns
   Hold, fast                      +0.080 / +0.076 ns          +0.080 / +0.079 ns
   clk insertion, slow             2.569 / 2.619 ns            2.587 / 2.646 ns
   reg_clk port registers, slow    2.539-2.582 /               2.506-2.543 /
                                   2.463-2.516 ns              2.540-2.618 ns
   Worst gcell of the column gap   97% / 60%                   93% / 100%
   ==============================  ==========================  ==========================

The release notes, section 2, give every figure.
