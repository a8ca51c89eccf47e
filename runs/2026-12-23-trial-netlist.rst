.. ----------------------------------------------------------------
.. 2026-12-23-trial-netlist.rst
.. First synthesis, lane count and placement
.. ----------------------------------------------------------------

=====================================
Run record: trial netlist, placement
=====================================

1 Purpose
=========

The first synthesis of the whole design at full size set the lane count
and the outline, and the first placement judged the floorplan and the
RTL's pipelining at the real clock of 9.708 ns. The runs are synth-1 and
place-1 of the run table, from commit 82036f8.

2 Lane count
============

The plan gave 32,000 cells as an estimate. Synthesis at the slow corner
gave the following counts, so ``LANES`` stays at 2, the value nearest
the estimate. The planned sizes in the plan were corrected to these
counts. No logic was added to approach the estimate.

.. table:: Table 1. Synthesized size by lane count

   =====  ======  =====  =======================  ==================
   Lanes  Cells   Flops  Area without macros      Run
   =====  ======  =====  =======================  ==================
   2      19,270  3,341  310,674 um2              synth-1
   1      15,635  3,005  not recorded             synth-1-lanes1
   =====  ======  =====  =======================  ==================

The units came out below the plan's estimates mainly because the symbol
buffers' logic (about 770 cells each against 3,000) and the loop
controller (about 860 against 3,000) hold only registers and selects,
and the register map has 151 setting bits.

3 Outline
=========

With the plan's 0.61 mm2 of cells the core would have been 1,870 by
2,800 um, and the synthesized cells filled it to 46.3%, against the
starting utilization of 52%. The core was sized again from the
synthesized area: (2.112 + 0.311) / 0.52 = 4.66 mm2, with a die of
1,783.68 by 2,675.52 um. The macro stack keeps its channels and gaps,
and the west and east columns narrow from 90 and 190 um to 50 and about
125 um. The outline is fixed at RTL freeze.

4 Placement
===========

After scan insertion, stitching and the placement repairs the design
holds 24,015 instances, 0.394 mm2 of cells, at 54.3% utilization. At
the slow corner with 5% derates, 0.3 ns of setup uncertainty and ideal
clocks (flow checks of place-1):

::

   worst slack max 1.254
   worst slack min -0.484
   tns max 0.000

The worst setup path is the SRAM read into its capture register, as
the plan expected: 7.69 ns of clock-to-output at the slow corner leaves
1.25 ns. The five worst ``clk`` paths are all of this kind (1.254 to
1.268 ns). Excerpt of the flow checks of place-1:

::

   Startpoint: u_buffer_a.u_sram_1.u_macro
   Endpoint: u_buffer_a.g_bank[1].capture_q[62]$_DFF_P_
     0.000    0.000 ^ u_buffer_a.u_sram_1.u_macro/A_CLK
     7.691    7.691 ^ u_buffer_a.u_sram_1.u_macro/A_DOUT[62]
     0.133    7.824 ^ rebuffer4804/X (sg13g2_buf_1)
                      9.408 ^ capture_q[62]/CLK, after 0.300 uncertainty
    -0.329    9.079   library setup time
                      1.254   slack (MET)

The worst paths of the other groups keep more: ``reg_clk`` 8.998 ns,
the crossing bounds 4.383 ns, and reset recovery 3.374 ns.

The setup figure is within the goal of -0.49 ns. The hold misses are
into the SRAM inputs, which the plan repairs after the clock tree with
the one approved delay cell. The placed netlist was proved equal to the
RTL (equivalence with scan held off), and the early sign-off run on the
placed DEF passed its constraint checks (constrained 19 of 19, sdc 21 of
21, exceptions 3 of 3). Before that, the early run failed on the scan
ports in functional mode, which had a delay but no budget, and a
functional-mode budget for them was added to the sign-off configuration.

5 Picture
=========

The placed layout (doc/images/tarvos_fb_placed.png) shows the channel
registers at the macro pins, the stream-out and loop registers in the
east column, and the mapper, clipper and register port in the north
region, which is sparsely used because the outline follows the macros.
