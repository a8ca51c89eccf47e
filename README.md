# Tarvos-FB

Tarvos-FB is a DVB-T2 frame builder for either transmitter group of a
MISO exciter. It maps interleaved cells with their pilots into 8K symbols
(normal and extended carrier mode, 8 MHz channels), holds them in two
symbol buffers of four 1024x64 SRAMs each, and reduces their peak power
with active constellation extension (ACE), L1-ACE and tone reservation in
one to three iterations through the transform neighbor. A memory BIST,
started and read through the register port, tests every word of the
eight SRAMs with March C- at the core clock. It is one flat block,
`tarvos_fb`, on IHP SG13G2 with a restricted cell list, signed off at
103 MHz and, on the same layout, as a 120 MHz grade. A compact
derivative of the same design, in a square slot of 1,980 by 1,980 um,
is signed off at 103 MHz beside it.

| Product, 1,813 x 2,720 um (final-12) | Compact derivative, 1,980 x 1,980 um (compact-17) |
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

This is release 1.6. Its layouts were signed off from commit 27839bc;
the layout inputs stand at commit b025307, whose flow differs from
27839bc's in comments only, and the workspace rebuilt at b025307 gives
final DEFs equal line by line to those of signoff-17. Later commits
change records and documents only. It is a layout release
of the frozen RTL of release 1.5 (commit 43e3587): no RTL, function,
pin, port, outline or testbench changes. It gives the column gap
between the macro columns routing margin and shares the tie cells
(plan, section 13, reviewed before the layouts: design review,
section 9).

- Gap: the rows, and with them the rails, the via stacks and the
  straps that the power grid had added there, are taken out of the gap
  and its mouth above the stack; the gap is 57.44 um wide in the
  product and 50.24 um in the derivative, with its edges on the global
  router's gcell grid; the rails under a core strap over the gap start
  five gcell rows above its mouth; Metal2 keeps its tracks in the
  straps' gcell columns; and the repaired netlist is routed once more
  in full. With timing weights on in both layouts every gap gcell is at
  87% at most in both layouts, against 100% in release 1.5, with no
  overflow before detailed routing.
- Tie cells: each drives at most 8 pins (the library's default
  fanout limit) within 90 um (from the antenna rule and the SRAM's gate
  area), and each tie net's routed wire is held to what its weakest
  gate allows alone: 511 tie cells in each layout in place of 1,973
  and 1,993, checked on each final DEF (`make check-ties`). Cell area
  is 417,308 um2 (product) and 420,435 um2 (derivative, whose flow
  leaves out the repair of global routing) against the release's goal
  of 422,000 um2.
- Hand-off: the stand-alone SDC gives each output the tree credit of
  its own registers, so its pessimism fell from up to 110 and 124 ps to
  the rounding (1 ps); power during a memory test is measured
  (`make test-power`); the SRAM model of the testbench is compared with
  the kit's as a standing target (`make sram-model-check`).

The clean-clone run signoff-17, `make signoff` on a fresh clone of
commit 27839bc, built both layouts once and gave **SIGNOFF PASS** in all
three configurations with their records (28 checks each, the lock not
applicable outside the workspace), and every own check of both layouts
passed (`make checks`: 13 of 13 for the product, 10 of 10 for the
derivative), in 1 h 9 min 36 s. Both final DEFs equal, line by line,
those of the workspace. The release runs release-14, release-15 and
release-16, `signoff run --release` of each configuration, passed all
30 checks each (frozen, rebuilt, levels and faults do not apply), with
the `tool:` row in `tb/pending`. As releases of over 10,000 cells they
leave out the kit's extra DRC rules, and the blocks carry no metal
fill, so density is left to the chip.
`make handoff` built the views of both layouts and their checks passed
(runs handoff-14 and handoff-15). Figures come from signoff-17 unless a
row names another run. CI (`.ci/run` on a fresh clone with an empty
HOME) passed 4 of 4 steps (run ci-25 at the records of the release;
ci-24 at the layout flow).

Two figures of the release stay open, listed under the open row of
`tb/pending`, and the second as a `tool:` row of its own:

- The product's power on the workload rose by 0.08 mW at 103 MHz and
  0.10 mW at 120 MHz, against the release's bound of 0.05 mW (both
  stay under the goals of 11.5 and 13.4 mW). The projector's far clock
  branch sets the tree's balance aim later, and 150 clock delay cells
  stand where 72 did; two other attempts failed (plan, section 13.5).
- Sign-off's power check weighs the SRAM's access states as if its
  enable, write and read were independent, while the design enables an
  SRAM only to write or to read. Counting the Liberty's energy of each
  access once (`make sram-power`), the macros draw about 10.5 mW on the
  workload, not 1.75 mW, and the product about 18.8 mW against its goal
  of 11.5 mW (21.9 against 13.4 mW at 120 MHz). This is an estimate
  from the activity, not a measurement, and it concerns every release.
  It stands as a `tool:` item: the design is signed off by the
  command, but its power goal is not shown to be met.

