# Tarvos-FB

Tarvos-FB is a DVB-T2 frame builder for either transmitter group of a
MISO exciter. It maps interleaved cells with their pilots into 8K symbols
(normal and extended carrier mode, 8 MHz channels), holds them in two
symbol buffers of four 1024x64 SRAMs each, and reduces their peak power
with active constellation extension (ACE), L1-ACE and tone reservation in
one to three iterations through the transform neighbor. It is one flat
block, `tarvos_fb`, on IHP SG13G2 with a restricted cell list, signed off
at 103 MHz and, on the same layout, as a 120 MHz grade.

![Routed layout](doc/images/tarvos_fb_final.png)

The picture is the routed layout of release 1.3 (layout run final-9):
eight SRAMs in four rows pushed south, channel registers at their pins,
loop registers and the clock trunk in the east column, and the mapper,
clipper and register port in the north region.

## Status

This is release 1.3, commit f1d4e3e and the documents after it, which
change no input of the layout. It is a new layout of the release 1.2
design, closed at 8.333 ns in the same outline and with the same pins,
and signed off twice: as the 103 MHz product (`signoff/tarvos_fb.toml`,
the specification's limits) and as the 120 MHz grade
(`signoff/tarvos_fb_120.toml`, the same limits with a `clk` period of
8.333 ns). The RTL is that of release 1.2, whose patches are now merged
into the sources. The constraints take the period of each grade from
the variable `CLK_PERIOD`.

The clean-clone run signoff-11, `make signoff` on a fresh clone of
commit f1d4e3e, built the layout once (final-9) and gave **SIGNOFF
PASS** in both configurations, 29 checks each with their goals, and
every own check of `make checks` passing (8 of 8), in 45 min 58 s. The
release runs release-6 (103 MHz) and release-7 (120 MHz), `signoff run
--release` of both configurations on final-9, passed all 30 checks
each (frozen, rebuilt, levels and faults do not apply). As a release of over 10,000 cells they leave out the kit's extra
DRC rules, and the block carries no metal fill, so its density is left
to the chip's fill and density check. `make handoff` built the views of
final-9 with the constraints of both grades, and its LEF, model and
stand-alone SDC checks passed (run handoff-7). Figures come from
signoff-11 unless a row names another run.

Release 1.2 is commit 99ae92c, release 1.1 commit f67ce20 and release
1.0 commit 567f82e. Each stays buildable from its commit with `make
signoff` (`git checkout 99ae92c && make signoff` rebuilds release 1.2
with its ECO).

| Target | Limit | 103 MHz | 120 MHz | Run |
|---|---|---|---|---|
| Setup, every mode and corner | no violation | worst +1.606 ns | worst +0.231 ns | signoff-11 |
| Hold, every mode and corner | no violation | worst +0.075 ns (fast) | worst +0.075 ns (fast) | signoff-11 |
| Clock insertion delay, every corner | 2.7 ns at most | 2.590 ns (clk, slow) | same layout | signoff-11, `make check-clocks` |
| Clock skew, every corner | 0.6 ns at most | 0.476 ns (clk, slow) | same layout | signoff-11, `make check-clocks` |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.440 to 2.531 ns, reg_clk 2.530 to 2.581 ns | same layout | signoff-11, `make check-clocks` |
| Power, workload run | 11.5 mW (1.1 goal); 13.4 mW at 120 MHz | 9.89 mW | 11.49 mW | signoff-11 |
| Cell area (goal of 1.1) | 436,113 um2 at most | 418,678 um2 | same layout | signoff-11 |
| Hold buffers | under 8% of cell area; goal of 1.1: 3% | 0.96% | same layout | signoff-11, `make check-hold` |
| Final netlist against the RTL | equal | equal (`equiv`, `rtl`) | equal | signoff-11 |
| Final and synthesis netlists against the release 1.2 RTL | equal | equal | same layout | signoff-11, `make equivalence-frozen` |
| Static IR drop | 3% per rail | 0.056% (0.67 mV) | 0.065% (0.78 mV) | signoff-11 |
| Unapproved instances at synthesis, tree, routing, final | 0 | 0, 0, 0, 0 | same layout | signoff-11, `make check-cells` |
| Scan chains of the final netlist, with capture | every chain | 8 of 8 | same layout | signoff-11, `make scan-shift` |
| No unknown control output after reset | none | none | none (`make xcheck-120`) | signoff-11 |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | 43,444 cycles | bench `workload` |
| Footprint and pins of release 1.2 | unchanged | unchanged (LEF check, 337 pins) | same layout | handoff-7 |
| DRC, LVS, antennas, routing | clean | clean | clean | signoff-11 |
| Global route overflow before detailed routing | 20 tracks (flow's limit) | 2 tracks | same layout | signoff-11 |
| Coverage, lines and branches | 90% | 100% and 99.5% | same bench | signoff-11 |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same bench | signoff-11 |
| Die area (outline frozen at RTL freeze) | 4,930,000 to 4,935,000 um2 | 4,932,847 um2 | same layout | signoff-11 |
| Synthesized size | about 32,000 cells (estimate) | 20,159 cells, 3,371 flops | same netlist | signoff-11 |

The following table compares release 1.2 (run signoff-10, layout eco-1,
at 103 MHz) with release 1.3 (layout final-9) at both periods. The path
classes are the worst setup path of each class at the slow corner from
`make path-classes` on sign-off's parasitics (plan, section 10.6).

| Figure | 1.2, 103 MHz | 1.3, 103 MHz | 1.3, 120 MHz |
|---|---|---|---|
| Setup slack, slow | +1.224 ns | +1.606 ns | +0.231 ns |
| Hold slack, fast | +0.075 ns | +0.075 ns | +0.075 ns |
| SRAM read into its capture register | +1.224 ns | +1.604 ns | +0.229 ns |
| SRAM address and data in | +6.202 ns | +5.875 ns | +4.500 ns |
| Buffer read multiplexers | +3.034 ns | +2.858 ns | +1.483 ns |
| Clipper bound | +1.471 ns | +2.148 ns | +0.773 ns |
| Loop inputs, outputs | +4.334, +3.906 ns | +4.347, +3.986 ns | +2.972, +2.611 ns |
| Cell inputs, outputs | +2.132, +3.581 ns | +2.507, +3.417 ns | +1.132, +2.042 ns |
| Register-port crossing, reg_clk to clk, clk to reg_clk | +4.711, +7.615 ns | +4.479, +7.187 ns | +3.104, +5.812 ns |
| clk insertion, slow / typ / fast | 2.373-2.644 / 1.462-1.654 / 0.956-1.102 ns | 2.115-2.590 / 1.284-1.640 / 0.835-1.098 ns | same |
| clk skew, slow / typ / fast | 0.271 / 0.192 / 0.147 ns | 0.476 / 0.355 / 0.263 ns | same |
| clk port registers, slow / typ / fast | 2.544-2.625 / 1.576-1.630 / 1.036-1.083 ns | 2.440-2.531 / 1.519-1.565 / 0.992-1.030 ns | same |
| Power, workload run | 9.82 mW | 9.89 mW | 11.49 mW |
| Clock network | 1.94 mW | 2.07 mW | 2.40 mW |
| Sequential | 4.46 mW | 4.47 mW | 5.19 mW |
| Combinational | 1.66 mW | 1.60 mW | 1.86 mW |
| Macros | 1.75 mW | 1.75 mW | 2.04 mW |
| Hold buffers | 851, 1.77% | 485, 0.96% | same |
| Cell area | 418,442 um2 | 418,678 um2 | same |
| Signal wire | 2,161,511 um | 2,125,730 um | same |
| Global route overflow before detailed routing | 8 tracks | 2 tracks | same |

The SRAM read was the one path class that missed at 8.333 ns with the
flow of release 1.2 (-0.203 ns in run base-120). Release 1.3 clocks each
macro row from a branch of its own, 0.35 ns ahead of the registers, and
keeps every cell off the read data nets (plan, section 10.3). No RTL
change was needed.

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
and release 1.3, the 120 MHz grade on a new layout signed off at both
periods, with its review (findings G1 to G6, plan section 10) and the
hand-off views of both grades.

Open: the continual-pilot, reserved-carrier and PN tables are stand-ins
until the standard's text is at hand. The timing models time the reset
pins by their recovery checks, not by the block's reset bounds, and the
stand-alone output SDC views are pessimistic by up to 31 ps at the fast
corner and 19 ps at the slow one (run handoff-7, integration sheet,
section 2). The scan test runs without delays and masks the bits fed by
SRAM read data. The load-cycle test of `CLIPPED` rests on the
synchronizer latency of the RTL, which the interface does not state
(verification, section 11.1). Only the four-state reset run repeats at
8.333 ns in the bench; the other runs keep `clk` at 9.708 ns
(verification, section 12). The clock skew of 0.476 ns at the slow
corner leaves 0.124 ns to its limit, because the macros are clocked
0.35 ns ahead. The loop windows' port registers (0.56 mW at 103 MHz)
load in every cycle and stay ungated. Power comes from a simulation
without cell delays, so glitch power is left out. The frozen-RTL check
needs git history, so it is not in CI. The run table and records are in
`runs/`.

## Use

The test command, which CI runs from a clean clone:

    make ci

It runs the flow through placement at 8.333 ns with its floorplan and
scan checks, the sign-off of the lock, the design files and the bench
for both grades, with the coverage and mutants once, the equivalence of
the placed netlist with the RTL, and the early sign-off checks on the
placed DEF at both periods. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the 21 testbench runs at two lanes (about 40 s with the build) |
| `make bench-lanes1` | the same runs with the design at one lane |
| `make bench-4state` | the runs in the team's four-state simulator |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make reset-random` | both resets from random start states |
| `make scan-shift` | every scan chain of the final netlist, with one capture edge a pattern |
| `make cases` | regenerates the vectors from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make final` | clock trees, routing, ECO, fill and GDS |
| `make checks` | the own checks: cells, clocks, hold share, utilization, scan, four-state reset, equivalence with the frozen RTL |
| `make signoff` | a build to GDS, the sign-off runs of both grades with their records, and the own checks |
| `make equivalence-frozen` | the synthesis and final netlists against the RTL of release 1.2 (needs the repository's history) |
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
