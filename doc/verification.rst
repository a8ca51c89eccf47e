.. ----------------------------------------------------------------
.. verification.rst
.. Frame builder testbench and its runs
.. ----------------------------------------------------------------

==========================
Tarvos-FB testbench
==========================

1 Design
========

The testbench ``tarvos_fb_tb`` drives ``tarvos_fb`` at its ports only and
compares every loop bus pass with vectors written by a bit-accurate model
of the frame builder specification. It runs in Verilator (``--binary
--timing``) and in the team's simulator. It uses no DPI, writes no file and
reads one case file, ``tests/cases/NAME.txt``, chosen by ``+test=NAME``.
``clk`` runs at ``+period_ns`` (9.708 ns by default) and ``reg_clk`` at
20 ns.

The units of the testbench are listed in the following table.

.. table:: Table 1. Testbench units

   ==================  ===================================  ===============================================
   Unit                File                                 Function
   ==================  ===================================  ===============================================
   Sequencer           ``tb/tarvos_fb_tb.sv``               reads the case file, runs its script, resets,
                                                            register accesses, watchdog, final report
   Register master     ``tb/tb_reg_master.sv``              four-phase transfers on ``reg_clk``, read data
                                                            held while ``reg_ack`` is high
   Cell source         ``tb/tb_cell_source.sv``             cells on valid/ready with random stalls, gates
                                                            for settings written between cells
   Transform neighbor  ``tb/tb_neighbor.sv``,               time and correction passes, symbol requests,
                       ``tb/tb_neighbor_channel.sv``        stray words, restarts, drop accounting
   Checker             ``tb/tb_checker.sv``                 every symbol, residue and output pass against
                                                            the vectors, windows, hold-off, figure
   Protocol monitor    ``tb/tb_protocol.sv``                reset behavior, register handshake, unknown
                                                            control outputs
   Clock gate model    ``tb/models/sg13g2_slgcp_1.sv``      latch and AND of the kit's clock gate, used by
                                                            the make targets only
   ==================  ===================================  ===============================================

The default build instantiates ``tarvos_fb dut`` with its default lane
count. The define ``TB_LANES_ONE`` instantiates ``tarvos_fb #(.LANES(1))``
and runs the same vectors.

2 Reference model and vectors
=============================

``model/tarvos_model.py`` implements the frame builder specification with
the standard library alone: the frame and carrier types, the reference
sequence, pilot values and MISO inversions, Alamouti pairing, cell tags,
the clipper arithmetic, the projection rules and the loop with its
iterations. It works on bins, so one set of vectors serves both lane
counts. ``model/make_cases.py`` builds each run from a seeded generator and
writes its case file. A case file holds, per segment between core resets,
the cell stream (value, kind, constellation, rotation, frame start), the
expected passes of every symbol, and the script that the sequencer
follows. Symbol and residue passes are stored in full or as a 64-bit
FNV-1a signature over their bins. The output passes of frame-first
symbols and of the symbols that a run is about are stored in full.

Cells are legal constellation points at 512 per unit power, with rotated
PLPs, dummy cells, cells of no constellation and a few full-scale values.
The clip level is 450 in most runs and 300 to 620 in the others, so that
about two thirds of the first-iteration samples are clipped. Outer levels
at the outermost points, extensions of 250 to 4,095 and gains of 150 to
255 make 19% of the ACE and L1-ACE cells and 59% of the reserved tones
move over all runs.

``make cases`` rewrites the files. Their size is held under 8 MB by the
generator.

3 Transform neighbor
====================

The neighbor returns a time pass for every symbol pass with
``loop_sym_final`` low and a correction pass for every residue pass. The
first word of each is sampled one pass length plus 404 cycles after the
first word in (4,500 cycles at two lanes, 8,596 at one), and every word
follows without a gap. The time pass carries exactly the words of the
symbol pass. The correction pass carries the residue words of its pass
rotated by a fixed number of bins set in the case file (2,474 in most
runs, 0 in ``reset_core``), so that the correction of bin b is the residue
of bin (b + rotation) mod 8,192.

