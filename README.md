# Tarvos-FB

Tarvos-FB is a DVB-T2 frame builder for either transmitter group of a
MISO exciter. It maps interleaved cells with their pilots into 8K symbols
(normal and extended carrier mode, 8 MHz channels), holds them in two
symbol buffers of four 1024x64 SRAMs each, and reduces their peak power
with active constellation extension (ACE), L1-ACE and tone reservation in
one to three iterations through the transform neighbor. It is one flat
block, `tarvos_fb`, on IHP SG13G2 with a restricted cell list, signed off
at 103 MHz and, on the same layout, as a 120 MHz grade. A compact
derivative of the same design, in a square slot of 1,980 by 1,980 um,
is signed off at 103 MHz beside it.

| Product, 1,813 x 2,720 um (final-9) | Compact derivative, 1,980 x 1,980 um (compact-14) |
|---|---|
| <img src="doc/images/tarvos_fb_final.png" width="300"> | <img src="doc/images/tarvos_fb_compact_final.png" width="300"> |

Both layouts hold eight SRAMs in four rows at the south-west, channel
registers at their pins and the clock trunk in the east column. The
product keeps the mapper, clipper and register port in its north
region. The derivative's north band is 193 um high, so its mapper
stands in channel B and the north band and its clipper in the east
column.

## Status

This is release 1.4, commit a6c7c5f and the documents after it, which
change no input of the layouts. Release 1.4 keeps the release 1.3 product (layout
final-9, rebuilt equal line by line) with its 103 MHz and 120 MHz
sign-offs, and adds the compact derivative: the same RTL on a new
floorplan at 66% utilization of cells and macros, built with
`make ... VARIANT=compact` and signed off by
`signoff/tarvos_fb_compact.toml` against its locked limits (the
product's without the product's die-area goal) and the slot's area.

The clean-clone run signoff-13, `make signoff` on a fresh clone of
commit a6c7c5f, built both layouts once and gave **SIGNOFF PASS** in
all three configurations with their records, and every own check of
both layouts passed (`make checks`: 10 of 10 for the product, 7 of 7
for the derivative), in 78 min 16 s, and both layouts came out equal,
line by line, to those of the workspace. The release runs release-8,
release-9 and
release-10, `signoff run --release` of each configuration, passed all
30 checks each (frozen, rebuilt, levels and faults do not apply). As
releases of over 10,000 cells they leave out the kit's extra DRC rules,
and the blocks carry no metal fill, so density is left to the chip.
`make handoff` built the views of both layouts and their LEF, model and
stand-alone SDC checks passed (runs handoff-8 and handoff-9). Figures
come from signoff-13 unless a row names another run. CI (`.ci/run` on a
fresh clone with an empty HOME) passed 4 of 4 steps in 5 min 0 s (run
ci-21).

Release 1.3 is commit 19b78ca, release 1.2 commit 99ae92c, release 1.1
commit f67ce20 and release 1.0 commit 567f82e. Each stays buildable
from its commit with `make signoff` (`git checkout 99ae92c && make
signoff` rebuilds release 1.2 with its ECO); `make product-unchanged`
rebuilds release 1.3 and compares its final DEF with the current one.

