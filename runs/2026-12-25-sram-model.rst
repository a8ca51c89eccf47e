.. ----------------------------------------------------------------
.. 2026-12-25-sram-model.rst
.. Bench SRAM model against the kit's model
.. ----------------------------------------------------------------

=================================
SRAM model comparison run record
=================================

Every simulation, sign-off's included, uses the testbench's own SRAM
model (``tb/models/sram_1024x64.sv``) in place of the kit's behavioral
model of ``RM_IHPSG13_1P_1024x64_c2_bm_bist``. The comparison that once
showed their agreement had no committed bench. ``make
sram-model-check`` now repeats it from the working tree of commit
b65ca81. All runs below were made with four simulator threads at most.

1 Comparison
============

The bench ``tb/model_check/sram_model_check_tb.sv`` drives both models
with the same pins and compares ``A_DOUT`` bit for bit twice a cycle.
The kit's wrapper is copied into the build folder with its module
renamed, and is compiled with ``FUNCTIONAL`` defined, as every bench of
the project does. Its core file is read from the kit in place.

Each 10 ns cycle has its inputs changed at 5 ns, ``A_BIST_EN`` at 6 ns,
and compares at 4 ns and 9 ns. The clocks run in phase, or with either
one 2 ns late, so that a switch of ``A_BIST_EN`` can raise the selected
clock as it does in the kit. Traffic comes in segments of 16 to 1,024
cycles with their own enable, write, read and switch rates and eight
frequent addresses, 0 and 1023 among them at times. The write masks are
all ones, all zeros, one byte, one bit, all bits but one or random.
Both ports carry traffic in every cycle, whichever is selected. The
first 1,024 cycles write every word once with a full mask, so that later
reads return known data. ``A_DLY`` stays high, as the design ties it,
because neither model reads it.

A sample is one compare of the two 64-bit output words. Any bit that
differs, an unknown one included, fails the run at once. An unknown bit
agrees only with an unknown bit, so the four-state runs compare the
propagation of unknowns as well. In a quarter of the four-state segments
the bench drives unknowns on 2% to 11% of the drawn values: the enables,
``A_BIST_EN``, the high phase of either clock, and one to three bits or
all of an address, data or mask word.

Each run checks that the bench and the arrays of both models run in the
requested mode. The fault run arms a stuck-at 1 fault at address 1023,
bit 63, in the bench's model and keeps its traffic off that word, so
that the model's fault path is compared with the kit on all other words.
Verilator, which runs the bench in sign-off, repeats the two-state
comparison.

2 Runs
======

The runs are listed in the following table. The times are those of
the whole target, with about 5 s for the Verilator build.

.. table:: Table 1. Comparison runs

   ============  ===========================  ===============================  =========  ======
   Run           Command                      Samples                          Time       Result
   ============  ===========================  ===============================  =========  ======
   sram-model-1  ``make sram-model-check``    100,000 two-state; 2 x 50,000    6.0 s      pass
                 (short draw)                 four-state; 50,000 four-state
                                              with the fault; 100,000 in
                                              Verilator
   sram-model-2  ``SRAM_CHECK_DRAW=full``     560,000 two-state; 3 x 186,000   7.1 s      pass
                                              four-state; 186,000 four-state
                                              with the fault; 560,000 in
                                              Verilator
   sram-model-3  full draw, seeds 11 to 16,   5,600,000 two-state;             13.5 s     pass
                 ten times the samples        3 x 1,860,000 four-state;
                                              1,860,000 with the fault;
                                              5,600,000 in Verilator
   ============  ===========================  ===============================  =========  ======

The full draw uses seeds 1 (two-state), 2 to 4 (four-state), 5 (fault)
and 6 (Verilator). One of its runs closed as follows:

.. code-block:: text

   four_state clean seed 4      186000 samples  pass    212 ms
     SRAM MODEL CHECK PASS: four-state, seed 4, 186000 samples in 93000 cycles, 15981 with unknown bits, 38513 new words
     kit accesses: 35076 writes (20087 with read), 23559 reads, 38975 through the BIST port, 4957 at a switch of A_BIST_EN; 10944 edges with unknown pins

About a fifth of the samples show a new word. In the four-state runs of
the full draw, 4% to 9% of the samples hold unknown bits, and 6,265 to
10,944 of the kit's clock edges a run see an unknown clock, enable,
address or select.

3 Planted differences
=====================

``make sram-model-check-planted`` (run sram-model-4, 35 s) makes a copy
of the bench's model for each sed script in
``tb/model_check/plants/`` and runs the short draw on it. Each copy
must fail with a mismatch line. The results are given in the following
table.

.. table:: Table 2. Planted differences, short draw

   ===================  ===========================================  =========================================
   Plant                Change                                       Runs that failed
   ===================  ===========================================  =========================================
   ``mask_bit``         bit 15 of ``A_BM`` always set                all five
   ``read_enable``      a read on every enabled access               all five
   ``write_through``    a write with ``A_REN`` keeps the output      all five
   ``clock_select``     both ports clocked by ``A_CLK``              all five
   ``unknown_select``   an unknown ``A_BIST_EN`` selects the         the three four-state runs; both
                        functional port                              two-state runs passed
   ``fault_path_mask``  mask bit 0 ignored while a fault is armed    the fault run only
   ===================  ===========================================  =========================================

All six were caught (``6 passed, 0 failed``). The first mismatch lines
of three of them were:

.. code-block:: text

   SRAM MODEL MISMATCH: cycle 1761 (4 ns into it, 17614 ns), A_DOUT[15]: model 280f3957ce857e26, kit 280f3957ce85fe26
   SRAM MODEL MISMATCH: cycle 1031 (4 ns into it, 10314 ns), A_DOUT[63:62,59:58,56:54,52:51,49:48,44,42,40:39,34:28,26:25,23,21,18,16,14,11,8,6]: model 5d68a56afb9a8944, kit 90b3b0ed0d3fc004
   SRAM MODEL MISMATCH: cycle 3 (4 ns into it, 34 ns), A_DOUT[0]: model e472b89d19352d04, kit e472b89d19352d05

The check was also seen to fail on a missing kit file, on a two-state
run that the simulator ran in four states, on a model that does not
compile, and on a plant script that changes nothing.

4 Not compared
==============

- The kit's timing view, used without ``FUNCTIONAL``, with its
  setup and hold checks and delays. No bench of the project uses it.
- The kit writes its array with a nonblocking assignment, the bench's
  model with a blocking one. They can differ only at two rising edges of
  the selected clock in one time step, which this bench never makes.
- Faults other than one stuck-at on a word without traffic, since the
  kit has none, and the pin check of ``+sram_check_known``.
- A toggling ``A_DLY``, which neither model reads.
- The fault run is not repeated in two states or in Verilator.

Four samples in five repeat the word of the compare before, so the
counts overstate the words read. The old counts are matched in number
only, because their traffic is not known.