The rotation is needed because an identity correction points every
correction toward the origin of its own cell. ACE would then never move a
cell, and every reserved tone, being zero, would receive a zero
correction. The block's function does not depend on what the transform
computes, only on the words it returns and when, so a neighbor of this
kind is a legitimate one for checking. A new ``_start`` on its input
cancels a pass whose output has not begun. A pass cut short by a core
reset is returned in full with zeros for the missing words, and its words
are counted as strays.

4 Runs
======

The runs are listed in the following table. Cycles are ``clk`` cycles at
two lanes and seconds are the wall time of one run in Verilator 5.046 on
the development machine, measured with ``make bench``.

.. table:: Table 2. Runs

   ==================  ==================================================================  =========  =======
   Run                 Coverage                                                            Cycles     Seconds
   ==================  ==================================================================  =========  =======
   ``workload``        sustained workload, three iterations, back-to-back symbols with     273,905    0.65
                       paced requests, PP7, two frames, symbol_cycles figure
   ``patterns_low``    PP1 to PP4, one iteration, extended and MISO frames, 30% stalls     237,039    0.62
   ``patterns_high``   PP5 to PP8, TR off in one frame, extended and MISO frames           237,039    0.67
   ``l1ace``           P2 symbols with L1-ACE, BPSK L1 cells, TR, two iterations, MISO     195,208    0.55
   ``registers``       register map, latch points of the mapper and loop settings,         217,661    0.78
                       ``CONTROL.enable`` with a request pending, iterations 0 to 3,
                       projection limits at 2,047, frame cut at a symbol boundary
   ``reset_core``      ``rst_n`` in the stream out, time, correction and output phases     151,466    0.52
                       with the neighbor running on, 7,000 cells before a frame start,
                       ``reg_rst_n`` in transfers during traffic
   ``reset_transfer``  both resets at 80 ns, alone and together, every 5 ns over a         85,826     0.22
                       register transfer, from 0 to 355 ns after ``reg_req`` rose
   ``windows``         stray words with and without ``_start``, a time pass restarted,     217,649    0.56
                       frame-length changes, a frame wrapping without a frame start,
                       a frame start inside a symbol, paced requests
   ``restarts``        correction passes restarted where the restart changes the result    fails at   0.11
                                                                                           31,540
   ``xcheck``          one symbol, strays, short four-state run                            30,424     0.09
   ==================  ==================================================================  =========  =======

Every core reset is followed by an access in the first ``reg_clk`` cycle
after the release, and the cell source offers cells from the first
``clk`` cycle of the next segment. All ten runs take about 4.8 s
together, and about 9 s at one lane.

5 Checks
========

The checks are listed in the following table. A failing check prints
``BENCH FAIL`` with the first mismatches (up to four words of one pass)
and stops the run. The last line of a passing run is ``BENCH PASS``.

