.. ----------------------------------------------------------------
.. 2026-12-25-access.rst
.. SRAM accesses that change nothing, release 1.7
.. ----------------------------------------------------------------

================================================
Run record: SRAM access energy, release 1.7
================================================

1 Census
========

Counted once per access from sign-off's activity (``make sram-power`` on
signoff-17), the eight SRAMs of release 1.6 drew 10.54 mW on the
workload at 103 MHz, and the block 18.82 mW against the goal of
11.5 mW. ``scripts/sram_census.py`` counted the accesses of the
workload's six symbols from the model by pass and class (run census-1,
plan section 14.1): of 45,056 accesses a symbol, 7,557 fall on null
words (1.77 mW), 5,059 on zero-correction words (1.22 mW) and 5,693 are
correction writes that write a word back as read (1.50 mW). With all
three left out the census gave 6.07 mW; with the null words alone,
8.78 mW. Sign-off's own power check, run again on final-12
(power-retry-1), gave the same 10.027 mW with 1.754 mW of macros, so
its ``tool:`` row stands.

::

   skipping null      saves 0.746 uJ per symbol, 1.770 mW (16.8%)
   skipping zero      saves 0.513 uJ per symbol, 1.216 mW (11.5%)
   skipping unchanged saves 0.631 uJ per symbol, 1.497 mW (14.2%)
   left with all three skipped: 6.069 mW; with only the data-independent class (null) skipped: 8.782 mW

2 Trials
========

The RTL of commit 1084ea9 passed the bench at once, and both layouts
were built from it (trials final-13a and compact-18a, same floorplans
and flow as release 1.6). Each layout reached GDS in under two minutes
of layout time. Sign-off passed every check but the record of release
1.6's figures, and the derivative's macros fell to 5.99 mW by the
per-access count (8.82 mW by sign-off). The product's cell area,
however, was 423,860 um2, over the goal of 422,000 um2.

The product's synthesis had grown by 6,777 um2 (2,442,826 against
2,436,049 um2), while the derivative's, at its longer period, grew by
19 um2. The latest path at synthesis is the projector's stage 5 to 6,
where the moved flag sits. The following synthesis trials (product,
8.333 ns) traced the cause.

.. table:: Table 1. Synthesis trials, product

   ========  ==========================================================  ===============  ============
   Trial     RTL and effort                                              Area (um2)       Estimate
   ========  ==========================================================  ===============  ============
   synth-A   1084ea9, medium                                             2,442,826        met by 0.02
   synth-B   moved flag taken as the move itself (not the function)       2,436,652        met by 0.02
   synth-C   tone bound flags registered a stage earlier, medium          2,445,191        met by 0.06
   synth-HA  1084ea9, high                                               2,433,377        met by 0.06
   synth-HC  as synth-C, high                                            2,443,590        met by 0.05
   synth-HK  1084ea9, derivative at 9.708 ns, high                        2,434,603        met by 0.06
   ========  ==========================================================  ===============  ============

The flag's logic is a few gates, but any change of the text redraws the
order in which synthesis meets the gates, which moves the area by about
2% either way: more than the product's margin of 4,692 um2. High
effort builds at medium effort too and keeps the better. The RTL of
1084ea9 stays (synth-C, which registers the tone's bound flags, was
dropped), and synthesis runs at high effort from commit b5c4a5e.

3 Release layouts
=================

With synthesis at high effort both layouts were built once more
(final-13 and compact-18) and signed off in the workspace, then again
from a clean clone (signoff-18), whose final DEFs equal the workspace's
line by line. The following table compares the figures.

.. table:: Table 2. Release 1.7 layouts against release 1.6

   ===============================  ====================  ====================
   Figure                           Product               Derivative
   ===============================  ====================  ====================
   Cell area                        417,308 / 415,240     420,435 / 417,303
   Setup, 9.708 ns                  +1.446 / +1.532 ns    +1.470 / +1.485 ns
   Setup, 8.333 ns                  +0.071 / +0.157 ns
   Hold, fast                       +0.073 / +0.080 ns    +0.083 / +0.078 ns
   Power by sign-off, 103 MHz       10.03 / 8.26 mW       10.32 / 8.87 mW
   Macros per access, 103 MHz       10.54 / 5.98 mW       10.54 / 5.99 mW
   Total per access, 103 MHz        18.82 / 13.59 mW      19.11 / 14.20 mW
   Worst gap gcell                  87% / 87%             87% / 77%
   ===============================  ====================  ====================

::

   PASS macro power: 5.984 mW within the goal of 8 mW
   FAIL sram power: 13.59 mW over the goal of 11.5 mW

The per-access totals miss the block's goals, as plan section 14.6
expected; the ``tool:`` row of ``tb/pending`` carries the figures.

4 Checks
========

The locked testbench passed every run on the new RTL at both lane counts
in Verilator and in four states. The bench's run loop ignored the
simulator's exit status, so a failed assertion there would have passed;
every run now needs status 0. The own checks of the release (runs
diff-1, access-1, xpower-1, assert-1) passed, and each was seen to fail
on its planted copies. The access monitor's scoreboard found no read of
an unwritten word in 16 runs; it failed on a stream that takes every
symbol as extended and on a mapper that reports the staged mode. The
differential run missed the second copy with the normal frame first,
because unwritten words read as zero in two states.

5 Power for the chip
====================

``make test-power-idle`` measured the floor on a run with no symbol in
flight (run test-power-9), and ``scripts/power_sheet.py`` split the
workload into a floor per cycle and an energy per symbol: the energies
per symbol at 9.708 and 8.333 ns agree to 0.3%. ``make ir-budget`` set
the macros to 8.90 mW, the figure that does not rest on the data, and
found the drop unchanged (its worst point is at standard cells); the
current-density check took each supply segment at its layer's minimum
width and one cut and stayed under 36% of the technology LEF's limits.
It failed on the same currents tripled. The kit's layout-rules
document could not be read (no PDF reader on the machine).

6 Verdicts
==========

The clean clone of commit 8aeb2b5 (signoff-18) built both layouts once
in 1 h 13 min 52 s, with final DEFs equal line by line to those of
final-13 and compact-18, and ran every own check (21 of 21 for the
product, 11 of 11 for the derivative). The release runs took the
records of that run.

::

   SIGNOFF PASS tarvos_fb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tarvos_fb_120: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tarvos_fb_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tarvos_fb: 30 passed; not applicable: frozen, rebuilt, levels, faults        (release-17)
   SIGNOFF PASS tarvos_fb_120: 30 passed; not applicable: frozen, rebuilt, levels, faults    (release-18)
   SIGNOFF PASS tarvos_fb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults (release-19)

The hand-off of the derivative (handoff-17) failed one comparison: in
shift mode its timing model gives ``rst_n`` 1.352 ns of recovery at the
typical corner against 1.328 ns in flat timing, and 0.827 against
0.806 ns at the fast corner, over the tolerance of 20 ps. The model is
the pessimistic side; every other figure of both hand-offs agreed.

7 Not run or not checked
========================

- The access count covers the workload only; the census models no
  restart, reset inside a pass or abandoned fill.
- The differential run is two-state; the scoreboard sees extra reads,
  not missing ones.
- Signal-net current density and crosstalk are not checked.
