.. ----------------------------------------------------------------
.. integration.rst
.. Notes for placing the block in the exciter
.. ----------------------------------------------------------------

=================
Integration notes
=================

1 Placement in the chip
=======================

Tarvos-FB is one flat hard block. Its cell input faces the interleaver on
the west edge across a routing channel, its four loop buses abut the
transform neighbor on the east edge, and its register port, test and
reset pins are on the north edge. The clock pin ``clk`` is on the east
edge between the two SRAM channels, where the tree is rooted. Signals use
Metal1 to Metal5. The block's supply pins are its TopMetal1 straps, and
TopMetal2 above the block is free for the chip.

2 Transform neighbor contract
=============================

The neighbor is expected to behave as follows. The bench's neighbor
model is built to these rules.

.. table:: Table 1. Neighbor behaviour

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

3 Clocks
========

``clk`` and ``reg_clk`` are asynchronous. The block's clock tree is built
so that the port registers of each clock see an insertion delay close to
the neighbors' value. The target for the port registers is 2.7 ns, with
a tolerance of 0.3 ns below and none above, at the slow corner. The
timing model gives the delays that the chip integrator balances against.

4 Programming
=============

After both resets, software writes ``OUTER0`` to ``OUTER2``, ``CLIP``,
``ACE``, ``L1ACE``, ``TR`` and ``FRAME``, and last ``CONTROL`` with
``enable`` set. The interleaver may then send cells. Mapper settings take
effect at the next frame start, and loop settings when the loop takes the
next symbol, so settings can be changed at any time without mixing two
settings in one symbol. ``DROPPED`` counts inbound loop words that came
outside a window, which shows a neighbor out of step.

5 Power feed
============

The block is fed over its TopMetal1 straps. The static drop figures
assume that the chip joins every TopMetal1 strap from a TopMetal2 strap
grid of its own with a pitch of 100 um or less.
