# Tarvos-FB

Tarvos-FB is a DVB-T2 frame builder for either transmitter group of a
MISO exciter. It maps interleaved cells with their pilots into 8K symbols
(normal and extended carrier mode, 8 MHz channels) by the standard's
carrier map, with a frame closing symbol where the chip's software asks
for one, holds them in two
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

Final layout of the product, 1,813 by 2,720 um (run final-15), with the
eight SRAMs at the south-west and the mapper, clipper and register port
in the north region.

## Targets and results

The limits are the specification's. The release notes
(`doc/releases.rst`), sections 2.3 and 3.3, give the figures of the own
checks and of the releases' own goals. LP is the low-power derivative.
The layouts are final-15, compact-22 and lp-10 of release 1.10, and
every figure comes from the clean-clone run signoff-22 at commit
a96f54a.

| Target | Limit | Product, 103 MHz | Product, 120 MHz | Compact, 103 MHz | LP, 103 MHz |
|---|---|---|---|---|---|
| Setup, every mode and corner | no violation | +1.527 ns | +0.151 ns | +1.331 ns | +1.032 ns |
| Hold, every mode and corner | no violation | +0.077 ns (fast) | +0.077 ns | +0.077 ns (fast) | +0.075 ns (fast) |
| SRAM read at the grade's period | positive | +1.526 ns | +0.151 ns | +1.487 ns | +1.812 ns |
| Clock insertion delay, every corner | 2.7 ns at most | 2.672 ns (clk, slow) | same layout | 2.658 ns (clk, slow) | 2.802 ns (clk, slow; missed) |
| Clock skew, every corner | 0.6 ns at most | 0.443 ns (clk, slow) | same layout | 0.448 ns (clk, slow) | 0.442 ns (clk, slow) |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.536-2.656, reg_clk 2.506-2.560 ns | same layout | clk 2.538-2.628, reg_clk 2.607-2.641 ns | clk 2.673-2.802 (missed), reg_clk 2.522-2.562 ns |
| Power on the workload, each access counted once (`make sram-power`) | 11.5 mW (13.4 mW at 120 MHz) | 13.30 mW (missed) | 15.46 mW (missed) | 13.88 mW (missed) | 13.42 mW (missed) |
| Power on the workload, by sign-off | 11.5 mW (13.4 mW at 120 MHz) | 8.05 mW | 9.34 mW | 8.63 mW | 9.37 mW |
| Static IR drop on the workload | 3% per rail | 0.048% | 0.056% | 0.037% | 0.057% |
| Cell area | 436,113 um2 at most (release goal 422,000 um2 for the product and compact) | 417,858 um2 | same layout | 420,560 um2 | 440,925 um2 (missed) |
| Hold buffers | under 8% (goal 3%) | 620, 1.27% | same layout | 844, 1.64% | 918, 1.72% |
| Die area | product 4,930,000 to 4,935,000 um2, slot 3,920,400 um2 | 4,932,847 um2 | same layout | 3,920,400 um2 | 4,932,847 um2 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles |
| Coverage, lines and branches | 90% | 100% and 99.4% (98.1% and 97.1% by the runs that bind at a release) | same bench | same bench | 100% and 99.4% (98.1% and 97.1%) |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (28 of 30 by the runs that bind); BIST unit's draw as in release 1.9 | same bench | same bench | 29 of 30, 19 of 20 (the product's survivors); wrapper draw in CI (30 of 30, 20 of 20) |
| Synthesized size | about 32,000 cells (estimate) | 20,148 cells at 8.333 ns | same netlist | 20,280 cells at 9.708 ns | 21,424 cells at 9.708 ns |
| Own checks of each layout (`make checks`) | every check passes | 28 of 28 | same layout | 12 of 12 | 22 of 23 (clock insertion, missed) |

## Status

This is release 1.10, which builds the frame closing symbol. Its
layouts were signed off from commit a96f54a in the clean-clone run
signoff-22, which gave **SIGNOFF PASS** in tarvos_fb, tarvos_fb_120 and
tarvos_fb_compact and **SIGNOFF OPEN** in tarvos_fb_lp: the low-power
derivative passes every check but its cell area goal, which stands in
`tb/pending`, so **it is not signed off**. The release runs release-27,
release-28 and release-29 passed all 30 checks for tarvos_fb,
tarvos_fb_120 and tarvos_fb_compact; release-30 failed tarvos_fb_lp on
the same goal. The hand-off views of all three layouts pass every check
(handoff-23 to handoff-25). CI passed 4 of 4 steps in 1,138 s in run ci-32 at commit 60ede5b (ci-place 43 s, ci-function 1,003 s, ci-equivalence 33 s, ci-early 58 s). Later commits change
records and documents only. As releases of over 10,000 cells the
release runs leave out the kit's extra DRC rules, and the blocks carry
no metal fill, so density is left to the chip. The frozen RTL is commit
bbd3b8a, which supersedes 4a470fd because it adds the frame closing
symbol; the low-power derivative's is the same sources with its SRAM
wrapper.

## Closed and open

Closed are the first pass to GDS with sign-off and the RTL freeze, the
plan review and closure findings, and releases 1.0 to 1.9 with their
findings (release notes, section 1). Release 1.10 adds the frame closing
symbol with its review findings C1 to C6.

Open:

- The low-power derivative misses its cell area goal, 440,925 against
  436,113 um2, and its clk tree reaches 2.802 ns at the slow corner
  against the limit of 2.7 ns, with port registers up to 2.802 ns, since
  the projector's branch for channel D sets the tree's balance aim. Both
  stand in `tb/pending`, and the derivative is not signed off. Its
  column gap, over the target in release 1.9, now holds every gcell
  under 90% (87%).
- The low-power derivative saves little power per access against the
  product: its macros draw 4.57 mW in place of 5.87 mW, and its clock
  tree and the repair of its longer wires take more than that back
  (13.42 against 13.30 mW; plan, section 16.5).
- The power goals are missed by the per-access count (`tool:` row of
  `tb/pending`): 13.30 against 11.5 mW at 103 MHz, 15.46 mW against
  13.4 mW at 120 MHz, 13.88 mW in the compact derivative and 13.42 mW
  in the low-power derivative.
- The product's macros' 5.87 mW (goal 8.0 mW) rests on the testbench's
  data, and they draw 8.78 mW without those savings (8.90 mW in extended
  mode).
- Some rules of the carrier map and of the frame closing symbol rest on
  a public implementation of the standard and were not compared with
  the standard's text (integration sheet, sections 19 and 22).

The release notes, sections 2.5, 3.5, 4.6 and 5.8, give every open item
in full, among them the supply current density, the cell-area margins
and the scope of the tests and the flow. The runs are in `runs/`.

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
| `make bench` | the 46 testbench runs at two lanes, the 12 memory BIST, 7 carrier map and 6 frame closing runs included (48 with `VARIANT=lp`) |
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
| 1.10 | a96f54a | frame closing symbol, with a new frozen RTL and the four layouts rebuilt |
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
