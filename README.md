# Tarvos-FB

Tarvos-FB is a DVB-T2 frame builder for either transmitter group of a
MISO exciter. It maps interleaved cells with their pilots into 8K symbols
(normal and extended carrier mode, 8 MHz channels) by the standard's
carrier map, holds them in two
symbol buffers of four 1024x64 SRAMs each, and reduces their peak power
with active constellation extension (ACE), L1-ACE and tone reservation in
one to three iterations through the transform neighbor. An SRAM is
accessed only where the access can change a buffer word or a port value.
A memory BIST, started and read through the register port, tests every
word of the eight SRAMs with March C- at the core clock. The block,
`tarvos_fb`, is one flat design on IHP SG13G2 with a restricted cell
list, signed off at 103 MHz and, on the same layout, as a 120 MHz grade.
A compact derivative in a 1,980 by 1,980 um slot is signed off at 103 MHz
beside it. A low-power derivative builds each SRAM from two 512x64
macros in the product's outline with the product's pins; it departs
from the requirements with sixteen macros in place of eight and about
59% utilization in place of 52%, and it is not signed off (see Status).

<img src="doc/images/tarvos_fb_final.png" width="200" alt="Final layout of tarvos_fb">

Final layout of the product, 1,813 by 2,720 um (run final-14), with the
eight SRAMs at the south-west and the mapper, clipper and register port
in the north region.

## Targets and results

The limits are the specification's. The release notes
(`doc/releases.rst`), sections 2.3 and 3.3, give the figures of the own
checks and of the releases' own goals. LP is the low-power derivative
(layout lp-9).

| Target | Limit | Product, 103 MHz | Product, 120 MHz | Compact, 103 MHz | LP, 103 MHz | Run |
|---|---|---|---|---|---|---|
| Setup, every mode and corner | no violation | +1.555 ns | +0.180 ns | +1.052 ns | +1.121 ns | signoff-21 |
| Hold, every mode and corner | no violation | +0.080 ns (fast) | +0.080 ns | +0.074 ns (fast) | +0.078 ns (fast) | signoff-21 |
| SRAM read at the grade's period | positive | +1.555 ns | +0.180 ns | +1.473 ns | +2.135 ns | signoff-21 |
| Clock insertion delay, every corner | 2.7 ns at most | 2.622 ns (clk, slow) | same layout | 2.649 ns (clk, slow) | 2.612 ns (reg_clk, slow) | signoff-21 |
| Clock skew, every corner | 0.6 ns at most | 0.404 ns (clk, slow) | same layout | 0.416 ns (clk, slow) | 0.453 ns (clk, slow) | signoff-21 |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.466-2.572, reg_clk 2.530-2.624 ns | same layout | clk 2.515-2.644, reg_clk 2.510-2.565 ns | clk 2.418-2.569, reg_clk 2.539-2.612 ns | signoff-21 |
| Power on the workload, each access counted once (`make sram-power`) | 11.5 mW (13.4 mW at 120 MHz) | 13.24 mW (missed) | 15.40 mW (missed) | 13.75 mW (missed) | 13.18 mW (missed) | signoff-21 |
| Power on the workload, by sign-off | 11.5 mW (13.4 mW at 120 MHz) | 7.99 mW | 9.27 mW | 8.50 mW | 9.13 mW | signoff-21 |
| Static IR drop on the workload | 3% per rail | 0.055% | 0.064% | 0.041% | 0.059% | signoff-21 |
| Cell area | 436,113 um2 at most (release goal 422,000 um2 for the product and compact) | 416,904 um2 | same layout | 420,142 um2 | 439,662 um2 (missed) | signoff-21 |
| Hold buffers | under 8% (goal 3%) | 595, 1.23% | same layout | 914, 1.81% | 737, 1.36% | signoff-21 |
| Die area | product 4,930,000 to 4,935,000 um2, slot 3,920,400 um2 | 4,932,847 um2 | same layout | 3,920,400 um2 | 4,932,847 um2 | signoff-21 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | signoff-21 |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles | signoff-21 |
| Coverage, lines and branches | 90% | 100% and 99.4% (98.8% and 98.0% by the runs that bind at a release) | same bench | same bench | 100% and 99.4% (98.8% and 98.0%) | signoff-21 |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (28 of 30 by the runs that bind); 27 of 30, 20 of 20 drawn in the BIST unit | same bench | same bench | 29 of 30, 19 of 20 (the product's survivors); 30 of 30, 20 of 20 drawn in the buffer and its wrapper | signoff-21 |
| Synthesized size | about 32,000 cells (estimate) | 20,076 cells at 8.333 ns | same netlist | 20,147 cells at 9.708 ns | 21,605 cells at 9.708 ns | signoff-21 |
| Own checks of each layout (`make checks`) | every check passes | 27 of 27 | same layout | 12 of 12 | 22 of 23 (column gap at 97%, missed) | signoff-21 |

## Status

This is release 1.9. Its layouts were signed off from commit 9f141e1 in
the clean-clone run signoff-21, which gave **SIGNOFF PASS** in
tarvos_fb, tarvos_fb_120 and tarvos_fb_compact, whose layouts are those
of release 1.8, and **SIGNOFF OPEN** in tarvos_fb_lp: the low-power
derivative passes every check but its cell area goal, which stands in
`tb/pending`, so **it is not signed off**. Its own checks pass but the
column gap's usage (97% against 90%). The release runs release-23,
release-24 and release-26 passed all 30 checks for tarvos_fb,
tarvos_fb_120 and tarvos_fb_compact; release-25 failed tarvos_fb_lp on
the same goal. CI passed 4 of 4 steps in run ci-31 at commit 5eba3ff.
Later commits change records, documents, the derivative's hand-off
outline setting and the resolution of its picture only. As releases of
over 10,000 cells the release runs leave out the kit's extra DRC rules,
and the blocks carry no metal fill, so density is left to the chip. The
frozen RTL is commit 4a470fd; the derivative's is the same sources with
its SRAM wrapper. The hand-off views of the derivative pass every check
(handoff-22), among them the pin check against the product's abstract;
those of the product and the compact derivative stand from release 1.8
(handoff-20, handoff-21).

## Closed and open

Closed are the first pass to GDS with sign-off and the RTL freeze, the
plan review and closure findings, and releases 1.0 to 1.8 with their
findings (release notes, section 1). Release 1.9 adds the low-power
derivative with its review findings P1 to P10.

Open:

- The low-power derivative misses its cell area goal, 439,662 against
  436,113 um2, and its column gap holds 9 gcells over the 90% target
  (97%); both stand in `tb/pending`, and the derivative is not signed
  off.
- The low-power derivative saves only 0.06 mW per access against the
  product: its macros draw 4.57 mW in place of 5.87 mW, but its clock
  tree's balance cells and the repair of its longer wires take back
  1.24 mW (plan, section 16.5).
- The power goals are missed by the per-access count (`tool:` row of
  `tb/pending`): 13.24 against 11.5 mW at 103 MHz, 15.40 mW against
  13.4 mW at 120 MHz, 13.75 mW in the compact derivative and 13.18 mW in
  the low-power derivative.
- The product's macros' 5.87 mW (goal 8.0 mW) rests on the testbench's
  data, and they draw 8.78 mW without those savings (8.90 mW in extended
  mode); the low-power derivative's macros draw 6.49 mW of clock pins
  without them.
- Some rules of the carrier map rest on a public implementation of the
  standard and were not compared with the standard's text (integration
  sheet, section 19); frame closing symbols are not built.

