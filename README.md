# Tarvos-FB

Tarvos-FB is a DVB-T2 frame builder for either transmitter group of a
MISO exciter. It maps interleaved cells with their pilots into 8K symbols
(normal and extended carrier mode, 8 MHz channels), holds them in two
symbol buffers of four 1024x64 SRAMs each, and reduces their peak power
with active constellation extension (ACE), L1-ACE and tone reservation in
one to three iterations through the transform neighbor. It is one flat
block, `tarvos_fb`, on IHP SG13G2 at 103 MHz, with a restricted cell list.

![Routed layout](doc/images/tarvos_fb_final.png)

The picture is the routed layout of release 1.2 (layout run eco-1), the
layout of release 1.1 (run final-8) with the ECO that adds the
clipped-sample count: eight SRAMs in four rows pushed south, channel
registers at their pins, loop registers and the clock trunk in the east
column, and the mapper, clipper and register port in the north region.

## Status

Release 1.3 is under way: a 120 MHz speed grade (period 8.333 ns) on a
new layout of the release 1.2 design, in the same outline and with the
same pins, to be signed off twice, as the 103 MHz product
(`signoff/tarvos_fb.toml`) and as the 120 MHz grade
(`signoff/tarvos_fb_120.toml`). The RTL, model, testbench and vectors
of release 1.2 are now the sources on main, the layout flow builds for
8.333 ns, and the constraints take the core clock period of each grade
from the variable `CLK_PERIOD`. The new layout is not signed off yet.

The signed-off design is therefore still **release 1.2**, commit
99ae92c: the release 1.1 layout with the ECO that adds the read-only
register `CLIPPED` at 0x050. `git checkout 99ae92c && make signoff`
rebuilds it from that commit, ECO included. Its clean-clone run
signoff-10 (`make signoff` on a fresh clone of f2fa01d) gave **SIGNOFF
PASS** for the ECO layout eco-1 with all 29 checks and its own checks 7
of 7, and its release run release-5 passed all 31 checks. The figures
below are those of release 1.2, and the make targets that they name
are those of its commit.

