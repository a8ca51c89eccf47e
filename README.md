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

| Product, 1,813 x 2,720 um (final-11) | Compact derivative, 1,980 x 1,980 um (compact-16) |
|---|---|
| <img src="doc/images/tarvos_fb_final.png" width="300"> | <img src="doc/images/tarvos_fb_compact_final.png" width="300"> |

Both layouts hold eight SRAMs in four rows at the south-west, channel
registers at their pins and the clock trunk in the east column. The
product keeps the mapper, clipper and register port in its north
region. The derivative's north band is 193 um high, so its mapper
stands in channel B and the north band and its clipper in the east
column. In both, the memory BIST's two compares stand in two small
boxes in channel B.

## Status

This is release 1.5, commit 6e3f070 and the records after it, which
change no input of the layouts. It adds the memory BIST
(specification, section 6; interface, section 7): March C- with solid
and checkerboard backgrounds over every word of the eight SRAMs, both
buffers at once, through the buffers' functional port and their own
registers, in 81,968 `clk` cycles (0.796 ms at 103 MHz, 0.683 ms at
120 MHz). Its registers stand at 0x060 to 0x068; a start needs the key
0x0B157E57 and is refused while `CONTROL.enable` is set, the loop is
busy or `scan_mode` is high; during a test the datapath is held in
reset. No pin, port, outline, register field or cycle count of release
1.4 changes. Both layouts were rebuilt from the new RTL on their
release 1.4 floorplans (layouts final-11 and compact-16).

The clean-clone run signoff-15, `make signoff` on a fresh clone of
commit 6e3f070, built both layouts once and gave **SIGNOFF PASS** in all
three configurations with their records (28 checks each, the lock not
applicable outside the workspace), and every own check of both layouts
passed (`make checks`: 10 of 10 for the product, 8 of 8 for the
derivative, the memory BIST on each final netlist included), in
1 h 15 min 49 s. Both final DEFs equal, line by line, those of the
workspace. The release runs release-11, release-12 and release-13,
`signoff run --release` of each configuration, passed all 30 checks
each (frozen, rebuilt, levels and faults do not apply). As releases of
over 10,000 cells they leave out the kit's extra DRC rules, and the
blocks carry no metal fill, so density is left to the chip. `make
handoff` built the views of both layouts and their checks passed (runs
handoff-10 and handoff-11). Figures come from signoff-15 unless a row
names another run. CI (`.ci/run` on a fresh clone with an empty HOME)
passed 4 of 4 steps in 611 s (run ci-23, at the records of the release;
ci-22 at the layout inputs, 764 s).

Release 1.4 is commit 80793a7, release 1.3 commit 19b78ca, release 1.2
commit 99ae92c, release 1.1 commit f67ce20 and release 1.0 commit
567f82e. Each stays buildable from its commit with `make signoff`
(`git checkout 80793a7 && make signoff` rebuilds release 1.4). The
frozen RTL is now that of release 1.5 (commit 43e3587), which
`make equivalence-frozen` proves each final netlist equal to; `make
product-unchanged`, which proved the release 1.4 product equal to
release 1.3's, is retired, since the product is rebuilt.

