.. ----------------------------------------------------------------
.. verification.rst
.. Frame builder testbench and its runs
.. ----------------------------------------------------------------

==========================
Tarvos-FB testbench
==========================

1 Design
========

The testbench ``tarvos_fb_tb`` drives ``tarvos_fb`` at its ports and
compares every loop bus pass with vectors written by a bit-accurate model
of the frame builder specification. It runs in Verilator (``--binary
--timing``) and in the team's simulator. It uses no DPI, writes no file and
reads one case file, ``tests/cases/NAME.txt``, chosen by ``+test=NAME``.
``clk`` runs at ``+period_ns`` (9.708 ns by default) and ``reg_clk`` at
20 ns. One run, ``longest_frame``, also preloads a counter inside the
design (section 4).

The units of the testbench are listed in the following table.

.. table:: Table 1. Testbench units

   ==================  ===================================  ===============================================
   Unit                File                                 Function
   ==================  ===================================  ===============================================
   Sequencer           ``tb/tarvos_fb_tb.sv``               reads the case file, runs its script, resets,
                                                            register accesses, watchdog, final report
   Register master     ``tb/tb_reg_master.sv``              four-phase transfers on ``reg_clk``, read data
                                                            held while ``reg_ack`` is high, normal or
                                                            fast turnaround
   Cell source         ``tb/tb_cell_source.sv``             cells on valid/ready with random stalls, gates
                                                            for settings written between cells
   Transform neighbor  ``tb/tb_neighbor.sv``,               time and correction passes, symbol requests,
                       ``tb/tb_neighbor_channel.sv``        stray words, restarts, drop accounting
   Checker             ``tb/tb_checker.sv``                 every symbol, residue and output pass against
                                                            the vectors, windows, hold-off, figure
   Protocol monitor    ``tb/tb_protocol.sv``                reset behavior, register handshake, unknown
                                                            control outputs
   Counter preload     ``tb/tb_counter_preload.sv``         forces a counter register for one ``clk`` cycle
                                                            when the script asks, bound into the testbench
                                                            by the make targets only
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
follows. A long stream is written as a repeat, a block of cells that the
sequencer takes in turn up to a given count. Symbol and residue passes are stored in full or as a 64-bit
FNV-1a signature over their bins. The output passes of frame-first
symbols and of the symbols that a run is about are stored in full.

Cells are legal constellation points at 512 per unit power, with rotated
PLPs, dummy cells, cells of no constellation and a few full-scale values.
The long frames of ``counters`` and ``longest_frame`` repeat a block of 509
such cells, with a new PLP every 50 cells, after the frame's first cell.
BPSK L1 cells in ``l1ace`` also carry Q values of 600 and 760, beyond the
BPSK outer level. ``clipper`` adds cells of no constellation that lie
exactly on the power L*L of the levels 640 and 896 and full-scale cells
such as (-2048, -2048). The clip level is 450 in most runs, 300 to 620
in some symbols of the others, and 0, 1, 640 and 896 in ``clipper``.
Outer levels at the outermost points, extensions of 250 to 4,095 and
gains of 150 to 255 make the figures in the following table, which
``make cases`` prints over all symbols of all runs.

.. table:: Table 2. Vector statistics

   ==============================================  ======================
   Figure                                          Value
   ==============================================  ======================
   ACE and L1-ACE cells moved by the loop          163,948 of 1,101,305
   Reserved tones moved by the loop                14,285 of 22,915
   Non-zero first-iteration samples clipped        1,862,245 of 2,359,482
   ==============================================  ======================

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
   ``workload``        sustained workload, three iterations, back-to-back symbols with     273,905    0.70
                       paced requests, PP7, two frames, symbol_cycles figure
   ``patterns_low``    PP1 to PP4, one iteration, extended and MISO frames, 30% stalls     237,039    0.67
   ``patterns_high``   PP5 to PP8, TR off in one frame, extended and MISO frames           237,039    0.64
   ``l1ace``           P2 symbols with L1-ACE, BPSK L1 cells with and without a Q value,   195,208    0.53
                       TR, two iterations, MISO
   ``registers``       register map, latch points of the mapper and loop settings,         219,827    0.57
                       mapper settings written inside a frame and restored in the
                       next symbol, loop settings written between two iterations,
                       ``CONTROL.enable`` with a request pending, iterations 0 to 3,
                       projection limits at 2,047, frame cut at a symbol boundary,
                       96 transfers back to back with the fast turnaround
   ``reset_core``      ``rst_n`` in the stream out, time, correction and output phases     151,507    0.46
                       with the neighbor running on, 7,000 cells before a frame start
                       with ``STATUS`` and ``FRAMES`` read halfway, ``reg_rst_n`` in
                       transfers during traffic
   ``reset_transfer``  both resets at 80 ns, alone and together, every 5 ns over a         168,838    0.46
                       register transfer, from 0 to 355 ns after ``reg_req`` rose
   ``windows``         stray words with and without ``_start``, a time pass restarted,     217,649    0.58
                       frame-length changes, a frame wrapping without a frame start,
                       a frame start inside a symbol, paced requests
   ``restarts``        correction passes restarted where the restart changes the result    81,176     0.27
   ``clipper``         clip level 0, samples on the threshold of levels 640 and 896,       102,119    0.29
                       residue limit at level 1, PP2 MISO symbols with an odd cell
                       count, both buffers full for 20,000 cycles without a request,
                       words in open windows before their ``_start``
   ``xcheck``          one symbol, strays, short four-state run                            30,424     0.08
   ``counters``        ``DROPPED`` to 60,000 with 20,000 words dropped on both buses at    925,698    2.6
                       once, then to its limit of 65,535 and 300 words past it, cleared;
                       65,536 cells with ``cell_frame_start`` to wrap ``FRAMES``; a PP8
                       frame of 18 symbols, MISO and extended, and one symbol more
   ``longest_frame``   PP4 MISO frame of 257 symbols (``FRAME.data_symbols`` 255) and      4,455,446  11.3
                       one symbol more, ``SYMBOLS`` preloaded to 65,336 so that it wraps
                       at the 200th output pass
   ``drop_backlog``    a word dropped on each inbound bus in 20,000 cycles in a row        40,650     0.11
   ==================  ==================================================================  =========  =======

Every core reset is followed by an access in the first ``reg_clk`` cycle
after the release, and the cell source offers cells from the first
``clk`` cycle of the next segment. The eleven runs up to ``xcheck`` take
about 5.2 s together and all fourteen about 19 s, or about 36 s at one
lane (``make bench`` and ``make bench-lanes1``).

In ``registers`` the master drives each request of its last 96 transfers
on the falling edge of ``reg_clk`` at which it first sees ``reg_ack`` low,
so that the front end sees the request at the first rising edge after
``reg_ack`` fell. The core's acknowledge of the transfer before is then
still in the synchronizer, unless the first ``clk`` edge after the front
end lowered its request came within 0.6 ns. Each write is followed by a
read of ``ID``, a read of the written register and a read of ``SYMBOLS``,
so that a read that returns the data of the access before is seen.

In ``counters`` the cells with ``cell_frame_start`` take about eight
cycles each, because each abandons the symbol that the one before began,
so the wrap of ``FRAMES`` takes about 520,000 cycles. PP8 places its
scattered pilots by the symbol index modulo 16, so its 16 data symbols
take every phase.

``longest_frame`` preloads ``SYMBOLS``, because 65,536 output passes would
take about 1.1 billion cycles. The script asks for the preload after the
setup writes, before the first output pass. ``tb/tb_counter_preload.sv``
then forces ``dut.u_regs.u_file.symbols_q`` to 65,336 from one falling
edge of ``clk`` to the next and releases it, and the register keeps the
value until it counts. The run reads the preloaded value back before the
first symbol. The make targets compile that file, which binds itself into
the testbench. The sign-off command's bench does not compile it, so the
run would fail there on its preload command. Its case file raises the
watchdog to 10,000,000 cycles.

The case ``drop_backlog`` is not in the default list. It drops words on
both inbound buses for 20,000 cycles in a row and fails (section 9).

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
   ``DROPPED``                  exact count of stray words up to 65,535 and 65,535 above it,
                                with words sampled within six edges of a core reset release
                                allowed either way
   Registers                    read values and masks, unmapped addresses, status and counters,
                                ``FRAMES`` and ``SYMBOLS`` across their wrap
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
   Counter preload              the forced counter released within four ``clk`` cycles of the
                                script's request, else the run fails
   Watchdog                     2,000,000 cycles a run unless the case file sets more, 600,000
                                cycles a wait, 4,000 ``reg_clk`` cycles a handshake phase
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

The checks and runs added for the review cases, the clipper, the register
port turnaround, the counters and the long frames were seen to fail in the
same way. Each fault in the following table was placed in a copy of the
RTL in the build folder and run against the runs named, and the last was
a build without ``tb/tb_counter_preload.sv``.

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
   load enable set while the synchronized acknowledge   ``registers``       Registers (``ID`` read as
   is still high                                                            00000002)
   ``DROPPED`` wrapping instead of holding 65,535       ``counters``        Registers (012B for FFFF)
   drop backlog of 14 bits, the design before its fix   ``counters``        ``DROPPED`` (56,383 for 60,000)
   ``FRAMES`` holding 65,535 instead of wrapping        ``counters``        Registers (``FRAMES``)
   scattered pilot phase from three bits of the         ``counters``        Symbol and output passes
   symbol index                                                             (symbol 8)
   ``SYMBOLS`` holding 65,535 instead of wrapping       ``longest_frame``   Registers (``SYMBOLS``)
   reference bit pn(l) from eight bits of the symbol    ``longest_frame``   Symbol and output passes
   index                                                                    (symbol 256)
   last symbol index of a frame in eight bits           ``longest_frame``   Symbol and output passes
                                                                            (symbol 1)
   no counter preload in the build                      ``longest_frame``   Counter preload
   ===================================================  ==================  ================================

The fault of a buffer taken without a request passes ``workload``, whose
requests always run ahead of the symbols, and the fault of words taken
before the ``_start`` passes ``windows``. Before the fast turnaround was added,
the load-enable fault passed all eleven runs at 9.708 ns and 20 ns, and
``registers`` failed it only with ``clk`` slower than ``reg_clk`` (25 ns
and 40 ns). The pilot phase fault passes every
run but ``counters``, ``longest_frame`` included, because PP4 repeats its
pilots every two symbols. The other frame faults can show only where
``FRAME.data_symbols`` is 255 or the symbol index reaches 256.

6 Other simulations
===================

``make bench-lanes1`` runs the fourteen runs with ``LANES`` at 1.
``make bench-4state`` runs them in the team's simulator, four-state.
``make xcheck`` runs ``xcheck`` four-state and must pass, then repeats it
with an unknown ``loop_time_valid`` and must fail on the unknown-value
check. ``make reset-random`` runs ``reset_transfer`` with the design in two
states from a random start, for seeds 1 to 4. The simulator's commands are
kept with the other tool settings.

``make scan-shift`` runs a scan test of the final netlist of the layout
(``SCAN_NETLIST``, by default ``build/tarvos_fb/final.v``), which includes
the clock tree, the hold repair and the ECO. Each pattern is shifted into
all eight chains, captured with ``scan_en`` low for one cycle and shifted
out while the next pattern goes in, and every bit that leaves ``scan_out``
is compared. The default is four patterns from seed 1 (``SCAN_PATTERNS``,
``SCAN_SEED``).