Release 1.5 is commit b65ca81, release 1.4 commit 80793a7, release 1.3
commit 19b78ca, release 1.2 commit 99ae92c, release 1.1 commit f67ce20
and release 1.0 commit 567f82e. Each stays buildable from its commit
with `make signoff` (`git checkout b65ca81 && make signoff` rebuilds
release 1.5). `make equivalence-frozen` proves each final netlist equal
to the frozen RTL of release 1.5.

| Target | Limit | Product, 103 MHz | Product, 120 MHz | Derivative, 103 MHz |
|---|---|---|---|---|
| Setup, every mode and corner | no violation | +1.446 ns | +0.071 ns | +1.470 ns |
| Hold, every mode and corner | no violation | +0.073 ns (fast) | +0.073 ns | +0.083 ns (fast) |
| Clock insertion delay, every corner | 2.7 ns at most | 2.585 ns (clk, slow) | same layout | 2.631 ns (clk, slow) |
| Clock skew, every corner | 0.6 ns at most | 0.426 ns (clk, slow) | same layout | 0.458 ns (clk, slow) |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.453-2.585, reg_clk 2.634-2.654 ns | same layout | clk 2.486-2.631, reg_clk 2.522-2.616 ns |
| Power, workload run, BIST idle | 11.5 mW; 13.4 mW at 120 MHz | 10.03 mW (by sign-off; about 18.8 mW by `make sram-power`) | 11.65 mW (about 21.9 mW) | 10.32 mW (about 19.1 mW by `make sram-power`) |
| Cell area | 436,113 um2 at most; release goal 422,000 um2 | 417,308 um2 | same layout | 420,435 um2 |
| Worst gcell of the column gap after global routing | release goal 90% | 87% | same layout | 87% |
| Power against release 1.5 | release goal +0.05 mW | +0.08 mW (open) | +0.10 mW (open) | -0.01 mW |
| Hold buffers | under 8%; goal 3% | 1.30% | same layout | 976, 1.93% |
| Final netlist against the RTL and the frozen RTL of release 1.5 | equal | equal | equal | equal |
| Static IR drop | 3% per rail | 0.048% | 0.056% | 0.040% |
| Unapproved instances at synthesis, tree, routing, final | 0 | 0, 0, 0, 0 | same layout | 0, 0, 0, 0 |
| Scan chains of the final netlist, with capture | every chain | 8 of 8 | same layout | 8 of 8 |
| Memory BIST on the final netlist, clean and with a fault | pass | pass | same layout | pass |
| No unknown control output or SRAM pin after reset | none | none | none (`make xcheck-120`) | none (same RTL) |
| Clock-ratio runs at the grade's period | pass | pass | 5 of 5 at 8.333 ns (`make bench-120`) | as the product |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles |
| Die area | product 4,930,000 to 4,935,000 um2; slot 3,920,400 um2 | 4,932,847 um2 | same layout | 3,920,400 um2 |
| Footprint and signal pins | those of release 1.5 | unchanged (LEF check, 337 pins) | same layout | unchanged (LEF, DEF and slot) |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| Global route overflow before detailed routing | none | 0 | same layout | 0 |
| Coverage, lines and branches | 90% | 100% and 99.6% (98.8% and 98.2% by the twelve runs that bind at a release) | same bench | same bench |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; 28 of 30, 18 of 20 drawn in the BIST unit | same bench | same bench |
| Synthesized size | about 32,000 cells (estimate) | 20,377 cells at 8.333 ns | same netlist | 20,344 cells at 9.708 ns |

The figures of this release against release 1.5 are given in the
following table (plan, section 13.5; run record of release 1.6).

| Figure | Product, 1.5 / 1.6 | Derivative, 1.5 / 1.6 |
|---|---|---|
| Column gap | 20.00 / 57.44 um | 43.04 / 50.24 um |
| Worst gap gcell (`make gap-usage`, limit 90%) | 100% / 87% | 100% / 87% |
| Nets through the gap at the height of rows 2, 3 and 4 (`make gap-demand`) | 38, 44, 41 / 123, 120, 174 | 121, 121, 102 / 138, 138, 96 |
| Tie cells, SRAM and logic loads | 1,973 (1,664 and 309) / 511 (224 and 287) | 1,993 / 511 |
| Cell area | 429,022 / 417,308 um2 | 430,399 / 420,435 um2 |
| Power, workload, 103 MHz | 9.94 / 10.03 mW | 10.33 / 10.32 mW |
| Power, workload, 120 MHz | 11.55 / 11.65 mW | |
| Power during a memory test, 103 MHz | not measured / 14.29 mW | not measured / 14.61 mW |
| Power during a memory test, 120 MHz | not measured / 16.62 mW | |
| Stand-alone output SDC pessimism, slow / typ / fast | 110 / 70 / 47 ps / 0 / 1 / 0 ps | 58 / 124 / 24 ps / 0 / 0 / 1 ps |
| Clock delay cells | 72 / 150 | 207 / 192 |
| Supply pins | 8 shapes of added straps in the gap removed; all others unchanged | 4 removed; all others unchanged |

The following table compares the two layouts at 103 MHz. The path
classes are the worst setup path of each class at the slow corner from
`make path-classes` on sign-off's parasitics (plan, section 13.5).