| Target | Limit | Product, 103 MHz | Product, 120 MHz | Derivative, 103 MHz |
|---|---|---|---|---|
| Setup, every mode and corner | no violation | +1.565 ns | +0.190 ns | +1.480 ns |
| Hold, every mode and corner | no violation | +0.079 ns (fast) | +0.079 ns | +0.078 ns (fast) |
| Clock insertion delay, every corner | 2.7 ns at most | 2.601 ns (clk, slow) | same layout | 2.607 ns (clk, slow) |
| Clock skew, every corner | 0.6 ns at most | 0.412 ns (clk, slow) | same layout | 0.503 ns (clk, slow) |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.481-2.601, reg_clk 2.514-2.551 ns | same layout | clk 2.431-2.565, reg_clk 2.511-2.559 ns |
| Power, workload run, BIST idle | 11.5 mW; 13.4 mW at 120 MHz | 9.94 mW | 11.55 mW | 10.33 mW |
| Cell area | 436,113 um2 at most | 429,022 um2 | same layout | 430,399 um2 |
| Hold buffers | under 8%; goal 3% | 0.93% | same layout | 1.76% |
| Final netlist against the RTL and the frozen RTL of release 1.5 | equal | equal | equal | equal |
| Static IR drop | 3% per rail | 0.051% | 0.060% | 0.039% |
| Unapproved instances at synthesis, tree, routing, final | 0 | 0, 0, 0, 0 | same layout | 0, 0, 0, 0 |
| Scan chains of the final netlist, with capture | every chain | 8 of 8 | same layout | 8 of 8 |
| Memory BIST on the final netlist, clean and with a fault | pass | pass | same layout | pass |
| No unknown control output or SRAM pin after reset | none | none | none (`make xcheck-120`) | none (same RTL) |
| Clock-ratio runs at the grade's period | pass | pass | 5 of 5 at 8.333 ns (`make bench-120`) | as the product |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles |
| Die area | product 4,930,000 to 4,935,000 um2; slot 3,920,400 um2 | 4,932,847 um2 | same layout | 3,920,400 um2 |
| Footprint and pins | those of release 1.4 | unchanged (LEF check, 337 pins) | same layout | unchanged (LEF, DEF and slot) |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| Global route overflow before detailed routing | none | 0 | same layout | 0 |
| Coverage, lines and branches | 90% | 100% and 99.6% (98.8% and 98.2% by the twelve runs that bind at a release) | same bench | same bench |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (28 of 30 and 19 of 20 by the twelve runs that bind at a release); 28 of 30, 18 of 20 drawn in the BIST unit | same bench | same bench |
| Synthesized size | about 32,000 cells (estimate) | 20,377 cells at 8.333 ns | same netlist | 20,344 cells at 9.708 ns |

The memory BIST's figures are given in the following table (plan,
section 12; verification, section 14).

| Figure | Product (final-11) | Derivative (compact-16) |
|---|---|---|
| Test time | 81,968 cycles, 0.796 ms at 103 MHz, 0.683 ms at 120 MHz | 81,968 cycles, 0.796 ms |
| Cell area of the layout, release 1.4 to 1.5 | 418,678 to 429,022 um2 (+10,344) | 418,255 to 430,399 um2 (+12,144) |
| BIST estimate (plan, Table 24) | 12,540 um2 | 12,540 um2 |
| Tie cells, release 1.4 to 1.5 | 1,963 to 1,973 (none leaves; the SRAMs' BIST ports stay tied) | 1,993 |
| Power at 103 MHz, BIST idle | 9.89 to 9.94 mW | 10.28 to 10.33 mW |
| Worst BIST compare path, slow | +1.925 ns at 8.333 ns | +3.519 ns at 9.708 ns |
| SRAM read, slow | +0.190 ns at 8.333 ns | +1.479 ns at 9.708 ns |
| Column gap after global routing | worst gcell at its capacity, overflow 0 | worst gcell 30 of 30 tracks, overflow 0 |
| BIST runs | 12 runs, 33 of 33 with the others | same bench |
| Fault classes detected | stuck-at, transition, address decoder, coupling between words; within a word by type | same |

The following table compares the two layouts at 103 MHz. The path
classes are the worst setup path of each class at the slow corner from
`make path-classes` on sign-off's parasitics (plan, section 12.8).

| Figure | Product | Derivative |
|---|---|---|
| Die area / core area | 4,932,847 / 4,812,808 um2 | 3,920,400 / 3,807,812 um2 |
| Utilization, cells and macros over the core | 52.7% | 66.6% |
| Setup slack, slow / hold slack, fast | +1.565 / +0.079 ns | +1.480 / +0.078 ns |
| SRAM read into its capture register | +1.565 ns (+0.190 ns at 8.333 ns) | +1.479 ns |
| SRAM address and data in | +6.086 ns | +5.776 ns |
| Buffer read, and BIST compare (worst buffer read ends at it) | +3.300 ns (+1.925 ns at 8.333 ns) | +3.519 ns |
| BIST requests into the buffers' registers | +4.011 ns (+2.636 ns at 8.333 ns) | +2.879 ns |
| Clipper bound | +2.250 ns | +1.644 ns |
| Loop inputs, outputs | +4.027, +3.425 ns | +4.305, +4.170 ns |
| Cell inputs, outputs | +2.429, +3.527 ns | +2.189, +3.357 ns |
| Register-port crossing, reg_clk to clk, clk to reg_clk | +3.669, +7.636 ns | +3.681, +8.457 ns |
| clk insertion, slow / typ / fast | 2.189-2.601 / 1.353-1.632 / 0.889-1.098 ns | 2.103-2.607 / 1.298-1.624 / 0.857-1.086 ns |
| clk skew, slow / typ / fast | 0.412 / 0.279 / 0.209 ns | 0.503 / 0.326 / 0.229 ns |
| clk port registers, slow / typ / fast | 2.481-2.601 / 1.530-1.598 / 1.007-1.052 ns | 2.431-2.565 / 1.499-1.584 / 0.975-1.060 ns |
| Power, workload run, against release 1.4 | 9.94 mW (9.89) | 10.33 mW (10.28) |
| Clock network / sequential / combinational / macros | 2.09 / 4.48 / 1.61 / 1.75 mW (1.4: 2.07 / 4.47 / 1.60 / 1.75) | 2.41 / 4.52 / 1.64 / 1.75 mW (1.4: 2.34 / 4.50 / 1.68 / 1.75) |
| Hold buffers | 509, 0.93% | 908, 1.76% |
| Cell area, against release 1.4 | 429,022 um2 (418,678) | 430,399 um2 (418,255) |
| Signal wire | 2,149,531 um | 2,033,209 um |
| Global route overflow before detailed routing | 0 | 0 |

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
11); and release 1.5, the memory BIST with its review before the RTL
(findings J1 to J12 and K1 to K12, design review section 8), its
testbench (verification, section 14), both layouts rebuilt with no
global route overflow, and the chip's test section (integration,
section 15).