Release 1.1 is commit f67ce20 and release 1.0 is commit 567f82e. Each stays buildable from its commit with
`make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | no violation | worst +1.224 ns (func, slow) | signoff-10 |
| Hold, every mode and corner | no violation | worst +0.075 ns (fast) | signoff-10 |
| Clock insertion delay, every corner | 2.7 ns at most | 2.644 ns (clk, slow) | signoff-10, `make eco-check-clocks` |
| Clock skew, every corner | 0.6 ns at most | 0.271 ns (clk, slow) | signoff-10, `make eco-check-clocks` |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.544 to 2.625 ns, reg_clk 2.547 to 2.595 ns | signoff-10, `make eco-check-clocks` |
| ECO: cells of 1.1 moved, removed | 0, 0 | 0, 0 | signoff-10 |
| ECO: cells added | 380 at most (twice the plan's 190) | 145 | signoff-10 |
| ECO: ports, pins, pin order, outline, placement kept | unchanged | unchanged | signoff-10 |
| Power, workload run (goal of 1.1) | 11.5 mW at most | 9.82 mW | signoff-10 |
| Cell area (goal of 1.1) | 436,113 um2 at most (1.0) | 418,442 um2 | signoff-10 |
| Hold buffers | under 8% of cell area; goal of 1.1: 3% | 1.77% | signoff-10, `make eco-check-hold` |
| Function against release 1.1 | equal but for the read data of 0x050 | equal | signoff-10, `make eco-equivalence-base` |
| Final netlist against the patched RTL | equal | equal (`equiv` and `rtl`) | signoff-10 |
| Static IR drop | 3% per rail | 0.046% (0.55 mV) | signoff-10 |
| Unapproved instances at synthesis, tree, routing, final | 0 | 0, 0, 0, 0 | signoff-10, `make eco-check-cells` |
| Scan chains of the final netlist, with capture | every chain | 8 of 8 | signoff-10, `make eco-scan-shift` |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | bench `workload`, two lanes |
| DRC, LVS, antennas, routing | clean | clean | signoff-10 |
| Coverage, lines and branches | 90% | 100% and 99.5% | signoff-10 |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff-10 |
| Die area (outline frozen at RTL freeze) | 4,930,000 to 4,935,000 um2 | 4,932,847 um2 | signoff-10 |
| Synthesized size | about 32,000 cells (estimate) | 19,275 cells, 3,371 flops | signoff-10 |

The following table compares release 1.1 (run signoff-9, layout
final-8) with release 1.2 (run signoff-10, layout eco-1).

| Figure | 1.1 | 1.2 |
|---|---|---|
| ECO | none | 145 cells added (28 flops), 0 moved, 0 removed, 198 nets routed again |
| Power, workload run | 9.78 mW | 9.82 mW |
| Clock network | 1.93 mW | 1.94 mW |
| Sequential | 4.43 mW | 4.46 mW |
| Combinational | 1.66 mW | 1.66 mW |
| Macros | 1.75 mW | 1.75 mW |
| Setup slack, slow | +1.224 ns | +1.224 ns |
| Hold slack, fast | +0.075 ns | +0.075 ns |
| clk insertion, slow / typ / fast | 2.373-2.643 / 1.462-1.652 / 0.956-1.101 ns | 2.373-2.644 / 1.462-1.654 / 0.956-1.102 ns |
| clk skew, slow / typ / fast | 0.270 / 0.190 / 0.145 ns | 0.271 / 0.192 / 0.147 ns |
| clk port registers, slow | 2.542 to 2.625 ns | 2.544 to 2.625 ns |
| Hold buffers | 851, 1.78% of cell area | 851, 1.77% (no hold cell added) |
| Cell area | 415,572 um2 | 418,442 um2 |
| Signal wire | 2,147,755 um | 2,161,511 um |
| Global route overflow before detailed routing | 8 tracks | 8 tracks (the ECO's incremental route reported none) |

The continual-pilot, reserved-carrier and frame-level PN tables are
stand-ins of the standard's size and shape, generated by
`scripts/gen_tables.py`, because the standard's text was not at hand;
the specification says so in section 2.3.

## Work closed and open

Closed: the first full pass to GDS with sign-off and the RTL freeze;
the cases of the plan review (doc/design_review.rst, R1 to R6 and S1 to
S6); the closure findings C1 to C4; the hand-off views and the
integration datasheet (release 1.0); the power recovery of release 1.1
(findings P1 to P9, plan section 8); and release 1.2, the clipped-sample
count as an ECO on the 1.1 layout (findings E1 to E11, plan section 9),
with the hand-off views in both modes, the clock-crossing bounds in a
model SDC per mode and the stand-alone SDC's pessimism measured again.

Open: release 1.3, the 120 MHz grade, from its plan to its sign-off.
The continual-pilot, reserved-carrier and PN tables are stand-ins
until the standard's text is at hand. The timing models time the reset
pins by their recovery checks, not by the block's reset bounds, and the
stand-alone output SDC views are pessimistic by up to 91 ps at the
typical corner and 18 ps at the slow one (run handoff-6, integration
sheet, section 10). The scan test runs without delays and masks the
bits fed by SRAM read data. The load-cycle test of `CLIPPED` rests on
the synchronizer latency of the RTL, which the interface does not
state (verification, section 11.1). Global routing is sensitive to
changes of the clock tree and the hold repair before it (doc/plan.rst,
section 7.1). The loop windows' port registers (0.56 mW) load in every
cycle and stay ungated. Power comes from a simulation without cell
delays, so glitch power is left out. The frozen-RTL check, now against
the RTL of release 1.2, needs git history, so it is not in CI. The run table and records
are in `runs/`.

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