| Figure | Product | Derivative |
|---|---|---|
| Die area / core area | 4,932,847 / 4,812,808 um2 | 3,920,400 / 3,807,812 um2 |
| Utilization, cells and macros over the core | 52.5% | 66.5% |
| SRAM read into its capture register | +1.445 ns (+0.070 ns at 8.333 ns) | +1.493 ns |
| SRAM address and data in | +6.120 ns | +5.370 ns |
| Buffer read, and BIST compare | +3.143 ns (+1.768 ns at 8.333 ns) | +2.829 ns |
| BIST requests into the buffers' registers | +3.561 ns (+2.186 ns at 8.333 ns) | +2.814 ns |
| Clipper bound | +2.100 ns | +1.632 ns |
| Loop inputs, outputs | +4.255, +3.891 ns | +4.400 / +4.143 ns |
| Cell inputs, outputs | +2.566, +3.629 ns | +1.638 / +3.392 ns |
| Register-port crossing, reg_clk to clk, clk to reg_clk | +4.103, +8.091 ns | +3.069, +7.695 ns |
| clk insertion, slow / typ / fast | 2.159-2.585 / 1.332-1.608 / 0.872-1.075 ns | 2.173-2.631 / 1.342-1.644 / 0.879-1.105 ns |
| clk skew, slow / typ / fast | 0.426 / 0.276 / 0.203 ns | 0.458 / 0.302 / 0.226 ns |
| clk port registers, slow / typ / fast | 2.453-2.585 / 1.525-1.597 / 1.008-1.068 ns | 2.486-2.631 / 1.523-1.631 / 0.967-1.079 ns |
| reg_clk, slow / typ / fast | 2.634-2.654 / 1.633-1.649 / 1.092-1.101 ns | 2.522-2.616 / 1.566-1.622 / 1.045-1.083 ns |
| Clock network / sequential / combinational / macros | 2.27 / 4.48 / 1.53 / 1.75 mW | 2.39 / 4.54 / 1.64 / 1.75 mW |
| Hold buffers | 643, 1.30% | 976, 1.93% |
| Signal wire | 1,886,091 um | 2,008,860 um |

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
section 15); and release 1.6, the column gap's margin and shared tie
cells with their review before the layouts (findings L1 to L7, design
review section 9; plan section 13), the SRAM model check (verification,
section 15), the test power and the stand-alone SDC credit per output
(integration, sections 2 and 15).

Open:

- Sign-off's power check weighs the SRAM's access states as if
  independent; with each access counted once the power goal is missed
  (about 18.8 against 11.5 mW, `make sram-power`; `tool:` row in
  `tb/pending`).
- The product's power rose by 0.08 mW (0.10 mW at 120 MHz) against
  the release's bound of 0.05 mW: the projector's far clock branch
  (plan, section 13.5).
- The continual-pilot, reserved-carrier and PN tables are stand-ins
  until the standard's text is at hand.
- The router's tree builder and repairs give every tied SRAM pin its
  own tie cell again (`tools/README.rst`); the flow shares them again after each
  such stage, and only `make check-ties` on the final DEF shows that
  they stay shared. The worst gap gcell of the derivative stands in the
  column of its VDD strap over the gap, above the rows held off, where
  the strap's via stacks count as used.
- `bist_clean` fails at 8.333 ns (it cannot place its second test's
  status read); the BIST runs stay at 9.708 ns in the bench, and the
  120 MHz test power takes the first test of `bist_netlist`.
- The memory BIST does not test retention, coupling between SRAMs, the
  SRAMs' own BIST port, or the read select registers (scan tests
  those); coupling within a word is detected by type only. No run
  places a fault in the capture or read select registers, and the
  hand-back of the buffers under `scan_mode` is not observed.
- The cell area meets the release's goal of 422,000 um2 by 4,692 um2
  (product) and 1,565 um2 (derivative); the derivative reaches it
  without the repair of global routing.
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
- The frozen-RTL check needs git history, so it is not in CI.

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
the equivalence of both placed netlists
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
| `make checks` | the own checks of a layout: cells, clocks, tie nets, gap usage, hold share, utilization, scan, the memory BIST on the final netlist, four-state reset, equivalence with the frozen RTL, and for the product the clock-ratio runs and the SRAM model check at its full draw |
| `make signoff` | both layouts to GDS, the three sign-off runs with their records, and each layout's own checks |
| `make equivalence-frozen` | the synthesis and final netlists against the RTL of release 1.5 (needs the repository's history) |
| `make bist-netlist` | a clean memory test, then one with a placed fault, on a final netlist |
| `make gap-usage` | the router's usage of the column gap after global routing, held to 90% |
| `make gap-demand` | the nets through the column gap by class |
| `make gap-picture` | the picture of the vertical usage after global routing, gap marked |
| `make check-ties` | every tie net of the final DEF: loads, span, wire per gate, none in the gap |
| `make sram-model-check` | the testbench's SRAM model against the kit's (`SRAM_CHECK_DRAW=short` or `full`) |
| `make test-power` | power of the final layout during the memory test, at both periods |
| `make sram-power` | SRAM power with each access's energy counted once, on sign-off's activity |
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