.. table:: Table 3. Checks

   ===========================  ==============================================================
   Check                        Rule
   ===========================  ==============================================================
   Symbol and output passes     every word against the vector or signature, 4,096 (8,192)
                                contiguous words from ``_start``, the iteration count, and
                                ``loop_sym_frame`` on every word of each output pass
   Residues                     every word against the vector or signature, each residue
                                exactly 8 cycles after a time sample taken in an open window,
                                ``loop_res_start`` 8 cycles after the taken ``loop_time_start``
   Hold-off                     first symbol pass at least 13,114 (25,402) cycles after
                                ``rst_n`` is released
   ``CONTROL.enable``           no cell taken once the write of enable 0 is acknowledged, no
                                new symbol started more than 16 cycles after it
   ``DROPPED``                  exact count of stray words, with words sampled within six
                                edges of a core reset release allowed either way
   Registers                    read values and masks, unmapped addresses, status and counters
   Register handshake           ``reg_ack`` rises only with ``reg_req`` high, falls only with it
                                low (except within six edges of a core reset), never rises
                                after four edges of core reset, is low during ``reg_rst_n``,
                                read data stable while it is high
   Resets in a transfer         after the reset, ID reads correctly and the register holds the
                                old or new value (front-end reset), the reset or new value
                                (core reset), or the reset value (both)
   Core reset                   ``cell_ready``, ``loop_sym_valid`` and ``loop_res_valid`` low
                                100 ps after each assertion and at every edge inside it
   Unknown values               ``cell_ready``, the loop valid, start, final and frame outputs
                                and ``reg_ack`` known on both ``clk`` edges once both resets
                                have been released
   Watchdog                     2,000,000 cycles a run, 600,000 cycles a wait, 4,000
                                ``reg_clk`` cycles a handshake phase
   ===========================  ==============================================================

Each check was seen to fail on a bad input. Twenty-one single faults
placed in a copy of the RTL outside the repository (for example a pilot
amplitude, a clipper root entry, the hold-off count, the drop count, the
frame flag, the enable gating of ``cell_ready`` and of the take, the
window gating, the restart, the front-end request reset and the request
saturation) each failed the run aimed at them, as did an unknown
``loop_time_valid`` injected with ``+inject_x_word`` in the four-state
simulator (``make xcheck`` repeats that case every time). A first choice
of a tone limit of 4,095 left the tone-limit fault unseen, and nine cells
before the frame start left a fault that kept them unseen. The
``registers`` run was changed to a limit of 3,000 with a lower clip level,
and ``reset_core`` to 7,000 cells before its last frame start, so that
both are seen.

6 Other simulations
===================

``make bench-lanes1`` runs the ten runs with ``LANES`` at 1.
``make bench-4state`` runs them in the team's simulator, four-state.
``make xcheck`` runs ``xcheck`` four-state and must pass, then repeats it
with an unknown ``loop_time_valid`` and must fail on the unknown-value
check. ``make reset-random`` runs ``reset_transfer`` with the design in two
states from a random start, for seeds 1 to 4. The simulator's commands are
kept with the other tool settings.

7 Figures
=========

The figures measured by the testbench are given in the following table.

.. table:: Table 4. Figures

   ==============================  ========  ========================================  ========
   Figure                          Value     Run                                       Limit
   ==============================  ========  ========================================  ========
   symbol_cycles, two lanes        43,444    ``workload``, ``make bench``              93,000
   symbol_cycles, one lane         84,404    ``workload``, ``make bench-lanes1``       93,000
   Longest register transfer       10        ``registers``, in ``reg_clk`` cycles      none
   ==============================  ========  ========================================  ========

8 Limits
========

The following is not covered by the testbench:

- scan shift and ``scan_mode``, which are held at 0 except for a pulse of
  ``scan_en``, ``scan_mode`` and ``scan_in`` inside each reset of both
  domains, where they can change nothing;
- the cell tags, which are not visible at the ports and are checked only
  through what the projector does with them;
- inbound words inside an open window before the pass's ``_start``, whose
  counting the specification does not state;
- ``DROPPED`` saturation at 65,535 and the wrapping of ``SYMBOLS`` and
  ``FRAMES``;
- frames longer than five symbols;
- the neighbor's correction passes as a real transform would return them.

The ``restarts`` run fails on the present RTL. The specification says
that every correction taken in an open window is projected and that a
``_start`` restarts the pass. The RTL drops the six read-modify-writes in
flight when a correction pass restarts, so those words are projected once
where the model projects them twice. The outcome depends on the write
delay, which the specification leaves open, and stays a listed miss until
one of the two is changed.

``FRAMES`` is read against two values where a frame wraps without a frame
start, because the specification does not say whether such a frame counts
as started.