Open:

- The continual-pilot, reserved-carrier and PN tables are stand-ins
  until the standard's text is at hand.
- Both column gaps are full after global routing: the worst gcell of
  each is at its capacity, with no overflow (`make gap-usage`). The
  product routes globally without timing weights to reach 0 tracks;
  a change that adds vertical wires near the middle of either stack is
  likely to overflow again (run record of release 1.5).
- The memory BIST does not test retention, coupling between SRAMs, the
  SRAMs' own BIST port, or the read select registers (scan tests
  those); coupling within a word is detected by type only. No run
  places a fault in the capture or read select registers, and the
  hand-back of the buffers under `scan_mode` is not observed.
- Power during a memory test is not measured (estimate about 14 mW at
  103 MHz, plan section 12.6); the datapath's clock gates open while it
  is held in reset.
- The cell-area goal is met by 7,091 um2 (product) and 5,714 um2
  (derivative).
- The derivative keeps one VSS TopMetal1 strap inside its column gap
  (finding H2). The clipper's clock gate drives about 340 um of wire to
  its far branch.
- The timing models time the reset pins by their recovery checks, not by
  the block's reset bounds.
- The clock-ratio runs at 8.333 ns run at the right period only because
  the two-state simulator takes the first `+period_ns`; the BIST runs
  are not repeated at 8.333 ns, and sign-off runs both extra benches in
  coverage and mutants only.
- The scan test runs without delays and masks the bits fed by SRAM read
  data, which the memory BIST now tests. The load-cycle test of
  `CLIPPED` rests on the synchronizer latency of the RTL.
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
clock-ratio runs at 8.333 ns, the equivalence of both placed netlists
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
| `make checks` | the own checks of a layout: cells, clocks, hold share, utilization, scan, the memory BIST on the final netlist, four-state reset, equivalence with the frozen RTL, and for the product the clock-ratio runs |
| `make signoff` | both layouts to GDS, the three sign-off runs with their records, and each layout's own checks |
| `make equivalence-frozen` | the synthesis and final netlists against the RTL of release 1.5 (needs the repository's history) |
| `make bist-netlist` | a clean memory test, then one with a placed fault, on a final netlist |
| `make gap-usage` | the router's usage of the column gap after global routing |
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
