.. ----------------------------------------------------------------
.. 2026-12-24-eco.rst
.. Run record of the release 1.2 ECO
.. ----------------------------------------------------------------

==========================
Release 1.2 ECO run record
==========================

Release 1.2 adds the register ``CLIPPED`` at 0x050 as an ECO on the
routed database of release 1.1 (layout final-8), as plan section 9
describes. The runs below decided the ECO.

1 First layout and its names
============================

The first ECO layout passed slack, electrical and clocks with the
configuration of release 1.1, but the partial sign-off run eco-phys-1
stopped on its netlist and its parasitics:

.. code-block:: text

   ERROR structure    error run: yosys exited with 1: final.v:80473: ERROR: Cannot add
                      cell `\eco_clip_load' because a signal with the same name was already created
   FAIL  parasitics   35 of 26267 loaded nets have no or partial parasitics (unrouted or open?):
                      eco_clip_load, eco_clknet_leaf_0, eco_clknet_leaf_1, ...

The stage had named each new gate and its output net alike. A Verilog
reader takes both as one name, and the SPEF readers built on OpenSTA
drop the wires of a net that shares its name with an instance. The
stage now gives each new net the suffix ``_net`` and refuses a new
instance or net whose name the other kind already holds. Run
eco-phys-2 on the fixed layout passed every physical and timing check.

2 ECO layout eco-1
==================

The stage added 145 cells and moved none. The following table compares
its figures with the estimate of the plan.

.. table:: Table 1. Cells added, estimate and eco-1

   ===============================  ========  =====
   Part                             Estimate  eco-1
   ===============================  ========  =====
   ``count_q`` and ``clipped_q``    90        110
   ``clip_load``                    2         2
   Read case at 0x050               20        20
   Clock leaves                     4         4
   Reset and scan enable buffers    8         9
   Hold cells                       66        0
   Total                            190       145
   ===============================  ========  =====

No new end needed a hold cell. The worst new end, a scan input of
``clipped_q[1]``, held 0.195 ns at the fast corner against the margin
of 0.08 ns. The repair was seen to act in a scratch run with the margin
raised to 0.22 ns, where it added 12 delay cells and routed clean.

3 Sign-off
==========

The sign-off run eco-so-1 of the ECO configuration passed 30 checks and
failed ``record``, which only a run with ``--record`` can pass. The
clean-clone run signoff-10 then rebuilt the release 1.1 database from a
fresh clone, applied the ECO to the same layout (its DEF was identical
byte for byte to eco-1's) and gave:

.. code-block:: text

   SIGNOFF PASS tarvos_fb_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   make eco-checks: 7 passed, 0 failed

The lock is not applicable in a clone outside the workspace, and the
record check is not applicable to a run that writes the record. The
frozen check counted 145 cells added, 0 moved, 0 removed and 0 resized,
and 198 nets routed again. The goals held: 9.82 mW against 11.5 mW and
418,442 um2 of cells against 436,113 um2.

4 What was not run
==================

The gate-level simulation of sign-off covers the 12 runs of the
design's bench; the seven runs of the ECO's second bench were run on
the RTL only. The ECO's hold repair placed no cell on eco-1, so only
the scratch run above shows it at work.
