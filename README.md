# Tarvos-FB

Tarvos-FB is a DVB-T2 frame builder for either transmitter group of a
MISO exciter. It maps interleaved cells with their pilots into 8K symbols
(normal and extended carrier mode, 8 MHz channels), holds them in two
symbol buffers of four 1024x64 SRAMs each, and reduces their peak power
with active constellation extension (ACE), L1-ACE and tone reservation in
one to three iterations through the transform neighbor. It is one flat
block, `tarvos_fb`, on IHP SG13G2 at 103 MHz, with a restricted cell list.

![Routed layout](doc/images/tarvos_fb_final.png)

The picture is the routed layout of run final-8 (release 1.1, commit
cf8a0ab): eight SRAMs in four rows pushed south, channel registers at
their pins, loop registers and the clock trunk in the east column, and
the mapper, clipper and register port in the north region.

## Status

This is release 1.1, commit f67ce20 and the documents after it, which
change no input of the layout. The clean-clone run signoff-9, `make
signoff` on a fresh clone of commit cf8a0ab (layout run final-8), gave
**SIGNOFF PASS** with all 29 checks of the sign-off command, the
release's goals among them, no pending row, and every own check of `make
checks` passing (7 of 7). The release run release-4 (`signoff run
--release`) passed all 30 checks on the same layout. As a release of over
10,000 cells it leaves out the kit's extra DRC rules, and the block
carries no metal fill, so its density is left to the chip's fill and
density check. `make handoff` built the views of final-8, and its model
and stand-alone SDC checks passed (run handoff-5). Figures come from
signoff-9 and final-8 unless a row names another run.

Release 1.0 is commit 567f82e. It stays buildable from that commit with
`make signoff`, and `make equivalence-frozen` proves release 1.1 equal to
its RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | no violation | worst +1.224 ns (func, slow) | signoff-9 |
| Hold, every mode and corner | no violation | worst +0.075 ns (fast) | signoff-9 |
| Clock insertion delay, every corner | 2.7 ns at most | 2.643 ns (clk, slow) | signoff-9, `make check-clocks` |
| Clock skew, every corner | 0.6 ns at most | 0.270 ns (clk, slow) | signoff-9, `make check-clocks` |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.542 to 2.625 ns, reg_clk 2.542 to 2.595 ns | signoff-9, `make check-clocks` |
| Power, workload run (goal of 1.1) | 11.5 mW at most | 9.78 mW | signoff-9 |
| Cell area (goal of 1.1) | 436,113 um2 at most (1.0) | 415,572 um2 | signoff-9 |
| Hold buffers | under 8% of cell area; goal of 1.1: 3% | 1.78% | signoff-9, `make check-hold` |
| Function against release 1.0 | equal | final netlist equal to the frozen RTL, registers paired one to one | signoff-9, `make equivalence-frozen` |
| Static IR drop | 3% per rail | 0.046% (0.55 mV) | signoff-9 |
| Unapproved instances at synthesis, tree, routing, final | 0 | 0, 0, 0, 0 | signoff-9, `make check-cells` |
| Scan chains of the final netlist, with capture | every chain | 8 of 8 | signoff-9, `make scan-shift` |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | bench `workload`, two lanes |
| Throughput at one lane | 93,000 cycles | 84,404 cycles | `make bench-lanes1` |
| DRC, LVS, antennas, routing | clean | clean | signoff-9 |
| Coverage, lines and branches | 90% | 100% and 99.5% | signoff-9 |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff-9 |
| Die area (outline frozen at RTL freeze) | 4,930,000 to 4,935,000 um2 | 4,932,847 um2 | signoff-9 |
| Synthesized size | about 32,000 cells (estimate) | 19,142 cells, 3,343 flops | final-8 |

The following table compares release 1.0 (run signoff-6, layout final-5)
with release 1.1 (run signoff-9, layout final-8).

| Figure | 1.0 | 1.1 |
|---|---|---|
| Power, workload run | 13.93 mW | 9.78 mW |
| Clock network | 3.92 mW | 1.93 mW |
| Sequential | 6.53 mW | 4.43 mW |
| Combinational | 1.73 mW | 1.66 mW |
| Macros | 1.75 mW | 1.75 mW |
| clk insertion, slow / typ / fast | 2.268-2.644 / 1.418-1.667 / 0.936-1.125 ns | 2.373-2.643 / 1.462-1.652 / 0.956-1.101 ns |
| clk skew, slow / typ / fast | 0.376 / 0.249 / 0.189 ns | 0.270 / 0.190 / 0.145 ns |
| clk port registers, slow | 2.465 to 2.541 ns | 2.542 to 2.625 ns |
| reg_clk insertion, slow | 2.562 to 2.608 ns | 2.542 to 2.595 ns |
| Setup slack, slow (sign-off) | +1.259 ns | +1.224 ns |
| Hold slack, fast (sign-off / flow) | +0.098 / +0.090 ns | +0.075 / +0.080 ns |
| Hold buffers | 2,236, 4.61% of cell area | 851, 1.78% |
| Tree buffers (buf_2, buf_4, buf_8) | 0, 0, 630 | 434, 36, 144 |
| Delay cells in the clock network | 71 | 68 |
| Clock gates | 18 | 33 |
| Cell area | 436,113 um2 | 415,572 um2 |
| Signal wire | 2,205,147 um | 2,147,755 um |
| Global route overflow before detailed routing | 3 tracks | 8 tracks |
| Pins | placed by the flow | the positions of 1.0 |

The continual-pilot, reserved-carrier and frame-level PN tables are
stand-ins of the standard's size and shape, generated by
`scripts/gen_tables.py`, because the standard's text was not at hand;
the specification says so in section 2.3.

## Work closed and open

Closed: the first full pass to GDS with sign-off and the RTL freeze;
the cases of the plan review (doc/design_review.rst, R1 to R6 and S1 to
S6); the closure findings C1 to C4; the hand-off views and the
integration datasheet (release 1.0); and the power recovery of release
1.1 (findings P1 to P9, plan section 8): clock gates on the 533 flops
that held in most cycles, clock trees sized to their loads, the hold
buffers repaired once on the final tree, and the pins kept where 1.0
put them.

Open: the continual-pilot, reserved-carrier and PN tables are stand-ins
until the standard's text is at hand. The timing models time the reset
pins by their recovery checks, not by the block's reset bounds, and the
stand-alone output SDC views are pessimistic by up to 66 ps (run
handoff-5, Tarvos-FB integration sheet, section 10). The scan test runs
without delays and masks the bits fed by SRAM read data. Global routing
is sensitive to changes of the clock tree and the hold repair before it (doc/plan.rst, section 7.1). The loop
windows' port registers (0.56 mW) load in every cycle and stay
ungated. Power comes from a simulation without cell delays, so glitch
power is left out. The run table and records are in `runs/`.

## Use

The test command, which CI runs from a clean clone:

    make ci

It runs the flow through placement with its floorplan and scan checks,
the sign-off of the lock, the design files, the bench, its coverage and
its mutants, the equivalence of the placed netlist with the RTL, and the
early sign-off checks on the placed DEF. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the fourteen testbench runs at two lanes (about 20 s with the build) |
| `make bench-lanes1` | the same runs with the design at one lane |
| `make bench-4state` | the runs in the team's four-state simulator |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make reset-random` | both resets from random start states |
| `make scan-shift` | every scan chain of the final netlist, with one capture edge a pattern |
| `make cases` | regenerates the vectors from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make final` | clock trees, routing, ECO, fill and GDS (about 3 min on 8 threads) |
| `make checks` | the own checks: cells, clocks, hold share, utilization, scan, four-state reset, equivalence with the frozen RTL |
| `make signoff` | a build to GDS, the full sign-off run with its record, and the own checks |
| `make equivalence-frozen` | the synthesis and final netlists against the RTL of release 1.0 (needs the repository's history) |
| `make handoff HANDOFF_RUN=NAME` | the views for chip integration, with the timing model check |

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
