# Tarvos-FB

Tarvos-FB is a DVB-T2 frame builder for either transmitter group of a
MISO exciter. It maps interleaved cells with their pilots into 8K symbols
(normal and extended carrier mode, 8 MHz channels), holds them in two
symbol buffers of four 1024x64 SRAMs each, and reduces their peak power
with active constellation extension (ACE), L1-ACE and tone reservation in
one to three iterations through the transform neighbor. It reads and
writes the SRAMs only where an access can change a buffer word or a
port value. A memory BIST,
started and read through the register port, tests every word of the
eight SRAMs with March C- at the core clock. It is one flat block,
`tarvos_fb`, on IHP SG13G2 with a restricted cell list, signed off at
103 MHz and, on the same layout, as a 120 MHz grade. A compact
derivative of the same design, in a square slot of 1,980 by 1,980 um,
is signed off at 103 MHz beside it.

| Product, 1,813 x 2,720 um (final-13) | Compact derivative, 1,980 x 1,980 um (compact-18) |
|---|---|
| <img src="doc/images/tarvos_fb_final.png" width="300"> | <img src="doc/images/tarvos_fb_compact_final.png" width="300"> |
| <img src="doc/images/tarvos_fb_gap_congestion.png" width="300"> | <img src="doc/images/tarvos_fb_compact_gap_congestion.png" width="300"> |

Both layouts hold eight SRAMs in four rows at the south-west, channel
registers at their pins and the clock trunk in the east column. The
product keeps the mapper, clipper and register port in its north
region. The derivative's north band is 193 um high, so its mapper
stands in channel B and the north band and its clipper in the east
column. In both, the memory BIST's two compares stand in two small
boxes in channel B. The lower pictures give the share of the vertical
tracks (Metal2 and Metal4) that global routing uses in each gcell,
blue at none, green at half, yellow at 90% and red at full, with the
column gap between the white lines and the macros in grey (`make
gap-picture`); the yellow stripes are the power straps' via stacks.

## Status

This is release 1.7. Its layouts were signed off from commit 8aeb2b5
(run signoff-18, a clean clone); later commits change records and
documents only. It is the power release that follows the `tool:` row of
release 1.6: counted once per access, the SRAMs drew more than half of
the block's power. Release 1.7 leaves out the SRAM accesses that change
no buffer word and no port value, and rebuilds both layouts from the
new RTL (plan, section 14, reviewed before the RTL: design review,
section 10):

- The mapper no longer writes the null words between the two halves of
  the carrier range (687 words in normal and 639 in extended mode), but
  spends their cycles as before; the loop sends them as null cells
  without reading them; the projector neither reads nor writes them.
- The projector neither reads nor writes a word whose corrections are
  zero, and writes back only a cell that its rule moved.
- Every port keeps its behavior in every cycle: a differential run
  drives release 1.6's RTL beside the new one through every case of the
  locked testbench at both lane counts and compares every output in
  every cycle (`make diff-check`).

Per symbol of the workload the SRAMs take 26,747 accesses in place of
45,056, and the macros draw 5.98 mW at 103 MHz by the per-access count
(10.54 mW in release 1.6; goal 8.0 mW). Without the savings that rest
on the testbench's data (zero and unchanged corrections) they would
draw 8.78 mW, or 8.90 mW in extended mode.

The RTL of this release (commit 1f0d59c) is the frozen RTL:
`make equivalence-frozen` proves each final netlist equal to it. It
supersedes the frozen RTL of release 1.5 (43e3587), which made every
access.