| Target | Limit | Product, 103 MHz | Product, 120 MHz | Derivative, 103 MHz |
|---|---|---|---|---|
| Setup, every mode and corner | no violation | +1.606 ns | +0.231 ns | +1.467 ns |
| Hold, every mode and corner | no violation | +0.075 ns (fast) | +0.075 ns | +0.078 ns (fast) |
| Clock insertion delay, every corner | 2.7 ns at most | 2.590 ns (clk, slow) | same layout | 2.608 ns (clk, slow) |
| Clock skew, every corner | 0.6 ns at most | 0.476 ns (clk, slow) | same layout | 0.430 ns (clk, slow) |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.440-2.531, reg_clk 2.530-2.581 ns | same layout | clk 2.445-2.602, reg_clk 2.440-2.546 ns |
| Power, workload run | 11.5 mW; 13.4 mW at 120 MHz | 9.89 mW | 11.49 mW | 10.28 mW |
| Cell area | 436,113 um2 at most | 418,678 um2 | same layout | 418,255 um2 |
| Hold buffers | under 8%; goal 3% | 0.96% | same layout | 1.82% |
| Final netlist against the RTL, and against the release 1.2 RTL | equal | equal | equal | equal |
| Static IR drop | 3% per rail | 0.056% | 0.065% | 0.041% |
| Unapproved instances at synthesis, tree, routing, final | 0 | 0, 0, 0, 0 | same layout | 0, 0, 0, 0 |
| Scan chains of the final netlist, with capture | every chain | 8 of 8 | same layout | 8 of 8 |
| No unknown control output after reset | none | none | none (`make xcheck-120`) | none (same RTL) |
| Clock-ratio runs at the grade's period | pass | pass | 5 of 5 at 8.333 ns (`make bench-120`) | as the product |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles |
| Die area | product 4,930,000 to 4,935,000 um2; slot 3,920,400 um2 | 4,932,847 um2 | same layout | 3,920,400 um2 |
| Footprint and pins | the product's of release 1.2; the slot | unchanged (LEF check, 337 pins) | same layout | LEF against its DEF and the slot |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| Global route overflow before detailed routing | none (derivative); 20 tracks (product's flow limit) | 0 (1.3 recorded 2, read from a stale report) | same layout | 0 |
| Coverage, lines and branches | 90% | 100% and 99.5% | same bench | same bench |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same bench | same bench |
| Synthesized size | about 32,000 cells (estimate) | 20,159 cells at 8.333 ns | same netlist | 19,275 cells at 9.708 ns |

The following table compares the product (layout final-9) with the
derivative (layout compact-14) at 103 MHz. The path classes are the
worst setup path of each class at the slow corner from `make
path-classes` on sign-off's parasitics at 9.708 ns (plan, sections 10.6
and 11).

| Figure | Product | Derivative |
|---|---|---|
| Die area / core area | 4,932,847 / 4,812,808 um2 | 3,920,400 / 3,807,812 um2 |
| Utilization, cells and macros over the core | 52.4% | 66.3% |
| Setup slack, slow / hold slack, fast | +1.606 / +0.075 ns | +1.467 / +0.078 ns |
| SRAM read into its capture register | +1.604 ns | +1.466 ns |
| SRAM address and data in | +5.875 ns | +6.243 ns |
| Buffer read multiplexers | +2.858 ns | +2.980 ns |
| Clipper bound | +2.148 ns | +1.662 ns |
| Loop inputs, outputs | +4.347, +3.986 ns | +4.313, +3.922 ns |
| Cell inputs, outputs | +2.507, +3.417 ns | +1.927, +3.912 ns |
| Register-port crossing, reg_clk to clk, clk to reg_clk | +4.479, +7.187 ns | +5.686, +7.562 ns |
| clk insertion, slow / typ / fast | 2.115-2.590 / 1.284-1.640 / 0.835-1.098 ns | 2.179-2.608 / 1.347-1.617 / 0.879-1.076 ns |
| clk skew, slow / typ / fast | 0.476 / 0.355 / 0.263 ns | 0.430 / 0.271 / 0.197 ns |
| clk port registers, slow / typ / fast | 2.440-2.531 / 1.519-1.565 / 0.992-1.030 ns | 2.445-2.602 / 1.527-1.600 / 0.991-1.073 ns |
| Power, workload run | 9.89 mW | 10.28 mW |
| Clock network / sequential / combinational / macros | 2.07 / 4.47 / 1.60 / 1.75 mW | 2.34 / 4.50 / 1.68 / 1.75 mW |
| Hold buffers | 485, 0.96% | 895, 1.82% |
| Cell area | 418,678 um2 | 418,255 um2 |
| Signal wire | 2,125,730 um | 2,007,177 um |
| Global route overflow before detailed routing | 0 | 0 |

