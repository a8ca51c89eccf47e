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
BPSK L1 cells in ``l1ace`` also carry Q values of 600 and 760, beyond the
BPSK outer level. ``clipper`` adds cells of no constellation that lie
exactly on the power L*L of the levels 640 and 896 and full-scale cells
such as (-2048, -2048). The clip level is 450 in most runs, 300 to 620
in some symbols of the others, and 0, 1, 640 and 896 in ``clipper``.
Outer levels at the outermost points, extensions of 250 to 4,095 and
gains of 150 to 255 make the figures in the following table, which
``make cases`` prints over all symbols of all runs.

.. table:: Table 2. Vector statistics

   ==============================================  ==================
   Figure                                          Value
   ==============================================  ==================
   ACE and L1-ACE cells moved by the loop          43,369 of 233,308
   Reserved tones moved by the loop                2,081 of 3,658
   Non-zero first-iteration samples clipped        386,133 of 488,606
   ==============================================  ==================

The generator also asserts what each directed run depends on: the
threshold and full-scale samples of ``clipper`` in both lanes, a data
symbol in ``clipper`` with an odd number of cells whose last cell lies in
an even bin, and at least 20 BPSK L1 cells in two ``l1ace`` symbols that
move on I and that a wrong extend Q would move on Q.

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

.. table:: Table 3. Runs

   ==================  ==================================================================  =========  =======
   Run                 Coverage                                                            Cycles     Seconds
   ==================  ==================================================================  =========  =======
   ``workload``        sustained workload, three iterations, back-to-back symbols with     273,905    0.93
                       paced requests, PP7, two frames, symbol_cycles figure
   ``patterns_low``    PP1 to PP4, one iteration, extended and MISO frames, 30% stalls     237,039    0.82
   ``patterns_high``   PP5 to PP8, TR off in one frame, extended and MISO frames           237,039    0.73
   ``l1ace``           P2 symbols with L1-ACE, BPSK L1 cells with and without a Q value,   195,208    0.48
                       TR, two iterations, MISO
   ``registers``       register map, latch points of the mapper and loop settings,         217,661    0.52
                       mapper settings written inside a frame and restored in the
                       next symbol, loop settings written between two iterations,
                       ``CONTROL.enable`` with a request pending, iterations 0 to 3,
                       projection limits at 2,047, frame cut at a symbol boundary
   ``reset_core``      ``rst_n`` in the stream out, time, correction and output phases     151,507    0.39
                       with the neighbor running on, 7,000 cells before a frame start
                       with ``STATUS`` and ``FRAMES`` read halfway, ``reg_rst_n`` in
                       transfers during traffic
   ``reset_transfer``  both resets at 80 ns, alone and together, every 5 ns over a         168,838    0.39
                       register transfer, from 0 to 355 ns after ``reg_req`` rose
   ``windows``         stray words with and without ``_start``, a time pass restarted,     217,649    0.56
                       frame-length changes, a frame wrapping without a frame start,
                       a frame start inside a symbol, paced requests
   ``restarts``        correction passes restarted where the restart changes the result    81,176     0.28
   ``clipper``         clip level 0, samples on the threshold of levels 640 and 896,       102,119    0.39
                       residue limit at level 1, PP2 MISO symbols with an odd cell
                       count, both buffers full for 20,000 cycles without a request,
                       words in open windows before their ``_start``
   ``xcheck``          one symbol, strays, short four-state run                            30,424     0.15
   ==================  ==================================================================  =========  =======

Every core reset is followed by an access in the first ``reg_clk`` cycle
after the release, and the cell source offers cells from the first
``clk`` cycle of the next segment. All eleven runs take about 5.6 s
together, and about 11 s at one lane.

5 Checks
========

The checks are listed in the following table. A failing check prints
``BENCH FAIL`` with the first mismatches (up to four words of one pass)
and stops the run. The last line of a passing run is ``BENCH PASS``.

.. table:: Table 4. Checks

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
   Requests                     no symbol's first pass once the symbols taken since the last
                                core reset match the ``loop_sym_req`` cycles seen, which are
                                counted without the design's saturation at 15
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
                                (core reset), or the reset value (both), and every other
                                settings register (``CONTROL`` to ``OUTER2``) holds its value
                                (front-end reset) or its reset value (core reset, both)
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

The checks and runs added for the review cases and the clipper were seen
to fail in the same way. Each fault in the following table was placed in
a copy of the RTL and run against the runs named.

.. table:: Table 5. Faults of the added checks

   ===================================================  ==================  ================================
   Fault                                                Run                 Failing check
   ===================================================  ==================  ================================
   a buffer taken without a pending request             ``clipper``         Requests
   a write to ``CLIP`` also written to ``ACE``          ``reset_transfer``  Resets in a transfer
   extend Q set for BPSK L1 cells                       ``l1ace``           Symbol and output passes
   mapper settings taken from the live registers at     ``registers``       Symbol and output passes
   each symbol start
   loop settings latched at every pass                  ``registers``       Residues
   frame-seen flag reset to 1                           ``reset_core``      Registers (``STATUS``)
   clip flag stuck at 1                                 ``clipper``         Residues (level 0)
   clip threshold p >= L*L                              ``clipper``         Residues (level 896)
   residue limit of 2,047 left out                      ``clipper``         Residues (level 1)
   parked low cell written as its conjugate             ``clipper``         Symbol and output passes
   words taken in an open window before its ``_start``  ``clipper``         Residues
   ===================================================  ==================  ================================

