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
59% utilization in place of 52%, and it is signed off from release 1.12.

<img src="doc/images/tarvos_fb_final.png" width="200" alt="Final layout of tarvos_fb">

Final layout of the product, 1,813 by 2,720 um (run final-16), with the
eight SRAMs at the south-west and the mapper, clipper and register port
in the north region.

## Targets and results

The limits are the specification's. The release notes
(`doc/releases.rst`), sections 2.3 and 3.3, give the figures of the own
checks and of the releases' own goals. LP is the low-power derivative.
The layouts are final-16 of release 1.11 and compact-26 and lp-33 of
release 1.12. The product's figures come from the clean-clone run
signoff-24 at commit a8ead44, the compact derivative's from signoff-26
at commit 5a79b2b, and the low-power derivative's from signoff-27 at
the tree of commit 6177067, each with its own checks.

| Target | Limit | Product, 103 MHz | Product, 120 MHz | Compact, 103 MHz | LP, 103 MHz |
|---|---|---|---|---|---|
| Setup, every mode and corner | no violation | +1.589 ns | +0.213 ns | +0.875 ns | +0.677 ns |
| Hold, every mode and corner | no violation | +0.081 ns (fast) | +0.081 ns | +0.076 ns (fast) | +0.079 ns (fast) |
| SRAM read at the grade's period | positive | +1.588 ns | +0.213 ns | +1.477 ns | +1.347 ns |
| Clock insertion delay, every corner | 2.7 ns at most | 2.638 ns (clk, slow) | same layout | 2.619 ns (clk, slow) | 2.646 ns (clk, slow) |
| Clock skew, every corner | 0.6 ns at most | 0.437 ns (clk, slow) | same layout | 0.473 ns (clk, slow) | 0.486 ns (clk, slow) |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.498-2.609, reg_clk 2.513-2.539 ns | same layout | clk 2.437-2.605, reg_clk 2.463-2.516 ns | clk 2.513-2.609, reg_clk 2.540-2.618 ns |
| Power on the workload, each access counted once (`make sram-power`) | 11.5 mW (13.4 mW at 120 MHz) | 13.23 mW (missed) | 15.39 mW (missed) | 13.81 mW (missed) | 13.02 mW (missed) |
| Power on the workload, by sign-off | 11.5 mW (13.4 mW at 120 MHz) | 7.98 mW | 9.27 mW | 8.56 mW | 8.96 mW |
| Static IR drop on the workload | 3% per rail | 0.052% | 0.060% | 0.041% | 0.067% |
| Cell area | 436,113 um2 at most (release goal 422,000 um2 for the product and compact) | 418,368 um2 | same layout | 421,030 um2 | 433,166 um2 |
| Hold buffers | under 8% (goal 3%) | 624, 1.20% | same layout | 1,013, 2.02% | 665, 1.28% |
| Die area | product 4,930,000 to 4,935,000 um2, slot 3,920,400 um2 | 4,932,847 um2 | same layout | 3,920,400 um2 | 4,932,847 um2 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles |
| Coverage, lines and branches | 90% | 100% and 99.4% (98.1% and 97.1% by the runs that bind at a release) | same bench | same bench | 100% and 99.4% (98.1% and 97.1%) |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (27 of 30 and 19 of 20 by the runs that bind); BIST unit's draw 27 of 30 and 20 of 20, as in release 1.10 | same bench | same bench | 29 of 30, 19 of 20 (the product's survivors); wrapper draw in CI (30 of 30, 20 of 20) |
| Synthesized size | about 32,000 cells (estimate) | 20,108 cells at 8.333 ns | same netlist | 20,176 cells at 9.708 ns | 21,330 cells at 9.708 ns |
| Own checks of each layout (`make checks`) | every check passes | 28 of 28 | same layout | 12 of 12 | 22 of 23 (column gap, missed) |

## Status

This is release 1.12, which brings the low-power derivative under its
cell area limit and the compact derivative's column gap under its
target, by changes to their layout flows alone. The RTL is release
1.11's: the frozen RTL is commit 6d6a968, and the low-power
derivative's is the same sources with its SRAM wrapper. The product's
layout final-16, signed off in the clean-clone run signoff-24 at commit
a8ead44 as **SIGNOFF PASS** in tarvos_fb and tarvos_fb_120, stands,
with its release runs release-31 and release-32 and its views of
handoff-26.