The derivative keeps the product's macro stack but for a 43.04 um gap
between the macro columns, on the global router's gcell grid, which the
vertical wires between its channels and north band needed. Its own
strap pitch, pin positions (same edges, same order) and a clock branch
rule east of the stack close it; the RTL is unchanged (plan, section 11).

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
release 1.3, the 120 MHz grade on a new layout signed off at both
periods (findings G1 to G6, plan section 10); and release 1.4, the
compact derivative signed off at 103 MHz beside the product, with its
review (findings H1 to H18, plan section 11), its hand-off views
(integration sheet, section 14), the clock-ratio runs at 8.333 ns and
the corrected reading of global route overflow.

Open:

- The continual-pilot, reserved-carrier and PN tables are stand-ins
  until the standard's text is at hand.
- The derivative's review was made after its trial layouts and flow
  changes, not before them (design review, section 7).
- The derivative keeps one VSS TopMetal1 strap inside its column gap
  (finding H2), and its gap routes closed with no overflow in one
  floorplan, with the margin not measured. The clipper's clock gate
  drives about 340 um of wire to its far branch (0.169 ns edge at slow).
- The derivative's hold buffers take 1.82% of cell area, against 0.96%
  in the product, and its stand-alone output SDC is up to 98 ps
  pessimistic at the typical corner (run handoff-9).
- The product's clock skew of 0.476 ns at slow leaves 0.124 ns to its
  limit, because the macros are clocked 0.35 ns ahead; its stand-alone
  output SDC is up to 31 ps pessimistic (handoff-8).
- The timing models time the reset pins by their recovery checks, not by
  the block's reset bounds.
- The clock-ratio runs at 8.333 ns run at the right period only because
  the two-state simulator takes the first `+period_ns`, and sign-off runs
  them in coverage and mutants only; no extra bench runs at gate level
  (verification, section 13).
- The scan test runs without delays and masks the bits fed by SRAM read
  data. The load-cycle test of `CLIPPED` rests on the synchronizer
  latency of the RTL, which the interface does not state.
- The loop windows' port registers load in every cycle and stay ungated.
  Power comes from a simulation without cell delays, so glitch power is
  left out.
- The frozen-RTL check and `make product-unchanged` need git history, so
  they are not in CI.

The run table and records are in `runs/`.

## Use

The test command, which CI runs from a clean clone:

    make ci

It runs the flow through placement of both layouts (the product at
8.333 ns, the derivative at 9.708 ns) with their floorplan and scan
checks, the sign-off of the lock, the design files and the bench in all
three configurations, with the coverage and mutants once, the
clock-ratio runs at 8.333 ns, the equivalence of both placed netlists
with the RTL, and the early sign-off checks on both placed DEFs (the
product's at both periods). Layout targets take `VARIANT=compact` for
the derivative; the product is the default. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the 21 testbench runs at two lanes (about 40 s with the build) |
| `make bench-lanes1` | the same runs with the design at one lane |
| `make bench-120` | the runs that the clock ratio can change, at 8.333 ns |
| `make bench-4state` | the runs in the team's four-state simulator |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make reset-random` | both resets from random start states |
| `make scan-shift` | every scan chain of the final netlist, with one capture edge a pattern |
| `make cases` | regenerates the vectors from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make final` | clock trees, routing, ECO, fill and GDS |
| `make checks` | the own checks of a layout: cells, clocks, hold share, utilization, scan, four-state reset, equivalence with the frozen RTL, and for the product the clock-ratio runs and `product-unchanged` |
| `make signoff` | both layouts to GDS, the three sign-off runs with their records, and each layout's own checks |
| `make equivalence-frozen` | the synthesis and final netlists against the RTL of release 1.2 (needs the repository's history) |
| `make product-unchanged` | the release 1.3 product built again and its final DEF compared with the current one (needs the history) |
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