The fault of a buffer taken without a request passes ``workload``, whose
requests always run ahead of the symbols, and the fault of words taken
before the ``_start`` passes ``windows``.

6 Other simulations
===================

``make bench-lanes1`` runs the eleven runs with ``LANES`` at 1.
``make bench-4state`` runs them in the team's simulator, four-state.
``make xcheck`` runs ``xcheck`` four-state and must pass, then repeats it
with an unknown ``loop_time_valid`` and must fail on the unknown-value
check. ``make reset-random`` runs ``reset_transfer`` with the design in two
states from a random start, for seeds 1 to 4. The simulator's commands are
kept with the other tool settings.

``make scan-shift`` shifts the scan chains of the placed netlist from
``make place`` (``SCAN_NETLIST``, by default ``build/tarvos_fb/placed.v``)
in Verilator, with ``scan_mode`` and ``scan_en`` high, both resets
released and both clocks at the 40 ns shift period. The cells are built
from the kit's typical Liberty by Yosys, the clock gates use the testbench
model and the SRAMs the kit's Verilog models. ``tests/scan/scan_chains.py``
traces each chain from ``scan_in[i]`` through buffers and inverters to
``scan_out[i]`` and passes its length and polarity to
``tests/scan/scan_shift_tb.sv``. The trace fails on a break, a fork, a
loop, a chain on two clocks and a scan flop left off the chains. The
testbench drives a pseudo-random bit stream into every chain and requires
each bit at ``scan_out`` exactly the chain's length later, over at least
twice that length. The placed netlist of the layout flow through
placement gave the chains in the following table, and all eight passed.

.. table:: Table 6. Scan chains of the placed netlist

   =======  =========  =========  ===================
   Chain    Clock      Flops      Bits compared
   =======  =========  =========  ===================
   0 to 6   clk        465, 466   997 or 998 each
   7        reg_clk    81         1,382
   =======  =========  =========  ===================

The 3,341 scan flops of the netlist are all on the chains. A copy of the
netlist with the scan enable of one flop tied low failed on chain 4 (504
of 997 bits wrong), a copy with the scan input of that flop tied low
failed in the trace, and a length one short failed on its chain.

7 Sign-off of the testbench
===========================

The sign-off command's checks of the testbench were run with ``--only``
on the ten earlier runs and on the eleven runs, and gave the results in
the following table. The mutant figures leave out the mutants that the
command proved equivalent (two of the 30, one of the 20 in control
logic).

.. table:: Table 7. Testbench sign-off checks

   ==============================  ======================  ==================================
   Check                           Ten runs                Eleven runs
   ==============================  ======================  ==================================
   coverage, lines                 99.7% (770 of 772)      100% (770 of 770), with exclusions
   coverage, branches              98.8% (400 of 405)      100% (402 of 402), with exclusions
   mutants, all                    28 of 30 caught         29 of 30 caught
   mutants, control logic          19 of 20 caught         19 of 20 caught
   gatesim, synthesized netlist    every run passes        every run passes
   gatesim, final netlist          not built, fails        not built, fails
   ==============================  ======================  ==================================

The gate-level runs start from three random states and from all ones.
The final netlist does not exist until the layout is routed, so that part
of the check fails with a missing file.

Two points are excluded from coverage in ``signoff/tarvos_fb.bench.toml``,
each with its reason: the arm of the reference-bit table lookup for a
symbol index past the table, which no frame length reaches, and the
default arm of the mapper's walk state. The coverage before ``clipper``
missed the residue limit in both axes and a parked low-half cell closed at
the symbol end.

Two mutants survive. The first sets the constellation code of a
class-unchanged cell to its ACE value. The projector ignores that field
for the class (zero gain and no move), and tags never reach a port, so no
port-level test can see it. The second lets the drain counter of the loop
controller wrap past 2. A probe in a copy of the RTL found that the drain
after the last correction lasts 7 cycles in every run at both lane counts,
as the projector's write delay of 6 fixes it, and the wrapped counter is
at 2 again in the seventh cycle. The next pass therefore starts in the
same cycle. The specification leaves that start time free in any case.

8 Figures
=========

The figures measured by the testbench are given in the following table.

.. table:: Table 8. Figures

   ==============================  ========  ========================================  ========
   Figure                          Value     Run                                       Limit
   ==============================  ========  ========================================  ========
   symbol_cycles, two lanes        43,444    ``workload``, ``make bench``              93,000
   symbol_cycles, one lane         84,404    ``workload``, ``make bench-lanes1``       93,000
   Longest register transfer       10        ``registers``, in ``reg_clk`` cycles      none
   ==============================  ========  ========================================  ========

9 Limits
========

The following is not covered by the testbench:

- scan shift and ``scan_mode`` in the RTL, which are held at 0 except for
  a pulse of ``scan_en``, ``scan_mode`` and ``scan_in`` inside each reset
  of both domains, where they can change nothing (``make scan-shift``
  shifts the netlist's chains, but no capture cycle is simulated);
- the cell tags, which are not visible at the ports and are checked only
  through what the projector does with them, so a tag field that the
  projector ignores is not checked;
- ``DROPPED`` saturation at 65,535 and the wrapping of ``SYMBOLS`` and
  ``FRAMES``;
- frames longer than five symbols;
- the neighbor's correction passes as a real transform would return them.

``FRAMES`` is read against two values where a frame wraps without a frame
start, because the specification does not say whether such a frame counts
as started.
