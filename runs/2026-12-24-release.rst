.. ----------------------------------------------------------------
.. 2026-12-24-release.rst
.. Release run and hand-off views of release 1.0
.. ----------------------------------------------------------------

=======================================
Run record: release 1.0 and hand-off
=======================================

1 Release run
=============

Run release-1 is ``signoff run signoff/tarvos_fb.toml --release`` in the
clean clone of the sign-off run signoff-6, on its layout final-5, at
commit 698fedf, which adds the recorded figures to commit 10b1815 and
changes no input of the design, the bench or the layout. It took 10 min
6 s and gave SIGNOFF PASS with 30 checks, ``record`` among them, which
held the run's figures against those of signoff-6 in
``runs/signoff.csv``.

::

   PASS  drc          3 of 3 items passed, 603 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tarvos_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run of a block of over 10,000 cells leaves out the kit's
extra DRC rules, and no run checked the metal density, because the block
carries no fill. The chip's fill and density check cover the block's
area (integration datasheet, section 9). Later commits change documents,
run records and the README only.

2 Hand-off views
================

``make handoff HANDOFF_RUN=final-5 THREADS=4`` in the same clone wrote
the 24 views of the integration datasheet, section 2, in 58 s, and both
of its checks passed:

::

   parasitics: PASS, every corner read back without a timer message
   model_check: PASS

The largest difference between a figure of the Liberty models and flat
timing of the final netlist with the same SPEF was 3 ps at the slow
corner, 2 ps at the typical one and 1 ps at the fast one, over the input
setup and hold, the output clock-to-output and the clock latency at the
port registers of both clocks. The manifest names run final-5 and commit
698fedf, marked dirty by one file: the layout picture, which ``make
final-image`` had just written into the clone.