The clean-clone run signoff-26 at commit 5a79b2b gave **SIGNOFF PASS**
in tarvos_fb_compact for layout compact-26 (28 checks, own checks 12 of
12). The clean-clone run signoff-27 at the tree of commit 6177067 passed
every check of tarvos_fb_lp for layout lp-33 but the goals, which
failed on the pending row of the cell area goal alone, since nothing
failed under it any more (433,166 against 436,113 um2); commit 7574fa0
removes that row. The release runs release-35 and release-36, on
layouts equal to the clones', gave **SIGNOFF PASS** with all 30 checks
in tarvos_fb_compact and tarvos_fb_lp, so **the low-power derivative is
signed off**. Its own gap check misses its 90% target (100% at the
worst of six gcells) and stands in `tb/pending`. The hand-off views of
both layouts pass every check (handoff-29 and handoff-30). Both clones
built all three layouts and found every final DEF equal to the signed
one. Later commits change records and documents. CI passed 4 of 4
steps in 1,285 s in run ci-37 at commit b2d2d4d on an otherwise idle
machine (ci-place 87 s, ci-function 1,116 s, ci-equivalence 23 s,
ci-early 59 s), just over its aim of 20 minutes. As releases of over 10,000
cells the release runs leave out the kit's extra DRC rules, and the
blocks carry no metal fill, so density is left to the chip.

## Closed and open

Closed are the first pass to GDS with sign-off and the RTL freeze, the
plan review and closure findings, and releases 1.0 to 1.11 with their
findings (release notes, section 1). Release 1.12 closes the low-power
derivative's cell area goal (lp-33, 433,166 um2) and the compact
derivative's column gap (compact-26, 60%), and adds a run of the
interface's row on words dropped around a write to `DROPPED` and a
check of the core read data's clock gate in the netlists.

Open:

- The low-power derivative's column gap holds 6 gcells over the 90%
  target, at most 100% in the north band above its mouth
  (`tb/pending`); the cause was not traced.
- The low-power derivative's own proof against the frozen RTL takes the
  final netlist with its clock gate copies joined by a script that
  checks their structure; sign-off's equivalence check proves the final
  netlist itself.
- The low-power derivative saves little power per access against the
  product: its macros draw 4.57 mW in place of 5.87 mW, and its clock
  tree and the repair of its longer wires take most of that back
  (13.02 against 13.23 mW; plan, section 16.5).
- The power goals are missed by the per-access count (`tool:` row of
  `tb/pending`): 13.23 mW against 11.5 mW at 103 MHz, 15.39 mW
  against 13.4 mW at 120 MHz, 13.81 mW in the compact derivative and
  13.02 mW in the low-power derivative.
- The product's macros' 5.87 mW (goal 8.0 mW) rests on the testbench's
  data, and they draw 8.78 mW without those savings (8.90 mW in extended
  mode).
- Some rules of the carrier map and of the frame closing symbol rest on
  a public implementation of the standard and were not compared with
  the standard's text (integration sheet, sections 19 and 22).
- CI took 1,285 s in ci-37 against its aim of 20 minutes; the three
  mutant draws, side by side, take most of it (the memory test unit's
  1,115 s).
- The drop-write check runs on the RTL alone, at one clock period and
  phase, and the read-gate check is one of structure, since a
  zero-delay simulation cannot show the glitch that the idle flag
  removes (verification, sections 20.4 to 20.6).

The release notes, sections 2.5, 3.5, 4.5, 5.5, 6.6 and 7.8, give every
open item in full, among them the supply current density, the
cell-area margins and the scope of the tests and the flow. The runs are
in `runs/`.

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
| `make bench` | the 48 testbench runs at two lanes, the 12 memory BIST, 7 carrier map and 6 frame closing runs included (50 with `VARIANT=lp`) |
| `make crossing-check` | a core reset in every phase of a register transfer, with the front end's flops split where an input changes between edges |
| `make drop-write-check` | a dropped word in each cycle around the core access of a write to `DROPPED`, judged by reading `DROPPED` |
| `make read-gate-check` | the enable of the read data's clock gate and the resets of its flops in the synthesized and final netlists |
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
| 1.12 | 7574fa0 | low-power derivative under its cell area limit and signed off, compact column gap, drop-write and read-gate checks |
| 1.11 | a8ead44 | register port crossing, `DROPPED` clear and projector checks mended, with a new frozen RTL and the four layouts rebuilt |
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