The clean-clone run signoff-18, `make signoff` on a fresh clone of
commit 8aeb2b5, built both layouts once and gave **SIGNOFF PASS** in all
three configurations with their records (28 checks each, the lock not
applicable outside the workspace), in 1 h 13 min 52 s, and every own check of both
layouts passed (`make checks`: 21 of 21 for the product, 11 of 11 for
the derivative). Both final DEFs equal, line by line, those of the
workspace's runs final-13 and compact-18. The release runs release-17,
release-18 and release-19, `signoff run --release` of each
configuration, passed all 30 checks each. CI (`.ci/run` on a fresh
clone with an empty HOME) passed 4 of 4 steps in 690 s (run ci-27 at
abfb83f, the release's documents; ci-26 at 8aeb2b5 in 783 s). As releases of over 10,000 cells they leave out
the kit's extra DRC rules, and the blocks carry no metal fill, so
density is left to the chip. `make handoff` built the views of both
layouts (runs handoff-16 and handoff-17). Every check of the product's
views passed. Of the derivative's, the timing model of shift mode
failed its comparison with flat timing: it asks 24 ps (typical) and
21 ps (fast) more recovery time at `rst_n` than flat timing does,
against a tolerance of 20 ps. Every other check passed, and the supply
pins of both layouts equal release 1.6's.
Figures come from signoff-18 unless a row names another run.

Two goals of the release are missed, and the `tool:` row of
`tb/pending` gives them: counted once per access (`make sram-power`),
the product draws 13.59 mW on the workload at 103 MHz against its goal
of 11.5 mW, and 15.81 mW at 120 MHz against 13.4 mW (the derivative
14.20 mW). Sign-off's own power check, which weighs the SRAM's access
states as if independent, gives 8.26, 9.59 and 8.87 mW. Both counts are
estimates from a simulation's activity. The fill and the read passes of
the carrier words alone need more than the goal leaves for the macros
(plan, section 14.6).

Release 1.6 is commit 97aab5a, release 1.5 commit b65ca81, release 1.4
commit 80793a7, release 1.3 commit 19b78ca, release 1.2 commit 99ae92c,
release 1.1 commit f67ce20 and release 1.0 commit 567f82e. Each stays
buildable from its commit with `make signoff` (`git checkout 97aab5a &&
make signoff` rebuilds release 1.6).

| Target | Limit | Product, 103 MHz | Product, 120 MHz | Derivative, 103 MHz |
|---|---|---|---|---|
| Setup, every mode and corner | no violation | +1.532 ns | +0.157 ns | +1.485 ns |
| Hold, every mode and corner | no violation | +0.080 ns (fast) | +0.080 ns | +0.078 ns (fast) |
| SRAM read at the grade's period | positive | +1.530 ns | +0.155 ns | +1.480 ns |
| Clock insertion delay, every corner | 2.7 ns at most | 2.590 ns (clk, slow) | same layout | 2.602 ns (clk, slow) |
| Clock skew, every corner | 0.6 ns at most | 0.383 ns (clk, slow) | same layout | 0.499 ns (clk, slow) |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.488-2.590, reg_clk 2.606-2.652 ns | same layout | clk 2.447-2.580, reg_clk 2.555-2.600 ns |
| Macros on the workload, per access (`make sram-power`) | release goal 8.0 mW at 103 MHz | 5.98 mW | 6.97 mW | 5.99 mW |
| Macros without the data's savings (plan 14.1) | for the chip's budget | 8.78 mW (8.90 extended) | 10.23 mW (10.37) | 8.78 mW (8.90) |
| Power, workload run, per access | 11.5 mW; 13.4 mW at 120 MHz | 13.59 mW (missed) | 15.81 mW (missed) | 14.20 mW (missed) |
| Power, workload run, by sign-off | 11.5 mW; 13.4 mW at 120 MHz | 8.26 mW | 9.59 mW | 8.87 mW |
| Clock, sequential and combinational against release 1.6 | release goal +0.10 mW | -0.67 mW | -0.77 mW | -0.35 mW |
| Cell area | 436,113 um2 at most; release goal 422,000 um2 | 415,240 um2 | same layout | 417,303 um2 |
| Worst gcell of the column gap after global routing | release goal 90% | 87% | same layout | 77% |
| Hold buffers | under 8%; goal 3% | 711, 1.39% | same layout | 965, 1.90% |
| Final netlist against the RTL and the frozen RTL of release 1.7 | equal | equal | equal | equal |
| Static IR drop on the workload; with the macros at 8.90 mW | 3% per rail | 0.049%; 0.049% | 0.057% | 0.040%; 0.040% |
| Supply current density at the macros' budget (own check, technology LEF) | within the limit | 18.7% of a rail's limit | | 35.8% |
| Unapproved instances at synthesis, tree, routing, final | 0 | 0, 0, 0, 0 | same layout | 0, 0, 0, 0 |
| Scan chains of the final netlist, with capture | every chain | 8 of 8 | same layout | 8 of 8 |
| Memory BIST on the final netlist, clean and with a fault | pass | pass | same layout | pass |
| Ports against release 1.6 in every cycle (`make diff-check`) | no difference | 73 of 73 runs | same RTL | same RTL |
| SRAM accesses against the census (`make access-check`) | equal | every pass equal, both lane counts | same RTL | same RTL |
| No unknown at a port, the clipper or an SRAM, from power-up and reset | none | none (`make xcheck-power`, 15 of 15) | none (`make xcheck-120`) | same RTL |
| Clock-ratio runs at the grade's period | pass | pass | 5 of 5 at 8.333 ns (`make bench-120`) | as the product |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles |
| Die area | product 4,930,000 to 4,935,000 um2; slot 3,920,400 um2 | 4,932,847 um2 | same layout | 3,920,400 um2 |
| Footprint, signal and supply pins | those of release 1.6 | unchanged (LEF check, 337 pins, supply pins) | same layout | unchanged (LEF, DEF, slot, supply pins) |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| Global route overflow before detailed routing | none | 0 | same layout | 0 |
| Coverage, lines and branches | 90% | 100% and 99.6% (98.8% and 98.2% by the runs that bind at a release) | same bench | same bench |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (28 of 30 by the runs that bind); 27 of 30, 20 of 20 drawn in the BIST unit | same bench | same bench |
| Synthesized size | about 32,000 cells (estimate) | 19,802 cells at 8.333 ns | same netlist | 19,946 cells at 9.708 ns |

The figures of this release against release 1.6 are given in the
following table (plan, section 14.7; run record of release 1.7).

| Figure | Product, 1.6 / 1.7 | Derivative, 1.6 / 1.7 |
|---|---|---|
| SRAM accesses a workload symbol: fill writes | 4,096 / 3,409 | same |
| Symbol and output pass reads (each of four) | 4,096 / 3,409 | same |
| Correction pass reads (three passes) | 4,096 / 2,565, 2,566, 2,567 | same |
| Correction pass writes (three passes) | 4,096 / 807, 753, 445 | same |
| Macros, per access, 103 MHz | 10.54 / 5.98 mW | 10.54 / 5.99 mW |
| Macros, per access, 120 MHz | 12.28 / 6.97 mW | |
| Macros, by sign-off, 103 MHz | 1.75 / 0.65 mW | 1.75 / 0.65 mW |
| Clock, sequential, combinational | 2.27, 4.48, 1.53 / 2.02, 4.26, 1.33 mW | 2.39, 4.54, 1.64 / 2.46, 4.34, 1.42 mW |
| Total per access, 103 MHz | 18.82 / 13.59 mW | 19.11 / 14.20 mW |
| Total per access, 120 MHz | 21.89 / 15.81 mW | |
| Total by sign-off, 103 MHz / 120 MHz | 10.03 / 8.26 mW; 11.65 / 9.59 mW | 10.32 / 8.87 mW |
| Energy a workload symbol, per access, all classes | 8.34 / 6.02 uJ | 8.47 / 6.29 uJ |
| Energy a symbol over the floor, per access (integration 17.2) | / 4.77 uJ | / 4.85 uJ |
| Memory test, by sign-off / per access, 103 MHz | 14.29 / 14.18 mW; / 30.03 mW | 14.61 / 14.58 mW; / 30.42 mW |
| Cell area | 417,308 / 415,240 um2 | 420,435 / 417,303 um2 |
| SRAM read at 8.333 ns | +0.070 / +0.155 ns | |
| Worst paths at 9.708 ns, slow: SRAM read, SRAM inputs | +1.445, +6.120 / +1.530, +5.678 ns | +1.493, +5.370 / +1.480, +6.479 ns |
| Buffer read, BIST requests, clipper | +3.143, +3.561, +2.100 / +3.812, +3.362, +1.852 ns | +2.829, +2.814, +1.632 / +2.963, +2.663, +1.593 ns |
| Loop in and out, cell in and out | +4.255, +3.891, +2.566, +3.629 / +4.433, +3.909, +2.492, +3.359 ns | +4.400, +4.143, +1.638, +3.392 / +4.110, +4.095, +1.603, +3.871 ns |
| reg_clk to clk, clk to reg_clk | +4.103, +8.091 / +3.666, +7.400 ns | +3.069, +7.695 / +3.320, +8.391 ns |
| Hold buffers | 643 / 711 | 976 / 965 |

The following table compares the two layouts at 103 MHz. The path
classes are the worst setup path of each class at the slow corner from
`make path-classes` on sign-off's parasitics (plan, section 14.7).

| Figure | Product | Derivative |
|---|---|---|
| Die area / core area | 4,932,847 / 4,812,808 um2 | 3,920,400 / 3,807,812 um2 |
| Utilization, cells and macros over the core | 52.5% | 66.4% |
| SRAM read into its capture register | +1.530 ns (+0.155 ns at 8.333 ns) | +1.480 ns |
| SRAM address and data in | +5.678 ns | +6.479 ns |
| Buffer requests (loop, projector, mapper into the buffers' registers) | +3.088 ns (+1.713 ns at 8.333 ns) | +2.541 ns |
| Projector stages | +1.711 ns (+0.336 ns at 8.333 ns) | +1.511 ns |
| Buffer read, and BIST compare | +3.812 ns (+2.437 ns at 8.333 ns) | +2.963 ns |
| BIST requests into the buffers' registers | +3.362 ns (+1.987 ns at 8.333 ns) | +2.663 ns |
| Clipper bound | +1.852 ns | +1.593 ns |
| Loop inputs, outputs | +4.433, +3.909 ns | +4.110, +4.095 ns |
| Cell inputs, outputs | +2.492, +3.359 ns | +1.603, +3.871 ns |
| Register-port crossing, reg_clk to clk, clk to reg_clk | +3.666, +7.400 ns | +3.320, +8.391 ns |
| clk insertion, slow / typ / fast | 2.207-2.590 / 1.362-1.620 / 0.895-1.086 ns | 2.103-2.602 / 1.293-1.639 / 0.847-1.086 ns |
| clk skew, slow / typ / fast | 0.383 / 0.258 / 0.191 ns | 0.499 / 0.346 / 0.239 ns |
| clk port registers, slow / typ / fast | 2.488-2.590 / 1.531-1.612 / 1.004-1.085 ns | 2.447-2.580 / 1.547-1.595 / 0.987-1.061 ns |
| reg_clk, slow / typ / fast | 2.606-2.652 / 1.620-1.648 / 1.084-1.101 ns | 2.555-2.600 / 1.580-1.611 / 1.053-1.071 ns |
| Clock network / sequential / combinational / macros (sign-off) | 2.02 / 4.26 / 1.33 / 0.65 mW | 2.46 / 4.34 / 1.42 / 0.65 mW |
| Tie cells | 513 | 510 |
| Signal wire | 1,872,901 um | 1,986,689 um |

The continual-pilot, reserved-carrier and frame-level PN tables are
stand-ins of the standard's size and shape, generated by
`scripts/gen_tables.py`, because the standard's text was not at hand;
the specification says so in section 2.3.

## Work closed and open

Closed: the first full pass to GDS with sign-off and the RTL freeze;
the cases of the plan review (doc/design_review.rst, R1 to R6 and S1 to
S6); the closure findings C1 to C4; the hand-off views and the
integration datasheet (release 1.0); the power recovery of release 1.1
(findings P1 to P9, plan section 8); release 1.2, the clipped-sample
count as an ECO on the 1.1 layout (findings E1 to E11, plan section 9);
release 1.3, the 120 MHz grade (findings G1 to G6, plan section 10);
release 1.4, the compact derivative (findings H1 to H18, plan section
11); release 1.5, the memory BIST (findings J1 to J12 and K1 to K12,
design review section 8; verification, section 14; integration,
section 15); release 1.6, the column gap's margin and shared tie cells
(findings L1 to L7, design review section 9; plan section 13); and
release 1.7, the SRAM accesses that change nothing (findings M1 to M15,
design review section 10; plan section 14; verification, section 16;
the chip's power figures by both counts, floor and energy per symbol,
drop at the macros' budget and supply current density, integration
section 17). Release 1.6's open item on the product's clock power
(+0.08 mW over release 1.5) no longer applies: the clock network fell
to 2.02 mW, against 2.27 mW.

Open:

- By the per-access count the power goals are missed: 13.59 against
  11.5 mW at 103 MHz and 15.81 against 13.4 mW at 120 MHz (derivative
  14.20 mW). Sign-off's power check weighs the SRAM's access states as
  if independent (`tool:` row in `tb/pending`); the macro goal of this
  release, 8.0 mW by the per-access count, is met (5.98 mW).
- The macros' 5.98 mW rests on the testbench's data: its neighbor
  returns another bin's residue, so many corrections are zero. Without
  those savings the macros draw 8.78 mW (8.90 mW in extended mode),
  over the 8.0 mW goal; the chip's budgets take that figure
  (integration, section 17.3).
- The derivative's shift-mode timing model gives `rst_n` a recovery
  check 24 ps (typical) and 21 ps (fast) above flat timing, over the
  hand-off check's tolerance of 20 ps (handoff-17). The model is the
  pessimistic side; its cause inside the router's model writer was not
  traced. The product's views, and the derivative's in function mode,
  agree within the tolerance.
- The continual-pilot, reserved-carrier and PN tables are stand-ins
  until the standard's text is at hand.
- The sign-off draw places no mutant in the new skip logic. Mutants
  that only add an access would survive the locked testbench; the
  access-count check's plants answer each class (verification, section
  16.5). The written-word scoreboard sees extra reads only, and the
  differential run is two-state.
- The access count is held to the census on the workload only; the
  census models no restart, no reset inside a pass and no abandoned fill.
- Current density is checked on supply nets only, against the
  technology LEF's limits at minimum width; the kit's layout-rules
  document could not be read on this machine. Signal nets' current
  density and crosstalk are not checked.
- The router's tree builder and repairs give every tied SRAM pin its
  own tie cell again (`tools/README.rst`); the flow shares them again
  after each such stage, and only `make check-ties` on the final DEF
  shows that they stay shared.
- Synthesis area moves by about 2% with any change of the RTL text;
  release 1.7 synthesizes at high effort, and the cell-area margins are
  6,760 um2 (product) and 4,697 um2 (derivative).
- `bist_clean` fails at 8.333 ns (it cannot place its second test's
  status read); the BIST runs stay at 9.708 ns in the bench, and the
  120 MHz test power takes the first test of `bist_netlist`.
- The memory BIST does not test retention, coupling between SRAMs, the
  SRAMs' own BIST port, or the read select registers (scan tests
  those); coupling within a word is detected by type only. No run
  places a fault in the capture or read select registers, and the
  hand-back of the buffers under `scan_mode` is not observed.