The expected bits are computed without the simulator by
``tests/scan/scan_capture.py``, from the netlist and the functions of the
kit's typical Liberty (``function``, ``ff`` and the clock gate's
``statetable``). ``tests/scan/scan_chains.py`` traces each chain from
``scan_in[i]`` through buffers and inverters to ``scan_out[i]``. At a
capture edge every net is evaluated in three values from the loaded state,
the held inputs and ``scan_en`` at 0, and each flop takes its
``next_state``. A flop behind an ``sg13g2_slgcp_1`` whose latched enable
(``GATE`` or ``SCE`` with the clock low) is 0 keeps its value. The read
data of the eight SRAMs is unknown, and a value counts as known only where
every completion of the unknowns gives the same result, so the bits that
depend on SRAM read data are masked. Before it writes a vector, the script
requires that every flop lies on a chain of one clock, that in shift every
flop is clocked and loads its scan input whatever the state, that one
shift edge evaluated in full from a random state moves every bit as
traced, and that no captured bit is unknown once the SRAM outputs are
taken as known.

The testbench ``tests/scan/scan_shift_tb.sv`` plays the vectors in the
team's simulator, on the kit's Verilog cell and SRAM models with timing
off, from an unknown start. ``scan_mode`` is held at 1, so that the reset
synchronizers are bypassed and ``rst_n`` and ``reg_rst_n``, held high,
reach the flops directly. Both clocks run in phase at 40 ns, so that the
low cycle of ``scan_en`` is one capture edge of each. The other inputs take
random values at the start of each load and hold them through its capture.
On each falling edge the testbench compares ``scan_out`` where the mask is
set, then applies ``scan_en``, ``scan_in`` and the inputs for the next
rising edge. A chain passes with no wrong bit and exactly as many compared
bits as the script counted. The target ends on ``N passed, M failed`` over
the chains, and gives ``0 passed, 8 failed`` where the netlist, a model,
the Liberty or the script's report is missing.

``make scan-shift`` passed all eight chains of the final netlist of run
final-8 (release 1.1), in the clean-clone run signoff-9. The 3,343 flops
lie on chains 0 to 6 (466 flops each on ``clk``) and chain 7 (81 flops
on ``reg_clk``), and 33 clock gates lead to them. In 2,335 cycles 14,249
bits were compared, 1,209 to 2,254 a chain. At the four capture edges
1,808 to 2,308 flops were clocked, 1,035 to 1,535 were held by a closed
clock gate, 708 to 790 changed value, and 192 to 320 were masked (1,088
bits of 448 flops in all, each fed by SRAM read data). In release 1.0
(run final-5) 18 gates led to the chains and 14,505 bits were compared.
``SCAN_PATTERN_NETLIST`` takes the vectors from another netlist than the
one simulated. The faults below were placed in the final netlist of run
final-3, whose placed netlist gave exactly the same vectors as its final
one.

Each fault in the following table made the test fail. The pin faults
were placed on the flop ``u_loop.hold_off_q[0]`` in copies of the final
netlist of run final-3 in the build folder, and played with the vectors from the
unchanged netlist. The others were placed in copies of the vector file
and of the script.

.. table:: Table 6. Faults of the scan test

   ==================================================  =========================================
   Fault                                               Result
   ==================================================  =========================================
   ``D`` tied low                                      chain 4 failed on the flop's captured bit
                                                       in patterns 1 and 3
   ``SCD`` tied low                                    5 chains failed, 1,069 bits wrong
   ``SCE`` tied low                                    6 chains failed, 2,466 bits wrong
   one expected bit inverted in the vector file        chain 0 failed on that bit
   clock gates left out of the script                  6 chains failed, 620 bits wrong
   SRAM read data taken as 0, not masked               6 chains failed, 705 bits wrong, those
                                                       shown unknown in the simulator
   netlist missing                                     ``0 passed, 8 failed``
   ==================================================  =========================================

With the vectors from the faulty copy itself, the tied ``SCD`` stopped the
trace of chain 4 after 118 flops and the tied ``SCE`` failed the script's
shift check, but the tied ``D`` passed. The test compares the simulator
with the Liberty functions on one netlist, so a function that is wrong in
that netlist is left to the equivalence check. It is run without delays,
so neither timing nor the shift period is checked, and the captures
across ``clk`` and ``reg_clk`` happen at one edge. The SRAM data path and
the primary outputs are not observed, and four random patterns give no
fault coverage figure.

7 Sign-off of the testbench
===========================

The sign-off command's checks of the testbench were run with ``--only``
on the ten earlier runs, on the eleven runs, and on the eleven runs with
the fast-turnaround transfers in ``registers`` (``signoff run
signoff/tarvos_fb.toml --only bench,coverage,mutants --out
build/tests_dev/signoff -j 4``), and in full in the clean-clone run
signoff-6, where ``design.json`` lists ``counters`` as its twelfth run.
They gave the results in the following table. ``longest_frame`` and
``drop_backlog`` count in none of these figures. The 100% figures hold
with the exclusions below, and the mutant figures leave out the mutants
that the command proved equivalent (two of the 30, one of the 20 in
control logic).

.. table:: Table 7. Testbench sign-off checks

   ==============================  ==================  ==================  ==================  ===================
   Check                           Ten runs            Eleven runs         Fast turnaround     Twelve (signoff-6)
   ==============================  ==================  ==================  ==================  ===================
   coverage, lines                 99.7% (770 of 772)  100% (770 of 770)   100% (770 of 770)   100%
   coverage, branches              98.8% (400 of 405)  100% (402 of 402)   100% (402 of 402)   100%
   mutants, all                    28 of 30 caught     29 of 30 caught     29 of 30 caught     29 of 30 caught
   mutants, control logic          19 of 20 caught     19 of 20 caught     19 of 20 caught     19 of 20 caught
   gatesim, synthesized netlist    every run passes    every run passes    not run             every run passes
   gatesim, final netlist          not built, fails    not built, fails    not run             every run passes
   ==============================  ==================  ==================  ==================  ===================

In signoff-6 the twelve runs passed in 8.4 s of RTL simulation, against
the command's budget of 40 s, and on both netlists from three random
states and from all ones (24 items).

Two points are excluded from coverage in ``signoff/tarvos_fb.bench.toml``,
each with its reason: the arm of the reference-bit table lookup for a
symbol index past the table, which no frame length reaches, and the
default arm of the mapper's walk state. The coverage before ``clipper``
missed the residue limit in both axes and a parked low-half cell closed at
the symbol end.

Two mutants survive, the same two in all four runs, and both are
equivalent at the ports and at the registers of the register map. The
command proves a mutant equivalent with the other instances cut out, and
each of these needs a second instance to be seen as equivalent. They are
listed in the following table.

.. table:: Table 8. Equivalent mutants

   ===========================  ===================================================
   Place                        Change
   ===========================  ===================================================
   carrier_mapper_cell.sv:87    constellation field of a class-unchanged cell's tag
                                set as for class ACE
   loop_controller.sv:385       drain counter of the loop controller counts on past
                                2 and wraps from 3 to 0
   ===========================  ===================================================

The tag's constellation field is read only where the projector picks an
outer level, and that level reaches a result only in classes ACE and
L1-ACE. A class-unchanged cell gets a gain of 0, is never moved, and is
written back with its tag as read. Tags leave the buffers on no port,
because ``loop_sym_data`` carries bits 23:0 of each cell, and no register
reads them. Only a test that reads the buffers inside the design could
see the first mutant.

The drain counter only qualifies the end of the drain, which needs the
counter at 2 and the projector idle. In the drain the correction window
is closed, so no correction is taken. At one lane the last correction is
of an odd bin, so none is held. The projector's pending writes therefore
empty exactly six cycles after the last correction, whatever came before
it, and the projector is busy in the first six cycles of every drain and
idle in the seventh. The mutant counter is at 2, 3, 0, 1 and 2 in cycles
three to seven, so the drain ends in the seventh cycle with either
counter, and both counters are cleared when the next drain begins. A
probe in a copy of the RTL in the build folder checked in every cycle of
every drain that the projector was busy exactly in the first six and
that the drain ended in the seventh. It held in all thirteen runs at both
lane counts (373 drains each). Each mutant, placed in a copy of the RTL,
passed all thirteen runs at both lane counts.

8 Figures
=========

The figures measured by the testbench are given in the following table.

.. table:: Table 9. Figures

   ==============================  ========  ========================================  ========
   Figure                          Value     Run                                       Limit
   ==============================  ========  ========================================  ========
   symbol_cycles, two lanes        43,444    ``workload``, ``make bench``              93,000
   symbol_cycles, one lane         84,404    ``workload``, ``make bench-lanes1``       93,000
   Longest register transfer       11        ``registers``, in ``reg_clk`` cycles      none
   ==============================  ========  ========================================  ========

9 Limits
========

The following is not covered by the testbench:

- scan shift and ``scan_mode`` in the RTL, which are held at 0 except for
  a pulse of ``scan_en``, ``scan_mode`` and ``scan_in`` inside each reset
  of both domains, where they can change nothing (``make scan-shift``
  tests the final netlist's chains with one capture edge a pattern,
  section 6);
- the cell tags, which are not visible at the ports and are checked only
  through what the projector does with them, so a tag field that the
  projector ignores is not checked (specification, Table 9);
- ``SYMBOLS`` across its wrap by traffic alone, which ``longest_frame``
  replaces with a preload;
- frames of other lengths than 3 to 5, 18 and 257 symbols;
- the neighbor's correction passes as a real transform would return them.

The sign-off command runs ``counters`` as the twelfth and last run of
``design.json``. It does not run ``longest_frame``, which cannot run
there because of its preload, nor ``drop_backlog``, which ``counters``
covers.

``drop_backlog`` found a design fault. It drops a word on each inbound
bus in 20,000 cycles in a row, and the design counted 36,383 of the
40,000 words, because the second word of a cycle waited in a backlog of
14 bits, which held at 16,383, against the interface's rule that two
words dropped in one cycle are both counted. The backlog was widened to
16 bits, where it saturates only when ``DROPPED`` must saturate as well.
With the earlier backlog, ``drop_backlog`` and ``counters`` (whose double
drops last 20,000 cycles) both fail; with the new one both pass
(``make bench``).

``FRAMES`` is read against two values where a frame wraps without a frame
start, because the specification does not say whether such a frame counts
as started.

10 Equivalence with the frozen RTL
==================================

Release 1.1 adds clock gates to the RTL of release 1.0 (plan, section
8) and must leave the function as it was. ``make equivalence-frozen``,
one of ``make checks``, takes the RTL of release 1.0 from the
repository's history (commit 567f82e) and makes three proofs, each with
``scan_en`` held at 0 and the clock gates of the netlist taken as the
load enables of their registers:

- the netlist that the same synthesis makes of the frozen RTL against
  that RTL;
- this release's synthesis netlist against that netlist, strict and
  register by register, with the eight address registers that moved
  into the generate blocks of their gates renamed first;
- this release's final netlist against the frozen RTL.

Since every register of the second proof pairs with its namesake (3,343
of 3,343), the registers of release 1.1 load what those of release 1.0
load in every cycle. All three proofs passed in the clean-clone run
signoff-9. Two branches of the gated RTL cannot be reached, the
implicit else of the walk registers and of the list pointers, because
their gates clock them only when one of their loads is on; sign-off's
coverage counts 99.5% of the branches for that reason. The check needs the repository's history, so it
runs in ``make checks`` and not in CI, whose clone may be shallow. Each
proof failed as it must when a gate's enable was tied low in a copy of
the netlist (the mapper's settings gate in the final netlist, the
counter gate in the synthesis netlist).

