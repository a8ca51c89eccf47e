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
