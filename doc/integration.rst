.. ----------------------------------------------------------------
.. integration.rst
.. Datasheet for placing the block in the exciter
.. ----------------------------------------------------------------

============================
Tarvos-FB integration sheet
============================

1 Block
=======

Tarvos-FB is one flat hard block of 1,813.44 by 2,720.16 um on IHP
SG13G2, with eight 1024x64 SRAM macros inside. Its cell input faces the
interleaver on the west edge across a routing channel, its four loop
buses abut the transform neighbor on the east edge, and its register
port, test and reset pins are on the north edge. The clock pin ``clk``
is on the east edge between the two SRAM channels, where the tree is
rooted. Signals use Metal1 to Metal5 and the supply straps TopMetal1.
TopMetal2 above the block is left to the chip.

2 Views
=======

``make HANDOFF_RUN=<run> handoff`` writes the views of the final layout,
which is the layout of release 1.3 and serves both speed grades (103 MHz
and 120 MHz), into ``build/tarvos_fb/handoff``. Every view is made from the final
database, DEF and GDS of one layout run, and the run name is required.
The views are listed in the following table.

.. table:: Table 1. Hand-off views

   ==============================================  =================================================================
   File                                            Content and how it is made
   ==============================================  =================================================================
   ``gds/tarvos_fb.gds``                           final GDS as sign-off reads it, SRAM macros and cells included
   ``lef/tarvos_fb.lef``                           abstract written by the router from the final database, with
                                                   every layer from Metal1 to TopMetal1 blocked over the outline
                                                   (section 7) and the antenna areas of each signal pin
   ``netlist/tarvos_fb.v``                         final netlist with every cell
   ``netlist/tarvos_fb_logic.v``                   the same without fill and antenna cells, for simulation and
                                                   timing
   ``spef/tarvos_fb_<corner>.spef``                parasitics extracted in OpenROAD from the final DEF with the
                                                   kit's rules and the via resistances of the technology LEF, as
                                                   sign-off extracts them, with the capacitance scaled per corner
                                                   through the SPEF unit (Table 2)
   ``lib/tarvos_fb_<mode>_<corner>.lib``           timing model of the ``func`` or ``shift`` mode, written by the
                                                   router from the final database, that corner's SPEF and the
                                                   mode's constraints without driving cells, with one corner
                                                   loaded; its clock latency is the insertion at the port
                                                   registers (section 5)
   ``sdc/<grade>/tarvos_fb_<mode>_model.sdc``      clocks, derates and clock-crossing bounds of the mode at the
                                                   grade's period (grade 103 or 120), read with that mode's
                                                   models, which serve both grades
   ``sdc/<grade>/tarvos_fb_<mode>_<corner>.sdc``   constraints of the ``func`` and ``shift`` modes of the grade,
                                                   with every port delay counted from the clock edge, for timing the
                                                   netlist with the SPEF outside the block's flow; output delays
                                                   carry the credit for the shared clock tree (below)
   ``cells/``                                      approved cell lists, the cells removed by each rule and the
                                                   script that derives them from the libraries
   ``check/parasitics.txt``                        each SPEF read back by the timer, which fails on any message
   ``check/abstract.txt``                          the LEF held to the outline and to every signal pin's name,
                                                   layer and rectangle as frozen since release 1.0, and its
                                                   supply pins
   ``check/<grade>/model_check_<mode>.txt``        each model of the mode held against flat timing of the
                                                   netlist with the same SPEF and the grade's constraints, with a
                                                   tolerance of 20 ps on every figure
   ``check/<grade>/standalone_sdc.txt``            worst slack of every port under each stand-alone SDC of the
                                                   grade against that under the block's constraints
   ``manifest.toml``                               run name, commit, SHA-256 of the source layout and, for each
                                                   view, its size, SHA-256 and the command that made it
   ==============================================  =================================================================

The target fails if any check fails, after the manifest is written.
The corners of the views are given in the following table.

.. table:: Table 2. Corners

   ======  ======================  ====================  ===================
   Corner  Standard cells          SRAM                  Capacitance scale
   ======  ======================  ====================  ===================
   slow    1.08 V, 125 C           1.08 V, 125 C         1.12
   typ     1.20 V, 25 C            1.20 V, 25 C          1.00
   fast    1.32 V, -40 C           1.32 V, -55 C         0.88
   ======  ======================  ====================  ===================

The block is timed with derates of 0.95 early and 1.05 late on cells
and nets. The delays and clock latency of the models carry none, while
their setup and hold checks include them, so the chip's timer applies
the derates of the model SDC to the models as the block's constraints
do. Each model is written in a timing session of its own with one
corner loaded, because with several corners loaded the fast model takes
the slow corner's clock-to-output and hides hold misses. The mode's case
analysis is built into its models.

The constraints of both modes bound the register port crossing between
``clk`` and ``reg_clk`` by one ``clk`` period of the grade (9.708 or
8.333 ns) in each direction, ignoring clock
latency, and cut hold across it. The router's model writer leaves out
path exceptions given with ``-to``, so these lines are delivered in the
model SDC of each mode, which the chip reads with that mode's models,
with ``clk`` and ``reg_clk`` mapped to its own clocks at those pins. At
the block's boundary the bound times only a path that enters at a port
on one clock and ends at a register of the other. The model writer takes
the capture insertion off every input check, and under a bound that
ignores clock latency the chip would gain that insertion (2.32 ns on
the slow ``shift`` model as the router writes it, run handoff-5). The
check of each such input on the other clock is therefore written again
with that clock ideal, at the slew of the built tree at its registers,
and replaces the first, so the chip's timer takes the bound less that
check, as the block does. The head of each model lists these inputs. In layouts final-8 and final-9 the only one is
``rst_n`` in the ``shift`` mode, whose path reaches the reset of the
acknowledge synchronizer's first stage on ``reg_clk`` while the
synchronizers are bypassed. The hand-off stops on an output launched on
one clock and captured on the other, which these models cannot carry,
and layouts final-8 and final-9 have none. The models are the same at both periods
(written at 9.708 and 8.333 ns on the first layout of release 1.3, they
came out byte for byte alike), so one set serves both grades.

The stand-alone SDC counts port delays from the clock edge. The arrival
of each clock at the reference register of the block's budgets is added
to the input delays and taken off the output delays. With the block's
constraints the timer also removes the pessimism of the clock tree that
an output's launching register shares with the reference register. The
output delays of the stand-alone SDC carry that removal as a credit,
taken off ``-max`` and added to ``-min``. Each clock has one credit, the
removal at the last pin that every register launching an output of the
clock shares with the reference register, and it is stated at the head
of the file. An output whose registers share more of the tree gets its
own credit, the removal at the last pin that they share with the
reference register. Its delays are given again after the line of its
budget, headed by that credit and pin, and they replace the first. An
output that a register of another clock also reaches, or that a
register clocked on the falling edge launches, gets no credit. The
credits are found for each mode and corner, because the reference
register is chosen at each corner afresh. At the slow corner of run
handoff-12 the clock's credit was 0.098 ns on ``clk`` and 0.192 ns on
``reg_clk``, and ``scan_out[4]`` had its own credit of 0.207 ns.

The model check times the netlist flat with the SPEF of each corner and
the mode's constraints, and compares every figure that the model states.
A crossing input is compared as the block's required time under its
own bound less the data delay, once against the bound of the model SDC
less the model's check, and once against the timer itself, which times
the model alone in a netlist of the block's ports with the model SDC.
The stand-alone check times the final layout once with the block's
constraints and once with each stand-alone SDC, and fails if a
stand-alone SDC leaves any port more slack than the block by over 1 ps
(the rounding of its delays), an input differs by more, or a port is
timed by one side only. The largest differences of runs handoff-14
(product, layout final-12) and handoff-15 (derivative, layout
compact-17) are given in the following table, where a positive
pessimism is slack that the stand-alone SDC takes off an output. Both
modes gave the same figures, and the product's model check the same in
both grades.

.. table:: Table 3. Hand-off checks, runs handoff-14 and handoff-15

   ======  ==============  ==================  ==================  ==============  ==================
   Corner  Product model   Product pessimism   Product pessimism   Derivative      Derivative
           against flat    103 (ps)            120 (ps)            model against   pessimism 103
           timing (ps)                                             flat (ps)       (ps)
   ======  ==============  ==================  ==================  ==============  ==================
   slow    3               0                   0                   3               0
   typ     3               1                   1                   2               0
   fast    2               0                   0                   1               1
   ======  ==============  ==================  ==================  ==============  ==================