11 Release 1.2 ECO
==================

The ECO's RTL, model and testbench changes are patches in ``eco/``,
which ``make eco-source`` applies to a copy of the sources under
``build/eco/src``. The copy's generators write all of its case files
again, and the patched testbench reads them through ``+cases=DIR``, so
a patched bench pointed at the unpatched cases fails on the first
symbol without a clipped count.

11.1 Checks of CLIPPED
----------------------

The model counts the clipped samples of each time pass (L is not 0 and
p > L*L) and writes one ``clipped`` line for each symbol into its case
file. In every run of the patched bench, the testbench reads
``CLIPPED`` through the register port after the last residue pass of
each symbol, and the checker holds the read against the model's count,
loaded at the last residue and cleared by a core reset. A run fails if
a load goes unread. The 12 runs of the design and 7 new runs, listed in
the following table, form the ECO's benches. The new runs are a second
bench of the same top in the ECO's sign-off configuration, since one
bench takes at most 12 runs.

.. table:: Table 10. Runs of the ECO

   ======================  ============================================================  =========  =========
   Run                     Coverage                                                      Two lanes  One lane
   ======================  ============================================================  =========  =========
   ``clipped_levels``      L = 0, 4,095 (above every sample), 1, 896 and 640 with         116,746    227,334
                           samples exactly on L*L, 100
   ``clipped_iterations``  1, 2, 3 and 0 iterations, reads in each earlier correction     121,573    236,256
                           pass showing the previous count
   ``clipped_single``      one symbol with one iteration, a read, 20,000 idle cycles,     50,463     79,132
                           a second read
   ``clipped_load_read``   16 reads timed around the load cycle                           288,716    563,147
   ``clipped_reset``       register-port reset alone, also in mid-pass; core reset in     190,968    370,595
                           the last time pass and after the load; the earlier pass of
                           two not loaded
   ``clipped_restart``     ``loop_time_start`` inside the last time window at bins        87,177     169,999
                           4,000, 8,190 and 6,000
   ``clipped_full``        every sample clipped, a count of 8,192                         64,966     126,404
   ======================  ============================================================  =========  =========

Cycles are ``clk`` cycles. ``make eco-bench`` and ``make
eco-bench-lanes1`` pass all 21 runs at two lanes and at one lane.
``clipped_full`` reaches 8,192 only because its neighbor returns a fill
sample for each zero time sample; with the time samples of a real
symbol, the count stays near 6,900.

``clipped_load_read`` predicts the load edge from the residue bus 48
residues before the end of the last pass, and raises ``reg_req`` so
that the read's core access falls from 3 cycles before to 3 cycles
after the load cycle. It requires the old count for the load cycle and
earlier, the new count from the next cycle on, and the two counts to
differ, with at least two reads at the load cycle and at the cycle
after. The core access is taken as two ``clk`` cycles after the first
edge that follows the request, the latency of the RTL's synchronizer,
which the interface does not state. A shift of the load or of the
access by one cycle fails the run, but the run cannot tell which of the
two moved.

11.2 Faults and mutants
-----------------------

Faults placed by hand in copies of the patched RTL were each caught:
``clip_load`` one cycle early (``clipped_load_read`` alone), the load
taken from ``residue_done_q`` (closed gate, every run), a load in every
iteration or every cycle (``clipped_iterations``, ``clipped_reset``),
a restart ignored (``clipped_restart``, ``windows``), the reset of
``clipped_q`` lost (``clipped_reset``), one lane only, a count in every
cycle, the decode at 0x054 (every run), and bit 13 of the count stuck
at 0 (``clipped_full``). Sign-off's coverage of the patched RTL is 100%
of the lines (796) and 99.5% of the branches (419 of 421, the two
implicit else branches of section 10), and its mutants are caught 29 of
30 and 19 of 20, with the survivors of release 1.1. One mutant of the
default draw fell in the new logic and was caught, and seeds 2 to 4
drew four more, all caught.

11.3 Equivalence
----------------

Sign-off's ``equiv`` proves the ECO's final netlist equal to the
patched RTL synthesized as release 1.1 was (``make eco-synth``), and
``rtl`` proves it equal to the patched RTL. ``make
eco-equivalence-base``, one of ``make eco-checks``, takes the patched
RTL, removes the read case of 0x050 again, synthesizes it and proves it
equal to the RTL of release 1.1 on every output and register, with
``scan_en`` held at 0. Without that case nothing reads the count, so
its registers go, and the proof shows that the patch changes nothing
else. With the case left in (``ECO_MASK=no``) the proof fails on the
read data flops, as it must.

The scan test (``make eco-scan-shift``) and the four-state run (``make
eco-xcheck``) run on the ECO's final netlist and on the patched RTL.

12 Release 1.3
==============

Release 1.3 merges the patches of release 1.2 into the sources, so the
testbench and the vectors on main are those that release 1.2 ran on its
patched copy, and the 21 runs of Table 10 are the bench's own (``make
bench``, 21 of 21 at two lanes). Sign-off runs the twelve runs of the
design description on the RTL, the synthesis netlist and the final
netlist in both configurations. It runs the seven ``CLIPPED`` runs, a
second bench, in its coverage and mutant checks only, on the RTL: no
extra bench is simulated at gate level (this section said otherwise
until release 1.4).

The testbench drives ``clk`` at 9.708 ns unless ``+period_ns`` says
otherwise. The 120 MHz configuration runs the workload at 8.333 ns for
its power figure, and ``make xcheck-120``, one of ``make checks``,
runs the four-state reset run with ``clk`` at 8.333 ns, which changes
how the register port's transfers fall against ``clk``. It passed, and
its injected unknown failed as it must. The other runs were not
repeated at 8.333 ns. Their outcome does not depend on the period,
except where transfers between ``clk`` and ``reg_clk`` interleave,
which ``reset_transfer`` and ``registers`` cover at 9.708 ns only.

``make equivalence-frozen`` now compares against the RTL of release 1.2
(commit 99ae92c with its RTL patch). On layout final-9 the synthesis
netlist equals the frozen netlist register by register, and the final
netlist equals the frozen RTL (run grade-so-1).

13 Release 1.4
==============

The runs whose outcome the ratio of ``clk`` to ``reg_clk`` can change
now also run at 8.333 ns: ``registers`` (96 back-to-back transfers),
``reset_core``, ``reset_transfer`` (the three resets swept across a
transfer), ``clipped_load_read`` and ``clipped_reset``. ``make
bench-120`` runs them at 8.333 ns in the two-state build (in ``make
checks`` of the product and in CI), and the 120 MHz configuration holds
them as a third bench at 8.333 ns, which sign-off runs in its coverage
and mutant checks. All five passed at 8.333 ns, with cycle counts that
differ from those at 9.708 ns (``registers`` 219,993 against 219,827
cycles). At a ``clk`` period of 40 ns, slower than ``reg_clk``,
``clipped_load_read`` failed on its load prediction, as it must where
``clk`` is the slower clock, so the run does act on a broken ratio.
The other runs open with one reset of both domains and count ``clk``
cycles only, and were not repeated.

Weaknesses found: the sign-off bench adds the design's period after the
run's own ``+period_ns``, and the runs take 8.333 ns only because the
two-state simulator takes the first of the two; nothing checks the
period of these runs in sign-off. At 8.333 ns the read offsets of
``clipped_load_read`` land on -4 and +2 where they aimed at -3 and +1,
and its rule (offsets 0 and +1 at least twice each) holds with four
each. None of these runs is simulated at gate level.

The compact derivative shares the RTL and the bench. Its sign-off
configuration runs the twelve runs of the design description on its own
synthesis and final netlists at 9.708 ns, and ``make checks
VARIANT=compact`` runs the scan test on its final netlist and the
four-state reset run.

14 Release 1.5, memory BIST
===========================

The memory BIST (specification, section 6) is checked by twelve new
runs, by the ``registers`` run and by a run on each final netlist. The
testbench was written from the specification and the interface by
another author than the RTL's, after the review of design review section
8, and found no fault in the RTL.

14.1 SRAM model and faults
--------------------------

Every simulation, sign-off's included, uses the testbench's own model of
the SRAM (``tb/models/sram_1024x64.sv``), written from the kit's views:
the kit's module name and pins, its input and clock select, no timing.
It was compared with the kit's behavioral model on random traffic on
both ports, ``A_BIST_EN`` switching included: 557,000 samples in the
two-state simulator and three runs of 186,000 samples with unknowns on
control and address pins in the four-state simulator, with no mismatch.
That comparison had no committed bench; release 1.6 adds it as ``make
sram-model-check`` (section 15).

The model places faults given by ``+sram_fault`` in one SRAM (0 to 7,
found from the instance path, on RTL and netlists), each with an
optional window in simulation time, so that one run holds several
tests. The fault kinds and the reference model's March C- simulation of
them are given in the following table. The reference model predicts the
first fail of every fault run; the two were compared on 550 random
fault sets in the two-state and 100 in the four-state simulator with no
difference.

.. table:: Table 16. Faults of the SRAM model

   =========================================  ==============================================
   Kind                                       Fault
   =========================================  ==============================================
   ``stuck0``, ``stuck1``                     one bit of one word stuck at 0 or 1
   ``transition_rise``, ``transition_fall``   one bit cannot rise, or cannot fall
   ``alias``                                  one address selects another address's word
   ``invert_*``, ``set0_*``, ``set1_*``       coupling: a rise or fall of an aggressor bit
                                              inverts, or sets to 0 or 1, a victim bit of
                                              another word or of the same word, after the
                                              write
   ``state0_0`` to ``state1_1``               state coupling: the victim is held at a value
                                              while the aggressor holds a value
   =========================================  ==============================================

Each case file names its faults in a ``faults`` line, and the run fails
at time 0 when its ``+sram_fault`` differs from it, so that a run cannot
pass on the wrong fault set.

14.2 Runs
---------

The new runs form a third bench of the testbench top in the sign-off
configurations (coverage and mutants count it, a release does not), and
``make bench`` runs them with the others (33 runs). The runs are listed
in the following table, with their cycles at two lanes.

.. table:: Table 17. Memory BIST runs

   ====================  ===========================================================  ==========
   Run                   Checks                                                       Cycles
   ====================  ===========================================================  ==========
   ``bist_clean``        a clean test of every SRAM, ``busy`` for exactly 81,968      225,111
                         cycles, pending requests cleared, ``STATUS`` and
                         ``CLIPPED`` zero, counters kept, a symbol before and after
                         the test bit-exact
   ``bist_stuck``        stuck-at 0 and 1 in both buffers; a tie in one cycle goes    434,712
                         to buffer A; a later address failing first in time
   ``bist_transition``   rising and falling transition faults, in up and down         347,155
                         elements
   ``bist_alias``        three address aliases                                        259,599
   ``bist_coupling``     coupling between words, and within a word by every type of   609,825
                         the specification's Table 12 (odd pairs, and the types
                         claimed for even pairs)
   ``bist_each_sram``    one fault in each of the eight SRAMs, right flag and first   697,382
                         address each
   ``bist_refused``      refused with ``CONTROL.enable`` set (result kept, ``done``   277,694
                         cleared), bits 31:28 not decoded, refused twice while the
                         loop finishes its symbol, accepted with a buffer full and
                         the other filling, both symbols discarded
   ``bist_during``       a start during a test; ``CONTROL.enable``, settings, cells,  127,544
                         requests and stray loop words during it; a symbol after it
   ``bist_resets``       ``rst_n``, ``reg_rst_n`` and both in mid-test, each          254,486
                         followed by an access in the first cycle after it
   ``bist_scan``         ``scan_mode`` abandons a test, flags and record kept, a      122,350
                         start refused under ``scan_mode``
   ``bist_undetected``   even bit pairs with the coupling types that the              82,136
                         specification does not claim: the test passes, as stated
   ``bist_netlist``      a clean test, then one stuck-at fault                        172,042
   ====================  ===========================================================  ==========