The release notes, sections 2.5, 3.6 and 4.8, give every open item in
full, among them the supply current density, the cell-area margins and
the scope of the tests and the flow. The runs are in `runs/`.

## Use

The test command, which CI runs from a clean clone:

    make ci

It builds the three layouts through placement with their checks, runs
the sign-off of the lock, the design files and the bench in all four
configurations with coverage and mutants (and the mutants of the
low-power derivative's SRAM wrapper), the short draws of the release
checks, and the equivalence and early sign-off checks of the placed
layouts. Layout targets take `VARIANT=compact` or `VARIANT=lp` for a
derivative. Other targets are given in the verification document
(sections 2 and 6) and in the release notes.

| Target | What it does |
|---|---|
| `make bench` | the 40 testbench runs at two lanes, the 12 memory BIST and 7 carrier map runs included (42 with `VARIANT=lp`) |
| `make place`, `make final` | synthesis to placement, then clock trees, routing, ECO, fill and GDS |
| `make checks` | the own checks of a layout |
| `make signoff` | the three layouts to GDS, the four sign-off runs with their records, and the own checks |
| `make equivalence-frozen` | the netlists against the frozen RTL (needs the repository's history) |
| `make handoff HANDOFF_RUN=NAME` | the views of the final layout for chip integration, with their checks |

## Required tools

- `signoff`, the machine's sign-off command, which judges the design;
  only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and which step each
  runs.
- Verilator, OpenROAD (pictures, hand-off extraction), Python 3, the IHP
  SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts in `$FLOW_HOME`.

## Releases

Each release is rebuilt from its commit with `make signoff`.

| Release | Commit | What it brought |
|---|---|---|
| 1.9 | 9f141e1 | low-power derivative on sixteen 512x64 SRAMs (not signed off) |
| 1.8 | 2257793 | the standard's 8K carrier map in place of the stand-in tables |
| 1.7 | 8aeb2b5 | SRAM accesses that change no buffer word or port value left out |
| 1.6 | 97aab5a | margin in the column gap, shared tie cells |
| 1.5 | b65ca81 | memory BIST |
| 1.4 | 80793a7 | compact derivative in a square slot |
| 1.3 | 19b78ca | 120 MHz grade on the same layout |
| 1.2 | 99ae92c | clipped-sample count, as an ECO on the release 1.1 layout |
| 1.1 | f67ce20 | power recovery |
| 1.0 | 567f82e | first pass to GDS with sign-off, RTL freeze, hand-off views |

## Documents

- `doc/specification.rst`: the function, bit-exact.
- `doc/interface.rst`: ports, registers, resets, and where requests meet.
- `doc/plan.rst`: sizes, memories, floorplan, clocks, power grid and flow.
- `doc/integration.rst`: the datasheet for chip integration and the views.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the testbench and its runs.
- `doc/releases.rst`: the releases, their figures, pictures and open items.
- `runs/`: the run table, the sign-off figures and the run records.