- The timing models time the reset pins by their recovery checks, not by
  the block's reset bounds. The stand-alone SDC's credit per output was
  shown to replace the first delay in the router's timer only.
- The clock-ratio runs at 8.333 ns run at the right period only because
  the two-state simulator takes the first `+period_ns`, and sign-off
  runs both extra benches in coverage and mutants only.
- The scan test runs without delays and masks the bits fed by SRAM read
  data, which the memory BIST tests. The load-cycle test of `CLIPPED`
  rests on the synchronizer latency of the RTL.
- The loop windows' port registers load in every cycle and stay ungated.
  Power comes from a simulation without cell delays, so glitch power is
  left out.
- The frozen-RTL check and the differential run need git history, so the
  frozen check is not in CI (the differential run's short draw is).

The run table and records are in `runs/`.

## Use

The test command, which CI runs from a clean clone:

    make ci

It runs the flow through placement of both layouts (the product at
8.333 ns, the derivative at 9.708 ns) with their floorplan and scan
checks, the sign-off of the lock, the design files and the bench in all
three configurations, with the coverage and mutants once over all
modules and once in the memory BIST unit alone, the
clock-ratio runs at 8.333 ns, the SRAM model check at its short draw,
the differential run's short draw, the access count, the power-up runs
and the assertion plants, the equivalence of both placed netlists
with the RTL, and the early sign-off checks on both placed DEFs (the
product's at both periods). Layout targets take `VARIANT=compact` for
the derivative; the product is the default. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the 33 testbench runs at two lanes, the 12 memory BIST runs included (about 60 s with the build) |
| `make bench-lanes1` | the same runs with the design at one lane |
| `make bench-120` | the runs that the clock ratio can change, at 8.333 ns |
| `make bench-4state` | the runs in the team's four-state simulator |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make reset-random` | both resets from random start states |
| `make scan-shift` | every scan chain of the final netlist, with one capture edge a pattern |
| `make cases` | regenerates the vectors from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make final` | clock trees, routing, ECO, fill and GDS |
| `make checks` | the own checks of a layout: cells, clocks, tie nets, gap usage, hold share, utilization, scan, the memory BIST on the final netlist, four-state reset, equivalence with the frozen RTL, the macros' power goal, and for the product the clock-ratio runs, the SRAM model check at its full draw and the RTL checks of release 1.7 (differential run, access count and scoreboard with their plants, power-up runs, assertions) |
| `make signoff` | both layouts to GDS, the three sign-off runs with their records, and each layout's own checks |
| `make equivalence-frozen` | the synthesis and final netlists against the frozen RTL of release 1.7 (needs the repository's history) |
| `make bist-netlist` | a clean memory test, then one with a placed fault, on a final netlist |
| `make gap-usage` | the router's usage of the column gap after global routing, held to 90% |
| `make gap-demand` | the nets through the column gap by class |
| `make gap-picture` | the picture of the vertical usage after global routing, gap marked |
| `make check-ties` | every tie net of the final DEF: loads, span, wire per gate, none in the gap |
| `make sram-model-check` | the testbench's SRAM model against the kit's (`SRAM_CHECK_DRAW=short` or `full`) |
| `make test-power` | power of the final layout during the memory test, at both periods |
| `make sram-power` | SRAM power with each access's energy counted once, on sign-off's activity, against the block's goals and the macros' goal of 8.0 mW |
| `make check-macro-power` | the macros' goal of 8.0 mW alone, with its PASS or FAIL line |
| `make diff-check` | every output against release 1.6's RTL in every cycle, over every case at both lane counts (`DIFF_DRAW=short` for CI) |
| `make access-check` | each SRAM's reads and writes per symbol and pass against the census, with the written-word scoreboard (`access-planted`, `access-scoreboard`, `access-scoreboard-planted`) |
| `make xcheck-power` | four-state runs from power-up in both carrier-mode orders: no unknown at a port, the clipper or an SRAM |
| `make assertion-check` | each assertion of the access skips fired by its planted fault |
| `make test-power-idle` | the power floor, with no symbol in flight |
| `make ir-budget` | the static drop with the macros at 8.90 mW, and the supply current density |
| `make path-classes` | the worst setup path of each path class at the slow corner |
| `make handoff HANDOFF_RUN=NAME` | the views of the final layout for chip integration, with the model and SDC checks |

## Required tools

- `signoff`, the machine's sign-off command, which judges the design;
  only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and which step each
  runs.
- Verilator, OpenROAD (pictures, hand-off extraction), Python 3, the IHP
  SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the function, bit-exact.
- `doc/interface.rst`: ports, registers, the register port, resets, and
  the outcome where requests meet.
- `doc/plan.rst`: sizes, memories, floorplan, clocks, power grid and flow.
- `doc/integration.rst`: the datasheet for chip integration and the views.
- `doc/design_review.rst`: review and closure findings and the tests that
  cover them.
- `doc/verification.rst`: the testbench and its runs.
- `runs/`: the run table, the sign-off figures and the run records.