A monitor fails a run on ``cell_ready`` or any outbound valid while a
test runs. ``registers`` gains, at its end, a start refused with
``CONTROL.enable`` set and a clean test; its earlier lines are those of
release 1.4. ``make bist-netlist`` runs ``bist_netlist`` on a final
netlist with the kit's cell models, as ``make checks`` does for each
layout. ``make xcheck`` now also has each SRAM model check its pins:
every control pin known from the core reset on, and ``A_ADDR`` and
``A_DIN`` known at every access (the address registers have no reset).

14.3 Fault classes and the tests
--------------------------------

The fault classes of the specification, Table 11, are covered as
follows.

.. table:: Table 18. Fault classes against the runs

   ======================================  ======================================================
   Class                                   Runs
   ======================================  ======================================================
   Stuck-at                                ``bist_stuck``, ``bist_each_sram``, ``bist_netlist``
   Transition                              ``bist_transition``, ``bist_each_sram``
   Address decoder (aliased addresses)     ``bist_alias``
   Coupling between words                  ``bist_coupling``
   Coupling within a word, by type         ``bist_coupling`` (detected), ``bist_undetected``
                                           (not claimed, passes)
   Read path: capture registers and read   no run: the SRAM model cannot reach these registers;
   data select                             scan masks the capture bits
   Retention, coupling between SRAMs,      not detected by the algorithm and not run
   the SRAMs' BIST port
   ======================================  ======================================================

14.4 Coverage, mutants and checks that fail
-------------------------------------------

With the BIST runs, coverage is 100% of lines (906 of 906) and 99.6% of
branches (488 of 490, the two implicit else branches of release 1.4).
The design's own twelve runs alone, which bind at a release, give 98.8%
and 98.2%, because ``registers`` runs one clean test; without it they
gave 92.7% and 88.8% and 23 of 30 mutants. The default draw catches 29
of 30 and 19 of 20 mutants, with the survivors of release 1.4. The draw
in the memory test unit alone (``signoff/tarvos_fb_bist_mutants.toml``,
in CI) caught 28 of 30 and 18 of 20, two more proved equal. Its two
survivors: ``word_q[2]`` of the sequencer inverted on its hold path
while the sequencer waits between elements, where no request is issued
and a start or the next element reloads it (an RTL copy with it passed
every run, so no test can see it); and ``reg_clk`` inverted at
``u_reg_reset``, outside the unit, which no functional run can see.

Nineteen single faults were placed in copies of the RTL, and eighteen
failed a run: 3-cycle waits, enable ignored, loop busy ignored, a start
accepted in scan mode, a tie recorded as buffer B, ``done`` kept on a
refusal, no checkerboard, all elements up, no datapath hold, ``scan_mode``
ignored, buffer B compared on A's data, the down result counter counting
up, background or element recorded wrong, buffer B's flags lost, a
sticky ``refused`` (caught once the run was reordered), and the key
decoded over 32 bits. The nineteenth is the ``word_q[2]`` fault above.
``bist_netlist`` failed on the RTL and on a netlist with its expected
first address changed, on a missing netlist, and an RTL copy with
``write_q`` unreset failed the SRAM pin check of ``make xcheck``.

14.5 Not covered
----------------

- A start in the cycle in which a fill completes is not seen at the
  ports and was not run; the specification accepts it.
- Faults of the capture and select registers and of the read data select
  have no directed run.
- The buffers' taking back of their functional requests at once under
  ``scan_mode`` is not observed; the run checks the status only.
- The activity monitor does not see the cycles between the start's core
  access and its acknowledge, nor about 30 cycles at the end of a test.
- Coupling within a word is modelled with the victim disturbed after the
  write. ``bist_undetected`` shows that its cells pass, not that every
  unclaimed fault escapes.
- The fault windows are in nanoseconds at 9.708 ns; a slower clock fails
  the run with a message, and the BIST runs are not repeated at
  8.333 ns.
- Power during a test is not simulated by the testbench. ``make
  test-power`` measures it with sign-off's power check (integration
  sheet, section 15.3).

15 Release 1.6
==============

Release 1.6 changes no RTL and no testbench file: the testbench of
release 1.5 is locked again as it landed, and every run passes as in
release 1.5. ``tb/pending`` gains one ``tool:`` row, on sign-off's SRAM
power (plan, section 13.5), as the lock allows. ``make equivalence-frozen`` proves each final netlist equal
to the frozen RTL of commit 43e3587.

15.1 SRAM model check
---------------------

``make sram-model-check`` drives the bench's SRAM model and the kit's
behavioral model side by side (``tb/model_check/sram_model_check_tb.sv``),
with the kit's wrapper copied into the build folder under a new module
name. Both ports carry random traffic in every cycle, ``A_BIST_EN``
switches between cycles, and the write masks are all ones, all zeros,
one byte, one bit or random. ``A_DOUT`` is compared bit for bit twice a
cycle, four-state: an unknown bit agrees only with an unknown bit. In a
quarter of the four-state segments unknowns are driven on the enables,
``A_BIST_EN``, a clock's high phase and address, data or mask bits. The
first mismatch fails the run with the cycle, the bits and both words.
The draws are given in the following table (run record of the SRAM
model comparison).

.. table:: Table 19. Draws of the SRAM model check

   ======  ===========================================================  ==========================
   Draw    Runs                                                         Where
   ======  ===========================================================  ==========================
   short   100,000 two-state, 2 x 50,000 four-state, 50,000 four-state  CI (about 6 s)
           with a stuck-at fault armed, 100,000 in Verilator
   full    560,000 two-state, 3 x 186,000 four-state, 186,000 with      ``make checks`` (about 7 s)
           the fault, 560,000 in Verilator
   ======  ===========================================================  ==========================

``make sram-model-check-planted`` applies each of six planted
differences to a copy of the bench's model and fails unless every one is
caught; all six were caught (runs sram-model-1 to sram-model-4). A
select that takes an unknown ``A_BIST_EN`` as the functional port is
caught by the four-state runs alone.

Not compared: the kit's timing view, fault kinds other than one stuck-at
bit, and ``A_DLY``, which neither model reads. About four samples in
five repeat the word of the previous compare.

15.2 Runs at 8.333 ns
---------------------