The figures of 1 ps are the rounding of the delays to 1 ps. In release
1.5 (runs handoff-10 and handoff-11) the stand-alone pessimism reached
110, 70 and 47 ps (product) and 58, 124 and 24 ps (derivative); section
15.4 gives their cause.

The ``rst_n`` crossing of the ``shift`` mode agreed within 1 ps at
every corner, both ways. Every input timed alike under both
constraints, within the rounding.

3 Pins
======

Every signal pin is a rectangle at the die edge, 0.20 um wide and
0.72 um deep, on Metal3 on the west and east edges and on Metal2 on the
north edge. The ``clk`` pin is 0.40 um wide and 1.20 um deep. No pin is
on the south edge. The following table gives each port's pins by
edge, layer and position along the edge, measured from the die origin
at the lower left (y on the west and east edges, x on the north edge). A
port whose pins lie more than 200 um apart is given as several rows.
The table was printed by ``scripts/pin_table.py`` from the final DEF of
run final-5 (release 1.0). Release 1.1 places every signal pin at the
same position (``flow/pin_positions.tcl``), and the final DEF of run
final-8 gives the same table. The abstract of release 1.3 (run final-9)
was checked against the same file by the hand-off (``check/abstract.txt``,
337 of 337 pins at their positions).

.. table:: Table 4. Signal pins, runs final-5 and final-8

   =====  ========================  ===  ====  ======  =========  ========
   Edge   Port                      Dir  Pins  Layer   From (um)  To (um)
   =====  ========================  ===  ====  ======  =========  ========
   west   ``cell_i[11:0]``          in   12    Metal3  1,933.26   1,971.06
   west   ``cell_q[11:0]``          in   12    Metal3  1,948.38   1,981.98
   west   ``cell_valid``            in   1     Metal3  1,967.70   1,967.70
   west   ``cell_frame_start``      in   1     Metal3  1,968.54   1,968.54
   west   ``cell_ready``            out  1     Metal3  1,969.38   1,969.38
   west   ``cell_kind[1:0]``        in   2     Metal3  1,980.30   1,990.38
   west   ``cell_rotated``          in   1     Metal3  1,985.34   1,985.34
   west   ``cell_const[2:0]``       in   3     Metal3  1,986.18   1,989.54
   north  ``reg_wdata[31:29]``      in   3     Metal2  2.40       4.32
   north  ``scan_in[0]``            in   1     Metal2  635.04     635.04
   north  ``scan_out[1:0]``         out  2     Metal2  747.36     865.44
   north  ``scan_in[7],[4:1]``      in   5     Metal2  848.16     1,214.88
   north  ``reg_wdata[27:0]``       in   28    Metal2  1,057.44   1,203.36
   north  ``scan_out[7],[3:2]``     out  3     Metal2  1,085.28   1,189.92
   north  ``reg_rdata[31:0]``       out  32    Metal2  1,095.84   1,231.20
   north  ``reg_addr[11:0]``        in   12    Metal2  1,142.88   1,171.68
   north  ``reg_write``             in   1     Metal2  1,158.24   1,158.24
   north  ``scan_en``               in   1     Metal2  1,172.64   1,172.64
   north  ``reg_req``               in   1     Metal2  1,178.40   1,178.40
   north  ``rst_n``                 in   1     Metal2  1,182.24   1,182.24
   north  ``reg_rst_n``             in   1     Metal2  1,184.16   1,184.16
   north  ``scan_mode``             in   1     Metal2  1,188.00   1,188.00
   north  ``reg_ack``               out  1     Metal2  1,191.84   1,191.84
   north  ``reg_clk``               in   1     Metal2  1,192.80   1,192.80
   north  ``scan_out[6:4]``         out  3     Metal2  1,470.24   1,764.00
   north  ``scan_in[6:5]``          in   2     Metal2  1,559.52   1,727.52
   north  ``reg_wdata[28]``         in   1     Metal2  1,810.08   1,810.08
   east   ``clk``                   in   1     Metal3  894.18     894.18
   east   ``loop_corr_data[47:0]``  in   48    Metal3  1,236.90   1,431.78
   east   ``loop_sym_data[47:0]``   out  48    Metal3  1,265.46   1,314.18
   east   ``loop_sym_valid``        out  1     Metal3  1,392.30   1,392.30
   east   ``loop_sym_start``        out  1     Metal3  1,395.66   1,395.66
   east   ``loop_sym_frame``        out  1     Metal3  1,396.50   1,396.50
   east   ``loop_corr_start``       in   1     Metal3  1,406.58   1,406.58
   east   ``loop_corr_valid``       in   1     Metal3  1,407.42   1,407.42
   east   ``loop_sym_final``        out  1     Metal3  1,409.10   1,409.10
   east   ``loop_sym_req``          in   1     Metal3  1,426.74   1,426.74
   east   ``loop_time_start``       in   1     Metal3  1,824.90   1,824.90
   east   ``loop_time_valid``       in   1     Metal3  1,825.74   1,825.74
   east   ``loop_res_valid``        out  1     Metal3  1,829.10   1,829.10
   east   ``loop_time_data[47:0]``  in   48    Metal3  1,829.94   2,124.78
   east   ``loop_res_start``        out  1     Metal3  1,833.30   1,833.30
   east   ``loop_res_data[47:0]``   out  48    Metal3  1,974.42   2,340.66
   =====  ========================  ===  ====  ======  =========  ========