``bist_clean`` fails at 8.333 ns, since it cannot place the status read
of its second test ("no start edge lets a read fall 81969 cycles after
it"). The BIST runs stay at 9.708 ns in the bench; ``make test-power``
takes the first test of ``bist_netlist``, which passes at both periods,
for the 120 MHz figure. The failing run is a listed miss, not changed.

16 Release 1.7
==============

Release 1.7 changes the RTL of the mapper, the loop controller, its
stream-out and the projection unit so that the SRAMs are not accessed
where an access changes no buffer word and no port value (plan,
section 14). The testbench of release 1.5 stays locked as it is, and
every run passes unchanged: 33 of 33 at two lanes and at one lane in
Verilator, and 33 of 33 at each lane count in the simulator, four-state
with the RTL's assertions checked. ``make equivalence-frozen`` now
proves each final netlist equal to the RTL of release 1.7.

The bench's run loop judged a run by its last line alone, so a failed
assertion in the simulator, which only sets the exit status, went
unseen. Every run now also needs exit status 0. The four-state sweep
above was judged by exit status and the absence of error lines.

Because the locked bench sees only the ports, four own checks cover
what the change could break without moving a port: a differential run
against release 1.6, an access count per pass, four-state runs from
power-up, and one planted fault for each new assertion.

16.1 Differential run
---------------------

``make diff-check`` builds the RTL of release 1.6 (commit 97aab5a, whose
RTL equals that of 43e3587) with every module and package renamed, and
places it beside the working RTL in a copy of the top, driven by the
same inputs. Every output is compared at every rising edge of ``clk``
and of ``reg_clk``, and the first difference ends the run with the clock
edge, both cycle counts, the port and both values. Both designs use the
bench's SRAM model with the same faults armed, and the bench's counter
preload is applied to both. Each run also needs the bench's own pass.
The check fails if the reference commit or the git history is missing.

The full draw (``make checks``) runs all 33 cases and the three cases of
``tests/cases_power`` at two lanes and at one lane, and the short draw
(CI) runs workload, windows, bist_during, clipped_restart and
power_up_normal_first at two lanes and l1ace and restarts at one lane. A
copy of the RTL whose mapper ends its null-word phase one word early is
caught in workload (``cell_ready 1, reference 0`` at clk cycle 7,743).
The full draw passed 73 of 73 (72 runs and the planted copy) in 343 s;
the short draw passed 8 of 8 in 71 s.

The comparison is two-state, at rising edges, from zeroed registers and
SRAM arrays, and it sees only what the cases provoke: a skipped write
shows only where the skipped word held other data, as after a memory
test or a change of carrier mode. The bench's ``bist_during`` case does
not catch the planted copy.

16.2 Access count
-----------------

``make access-check`` counts each SRAM's accesses at its enable and
write pins in a Verilator build of the bench with a monitor bound in,
and assigns each to the request of the cycle before: a mapper write, a
stream read with or without ``loop_sym_final``, or a projector read or
write, with the iteration from the loop controller. The total by pins
must equal the total by requests. ``scripts/access_check.py`` compares
the counts of each symbol and pass with those that the census
(``scripts/sram_census.py``, from the model) gives with the three skipped
classes left out, and fails on any difference or on a file that cannot
be read. On the workload every row matched at two lanes and at one lane
(49 rows each; per symbol 3,409 writes in the fill, 3,409 reads in each
symbol pass and in the output pass, and 2,564.7, 2,566.0 and 2,566.7
reads and 806.8, 753.2 and 444.7 writes in the three correction passes).

``make access-planted`` disables one skip at a time in a copy of the
RTL, builds it without assertions (which would stop it first), and
needs each to fail: the zero-correction skip (+844 reads a pass), the
projector's null skip, the stream's null skip (+687 reads a pass), the
moved flag (+1,757.8 writes in the first pass) and the tone's bound
term (+1 to +5 writes in 6 rows) were all caught, and so were a count
file and a log cut short. The mapper's null skip has no plant, since
writing its null words again needs the park data that release 1.7 no
longer selects, and the bench then fails on the port; its count is
compared in every run.

The same monitor keeps a written-word scoreboard that uses neither the
design's null-word decode nor its mode flags: one bit a word in each
buffer, cleared when the mapper enters its setup cycle for that buffer
(and for both buffers by a datapath reset or a memory test), and set by
each mapper write. Every stream or projector read, and every projector
write, must hit a word written since that buffer's fill started. It runs
in every ``access-check``, and ``make access-scoreboard`` runs it at both
lane counts over the power-up cases, patterns_low, patterns_high,
windows (one fill restarted by a frame start), bist_clean, bist_during
and bist_refused (a fill ended by a reset): 16 of 16 passed with no
unwritten word. ``make access-scoreboard-planted`` needs two copies to
fail: a stream that takes every symbol as extended (1,152 reads of
unwritten words in workload) and a mapper that reports the staged mode
instead of the active one, the hazard of design review finding M1 (320
reads in power_up_normal_first). The scoreboard sees extra reads only,
not reads that are missing. With the staged-mode copy and the extended
frame first, the bench and the differential run fail on the port; with
the normal frame first only the scoreboard fails, because unwritten
words read as zero in two states.

The census models neither restarts, nor resets inside a pass, nor fills
abandoned by a new frame, so the check runs the workload only. Run by
hand, patterns_low, patterns_high (extended mode), l1ace, longest_frame,
registers, counters, clipper and reset_transfer matched too; windows,
xcheck and reset_core differ where a fill or pass is abandoned.

16.3 Four-state runs from power-up
----------------------------------

``make xcheck-power`` binds a monitor into the design that checks, at
each falling ``clk`` edge from the first reset release, that
``cell_ready``, every ``loop_sym`` and ``loop_res`` control, ``scan_out``
and the clipper's ``time_valid`` and ``time_start`` are known, and that
``loop_sym_data``, ``loop_res_data`` and the clipper's ``time_data`` are
known while their valid is 1; and at each falling ``reg_clk`` edge that
``reg_ack``, and ``reg_rdata`` with it, are known. The bench's SRAM model
checks with ``+sram_check_known`` that every SRAM's control and tied
pins are known in every cycle, its address in every access and its
write data in every write. The SRAM arrays power up unknown in four
states.

The runs are the bench's xcheck and bist_netlist cases, and two new
cases from power-up with no memory test, generated by
``model/make_power_cases.py`` into ``tests/cases_power``: power_up (a
frame in extended mode, then one in normal mode) and
power_up_normal_first (the reverse), each three symbols a frame, three
iterations, through both buffers. Each runs four-state at two lanes and
one lane and in Verilator at both. No unknown reached a port, the
clipper or an SRAM pin in any run. At the end of both power-up cases
each buffer still holds 639 unknown words, exactly the extended mode's
null words: no pass read them, and during the normal frame of
power_up_normal_first 687 words a buffer were unknown. Three planted
runs must fail and did: a buffer without its read-data mask
(``loop_sym_data`` unknown at the first symbol-pass word), a stream that
takes every symbol as extended (unknown ``loop_sym_data`` in the normal
frame), and the bench's unknown ``loop_time_valid``. The check passed
15 of 15 in 24 s.

16.4 Assertions
---------------

``make assertion-check`` applies one planted fault for each assertion
of plan section 14.3 to a copy of the RTL, runs a bench case in the
simulator and passes only if that assertion's message appears; it also
runs the unplanted RTL on the same cases and fails if any of them
appears. The following table gives the plants (10 of 10 passed in
13 s). Four plants fail the bench too; three pass it, so only the
assertion sees them.

.. table:: Table 20. Assertions of release 1.7 and their plants

   ===================  ==============================================  ===========  ===========
   Assertion            Plant                                           Case         Bench
   ===================  ==============================================  ===========  ===========
   null_read            the stream reads null words again               xcheck       fails
   null_write_check     the mapper writes its null words again          xcheck       passes
   null_write           the projector writes back unmoved words         xcheck       fails
   zero_read            zero-correction words are read                  xcheck       passes
   moved_exact          the room test takes the bound itself as room    workload     passes
   tone_bound           written-back cells tagged as reserved tones     l1ace        fails
   unread_zero          a bank's data passes with no select set         xcheck       fails
   ===================  ==============================================  ===========  ===========

A tone value outside T could not be planted so that it reached the
assertion: a wrong value is sent on ``loop_sym`` in the next symbol pass,
before the next correction reads it, and the bench fails first. The
plant therefore changes the tag. The moved flag of a tone rests on the
invariant that a tone never lies outside T, which ``tone_bound`` checks.

16.5 Coverage and mutants
-------------------------

Coverage is 100% of lines and 99.6% of branches with the memory test
runs, and 98.8% and 98.2% by the design's own runs, which bind at a
release. The default draw catches 28 of 30 and 19 of 20 mutants. The
survivors are the two equivalent mutants of Table 8, in lines that
moved (``carrier_mapper_cell.sv:87`` and ``loop_controller.sv:397``). The
draw in the memory test unit alone catches 27 of 30 and 20 of 20; its
survivors are the two of release 1.5 (``word_q[2]`` of the sequencer on
its hold path, and ``reg_clk`` inverted at ``u_reg_reset``) and the test
enable of the unit's clock gate stuck at 1, which clocks idle registers
without changing them, so only power can see it.

Neither draw placed a mutant in the new skip logic. By reasoning, a
mutant that only adds an access (a skip term stuck at "access", a moved
flag stuck at 1) changes no port and would survive the locked bench;
each such class is answered by a plant of ``make access-planted``.

16.6 Not checked
----------------

- The differential run is two-state and compares at rising edges only.
- The access count runs the workload only; restarts, resets inside a
  pass and abandoned fills are not counted against the census.
- ``tone_bound`` was seen to fire on a wrong tag, not on a wrong value.
- The access monitor reads the bench checker's symbol tables by
  hierarchical name.
- The runs of this section are at 9.708 ns only.

17 Release 1.8
==============

Release 1.8 replaces the stand-in carrier tables with the standard's 8K
carrier map and changes the mapper and its table package only
(specification, sections 2.1 to 2.5; plan, section 15). The locked
testbench is unchanged. Its cases and the power cases were regenerated
from the new model by ``make cases`` and ``make power-cases`` with their
names and purposes. Two cases needed more than new values: the
clipper run's symbol with an odd number of cells now comes from PP6, the
only pattern that has one, and the counters run sends its 65,536 frame
starts in two halves, since the walk to the first cell of a normal-mode
P2 symbol now takes about ten cycles and the bench waits at most
600,000 cycles for a gate. The even-bin variant of the unpaired last
cell, which the stand-in map gave, cannot occur in the standard's map
(the last cell of a PP6 symbol lies on carrier K_max - 1).

Cell counts hold the map only in part: they see no sign, no single
entry that lands on another cell position, no offset that is a multiple
of 3 in a P2 symbol, and no shift of the reserved set in PP4 to PP7. The
checks below are therefore of three kinds: the tables against the
standard's figures, the counts and every written word against the
model, and runs that hold pilot values worked out apart from the model.

17.1 Table check
----------------

``make table-check`` (``scripts/table_check.py``) reads the RTL package,
the model's tables and the generator, and holds every continual set,
every list of extended additions, both reserved sets and the PN chips to
the figures of specification Table 4, typed into the check apart from
the generator: 45 checks, all passed. It also checks the package's
layout (offsets and counts of each pattern's set, sorted lists). ``make
table-planted`` runs the generator from copies: the unplanted copy
passes, PP7's 485 typed as 458 fails 4 checks (the set's figures and its
order, in the package and the model) and one PN chip flipped fails 5.
Both plants are caught.

17.2 Count check
----------------

``make count-check`` builds the mapper alone with a testbench
(``tb/count/count_tb.sv``) that sends a reproducible cell stream from
one frame start on and records every word written and each
``fill_done``. ``scripts/count_check.py`` rebuilds the same stream in
the model and compares, for PP1 to PP8 in both modes with TR on and off
and data symbols up to Dy (every l mod Dy), half of them in MISO group
2: the cells and tones of each symbol of the model and of the RTL
against the standard's counts (C_DATA, C_DATA - 72 with TR, C_P2 =
4,398, 72 tones with TR and none without; PP6 against the
specification's figures), typed in apart from the generator, and every
word that the RTL writes against the model's. The full draw has 32
configurations, 248 symbols and 851,384 words, all equal; it takes
about 15 s and runs in ``make checks`` and the CI.

``make count-planted`` needs three copies to fail: a continual pilot of
PP1 moved from 116 to 117, onto a scattered pilot of l mod 4 = 3
(counts fail in 4 configurations, model and RTL), the reserved set
without its shift (8 configurations by count, 16 by word), and extended
P2 symbols with the normal-mode offset (no count fails; 16
configurations by word). The shift plant changes no count in PP4 to PP7,
where the unshifted set meets no pilot either.

17.3 Null-phase timing
----------------------

The differential run of section 16.1 held release 1.7 to release 1.6 in
every cycle. Every pilot now differs from release 1.6, so it is in
neither ``make checks`` nor the CI, and its result stands for release
1.7. What it alone held, the mapper's one cycle per null word
(specification, section 2.2), is held by ``make null-timing-check``: in
every symbol of the count check's draw, ``fill_done`` rises exactly
N_null + 2 cycles after the last word write (689 cycles in normal mode,
641 in extended mode), as in release 1.7's mapper, measured on its RTL
with the same testbench. With MISO group 2 the last write is sometimes
a word held for its pair (1,702 or 1,703 in normal mode), and it lands
in the same cycle. ``make null-timing-planted`` catches a copy whose
null phase ends one word early (688 cycles).

17.4 Carrier map runs
---------------------

The following runs hold what the counts cannot see. Each also holds
pilot values and positions worked out from the specification's rules
apart from the model and the generator (the reference bits from the
recurrence w(n + 11) = w(n) XOR w(n + 2), the PN chips from the
standard's sequence), which the case generator checks against the model
before it writes the file and lists as comments in it (86 values in the
first six runs, 37 in ``map_sequence``). Every symbol whose values
matter is compared word for word.

.. table:: Table 21. Carrier map runs

   ===================  ==============================================================  =========
   Run                  What it holds                                                   Cycles
   ===================  ==============================================================  =========
   ``map_tr_extended``  extended PP7 and PP8 with TR through every l mod Dy; the first   426,000
                        reserved carrier of each symbol against specification Table 4
   ``map_reference``    the reference offset of normal mode against extended mode       117,000
                        (PP2)
   ``map_group2``       group-2 inversion of continual pilots in PP1 and PP7, both      254,000
                        modes: on pilot-bearing carriers with k / Dx odd and even, and
                        off them
   ``map_p2``           P2 partner pilots and reserved carriers with TR on and off,     151,000
                        band and MISO edge pilots, both modes and groups
   ``map_sequence``     changes of mode, pattern and TR between frames that end at      306,000
                        l mod Dy not 0; a data symbol and a P2 symbol (pair held)
                        abandoned by a frame start
   ``map_pp6``          PP6 in both modes, TR on and off, group 2 (odd symbols)         289,000
   ``map_pn_last``      PN chips of the longest frame's last symbols, l = 253 to 256    4,455,000
   ===================  ==============================================================  =========

The first six form a fourth bench of sign-off's configuration, and
``map_pn_last``, which takes about 18 s alone, runs in ``make bench``
and on the netlists only, as ``longest_frame`` does. ``make
map-netlist`` plays all seven on each final netlist with the kit's cell
models in four states.

17.5 Coverage, mutants and the other checks
-------------------------------------------

In sign-off's runs of the clean clone (signoff-20) coverage is 100% of
lines and 99.4% of branches over all benches, and 98.8% and 98.0% by
the design's own runs, which bind at a release; the two exclusions of
the mapper (the PN table's guard, now of 257 chips, and the walk's
unused state code) each match their line. The default draw catches 29
of 30 and 19 of 20 mutants (28 of 30 by the runs that bind). The
survivors are the two equivalent mutants of Table 8
(``carrier_mapper_cell.sv:87`` and ``loop_controller.sv:397``), and no
mutant was drawn in the new mapper logic. The draw in the memory test
unit alone catches 27 of 30 and 20 of 20, with the survivors of release
1.7.

The locked bench with the seven carrier map runs passes 40 of 40 at two
lanes and at one lane in Verilator, and 40 of 40 in four states in the
simulator with the RTL's assertions. ``make map-netlist`` passes 7 of 7
on each final netlist. The own checks of release 1.7 pass on the new
RTL and netlists: the access count against the recount of the census
(census-2: 26,416.8 accesses a symbol on the workload, every row equal
at both lane counts), its 7 plants, the written-word scoreboard (16 of
16) and its 2 plants, the power-up runs (15 of 15), the assertion
plants (10 of 10), the SRAM model check, scan shift and the memory test
on each final netlist, and the equivalence of each final netlist with
the frozen RTL of commit 4a470fd.

17.6 Not checked
----------------

- The tables are held to figures of the transcription, which were
  checked against the standard's cell counts and not against the
  standard's text. The rules that no count decides (specification,
  section 2.3) rest on the public implementation alone.
- The spot values of the carrier map runs were worked out apart from
  the model, but some positions (the first continual pilots and P2
  reserved carriers) come from the same lists as the generator.
- The count check's reserved-shift plant shows at counts in PP1 to PP3
  and PP8 only; in PP4 to PP7 only the word compare sees it.
- ``map_pn_last`` is not in sign-off's benches (18 s alone), so it adds
  nothing to sign-off's coverage and mutants; it runs in ``make bench``
  at both lane counts, in four states and on the netlists.

18 Release 1.9, the low-power derivative
========================================

Release 1.9 adds the low-power derivative, whose RTL is the product's
with its own SRAM wrapper (``rtl/lp/sram_1024x64.sv``), two 512x64
macros for each 1024x64 SRAM (specification, section 4; plan,
section 16). The locked testbench and cases are unchanged. The bench's
model of the 512x64 macro (``tb/models/sram_512x64.sv``) takes the
1024x64 model's fault syntax, SRAM 0 to 7 and word 0 to 1023, and places
each fault in the macro and at the local address that hold the word
under the bit-3 select. A two-word fault whose words lie in two macros
stops the run with an error (``alias,0,7,8`` stops it at 0 ns in each of
the sixteen macros). ``VARIANT=lp`` runs every bench target, the
netlist runs, the access count, the power-up runs and the assertion
plants on the derivative.

18.1 Runs
---------

The following table gives the derivative's runs and checks and their
results, on the RTL of commit 30b39e8 and the final netlist of layout
lp-9.

.. table:: Table 22. Runs and checks of the low-power derivative

   ===========================================  ================================================
   Run or check                                 Result
   ===========================================  ================================================
   Locked bench, two lanes, one lane, four      42 of 42 each (the 40 locked runs and
   states (``make bench``, ``bench-lanes1``,    ``bist_halves``, ``bist_each_half``)
   ``bench-4state``, ``VARIANT=lp``)
   ``bist_halves``                              faults at words 7 and 8, 1015 and 1016, in both
                                                macros at once, and two-word faults inside
                                                macro 0 and macro 1 near the select, each
                                                detected with its expected first fail
   ``bist_each_half``                           a fault in each macro of each SRAM, 16 tests,
                                                each detected with its own SRAM flag and word
   Netlist runs on ``final.v``                  scan shift 8 of 8 chains, memory test 1 of 1,
                                                carrier map runs 7 of 7
   SRAM model check, both sizes, full draw      12 of 12; two plants of the 512x64 model caught
   Access count (``make access-check``)         50 of 50 rows at each lane count; the two macros
                                                of each SRAM add up to its accesses, 9 of 9
   Access plants, scoreboard and its plants     8 of 8, 16 of 16, 2 of 2 (the new plant enables
                                                both macros and is caught by the macro check)
   Four-state power-up runs                     15 of 15, sixteen macro pin reports
   Assertion plants                             12 of 12: the product's plants and
                                                ``one_macro_enabled`` and ``idle_macro``
   Wrapper against the product's wrapper        ``make wrapper-check``: 201,089 cycles,
                                                100,238 reads, 83,139 changes of macro, no
                                                mismatch; two planted copies caught
   Equivalence with the frozen RTL              the frozen sources with the derivative's
                                                wrapper against their synthesis, the synthesis
                                                netlist and the final netlist: pass
   Pin check (``make pin-check``)               392 items pass: footprint, 337 signal pins,
                                                47 full-height straps; 16 short straps listed;
                                                a copy with one pin moved by a track fails on
                                                that pin alone
   ===========================================  ================================================

18.2 Coverage and mutants
-------------------------

The product's draw over all modules never reaches the derivative's
wrapper, so ``signoff/tarvos_fb_lp_mutants.toml`` keeps every unit but
the symbol buffer and draws in it and its wrapper. Of 16 mutants in the
wrapper, 13 are caught and 3 set aside by sign-off's rule for a RAM's
pins while idle (the select dropped from the write gate, the read
forced high, the write dropped from the read): the first two are what
``idle_macro`` fires on, and the third shows only in power. The first
draw left one survivor in the top's glue, ``reg_clk`` inverted at the
register port's reset synchronizer, which section 14.4 has listed
since release 1.5 as one that no functional run can see. The new bench ``tests/reg_reset/reg_reset_tb.sv``
releases ``reg_rst_n`` at four points of a ``reg_clk`` cycle with
``clk`` locked at twice ``reg_clk``, and requires the same acknowledge
edge for each; the mutant moves it by one edge. With it the draw is 30
of 30 and 20 of 20 of control. Coverage of the derivative is 100% of
lines and 99.4% of branches (98.8% and 98.0% by the design's own bench),
with no uncovered line or branch in the wrapper. Sign-off's full run of
the derivative's configuration passes its mutant bars.

18.3 Not checked
----------------

- The wrapper check runs one seed in ``make wrapper-check``, with no
  unknown at the inputs and zero delays.
- The memory test's detection of the wrapper's select faults (Table 11
  of the specification) rests on two review runs with planted faults,
  not on a project check.
- The access check counts each macro's enable only; a stray write or
  read pin of a macro that is not enabled is caught only by the
  assertion plants.
- The reg_reset bench runs in the wrapper's mutant configuration only,
  at a fixed period.
- The gap usage target of 90% is missed (97% at 9 gcells), and the cell
  area goal of 436,113 um2 is missed (``tb/pending``).

19 Release 1.10, frame closing symbol
=====================================

Release 1.10 builds the frame closing symbol in the mapper (plan,
section 17; specification, sections 2.1 to 2.5). The locked testbench
and the 43 locked cases are unchanged and pass on the new RTL, since
``CLOSING`` resets to off. The registers case keeps release 1.9's map,
and the new register has a case of its own. The closing symbol is held
by the count check where the mapper runs alone, and by six new runs on
the whole block.

19.1 Count check and its plants
-------------------------------

``make count-check`` runs a second draw, ``closing``: PP1 to PP5 and PP7
in both modes with TR off and on, MISO group 1 or 2 by turns (each mode
has group 2 at odd and at even l), with the closing symbol at l = 3 or
4, and two frames whose only data symbol closes (``FRAME.data_symbols``
0 and 1). The model and the RTL give N_FC cells in each closing symbol
(N_FC - 72 and 72 tones with TR), typed in from the standard's figures
apart from the generator, and every written word equals the model's.
PP6 and PP8 frames with ``CLOSING`` set give their data symbols' counts
in their last symbol. The draw has 34 configurations, 184 symbols and
631,672 words, all equal, and the check takes about 24 s against 15 s.
``make null-timing-check`` runs the same draw: ``fill_done`` follows
the last write by N_null + 2 cycles in all 184 symbols, and with MISO
group 2 the last write is sometimes the held word 1,704.

``make count-planted`` holds thirteen one-line plants, each run on both
draws and required to end as listed in the following table. The three
plants of release 1.8 keep their meaning, and the P2 offset plant now
moves the closing symbol's offset with the P2 symbols'. The ten closing
plants touch the closing logic alone, so each passes the full draw.

.. table:: Table 23. Plants of the closing symbol's terms

   =======================  ===========================================  ==============================================
   Plant                    Change                                       Result in the closing draw
   =======================  ===========================================  ==============================================
   closing_pilot_term       pilots at k mod Dx = 1                       counts differ in all 26 closing configurations
   closing_amplitude        closing pilots at A_CP                       counts pass; words differ in 26
   closing_invert_k         no inversion by k / Dx                       counts pass; words differ in 13, all group 2
   closing_invert_edge      no inversion of the edges by l               counts pass; words differ in 6, group 2 at
                                                                         odd l
   closing_reserved_set     the data symbols' reserved set               with TR, counts differ in 7 (PP1 to PP3),
                                                                         words alone in PP4, PP5 and PP7
   closing_offset           no K_ext offset                              counts pass; words differ in 7, extended mode
                                                                         with TR
   closing_tr_off_cells     P2 set carriers made pilots with TR off      counts differ in 12, all TR off
   closing_pp6              PP6 allowed to close                         counts differ in the 4 PP6 configurations
   closing_pp8              PP8 allowed to close                         counts differ in the 4 PP8 configurations
   closing_last_symbol      the symbol before the last closes            counts differ in all 26 closing configurations
   =======================  ===========================================  ==============================================

The reserved-set plant changes nothing with TR off, where both sets'
carriers hold cells, and the offset plant nothing in normal mode, where
the offset is zero. 13 of 13 plants are caught.

19.2 Runs
---------

The six new runs are generated by ``model/make_closing_cases.py``. Each
map run holds closing carriers worked out from the rules apart from the
model and the generator, typed in and checked against the model when
the case is written: k = 0, Dx, 2 Dx, a multiple of Dx with k / Dx odd,
K_max, a continual pilot of the data symbols on a multiple of Dx (PP1
k = 255, PP4 k = 108, PP7 k = 264), which carries A_SP, and with TR the
first P2 reserved carrier (106 in normal, 154 in extended mode), which
carries zero of class TR. The runs are listed in the following table.

.. table:: Table 24. Frame closing runs

   ========================  ===================================================================
   Run                       What it holds
   ========================  ===================================================================
   ``map_closing``           PP1 extended with TR, closing at l = 3, and PP4 normal without TR,
                             closing at l = 4, where the P2 set's carrier 106 holds a cell
   ``map_closing_group2``    MISO group 2, PP1 normal with TR closing at odd l (edges inverted)
                             and PP7 extended without TR at even l; Alamouti pairs over the
                             closing symbol's cells, one of them on a P2 set carrier
   ``map_closing_sequence``  ``CLOSING`` cleared and set in mid-frame (each acts from the next
                             frame), ``FRAME.data_symbols`` 0 and 1 with the field set (l = 2
                             closes)
   ``map_closing_cut``       PP6 and PP8 with the field set (no closing symbol), a PP5 frame
                             cut by ``cell_frame_start`` 3,000 cells into its closing symbol,
                             and the next frame closing in group 2
   ``closing_ace``           three iterations of ACE and TR over closing symbols with 1,758
                             (PP3 normal, group 1) and 1,920 (PP5 extended, group 2)
                             unmodulated cells of kind data and value zero, OUTER 0 for their
                             constellation; 837 to 963 zero bins a pass get a correction that
                             could move them, and every zero leaves as zero in every pass
   ``closing_register``      reset value, the bits that read zero, every unmapped address one
                             bit from 0x02C, the point of effect, and the core reset (clears
                             it) and the register port's reset (keeps it)
   ========================  ===================================================================

All six pass at two lanes, at one lane and in four states with the
product's 40 earlier runs (``make bench``, ``bench-lanes1`` and
``bench-4state``, 46 of 46 each). ``closing_register``
passes at 8.333 ns too (``make bench-120``). Copies of the RTL with one
fault each were seen to fail the new runs in the run that builds them
and in the review: zeros allowed to move (``closing_ace``), no closing
inversion, no edge inversion, the data reserved set, PP6 and PP8
allowed to close, ``CLOSING`` taken live, continual pilots kept, the
register not cleared by the core reset, a six-bit address decode of
``CLOSING`` (``closing_register``). ``closing_ace`` measures 43,444
cycles a symbol at two lanes and 84,404 at one lane with every frame
closing, against the limit of 93,000.

``make access-check-closing`` runs the access check on ``closing_ace``:
25,462.8 accesses a symbol at both lane counts, equal to the census of
that case, so the three skip rules hold on closing words.

19.3 Netlists, coverage and mutants
-----------------------------------

``make map-netlist`` now plays the seven carrier map runs and the six
closing runs on each final netlist: 13 of 13 on final-15, compact-22
and lp-10 in the clean-clone run signoff-22, which also passed the scan
shift (8 of 8 chains) and the memory test run on each, and proved each
final netlist equal to its RTL and to the frozen RTL of commit bbd3b8a.
Coverage is 100% of lines and 99.4% of branches (98.1% and 97.1% by the
runs that bind at a release, which the closing runs' new branches
lower from 98.8% and 98.0%). The mutant draw over all modules catches
29 of 30 and 19 of 20 of control, as in release 1.9, with the same two
equivalent survivors (``carrier_mapper_cell.sv:87``,
``loop_controller.sv:397``). Every own check of release 1.9 on the RTL
passed on the new RTL: the table check and its plants, the access count
with its plants and scoreboard at both lane counts and in the low-power
derivative, the four-state power-up runs, the assertion plants, the SRAM
model check and the wrapper check with its plants.

19.4 Not checked
----------------

- The closing runs hold their spot carriers at positions taken from the
  same continual and reserved lists as the generator, and their closing
  symbols lie at l = 2 to 4 (the count check's draw too); the longest
  frame's closing symbol was run in the review only.
- No run resets the block in a write to ``CLOSING``, and the locked
  testbench's read-back of the settings registers after a reset in a
  transfer leaves ``CLOSING`` out.
- The unmodulated cells of ``closing_ace`` are QPSK cells only.
- The rules of the closing symbol rest on the public implementation and
  were not compared with the standard's text.

20 Release 1.11, register port crossing
=======================================

Release 1.11 mends three faults of the RTL (plan, section 18). A core
reset reached flops of the ``reg_clk`` front end with no synchronizer
stage, through the reset of the acknowledge synchronizer, a write to
``DROPPED`` left words dropped before it to be counted after it, and the
projector lane's checks fired on contents of its unreset stages after a
core reset. With the crossing, the core's read data gains a clock gate
of its own, closed in reset, and the core access is taken from an idle
flag that the reset clears. The frozen RTL is commit 6d6a968. The
locked testbench is unchanged. Two new cases of it
hold the second and third fault, and a bench of its own holds the
crossing. On the frozen RTL ``make bench`` passes 48 of 48 at two
lanes, the 46 cases of release 1.10 and the two new ones.

20.1 Runs
---------

The two runs are written by ``model/make_reset_cases.py`` (``make
cases``). ``make bench`` runs them with the others, and they form a
sixth bench of every sign-off configuration. They are listed in the
following table, with cycles at two lanes and seconds as in Table 3.

.. table:: Table 25. Runs of release 1.11

   ===============  ==================================================================  =========  =======
   Run              Coverage                                                            Cycles     Seconds
   ===============  ==================================================================  =========  =======
   ``drop_clear``   both inbound buses drop for 600 cycles in the start hold-off,       32,018     0.36
                    ``DROPPED`` written 40 cycles after the last drop and read
                    1,300 cycles later, then three drops counted; a write in the
                    middle of the drain of 1,000 double drops; the first part again
                    after the hold-off
   ``reset_tones``  seven core resets of 80 ns, one to ten cycles after a correction    412,832    4.0
                    word that holds a large reserved tone, in the second correction
                    pass of a P2 symbol at ``TR.gain`` 255 and ``TR.limit`` 1,200 to
                    2,047; after each a new frame at ``TR.limit`` 0 to 100
   ===============  ==================================================================  =========  =======

In ``drop_clear`` each read of ``DROPPED`` after a write must return 0,
and the ``DROPPED`` check of Table 4 then holds the count of the later
drops. The locked testbench cannot place a write at a known core access
cycle, so no word is dropped near a write.

In ``reset_tones`` the cells of the P2 symbols span the whole 12-bit
range at clip level 1, so that the corrections span it too and reserved
tones reach 1,000 or more in the first iteration. Each reset leaves the
tone's cell in an unreset stage of the projector lane: in the stage
that the checks read (three cycles after the word, or four for an even
bin at one lane) or in an earlier or later one. A run in which an
assertion of the RTL fires fails on its exit status (section 16).

20.2 Crossing check
-------------------

``make crossing-check`` runs ``tests/reg_cross/reg_cross_tb.sv``, a
bench of the whole block with register transfers and no loop or cell
traffic, in the simulator and in Verilator, at two lanes and at one lane
(four runs, about 50 s). Each trial starts both clocks afresh from full
resets, so that every trial meets the same phase of ``clk`` and
``reg_clk``, and runs six transfers on ``FRAME``, writes and reads by
turns. ``rst_n`` falls for 100 ns at one offset from the ``reg_clk``
edge that launches the third transfer, a write, or the fourth, a read.
The offsets cover the whole transfer and its return to idle at 0.5 ns
steps and fall 0.05 ns before each rising ``reg_clk`` edge, 572
positions for each transfer and 1,144 trials in all.

A monitor fails a trial where the front end's ``done``, ``finish``,
``idle`` or ``read_done`` changes between two rising ``reg_clk`` edges,
since such a change has come straight from the ``clk`` domain. Where one
changes within 1 ns before an edge, the trial is run again for each
other value that the flops it feeds (``request_q``, ``ack_q``,
``load_enable_q``, ``read_data_q``) could take there, deposited just
after that edge, as a metastable input can resolve. Every trial also
checks the following at the ports and at the core:

- ``reg_ack`` rises once in each transfer, and rises and falls within
  10 us;
- every core access has the address, direction and data of its
  transfer, and a transfer clear of the reset has exactly one;
- a read returns the value of one of its own core accesses, and the
  expected value where it is clear of the reset;
- the core's read data is stable for a whole ``reg_clk`` period before
  the edge that loads it;
- the front end's four flops follow a model of the handshake at every
  edge.

The bench also fails where no trial has ``rst_n`` falling 0.05 ns
before the edge that finishes a transfer while ``reg_ack``,
``request_q``, ``ack_q`` and the synchronized acknowledge are high and
``reg_req`` is low, where no trial has it within 1 ns before an edge
while the synchronized acknowledge is high, or where the sweep misses a
phase of the transfer. It reads the front end's signals by their RTL
names, and runs on the RTL only, so it is no sign-off bench: the mutant
draws take the design flattened, where those names do not stand.

The bench prints the outcome of each offset. On the frozen RTL the
outcomes are those of the interface, Table 6, at both transfers, as the
following table gives. Offsets are from the ``reg_clk`` edge that
launches the transfer. Without a reset ``reg_ack`` rises at +160 ns and
falls at the finishing edge, +220 ns.

.. table:: Table 26. Outcome of a core reset in a register transfer

   ===============  ==========================================  ===================================================
   ``rst_n`` falls  Phase                                       Outcome
   ===============  ==========================================  ===================================================
   +1 to +140 ns    request and core access                     no ``reg_ack`` until the core is out of reset; the
                                                                transfer is served after it, so a write acts on the
                                                                reset value and a read returns the reset value
   +140 to +160 ns  acknowledge in the synchronizer's second    ``reg_ack`` rises at the first ``reg_clk`` edge
                    stage                                       after ``rst_n`` falls, is held, and the transfer is
                                                                served again after the reset
   +160 to +200 ns  ``reg_ack`` high, ``reg_req`` not yet seen  held through the reset and served again
                    low
   +200 to +220 ns  ``reg_req`` seen low                        ended as usual; a write is then undone by the reset
   +220 to +240 ns  return to idle                              ended before the reset; the next transfer, launched
                                                                at +240 ns, is served after the reset
   ===============  ==========================================  ===================================================

``make crossing-planted`` runs the bench in the simulator at two lanes
on copies of the RTL, each with one plant listed in
``tests/reg_cross/plants.txt``, and passes only where the run fails
with every message listed for its plant. ``ack_sync_reset`` clears both
stages of the acknowledge synchronizer by the core reset again, and
must show a decision signal changed between edges, ``reg_ack`` still
high 10 us after ``reg_req`` fell, and a read that returned a value of
none of its accesses. ``read_gate`` opens the core read data's clock
gate in reset, as the access gate is, and must show the read data
changed within a ``reg_clk`` period of the edge that loads it. Both were
caught. ``make crossing-check`` and ``make crossing-planted`` run in
``ci-function``.

20.3 Before and after the mend
------------------------------

The new runs and the crossing check were run on the RTL of release
1.10 (commit 8bd7262) and on the frozen RTL, with the results in the
following table.

.. table:: Table 27. New checks on the RTL of release 1.10 and of release 1.11

   ==============================  =================================================  =============================
   Run or check                    Release 1.10 (8bd7262)                             Release 1.11 (6d6a968)
   ==============================  =================================================  =============================
   ``drop_clear``, two lanes       ``DROPPED`` read as 558 where 0 is expected        passes, 32,018 cycles
   ``drop_clear``, one lane        ``DROPPED`` read as 558                            passes
   ``drop_clear``, four states     ``DROPPED`` read as 556                            passes
   ``reset_tones``, two lanes      ``moved_exact`` and ``tone_bound`` fire after 3    passes, 412,832 cycles
                                   of the 7 resets
   ``reset_tones``, one lane       both fire after 3 of the 7 resets                  passes, 800,665 cycles (7.2 s)
   ``reset_tones``, four states    both fire after 3 of the 7 resets; every word of   passes
                                   the run is right
   Crossing check, simulator,      630 changes between edges, 60 split trials of      no change between edges, no
   two lanes and one lane          which 15 fail, 591 failures                        split trial, passes
   Crossing check, Verilator,      stopped by the front end's assertion               passes
   two lanes and one lane          ``acknowledge without a request`` at the first
                                   split with ``request_q`` low and ``ack_q`` high
   ==============================  =================================================  =============================

On the RTL of release 1.10 twelve of the failing split trials lie at
the finishing edge. With ``request_q`` low and ``ack_q`` high the port
hung (``reg_ack`` still high 10 us after ``reg_req`` fell). With
``request_q`` high and ``ack_q`` low ``reg_ack`` fell, the next
transfer was not loaded and the core served the old one in its place,
so a read after the write returned 0x22 and a write after the read was
lost. The other three lie at the edge at which a read is acknowledged,
where ``ack_q`` rose with the read data flop not yet loaded and the
read returned 0x22. On the frozen RTL 54 trials have ``rst_n`` falling
within 1 ns before an edge while the synchronized acknowledge is high,
and none of them changes a decision signal between edges.

All 24 assertions of the RTL were read after the projector's change:
each reads only reset signals, ports, or unreset stages under a valid
bit that the reset clears.

In the clean-clone run signoff-24 the bench passed in every
configuration, on the RTL and, in sign-off's netlist runs, on the
synthesized and final netlists. Coverage is 100% of lines and 99.4% of
branches (98.1% and 97.1% by the design's own runs, which bind at a
release). The mutant draws caught 29 of 30 over all modules and 19 of
20 in control logic, whose survivors are release 1.10's two known
equivalent mutants; by the design's own runs alone they catch 27 of 30
and 19 of 20.

20.4 Not checked
----------------

- The locked testbench cannot place a write at a known core access
  cycle, so ``drop_clear`` drops no word near a write. The row of the
  interface's Table 6 on words dropped around a write to ``DROPPED`` is
  held by the drop-write check (section 20.5), on the RTL only, at
  one ``clk`` period and phase, with one word in each trial and counts
  of at most two. Its requests reach the synchronizer at least 1 ns
  clear of a ``clk`` edge, so no trial has an access cycle left to
  metastability, and it runs in no netlist simulation.
- The glitch that the idle flag removes is checked in the netlists by
  their structure. With the access taken from the inverted
  acknowledge, a core reset that cleared the acknowledge flop before
  the synchronized request could open the read data's clock gate for a
  moment. The read-gate check (section 20.6) shows in the synthesized,
  placed and final netlists that the gate's enable is a glitch-free AND
  of two flops that the core reset clears, so a core reset can only
  make it fall. It is a structural check and not a timing simulation.
  In a zero-delay simulation both flops clear at the same instant, so
  no run shows the hazard or its absence, and no run simulates the
  cells' delays, the gate's latch or the reset tree in a reset.
- ``reset_tones`` is not in ``make reset-random``. Run by hand in that
  mode, two states from a random start with seeds 1 to 8, it fired
  ``tone_bound`` at seed 4 on the first ``clk`` edge with ``rst_n``
  low. That start left the datapath reset released with no reset edge,
  so the reset never cleared the projector's in-flight bits. This is an
  effect of the simulator's start, not of the design.
- The crossing bench runs one ``clk`` period and phase by default, the
  same in every trial: 9.708 ns, with the first rising ``clk`` edge
  3 ns after the start of a trial and the first rising ``reg_clk`` edge
  10 ns after it. ``+period_ns`` and ``+clk_phase_ns`` set others, and
  neither ``make crossing-check`` nor sign-off's bench sweeps them.
- The crossing bench runs on the RTL only, and models a metastable flop
  as resolving to either value at the edge, not later.
- CI runs both checks on the synthesized and placed netlists only,
  since it lays out no final netlist (runs ci-36 and ci-37).

20.5 Drop-write check
---------------------

``make drop-write-check`` runs ``tests/drop_write/drop_write_tb.sv``, a
bench of the whole block driven at its ports, in the simulator and in
Verilator, at two lanes and at one lane (four runs of under a second
each, 49 s with the two Verilator builds). No symbol is requested,
so both inbound windows stay closed, and a word on ``loop_time`` or
``loop_corr`` without ``_start`` is dropped and counted. The bench makes
both clocks itself, ``clk`` at 9.708 ns from 3 ns and ``reg_clk`` at
20 ns from 10 ns, and so knows every edge in advance. A reference write
gives the crossing's latency: its core access falls in the ``clk`` cycle
after the first ``clk`` edge that follows the second rising ``reg_clk``
edge after the launch.

Each trial writes ``DROPPED`` and reads it as 0, then launches a write
to ``DROPPED`` at a ``reg_clk`` edge whose request reaches the
synchronizer at least 1 ns clear of a ``clk`` edge. It places one word
on the time bus, the correction bus or both in one ``clk`` cycle from
six before to three after the predicted core access, and reads
``DROPPED`` over the port at least 12 cycles after the word. A trial
without the write gives the count of the same word. The 33 trials run
in the start hold-off and again after it, where the drop backlog's
clock is gated, 66 in each run. The count is judged at the port alone. The bench reads
the register file's write access, the windows' drop flags and the
hold-off by name, and fails a trial where the write had other than one
core access, where the access is not in the predicted cycle, or where
the word was not on its bus in the intended cycle and dropped in the
next. It also fails where an offset of a bus is not reached in either
part. These reads by name keep it on the RTL, and out of sign-off.

In run dropw-1 (commit cfcefda) all four runs passed, with the same
counts in each, as the following table gives. An offset is the cycle in
which the word is on its bus, counted from the cycle of the write's
core access. The stage is where the word's drop stands during the
access cycle.

.. table:: Table 28. DROPPED after a write, by the offset of one dropped word

   ==========  =============================================  ======  ==========  ====
   Offset      Stage in the access cycle                      Time    Correction  Both
   ==========  =============================================  ======  ==========  ====
   -6 to -4    counted before the access                      0       0           0
   -3          drop pulse                                     0       0           0
   -2          drop flag                                      0       0           0
   -1          window's port register                         0       0           0
   0 to +3     on its bus, or later                           1       1           2
   no write    .                                              1       1           2
   ==========  =============================================  ======  ==========  ====

This is the interface's rule: a word on its bus before the cycle of the
write's core access is never counted, and one from that cycle on is
counted. Both words of a cycle in which both buses drop are counted,
the second through the backlog.

``make drop-write-planted`` runs the bench in the simulator at two
lanes on copies of the RTL, each with one plant listed in
``tests/drop_write/plants.txt``, and passes only where the run fails
with every message listed for the plant. A last run places every word
one cycle late on the RTL itself and must fail on the scenario check.
The plants are given in the following table. All seven were caught in
dropw-1 (2 s).

.. table:: Table 29. Plants of the drop-write check

   ================  ===================  ================================================  ==============================
   Plant             File                 Change                                            Failing trials
   ================  ===================  ================================================  ==============================
   ``count_kept``    register_file.sv     a drop pulse in the clear's cycle is counted      -3, and -4 on both buses
   ``pulse_kept``    loop_controller.sv   the drop pulse is not cleared                     -2, and -3 on both buses
   ``drop_kept``     loop_controller.sv   the drop flags are not cleared                    -1 (2 on both buses)
   ``backlog_kept``  loop_controller.sv   the backlog is not emptied                        -2 on both buses
   ``clear_level``   register_file.sv     the loop's clear is held while the synchronized   0 to +3 read 0
                                          request is high
   ``access_held``   register_file.sv     ``idle_q`` held at 1, so the access lasts as      the reference write has 14
                                          long as the request                               core accesses
   misplaced         bench                every word one cycle late (``+place_shift=1``)    every offset not reached
   ================  ===================  ================================================  ==============================

The first four count a word from before the access, each at one stage
of the count. ``clear_level`` misses the access cycle's word and the
three after it. Both targets run in ``ci-function``.

20.6 Read-gate check
--------------------

``make read-gate-check`` runs ``tests/read_gate/read_gate_check.py`` on
the synthesized and final netlists of the build folder, with the cell
functions of the kit's typical Liberty. It is a structural check of the
netlist and not a timing simulation. It finds the core read data's
clock gate (``u_regs.u_file.u_read_gate.u_icg``) by name and traces each
of its enable pins back through combinational cells to flops and ports,
with ``scan_en`` and ``scan_mode`` at 0. It passes where the following
hold:

- the test enable is 0 in function, from ``scan_en`` alone, and the
  gate then follows its other pin;
- that pin depends on exactly two flops, the request synchronizer's
  second stage and ``idle_q``, each through its Q output, and is their
  AND;
- every cell pin on the way is unate with the constants applied, and
  each flop reaches every net of the cone with one sign, so that while
  both flops fall or hold every net changes at most once and the enable
  can only fall, whatever the cells' delays;
- both flops have an asynchronous clear on one pin low and no set, and
  that pin is the output of the core reset synchronizer (through its
  ``scan_mode`` bypass at 0), whose last stage is cleared by ``rst_n``
  in the same way.

A missing netlist, a cell without a Liberty function, a clock gate or a
macro in a cone, a net with two drivers, an open pin or a loop fails
the check. The results are given in the following table. The product's
netlists of run rgate-1 (commit d97036a) were built in the workspace
with ``make final VARIANT=product THREADS=4`` and equal those of
final-16 in the clean clone cc24 byte for byte. Run rgate-2 read the
clone's placed netlists, which CI checks, and the derivatives' final
netlists of compact-23 and lp-17. Run rgate-3 read the final netlists
of release 1.12's compact-26 and lp-33 from the clean clones of
signoff-26 and signoff-27.

.. table:: Table 30. Read-gate check of the netlists of releases 1.11 and 1.12

   ==============================  =======  ======================  ===================  ======
   Netlist                         Run      Enable                  Reset paths, cells   Result
   ==============================  =======  ======================  ===================  ======
   Product, synthesized            rgate-1  and2                    2 and 2              passes
   Product, final (final-16)       rgate-1  and2                    18 and 20            passes
   Product, placed                 rgate-2  and2                    18 and 20            passes
   Compact, placed and final       rgate-2  nand2 and inverter      13 and 12            passes
   Low power, placed               rgate-2  and2                    22 and 22            passes
   Low power, final (lp-17)        rgate-2  and2                    23 and 23            passes
   Compact, final (compact-26)     rgate-3  nand2 and inverter      11 and 9             passes
   Low power, final (lp-33)        rgate-3  and2                    10 and 10            passes
   ==============================  =======  ======================  ===================  ======

The reset paths are the buffers and the ``scan_mode`` bypass between
the core reset synchronizer and the reset pins of the request stage and
``idle_q``. ``make read-gate-planted`` plants each fault of
``tests/read_gate/plants.txt`` in a copy of every netlist that the
check reads, with ``tests/read_gate/plant_netlist.py``, and passes only
where the check fails with the plant's message. The plants are given in
the following table. All 8 on the product's synthesized and final
netlists were caught in rgate-1 (20 s), and all 24 on the six netlists
of rgate-2.

.. table:: Table 31. Plants of the read-gate check

   ==================  ========================================================  ===========================================
   Plant               Change                                                    Message
   ==================  ========================================================  ===========================================
   ``idle_inverted``   an inverter between ``idle_q`` and the enable             the enable is not the AND of the two flops
   ``ack_inverted``    the enable takes the core acknowledge flop's inverted     the enable depends on ``ack_q``'s Q_N
                       output, 1 in reset, in place of ``idle_q``, as in
                       release 1.10
   ``hazard_term``     a term ``request & !request`` joined to the enable by     the request reaches a net both inverted
                       an OR, which leaves its function as it was                and not
   ``idle_unreset``    ``idle_q``'s reset pin tied high                          the reset pin depends on no flop or port
   ==================  ========================================================  ===========================================

CI builds no final layout, so ``ci-function`` runs both targets on the
product's synthesized netlist and on the three placed netlists. The
check reads the enable and the resets of the read data gate alone. It
does not read the access gate, which is open in reset by design, the
gate's latch, the clock tree after it or the read data flops.