The supply pins are the upright TopMetal1 straps, given in the following
table from the final DEF of layout final-12 (release 1.6) and the same
generator. Full straps run the height of the core, and the short straps
stand over the four macro rows only. Positions are those of each
strap's centre line. Release 1.6 no longer builds the short straps that
the grid had added in the column gap (VDD at 851.90 um and VSS at
858.74 um beside each macro row, eight shapes), since the gap holds no
rails; every other supply shape stands where it stood in release 1.5
(the hand-off's comparison, run handoff-14).

.. table:: Table 5. Supply pins, layout final-12

   =======  =========  ==========  ===========  ==========  ============  ===========  ==============
   Net      Layer      Width (um)  Full straps  Pitch (um)  First x (um)  Last x (um)  Short straps
   =======  =========  ==========  ===========  ==========  ============  ===========  ==============
   ``VDD``  TopMetal1  5           23           75.60       77.88         1,741.08     4 at x = 21.98
   ``VSS``  TopMetal1  5           24           75.60       40.08         1,778.88     none
   =======  =========  ==========  ===========  ==========  ============  ===========  ==============

4 Transform neighbor contract
=============================

The neighbor is expected to behave as follows. The bench's neighbor
model is built to these rules.

.. table:: Table 6. Neighbor behaviour

   ==============================  ==================================================================
   Item                            Requirement
   ==============================  ==================================================================
   Pass latency                    first result of a pass one pass length plus 404 cycles after the
                                   first word in (4,500 cycles at two lanes, 8,596 at one)
   Rate                            one word per cycle, ``_valid`` high in every cycle of a pass
   Backpressure                    none; residues are accepted in every cycle
   ``_start``                      with the first word of every pass
   Symbol request                  one cycle of ``loop_sym_req`` for each transmitted symbol
   Output pass                     words with ``loop_sym_final`` are delivered downstream, and
                                   ``loop_sym_frame`` marks symbol 0 of a T2 frame for P1 insertion
   ==============================  ==================================================================

A pass with a cycle of low ``_valid`` inside it breaks the projector's
rule that a read and a write never meet in one SRAM. The RTL asserts the
rule in simulation, and the resulting symbol is not specified.

5 Clocks
========

``clk`` (103 MHz, period 9.708 ns, for the product, or 120 MHz, period
8.333 ns, for the faster grade) and ``reg_clk`` (50 MHz) are
asynchronous. One layout serves both grades, so its trees and the
figures of this section are the same in both. The block's trees are built so that the port registers of
each clock, those that its ports reach or are reached from (``cell_*``
and ``loop_*`` on ``clk``, ``reg_*`` on ``reg_clk``), see the insertion
to which the neighbors' trees are balanced. The target is 2.4 to 2.7 ns
at the slow corner. Over every sink, insertion is limited to 2.7 ns and
skew to 0.6 ns at every corner.

The chip balances its trees against the insertion at the port registers
in the following table. Insertion is the late arrival of the rising
edge at a register's clock pin, with the late derate of 1.05 and an
``sg13g2_buf_4`` driving the clock pin. The figures were measured by
``make check-clocks`` on layout run final-9 (release 1.3), on the
parasitics that sign-off extracted (run grade-so-1). Release 1.2 (run
eco-1) had its ``clk`` port registers at 2.544 to 2.625 ns and every
sink at 2.373 to 2.644 ns at the slow corner.

.. table:: Table 7. Clock insertion, run final-9

   ======  =======  ======================  ========================
   Corner  Clock    Port registers (ns)     Every sink (ns)
   ======  =======  ======================  ========================
   slow    clk      2.440 to 2.531 (346)    2.115 to 2.590 (3,298)
   slow    reg_clk  2.530 to 2.581 (81)     2.530 to 2.581 (81)
   typ     clk      1.519 to 1.565          1.284 to 1.640
   typ     reg_clk  1.566 to 1.601          1.566 to 1.601
   fast    clk      0.992 to 1.030          0.835 to 1.098
   fast    reg_clk  1.045 to 1.066          1.045 to 1.066
   ======  =======  ======================  ========================

The earliest ``clk`` sinks are the eight SRAM macros, which are clocked
about 0.35 ns ahead of the registers at the slow corner, so that the
read path closes at 8.333 ns.

The numbers in parentheses are the registers counted. The Liberty
models give the same insertion as the clock latency of ``clk`` and
``reg_clk`` (``min_clock_tree_path`` and ``max_clock_tree_path``), as a
function of the slew at the clock pin and without derate, and state it
in a comment at their head. The span over every sink, macros and gated
capture banks included, is not in the models.

The port budgets are those of the block's constraints and are given in
the stand-alone SDC views. At ``clk`` the chip has 4.4 ns outside the
block on the cell input and 3.9 ns on the loop buses, and at
``reg_clk`` 10.0 ns on the register port. The budgets count from the
clock's arrival at the block's registers, which the neighbors' trees
match.

6 Power feed
============

The block is fed over its TopMetal1 straps. The chip is assumed to
cross the block with horizontal TopMetal2 straps of each supply every
100 um, VSS at y = 0, 100, 200 um and so on and VDD halfway between, and
to drop a via wherever a strap crosses a TopMetal1 strap of its own net.
The static drop is computed with the block fed at those crossings
(``scripts/power_sources.tcl``). The feed and the drop are given in the
following table.

.. table:: Table 8. Power feed

   ==============================  ===========================================================
   Item                            Value
   ==============================  ===========================================================
   Supply pins                     TopMetal1 straps, 5 um wide, 23 on VDD and 24 on VSS of full
                                   height at a pitch of 75.60 um a net, and short straps over the
                                   macro rows (Table 5)
   Chip grid assumed               TopMetal2, 100 um pitch a net, VSS on the hundreds, VDD
                                   halfway between
   Feed points, run final-9        653 on VDD, 660 on VSS
   Drop limit                      3% on each rail
   Static drop, 103 MHz            0.056% (0.67 mV) on the worst rail, at 9.89 mW (grade-so-1)
   Static drop, 120 MHz            0.065% (0.78 mV) on the worst rail, at 11.49 mW (grade-so-1)
   ==============================  ===========================================================

A chip grid of a wider pitch feeds the block at fewer points, and the
drop must then be computed again.

The block draws the power in the following table on the workload run
of its testbench (three iterations and the output pass of each symbol
at the grade's clock, typical corner, activity from a simulation without cell
delays, so glitch power is left out).

.. table:: Table 9. Power on the workload

   ===============  =========  =========  =========  ===============  ===============
   Class            1.0 (mW)   1.1 (mW)   1.2 (mW)   1.3, 103 (mW)    1.3, 120 (mW)
   ===============  =========  =========  =========  ===============  ===============
   Clock network    3.919      1.933      1.942      2.066            2.397
   Sequential       6.528      4.434      4.462      4.468            5.187
   Combinational    1.735      1.658      1.661      1.601            1.865
   Macros           1.753      1.753      1.753      1.754            2.042
   Total            13.934     9.778      9.817      9.889            11.491
   ===============  =========  =========  =========  ===============  ===============

Release 1.0 was measured in run signoff-6, release 1.1 in run
signoff-9, release 1.2 in run eco-so-1 and release 1.3 in run
grade-so-1.

7 Keep-outs
===========

The abstract blocks Metal1, Metal2, Metal3, Metal4, Metal5 and
TopMetal1 over the whole outline, so the chip routes nothing through the
block on those layers. TopMetal2 and the TopVia2 cuts are free over the
whole block, for the chip's power straps, their vias onto the TopMetal1
straps and its own routing. Signal pins are reached from outside the
outline only. The abstract carries the antenna areas of each signal pin
for the chip's antenna check.

8 Reset and programming
=======================

``rst_n`` resets the core and ``reg_rst_n`` the register port front
end. Each asserts asynchronously and is released through its own
two-flop synchronizer. ``cell_ready``, ``loop_sym_valid``,
``loop_sym_start``, ``loop_sym_final``, ``loop_sym_frame``,
``loop_res_valid`` and ``loop_res_start`` fall when ``rst_n`` asserts,
and ``reg_ack`` when ``reg_rst_n`` asserts, not on a clock edge, so a
chip that resets the block while the interleaver, the transform
neighbor or the register master runs must take that change as
asynchronous there, or reset them with the block. The sequence from
power-up to the first cell is given in the following table.

.. table:: Table 10. Start-up sequence

   ====  ====================================================================================
   Step  Action
   ====  ====================================================================================
   1     Hold ``scan_mode`` and ``scan_en`` low, run ``clk`` and ``reg_clk``, and assert
         ``rst_n`` and ``reg_rst_n`` for at least 80 ns (four ``reg_clk`` cycles).
   2     Release both resets. A register request is not acknowledged until the core is out of
         reset.
   3     Write ``OUTER0`` to ``OUTER2``, ``CLIP``, ``ACE``, ``L1ACE``, ``TR`` and ``FRAME``.
   4     Write ``CONTROL`` last, with ``enable`` set.
   5     The interleaver sends cells. The mapper discards cells until one arrives with
         ``cell_frame_start`` high, and builds from that cell on.
   6     The loop takes the first full buffer once a ``loop_sym_req`` is pending and 13,114
         cycles have passed since the core reset was released.
   ====  ====================================================================================

Mapper settings take effect at the next frame start and loop settings
when the loop takes the next symbol, so settings can be changed at any
time without mixing two settings in one symbol. ``DROPPED`` counts
inbound loop words that came outside a window, which shows a neighbor
out of step. In scan shift the resets must last 160 ns, and
``scan_mode`` bypasses both synchronizers. The effect of each reset
alone is given in the Tarvos-FB interface, section 5.

9 What the chip must add
========================

The block carries no metal fill. The chip's fill must cover the block's
area on every metal layer, and the chip's density check covers the
block with the rest of the die. The chip also adds the TopMetal2 supply
straps with their vias onto the TopMetal1 straps (section 6), the clock
trees balanced to Table 7, and the routes to the pins from outside the
outline.

10 Open items
=============

The following items are open in this sheet:

- The models time the reset pins by their recovery checks on the built
  tree, where the block's constraints bound them by one ``clk`` period
  in the ``func`` mode and by 20 ns in the ``shift`` mode. In the
  ``shift`` mode the crossing bound of the model SDC therefore times
  ``rst_n`` to the acknowledge synchronizer's first stage within one
  ``clk`` period of the grade (9.708 or 8.333 ns), tighter than the
  block's reset bound, and the model check holds it against
  flat timing without that bound.
- The power figures of sign-off weigh the SRAM's access states as if
  independent. Counted once per access, the SRAMs draw about 10.5 mW
  on the workload at 103 MHz, not 1.75 mW (section 15.3). The chip's
  supply and thermal budgets should allow for that estimate.
- The models carry no output launched on one clock and captured on the
  other. The hand-off stops on such a path, and layout final-9 has
  none.

11 Changes since release 1.0
============================

Release 1.1 recovers power and keeps the block's interface. The
changes that the chip sees are listed in the following table.

.. table:: Table 11. Changes since release 1.0

   ===========================  ===================================================================
   Item                         Change
   ===========================  ===================================================================
   Function, ports, registers   none; the final netlist is proved equal to the RTL of release 1.0
                                with the new clock gates taken as load enables
   Outline, pins, supply pins   none; every signal pin stands at its release 1.0 position
   Power on the workload        9.78 mW against 13.93 mW (Table 9)
   Clock insertion              the port registers stay in the neighbors' window (Table 7)
   Clock gates                  33 gates, 15 more than release 1.0, each with ``scan_en`` as its
                                test enable
   Scan                         the same eight chains and lengths; the order within a chain may
                                differ
   Views                        rebuilt by ``make handoff`` from the final layout of release 1.1
   ===========================  ===================================================================

The timing models, the SPEF views and the netlists of release 1.0 do
not fit the layout of release 1.1, so all views are taken from the
same release.

12 Changes since release 1.1
============================

Release 1.2 adds the read-only register ``CLIPPED`` at 0x050, the
number of clipped samples in the last time pass of a symbol (Tarvos-FB
interface, Table 2, and Tarvos-FB specification, section 3.4). It was
made as an ECO on the routed layout of release 1.1, so that every cell
of that layout keeps its place and the chip's floorplan, pins and
supply stay as they were. The changes that the chip sees are listed in
the following table.

.. table:: Table 12. Changes since release 1.1

   ===========================  ===================================================================
   Item                         Change
   ===========================  ===================================================================
   Function                     ``CLIPPED`` at 0x050; every other register, port, output word and
                                cycle count is as in release 1.1
   Outline, pins, supply pins   none
   Cells                        145 added, none moved or removed (Table 13); 258 fill cells gave
                                way to them and 94 fill cells closed the gaps
   Nets                         198 nets routed again (sign-off's count), the new nets and those
                                whose pins changed
   Power on the workload        9.82 mW against 9.78 mW (run eco-so-1)
   Scan                         chain of ``u_clipper.g_lane[0].u_lane.root_s4[10]`` 28 bits longer;
                                the ports and the other chains are unchanged
   Clock insertion              the port registers stay in the neighbors' window (Table 7)
   Views                        rebuilt by ``make handoff`` from the ECO layout (run handoff-6)
   ===========================  ===================================================================

The cells that the ECO adds are listed in the following table.

.. table:: Table 13. Cells added by the ECO, layout run eco-1

   ===============================  =====  =================================================
   Part                             Cells  Kinds
   ===============================  =====  =================================================
   ``count_q`` and ``clipped_q``    110    28 ``sg13g2_sdfrbpq_1``, 82 logic cells
   ``clip_load``                    2      ``sg13g2_nor2_1``, ``sg13g2_and2_1``
   Read case at 0x050               20     6 decode cells, 14 ``sg13g2_a21o_1``
   Clock leaves                     4      ``sg13g2_buf_2`` on two branches of the clipper gate
   Reset and scan enable            9      one ``sg13g2_buf_4`` and eight ``sg13g2_buf_2``
   Hold                             0      every new end met the margin of 0.08 ns
   Total                            145
   ===============================  =====  =================================================

13 Changes since release 1.2
============================

Release 1.3 is a new layout of the release 1.2 design, closed at
8.333 ns and signed off as the 103 MHz product and as the 120 MHz
grade. The RTL is that of release 1.2, and the final netlist is proved
equal to it. The changes that the chip sees are listed in the following
table.

.. table:: Table 14. Changes since release 1.2

   ===========================  ===================================================================
   Item                         Change
   ===========================  ===================================================================
   Function, ports, registers   none; every register, port, output word and cycle count is as in
                                release 1.2
   Core clock                   a 120 MHz grade (8.333 ns) besides the 103 MHz product; both are
                                signed off on the same layout
   Outline, pins, supply pins   none; the LEF is checked against the outline and the signal pins of
                                release 1.2 (``check/abstract.txt``)
   Cells and routes             a new layout (run final-9): every cell may stand elsewhere
   Clock insertion              port registers 2.440 to 2.531 ns at slow, inside the neighbors'
                                window (Table 7); the macros are clocked about 0.35 ns earlier
   Power on the workload        9.89 mW at 103 MHz, 11.49 mW at 120 MHz (Table 9)
   Scan                         the same eight chains and lengths; the order within a chain may
                                differ
   Constraints                  the crossing and reset bounds are one ``clk`` period of the grade;
                                each grade has its own model SDC and stand-alone SDC views
   Views                        rebuilt by ``make handoff`` from layout final-9 (run handoff-7);
                                no view of release 1.2 fits it
   ===========================  ===================================================================


14 Compact derivative
=====================

The compact derivative is the release 1.3 design in a square slot of
1,980.00 by 1,980.00 um, for the second exciter SoC, signed off at
103 MHz. Function, ports, registers, cycle counts, scan chains, clocks,
port budgets and supply layers are those of the product, and the final
netlist is proved equal to the release 1.2 RTL, as the product's is.
The interleaver faces its west edge, the transform neighbor abuts its
east edge and the register port is on its north edge, as for the
product. ``make VARIANT=compact HANDOFF_RUN=<run> handoff`` writes the
views of section 2 for it into ``build/tarvos_fb_compact/handoff``, with
the constraints of the 103 MHz grade only. The figures below are from
layout compact-14, its sign-off and run handoff-9.

14.1 Footprint
--------------

The footprint is given in the following table.

.. table:: Table 15. Footprint of the derivative

   ===========================  ==============================  ==============================
   Item                         Derivative                      Product
   ===========================  ==============================  ==============================
   Outline                      1,980.00 x 1,980.00 um          1,813.44 x 2,720.16 um
   Area                         3,920,400 um2                   4,932,847 um2
   Utilization, cells and       66.3%                           52.4%
   macros over the core
   Macro stack                  four rows of two at the         the same
                                south-west, 1,750 um high
   Gap between macro columns    43.04 um                        20 um
   Routing, power, keep-outs    as in sections 6 and 7          sections 6 and 7
   ===========================  ==============================  ==============================

``check/abstract.txt`` holds the LEF against the outline of the layout
settings, the pin file, the final DEF's die and pins, and the slot.

14.2 Pins
---------

Every pin keeps its edge and its order along the edge. The positions
are the derivative's own (``flow/pin_positions_compact.tcl``), and the
neighbors must meet them, as the following table gives.

.. table:: Table 16. Pin map of the derivative by edge

   =====  =====================================  =====  ======================================
   Edge   Group                                  Pins   Position (um)
   =====  =====================================  =====  ======================================
   West   cell input                             33     y 1,832.88 to 1,890.00
   East   ``clk``                                1      y 894.18
   East   stream out and corrections             103    y 1,236.90 to 1,431.78, as the product
   East   time samples and residues              100    y 1,782.48 to 1,937.46
   North  register port, test pins, resets,      100    x 2.40 to 1,810.08, as the product
          ``reg_clk``
   =====  =====================================  =====  ======================================

Layers and shapes are those of the product (Metal3 on the west and east
edges, Metal2 on the north edge).

14.3 Supply pins
----------------

The supply pins are TopMetal1 straps 5 um wide across the full height
of the core. VSS stands at x = 13.08 + 74.4 k um (k = 0 to 26, 27
straps) and VDD at x = 50.28 + 74.4 k um (k = 0 to 25, 26 straps), both
measured from the die's west edge to the strap's centre line (releases
1.4 and 1.5 gave the two supplies the other way round and the west
side; the DEF and the abstract were as given here). Release 1.6 no
longer builds the four short VSS straps at 856.46 um that the grid had
added in the column gap; every other supply shape stands where it stood
in release 1.5 (run handoff-15). The chip's
TopMetal2 straps feed them as in section 6. With 520 VDD and 525 VSS
feed points, sign-off measured a static drop of 0.041% on VDD and
0.039% on VSS.

14.4 Clock latency and power
----------------------------

The latency of the port registers of layout compact-17, from ``make
check-clocks`` on the parasitics of run signoff-17, is given in the
following table.

.. table:: Table 17. Port register latency of the derivative

   ======  ====================  ====================
   Corner  ``clk``               ``reg_clk``
   ======  ====================  ====================
   slow    2.486 to 2.631 ns     2.522 to 2.616 ns
   typ     1.523 to 1.631 ns     1.566 to 1.622 ns
   fast    0.967 to 1.079 ns     1.045 to 1.083 ns
   ======  ====================  ====================

Power on the workload at 103 MHz (typical corner, without glitches) is
10.32 mW: clock network 2.39, sequential 4.54, combinational 1.64 and
macros 1.75 mW, as sign-off weighs the SRAM's accesses (section 15.3).
The product takes 10.03 mW at 103 MHz.

14.5 Differences from the product for the chip
----------------------------------------------

The differences that the chip sees are listed in the following table.

.. table:: Table 18. The derivative against the product

   ===========================  ===================================================================
   Item                         Derivative
   ===========================  ===================================================================
   Outline and pins             its own (Tables 15 and 16); no view of the product fits it
   Supply straps                its own pitch and offsets (section 14.3)
   Core clock                   103 MHz only; no 120 MHz grade is signed off
   Clock latency                within the neighbors' window at slow (Table 17)
   Power                        10.32 mW at 103 MHz, 0.29 mW over the product (run signoff-17)
   Hold buffers                 1.93% of cell area, against 1.30% in the product
   Stand-alone output SDC       within 1 ps of the block's constraints at every corner (run
                                handoff-15), as the product's
   Models                       model check within 3, 2 and 1 ps at slow, typ and fast
   ===========================  ===================================================================

15 Memory test
==============

Release 1.5 adds a memory BIST that tests the eight SRAMs of both
layouts through the register port (specification, section 6; interface,
section 7). It adds no pin, and no view of section 2 changes its pins;
the views are rebuilt from the new layouts. This section gives what the
chip's test plan needs.

15.1 Running the test
---------------------

The block must be out of reset on both clocks, ``scan_mode`` low, and
``CONTROL.enable`` clear with the loop idle. The test program is as
follows.

1. Write 0x00000000 to ``CONTROL`` (0x004), and read ``STATUS`` (0x040)
   until bit 1 (loop busy) is clear.
2. Write 0x0B157E57 to ``BIST_START`` (0x060).
3. Read ``BIST_STATUS`` (0x064) until bit 0 (busy) is clear.
4. Read ``BIST_STATUS`` and ``BIST_FIRST`` (0x068) and judge them by
   the following table.

.. table:: Table 19. Result of the memory test

   ===============================  ===========================================================
   ``BIST_STATUS``                  Result
   ===============================  ===========================================================
   0x00000002                       pass: every word of every SRAM passed
   bit 1 set, bit 2 set             fail: bits 15:8 name the failing SRAMs, ``BIST_FIRST``
                                    the first fail (address [9:0], SRAM [12:10], background
                                    [13], element [16:14], valid [31])
   bit 3 set, bit 1 clear           refused: ``CONTROL.enable`` set, the loop busy or
                                    ``scan_mode`` high; no test ran
   bits 1, 0 clear, bit 3 clear     no test ran since the core reset, or ``scan_mode``
                                    abandoned it
   ===============================  ===========================================================

SRAM 0 to 3 are the macros ``u_buffer_a.u_sram_0.u_macro`` to
``u_sram_3``, SRAM 4 to 7 ``u_buffer_b.u_sram_0.u_macro`` to
``u_sram_3``; the floorplans place them as section 14.1 and the layout
pictures show.

The test holds ``busy`` for 81,968 ``clk`` cycles: 0.796 ms at 103 MHz
and 0.683 ms at 120 MHz. With the register port at 50 MHz, a tester that
polls ``BIST_STATUS`` every microsecond needs about 0.8 ms for the whole
program. During the test ``cell_ready`` is low and the loop buses carry
no valid; after it the block starts as after a core reset (mapper waits
for a frame start, loop for its hold-off of 13,114 cycles).

15.2 Coverage of the test
-------------------------

The test runs March C- with solid and checkerboard backgrounds through
the buffers' own address, data, control, capture and read select
registers, at the core clock. The fault classes that it detects are
given in the specification, Tables 11 and 12: stuck-at, transition,
address decoder and coupling faults between words in every SRAM, and
coupling faults within a word by type. It does not test retention, the
SRAMs' own BIST port, coupling between SRAMs or the read select
registers (which scan tests).

Scan (eight chains, section 3) tests the standard cells. Its capture
masks the bits that SRAM read data feed, which the memory test now
covers from the SRAM through the capture registers and the read data
select. Together the two leave untested: the SRAMs' BIST port inputs
(tied), the SRAMs' ``A_DLY`` and mask pins (tied), retention, and
timing faults of the SRAM paths beyond the core clock.

15.3 Power and supply in test
-----------------------------

During the test each SRAM takes one access in every fourth cycle and
both buffers run at once, while the datapath is held in reset. The
clock gates whose enables include that reset (the mapper's settings,
walk, skid and list registers and the loop's status registers) open in
every cycle, and those of the clipper, the projector and the loop's data
stay closed. ``make test-power`` measures the power over the 81,968 busy
cycles of one test with sign-off's own power check on the final layout
(typical corner, sign-off's parasitics, activity from a simulation of
the final netlist without cell delays). The 120 MHz figure takes the
first test of ``bist_netlist``, since ``bist_clean`` does not run at
8.333 ns. The following table gives the release 1.6 layouts, with the
workload's figure of the same layout in parentheses (runs test-power-5
and test-power-6, workload from signoff-17).

.. table:: Table 20. Power during the memory test

   ===============  =====================  =====================  ========================
   Class            Product, 103 MHz (mW)  Product, 120 MHz (mW)  Derivative, 103 MHz (mW)
   ===============  =====================  =====================  ========================
   Clock network    2.58 (2.27)            2.99 (2.63)            2.75 (2.39)
   Sequential       4.68 (4.48)            5.43 (5.20)            4.70 (4.54)
   Combinational    1.42 (1.53)            1.65 (1.78)            1.54 (1.64)
   Macros           5.62 (1.75)            6.55 (2.04)            5.62 (1.75)
   Total            14.29 (10.03)          16.62 (11.65)          14.61 (10.32)
   ===============  =====================  =====================  ========================

The macros take most of the rise, because each SRAM is enabled twice as
often as on the workload and every access is a read or a write. The
clock network rises by about 0.3 mW for the gates that open in reset.
The sequential class rises by about 0.2 mW: the flops behind those
gates, the buffers' registers and the test's own registers draw more,
and the lanes of the clipper and the projector and the mapper's pack,
which idle in reset, less. The combinational class falls for the same
reason. One test takes 11.4 uJ at either period. The chip's supply
budget should allow for 14.3 mW over 0.80 ms at 103 MHz and 16.6 mW
over 0.68 ms at 120 MHz (14.6 mW in the derivative). The method gave
the workload figures of sign-off exactly when run on the workload
(runs test-power-1 to test-power-4, release 1.5 layouts, whose test
power was 14.30 mW, 16.63 mW and 14.60 mW).

The power check weighs the SRAM's access states by the product of the
enable, write and read duties as if they were independent. On the
workload and in the test, an SRAM's enable is exactly its write OR its
read, so that weighting may understate the macros' power several times
over; with the Liberty's energy of each access counted once, the macros
would draw about 10 mW on the workload and 21 mW in the test. This is
reasoning from the Liberty and the activity, not a measurement, and no
run has checked it; the figures above are those of sign-off's check.
Section 17 gives the figures of release 1.7 by both counts.

15.4 Views of release 1.5
-------------------------

``make handoff`` rebuilt the views of section 2 from the release 1.5
layouts: run handoff-10 on final-11 (product, constraints of both
grades) and handoff-11 on compact-16 (derivative, 103 MHz). Pins,
outlines and footprints are those of release 1.4, and the LEF checks
against the outlines, the pin files and the final DEFs passed. The
timing models match the flat timing of the layout within 5, 2 and 1 ps
(product) and 3, 2 and 1 ps (derivative) at the slow, typical and fast
corners, in both modes. The stand-alone output constraints of runs handoff-10 and handoff-11
were pessimistic by up to 110, 70 and 47 ps (product) and 58, 124 and
24 ps (derivative) at the slow, typical and fast corners, against 19,
10 and 31 ps and 53, 98 and 22 ps in release 1.4. Each clock then had
one credit, the removal at the last pin that every register launching
one of its outputs shares with the reference register. An output whose
register shares more of the tree lost the rest of the removal. The
reference register is the register nearest the mean arrival of the
clock's tree at the corner, and the larger figures come from where it
now stands. The largest figures are traced in the following table, where
the removal is that of the timer at the last pin that the output's
register shares with the reference register.

.. table:: Table 21. Largest stand-alone output pessimism, runs handoff-10 and handoff-11

   ==========  ======  ==============================  ======================  ====================================  ===================================  =======  ======  ==========
   Layout      Corner  Reference register              Output                  Launching register                    Last common pin                      Removal  Credit  Pessimism
                                                                                                                                                          (ps)     (ps)    (ps)
   ==========  ======  ==============================  ======================  ====================================  ===================================  =======  ======  ==========
   final-11    slow    ``u_mapper.u_pack.``            ``scan_out[4]``         ``u_mapper.u_pack.wr_data_q[23]``     ``clkbuf_0__00540_/X``               207.5    97.6    110
                       ``hold_plain_q[13]``
   final-11    typ     ``u_clipper.g_lane[0].``        ``loop_res_data[13]``   ``u_clipper.g_lane[0].u_lane.``       ``clkbuf_2_1_0__00519_/X``           130.1    60.6    70
                       ``u_lane.root_s4[13]``          to ``[16]``             ``residue[13]`` to ``[16]``
   final-11    fast    ``u_mapper.u_pack.``            ``scan_out[4]``         ``u_mapper.u_pack.wr_data_q[23]``     ``clkbuf_0__00540_/X``               86.8     40.3    47
                       ``hold_conjugate_q[4]``
   compact-16  slow    ``u_regs.u_front_end.``         ``reg_ack``,            ``u_regs.u_front_end.request_q``      ``reg_clk_north_branch/X``           241.6    183.8   58
                       ``request_in_q``                ``scan_out[7]``
   compact-16  typ     ``u_clipper.g_lane[1].``        ``loop_res_data[27]``   the reference register                its clock pin                        148.8    24.8    124
                       ``u_lane.residue[3]``
   compact-16  fast    ``u_regs.u_front_end.``         ``reg_ack``,            ``u_regs.u_front_end.ack_q`` and      ``reg_clk_north_branch/X``           99.5     75.6    24
                       ``load_enable_q``               ``scan_out[7]``         ``request_q``
   ==========  ======  ==============================  ======================  ====================================  ===================================  =======  ======  ==========

In the product the clock credit and its pin (``clkbuf_leaf_1_clk_trunk/X``)
are those of release 1.4, and the branch behind the mapper's clock gate
``u_mapper.u_clock_gate.u_icg`` is built as it was. In release 1.4 the
reference register stood in the capture banks of ``u_buffer_b`` at the
slow and typical corners, which launch no output, and the register of
``scan_out[4]`` (``u_mapper.u_pack.wr_data_q[42]``) shared only the
trunk with it. In release 1.5 the mean arrival at the slow corner rose
from 2.371 to 2.417 ns, and the reference register moved into the
mapper's branch at the slow and fast corners and into the clipper's at
the typical corner. The tail of scan chain 4 and the residue registers
share those branches.

In the derivative the clipper's gated branch is split into copies of
its branch buffer behind three balance cells. At the typical corner the
reference register and the registers of ``loop_res_data[25]``,
``[26]``, ``[36]``, ``[43]``, ``[44]`` and ``[47]`` hang on one leaf
buffer (``clkbuf_leaf_17_clk_gate13_north``) under the copy
``clk_gate13_north_branch_copy2``, with a removal of 148.5 ps, and the
reference register launches ``loop_res_data[27]`` itself. In release
1.4 the worst output of that corner shared the branch buffer
``clk_gate13_channel_b_branch`` with the reference register (128.1 ps
against a credit of 30.6 ps). At the slow and fast corners the
reference register of ``reg_clk`` moved from the read data registers to
the request registers, which launch ``reg_ack`` and ``scan_out[7]``.

Since runs handoff-12 and handoff-13 each output gets the removal of its
own registers, and every output of both layouts times within 1 ps of the
block's constraints (Table 3).

16 Changes since release 1.5
============================

Release 1.6 is a new layout of each of the release 1.5 designs, from
the same RTL (commit 43e3587), to which the final netlists are proved
equal. The changes that the chip sees are listed in the following
table.

.. table:: Table 22. Changes since release 1.5

   ===========================  ===================================================================
   Item                         Change
   ===========================  ===================================================================
   Function, ports, registers   none; every register, port, output word and cycle count is as in
                                release 1.5
   Outline, signal pins         none; the LEF is checked against the outline and the signal pins
                                (``check/abstract.txt``) and the derivative against its slot
   Supply pins                  the short straps that the grid had added in the column gap are
                                gone: 8 shapes in the product (VDD at 851.90 um, VSS at 858.74 um),
                                4 in the derivative (VSS at 856.46 um); every other shape is
                                unchanged (``check/supply_pins.txt``, Table 5, section 14.3)
   Cells and routes             new layouts (final-12, compact-17): the gap between the macro
                                columns is 57.44 um (product) and 50.24 um (derivative), the east
                                macros stand further east, and tie cells are shared
   Clock insertion              port registers 2.453 to 2.585 ns at slow (product), inside the
                                neighbors' window
   Power on the workload        10.03 mW at 103 MHz, 11.65 mW at 120 MHz (product); 10.32 mW
                                (derivative); see section 15.3 for sign-off's SRAM weighting
   Power during a memory test   measured: 14.29 mW at 103 MHz, 16.62 mW at 120 MHz (product)
   Constraints                  the stand-alone SDC gives each output its own tree credit
                                (section 2)
   Views                        rebuilt by ``make handoff`` (runs handoff-14 and handoff-15)
   ===========================  ===================================================================

17 Power for chip planning
==========================

Release 1.7 leaves out the SRAM accesses that change no buffer word and
no port value (plan, section 14). Sign-off's power check weighs each
access state of the SRAM's Liberty by the product of the enable, write
and read duties, while the design enables an SRAM only to write or to
read, so its macro figure is several times too low. The chip's budgets
should take the macros counted once per access (``make sram-power``,
the Liberty's clock-pin energy of each access from sign-off's own
activity, plus sign-off's figure for the other pins). Every figure of
this section is at the typical corner (sign-off's power corner), from a
simulation of the final netlist without cell delays (no glitches), and
the per-access count is an estimate from the Liberty and the activity,
not a measurement.

17.1 Workload and memory test
-----------------------------

The following table gives both counts on the workload (three
iterations, back-to-back symbols, 43,444 cycles a symbol) and during a
memory test (runs signoff-18 and test-power-7 to test-power-9 on the
release 1.7 layouts).

.. table:: Table 23. Power by both counts, release 1.7 (mW)

   ===========================  ==============  ==============  ==============
   Case                         Product,        Product,        Derivative,
                                103 MHz         120 MHz         103 MHz
   ===========================  ==============  ==============  ==============
   Workload, by sign-off        8.26            9.59            8.87
   of which macros              0.65            0.76            0.65
   Workload, per access         13.59           15.81           14.20
   of which macros              5.98            6.97            5.99
   Memory test, by sign-off     14.18           16.49           14.58
   Memory test, per access      30.03           34.95           30.42
   of which macros              21.47           25.01           21.47
   ===========================  ==============  ==============  ==============

By the per-access count the workload misses the goals of 11.5 mW (103
MHz) and 13.4 mW (120 MHz); release 1.6 drew 18.82 and 21.89 mW by the
same count.

17.2 Floor and energy per symbol
--------------------------------

The chip sends a symbol every 93,000 cycles or more, not every 43,444
cycles as the workload does. Each class is therefore given as a floor,
which follows cycles, and an energy per symbol, which follows symbols.
The floor is measured as ``make test-power`` measures the memory test,
on a run with the registers set as for the workload and no cell,
request or memory test (``make test-power-idle``, case ``idle`` of
``tests/cases_power``, 40,331 cycles): the clocks run, and the gates of
idle units stay closed. The energy per symbol is the workload's energy
over the floor's, divided by its six symbols (``scripts/power_sheet.py``).
The following table gives both.

.. table:: Table 24. Floor and energy per symbol, release 1.7

   ====================  ==================  ==================  ==================
   Class                 Product, floor      Derivative, floor   Energy per symbol
                         (pJ a cycle)        (pJ a cycle)        (nJ, product /
                                                                 derivative)
   ====================  ==================  ==================  ==================
   Clock network         13.5                17.6                278 / 289
   Sequential            13.9                14.0                1,254 / 1,286
   Combinational         0.04                0.04                587 / 626
   Macros, per access    0.06                0.06                2,649 / 2,650
   Macros, sign-off      0.06                0.06                287 / 287
   ====================  ==================  ==================  ==================

The product's figures at 8.333 ns give the same floor per cycle and the
same energy per symbol to within 0.3%. The power of the block at a clock
f and one symbol every N cycles is then the floor times f plus the
energy per symbol times f / N. At 103 MHz and N = 93,000 the product
draws 2.83 mW of floor and 5.28 mW for its symbols (4,768 nJ a symbol
with the macros per access), 8.1 mW in all; at 120 MHz, 3.27 and
6.15 mW, 9.4 mW in all.

17.3 Supply and drop budgets
----------------------------

The macros' energy per symbol above rests on the workload's data: the
testbench's neighbor returns the residue of another bin as a
correction, so many words get a zero correction or are left as they
were. The figure that does not rest on the data counts every access but
those of the null words, which no data changes. The following table
gives it by the Liberty's three corners, with the peaks within a pass
(estimates from the Liberty's energies, not simulated).

.. table:: Table 25. Macros' power without the data's skips (mW)

   =====================================================  ==============  ==============  ==============
   Case                                                   Typical         Fast            Slow
   =====================================================  ==============  ==============  ==============
   Workload rate, normal mode, 103 / 120 MHz              8.78 / 10.23    11.21 / 13.06   6.64 / 7.73
   Workload rate, extended mode, 103 / 120 MHz            8.91 / 10.37    11.37 / 13.24   6.73 / 7.84
   Correction pass, a read and a write a cycle, 103 MHz   20.9            26.6            15.9
   The same with a mapper write a cycle, 103 MHz          32.3            40.9            24.8
   Memory test, 103 MHz                                   20.9            26.6            15.9
   =====================================================  ==============  ==============  ==============

The chip's supply budget takes 8.90 mW of macros (extended mode,
typical) as their mean, and the peaks for its decoupling. ``make
ir-budget`` runs sign-off's power and drop checks on the workload with
the eight SRAMs set to draw 8.90 mW in all (``power.macro_mw``, the rest
by sign-off's activity): 16.51 mW in the product and 17.12 mW in the
derivative, with a static drop of 0.049% (product) and 0.040%
(derivative) at the feed points of ``power.toml`` (run ir-budget-1 and
ir-budget-2). The worst drop lies at standard cells, not at the macros,
whose straps carry their current. The drop grows with the current, so
the memory test's 30.0 mW would give about twice these figures, still
under 0.1%.

Current density is judged by an own check, not by sign-off, which
writes the currents but judges none. ``scripts/current_density.py``
holds each supply segment of the drop analysis to the technology LEF's
DC limit (``DCCURRENTDENSITY AVERAGE``, mA per um of width or mA per
cut), taking each wire at its layer's minimum width and each via as one
cut, since the analysis gives no widths. At the macros' budget the
worst segment is a Metal1 rail at 18.7% (product) and 35.8%
(derivative) of its limit at minimum width, and every via under 7%; it
failed as it should on the same currents tripled. The limits come from
the technology LEF. The kit's layout-rules document is a PDF that no
tool on this machine reads, so its tables were not compared with the
LEF. Signal nets' current density and crosstalk in timing are not
checked.

18 Changes since release 1.6
============================

Release 1.7 changes the RTL of the mapper, the loop controller and the
projection unit, so that the SRAMs are not accessed where an access
changes nothing, and rebuilds both layouts. The final netlists are
proved equal to the RTL of commit 1f0d59c. The changes that the chip
sees are listed in the following table.

.. table:: Table 26. Changes since release 1.6

   ===========================  ===================================================================
   Item                         Change
   ===========================  ===================================================================
   Function, ports, registers   none at the ports: every output word and every cycle is as in
                                release 1.6 (``make diff-check``); the content of a buffer word
                                that no carrier uses is no longer defined, and no port shows it
   Outline, signal pins         none; the LEF is checked against the outline and the signal pins
                                (``check/abstract.txt``) and the derivative against its slot
   Supply pins                  none; every shape equals release 1.6's (``check/supply_pins.txt``)
   Cells and routes             new layouts (final-13, compact-18) with the floorplans of release
                                1.6; cell area 415,240 and 417,303 um2
   Clock insertion              port registers 2.488 to 2.590 ns at slow (product), 2.447 to
                                2.580 ns (derivative), inside the neighbors' window
   Power on the workload        8.26 mW at 103 MHz, 9.59 mW at 120 MHz by sign-off (product);
                                13.59 and 15.81 mW with the SRAMs counted once per access;
                                derivative 8.87 and 14.20 mW (section 17)
   Power during a memory test   14.18 mW at 103 MHz by sign-off, 30.03 mW per access (product)
   Views                        rebuilt by ``make handoff`` (runs handoff-16 and handoff-17); the
                                derivative's shift-mode model gives ``rst_n`` 24 ps (typical) and
                                21 ps (fast) more recovery time than flat timing, over the
                                check's tolerance of 20 ps
   ===========================  ===================================================================

19 The DVB-T2 standard in the block
===================================

From release 1.8 the block builds the 8K carrier map of the DVB-T2
standard (ETSI EN 302 755, Digital Video Broadcasting; Frame structure
channel coding and modulation for a second generation digital
terrestrial television broadcasting system). Its continual pilots,
reserved carriers and frame-level PN sequence were transcribed from a
public implementation of the standard, the DVB-T2 pilot generator of
GNU Radio's digital TV module (gr-dtv), and checked against the
standard's counts of data cells (Tarvos-FB specification, sections 2.3
and 2.4). The following table gives what the block builds and what the
chip must provide.

.. table:: Table 27. The standard in the block

   ============================  ==========================================================
   Item                          In the block
   ============================  ==========================================================
   FFT size and channel          8K, 8 MHz, normal and extended carrier mode
   Transmission                  MISO, groups 1 and 2 (``CONTROL.miso_group2``); SISO is
                                 not built
   Frame                         two P2 symbols, then 1 to 256 data symbols
                                 (``FRAME.data_symbols``)
   Pilot patterns                PP1 to PP8; PP6, which the standard has at 16K and 32K
                                 only, is built with its scattered pilots and no continual
                                 pilots (specification, Table 3)
   Pilots                        edge, scattered, continual and P2 pilots with the
                                 standard's positions, amplitudes as the specification
                                 states, reference sequence and MISO inversions
   Peak reduction                ACE on data cells, L1-ACE on the L1 cells of P2 symbols,
                                 tone reservation on the standard's reserved carriers of
                                 data and P2 symbols
   Cells per symbol              the standard's counts of available data cells (C_DATA
                                 and C_P2) in every pattern, mode and TR setting
   P1 symbol                     not built; inserted downstream
   Frame closing symbols         built from release 1.10 where ``CLOSING.closing_en`` is
                                 set, in every pattern but PP6 and PP8 (section 22)
   Other FFT sizes, SISO P2      not built
   ============================  ==========================================================

A chip that must send complete standard frames has to add what the
block leaves out. It inserts P1 downstream, as before. The interleaver
must send the block exactly the cells of each symbol in the standard's
count, a closing symbol's N_FC included, so that frames and symbols stay
aligned.

The following rules were taken from the public implementation and were
not compared with the standard's text. No count of cells decides them,
and a receiver of the standard would be the final check:

- the K_ext / Dx term of the reserved set's shift in extended mode,
  which changes the reserved carriers in PP7 and PP8 only;
- the MISO group 2 inversion of continual pilots, which the block
  applies in every pattern and the public implementation in all but PP2
  and PP7;
- the reference offset of normal mode (w(k + 48)) and the signs of the
  P2 pilots;
- which frames carry a frame closing symbol, and the closing symbol's
  pilots, inversions and reserved set (section 22).

20 Changes since release 1.7
============================

Release 1.8 builds the standard's carrier map (section 19) and rebuilds
both layouts from the new RTL with the floorplans of release 1.7. The
final netlists are proved equal to the RTL of commit 4a470fd. The
changes that the chip sees are listed in the following table.

.. table:: Table 28. Changes since release 1.7

   ===========================  ===================================================================
   Item                         Change
   ===========================  ===================================================================
   Function                     the standard's 8K carrier map: continual pilots, reserved carriers
                                of data and P2 symbols, P2 band, edge and partner pilots,
                                reference offset, PN chips and group-2 rule (specification,
                                sections 2.1 to 2.5); the cells that the interleaver sends for a
                                symbol are the standard's counts (specification, Table 3)
   Ports, registers, timing     none; ``fill_done`` still follows the last word write by one
                                cycle per null word and two more
   Outline, signal pins         none; the LEF is checked against the outline and the signal pins
                                (``check/abstract.txt``) and the derivative against its slot
   Supply pins                  none; every shape equals release 1.6's (``check/supply_pins.txt``)
   Cells and routes             new layouts (final-14, compact-21); cell area 416,904 and
                                420,142 um2; the derivative recovers area before its tree-stage
                                repair, at +1.052 ns of setup slack
   Clock insertion              port registers 2.466 to 2.572 ns at slow (product), 2.515 to
                                2.644 ns (derivative), inside the neighbors' window
   Power on the workload        7.99 mW at 103 MHz and 9.27 mW at 120 MHz by sign-off (product);
                                13.24 and 15.40 mW with the SRAMs counted once per access;
                                derivative 8.50 mW by sign-off and 13.75 mW per access
   Views                        rebuilt by ``make handoff`` (runs handoff-20 and handoff-21); the
                                flat timing that the models are held to now takes each port's
                                path of least slack, which closes the derivative's shift-mode
                                item of release 1.7
   ===========================  ===================================================================

21 The low-power derivative
===========================

The low-power derivative (configuration ``tarvos_fb_lp``, layout lp-33)
builds each 1024x64 SRAM from two 512x64 macros and enables only the
macro that holds the word (specification, section 4). It replaces the
103 MHz product in the chip: its function, ports, port cycles, register
map and modes are the product's, and so are its outline, its signal
pins and its full-height supply straps. The 120 MHz grade is the
product's only, since the derivative is signed off at 103 MHz alone.

21.1 What the chip keeps
------------------------

The following table gives what a chip built around the product keeps
when it takes the derivative.

.. table:: Table 29. The derivative in place of the product

   ===========================  ===================================================================
   Item                         Derivative against the product
   ===========================  ===================================================================
   Footprint                    the same: die 1,813.44 by 2,720.16 um, the same LEF size and
                                origin (``make pin-check``)
   Signal pins                  the same 337 pins, each with its name, direction, use, layer and
                                shapes
   Supply pins                  the same 47 full-height TopMetal1 straps of VDD and VSS; the
                                short straps differ (section 21.2)
   Constraints                  the product's (``constraints/func.sdc`` and ``shift.sdc`` at
                                9.708 ns) and the product's port budgets; the hand-off's SDC
                                and Liberty models are the derivative's own
   Clock latency at the ports   slow: clk port registers 2.513 to 2.609 ns, reg_clk 2.540 to
                                2.618 ns (product 2.498 to 2.609 and 2.513 to 2.539 ns); typ:
                                1.559 to 1.653 and 1.576 to 1.621 ns; fast: 1.022 to 1.127 and
                                1.049 to 1.080 ns
   Test                         the same scan ports and eight chains, the same memory test with
                                the same results at the register port
   ===========================  ===================================================================

21.2 What differs
-----------------

The short supply straps that the grid adds where the core straps do not
reach rows differ. The product has four VDD straps over its west
column at x 19.48 to 24.48 um, one beside each macro row pair. The
derivative has eight VDD straps at x 26.32 to 31.32 um, one beside each
of its macro rows (from y 18.68 to 219.87, 339.57 to 544.95, 573.93 to
779.31, 906.57 to 1,111.95, 1,140.93 to 1,346.31, 1,466.01 to 1,671.39,
1,700.37 to 1,905.75 and 2,033.01 to 2,238.39 um), and two VDD and two
VSS straps in the column gap above the stack (x 847.12, 853.96, 885.88
and 892.72 um, y 2,282.90 to 2,332.89 um). A chip grid that joins the
product's full-height straps joins the derivative's in the same places,
and a grid that also relied on the product's short straps must be
checked against the derivative's. Static drop on the workload is 0.059% (product 0.055%).

Power differs by class. The following table gives both counts on the
workload at 103 MHz, the floor and the energy per symbol (section 17.2),
and the memory test (runs signoff of lp-9 and test-power on lp-9; the
product's from release 1.8 and Table 24).

.. table:: Table 30. Power of the derivative (mW, typical corner)

   ====================================  ==================  ==================
   Figure                                Product             Derivative
   ====================================  ==================  ==================
   Workload, by sign-off                 7.99                9.13
   Clock, sequential, combinational      2.02, 4.18, 1.17    2.82, 4.25, 1.54
   Macros, by sign-off                   0.61                0.52
   Workload, per access                  13.24               13.18
   Macros, per access                    5.87                4.57
   Floor (no symbol in flight)           2.88                3.63
   Energy a symbol over the floor,       4.77 uJ             4.23 uJ
   per access
   Memory test, by sign-off              14.16               13.03
   Memory test, per access                                   26.40
   ====================================  ==================  ==================

The derivative's floor is 0.75 mW higher (its clock tree, 20.56 pJ a
cycle against 13.5), and its energy per symbol 0.54 uJ lower. At
103 MHz and one symbol every 93,000 cycles it draws 3.63 mW of floor
and 4.69 mW for its symbols, 8.3 mW in all, about as much as the
product (8.1 mW with release 1.7's figures). The macros' figure that
does not rest on the testbench's data, every access but those of the
null words, is 6.49 mW of clock pins in normal mode and 6.58 mW in
extended mode, against 8.78 and 8.90 mW; the chip's supply budget
should take it. ``make ir-budget VARIANT=lp`` gives the static drop
with the macros at 6.58 mW.

22 Frame closing symbol
=======================

From release 1.10 the block builds the frame closing symbol, which in
release 1.9 the chip had to build outside the block. The new register
``CLOSING`` at 0x02C (Tarvos-FB interface, Table 2) holds one field,
``closing_en`` in bit 0, which resets to 0. It is taken at each frame's
start with the other mapper settings (interface, Table 3), and with it
set the last data symbol of the frame is built as a closing symbol
(specification, sections 2.1 to 2.5). With it clear the block behaves
as in release 1.9. No port, other register or cycle count changes.

What the chip does for a closing symbol is as follows.

- Which frames close. The chip's software decides per frame, by the
  standard's rule for its guard interval and pattern (section on frame
  closing pilots), and sets or clears ``closing_en`` before the frame's
  first cell. The block never closes a frame of PP8 or of the PP6 code,
  whatever the field. ``FRAME.data_symbols`` counts the closing symbol
  among the data symbols.
- Cells. The chip sends the closing symbol's N_FC cells, of which C_FC
  carry data (specification, Table 3), and with TR N_FC - 72 cells, of
  which C_FC - 72 carry data. The other N_FC - C_FC are unmodulated: the chip gives each as a cell of kind
  data with I = Q = 0, placed among the others by its frequency
  interleaver as the standard's frame mapper places them. No iteration
  of ACE or TR moves such a cell from zero, so each leaves the block as
  zero.
- Peak reduction. ACE acts on the closing symbol's data cells and TR on
  the P2 symbols' reserved set at r + K_ext, as the block applies them
  to every data symbol.

The following rules of the closing symbol were taken from the public
implementation from which the carrier map was transcribed and were not
compared with the standard's text: which 8K frames carry one (the public
implementation closes every frame but PP8's, whatever the guard
interval), the pilot on every carrier with k mod Dx = 0 at the
scattered amplitude with the reference of the symbol's own l, the MISO
group 2 inversion where k / Dx is odd with the edge pilots' rule by l,
the P2 reserved set at r + K_ext, and the counts N_FC and C_FC, which
the counts of the public implementation confirm for the pilots' places
and the 72 tones only.

The views of release 1.12 come from runs handoff-26 (product, both
grades, release 1.11's layout final-16), handoff-29 (compact derivative,
compact-26) and handoff-30 (low-power derivative, lp-33), and every
check passed. Outlines, signal pins and supply pins are unchanged (51
and 53 supply shapes, and the low-power derivative's pin check against
the product's abstract), and the timing models differ from release
1.11's by the layouts' own figures only. The low-power derivative's clk
tree reaches 2.646 ns at the slow corner, within the limit of 2.7 ns,
and its port registers lie in the window of Table 29.

