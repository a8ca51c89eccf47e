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

Final layout of the product, 1,813 by 2,720 um (run final-16), with the
eight SRAMs at the south-west and the mapper, clipper and register port
in the north region.

## Targets and results

The limits are the specification's. The release notes
(`doc/releases.rst`), sections 2.3 and 4.3, give the figures of the own
checks and of the releases' own goals. LP is the low-power derivative.
The layouts are final-16, compact-23 and lp-17 of release 1.11, and
every figure comes from the clean-clone run signoff-24 at commit
a8ead44.

| Target | Limit | Product, 103 MHz | Product, 120 MHz | Compact, 103 MHz | LP, 103 MHz |
|---|---|---|---|---|---|
| Setup, every mode and corner | no violation | +1.589 ns | +0.213 ns | +1.227 ns | +0.960 ns |
| Hold, every mode and corner | no violation | +0.081 ns (fast) | +0.081 ns | +0.080 ns (fast) | +0.080 ns (fast) |
| SRAM read at the grade's period | positive | +1.588 ns | +0.213 ns | +1.497 ns | +2.054 ns |
| Clock insertion delay, every corner | 2.7 ns at most | 2.638 ns (clk, slow) | same layout | 2.569 ns (clk, slow) | 2.587 ns (clk, slow) |
| Clock skew, every corner | 0.6 ns at most | 0.437 ns (clk, slow) | same layout | 0.438 ns (clk, slow) | 0.481 ns (clk, slow) |
| Port registers against the neighbors' trees | 2.4 to 2.7 ns (slow) | clk 2.498-2.609, reg_clk 2.513-2.539 ns | same layout | clk 2.450-2.556, reg_clk 2.539-2.582 ns | clk 2.429-2.558, reg_clk 2.506-2.543 ns |
| Power on the workload, each access counted once (`make sram-power`) | 11.5 mW (13.4 mW at 120 MHz) | 13.23 mW (missed) | 15.39 mW (missed) | 13.75 mW (missed) | 13.25 mW (missed) |
| Power on the workload, by sign-off | 11.5 mW (13.4 mW at 120 MHz) | 7.98 mW | 9.27 mW | 8.49 mW | 9.20 mW |
| Static IR drop on the workload | 3% per rail | 0.052% | 0.060% | 0.041% | 0.049% |
| Cell area | 436,113 um2 at most (release goal 422,000 um2 for the product and compact) | 418,368 um2 | same layout | 421,403 um2 | 441,569 um2 (missed) |
| Hold buffers | under 8% (goal 3%) | 624, 1.20% | same layout | 1,017, 2.00% | 881, 1.66% |
| Die area | product 4,930,000 to 4,935,000 um2, slot 3,920,400 um2 | 4,932,847 um2 | same layout | 3,920,400 um2 | 4,932,847 um2 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean |
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles | 43,444 cycles |
| Coverage, lines and branches | 90% | 100% and 99.4% (98.1% and 97.1% by the runs that bind at a release) | same bench | same bench | 100% and 99.4% (98.1% and 97.1%) |
| Mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 (27 of 30 and 19 of 20 by the runs that bind); BIST unit's draw 27 of 30 and 20 of 20, as in release 1.10 | same bench | same bench | 29 of 30, 19 of 20 (the product's survivors); wrapper draw in CI (30 of 30, 20 of 20) |
| Synthesized size | about 32,000 cells (estimate) | 20,108 cells at 8.333 ns | same netlist | 20,176 cells at 9.708 ns | 21,330 cells at 9.708 ns |
| Own checks of each layout (`make checks`) | every check passes | 28 of 28 | same layout | 11 of 12 (column gap, missed) | 22 of 23 (column gap, missed) |

## Status

This is release 1.11, which mends three faults of release 1.10's RTL:
a core reset that reached the register port's `reg_clk` flops without a
synchronizer and could hang the port or lose a transfer, `DROPPED`
counting words dropped before a write that cleared it, and two checks
of the projector that fired on stale pipeline contents after a reset.
The frozen RTL is commit 6d6a968, which supersedes bbd3b8a; the
low-power derivative's is the same sources with its SRAM wrapper. The
four configurations were laid out again from it. The clean-clone run
signoff-24 at commit a8ead44 gave **SIGNOFF PASS** in tarvos_fb,
tarvos_fb_120 and tarvos_fb_compact and **SIGNOFF OPEN** in
tarvos_fb_lp: the low-power derivative passes every check but its cell
area goal, which stands in `tb/pending`, so **it is not signed off**.
The compact derivative's own gap check misses its 90% target (97% at
three gcells); a wider mouth above the gap held it at 60% but took the
reg_clk tree over its limit (compact-24), so it was not taken and the
item stands in `tb/pending`. The release runs release-31, release-32 and release-33 passed all 30 checks for tarvos_fb, tarvos_fb_120 and tarvos_fb_compact; release-34 failed tarvos_fb_lp on the same goal. The hand-off views of all
three layouts pass every check (handoff-26 to handoff-28). CI passed 4 of 4 steps in 2,224 s in run ci-35 at commit f694be2 (ci-place 83 s, ci-function 1,892 s, ci-equivalence 50 s, ci-early 198 s), over its aim of 20 minutes; its three mutant draws took 1,256 s.
Later commits change records and documents, and try a compact
floorplan setting and take it back (a28c734, cdb6582), so the flow is
that of a8ead44. As releases of over
10,000 cells the release runs leave out the kit's extra DRC rules, and
the blocks carry no metal fill, so density is left to the chip.

## Closed and open

Closed are the first pass to GDS with sign-off and the RTL freeze, the
plan review and closure findings, and releases 1.0 to 1.10 with their
findings (release notes, section 1). Release 1.11 mends the register
port crossing, the `DROPPED` clear and the projector's checks, with a
test for each that fails on release 1.10's RTL, and settles the
documents' false sentence and seven gaps at the ports. The low-power
derivative's clock insertion, open in release 1.10, now meets its limit
and window (2.587 ns, port registers 2.429 to 2.558 ns).

Open:

- The low-power derivative misses its cell area goal, 441,569 against
  436,113 um2, and its column gap holds 8 gcells over the 90% target
  (93%), next to the west macros' edge. Both stand in `tb/pending`, and
  the derivative is not signed off.
- The compact derivative's column gap holds 3 gcells over the 90%
  target (97%), in the north band over the gap's VDD strap
  (`tb/pending`).
- The low-power derivative saves little power per access against the
  product: its macros draw 4.57 mW in place of 5.87 mW, and its clock
  tree and the repair of its longer wires take most of that back
  (13.25 against 13.23 mW; plan, section 16.5).
- The power goals are missed by the per-access count (`tool:` row of
  `tb/pending`): 13.23 mW against 11.5 mW at 103 MHz, 15.39 mW
  against 13.4 mW at 120 MHz, 13.75 mW in the compact derivative and
  13.25 mW in the low-power derivative.
- The product's macros' 5.87 mW (goal 8.0 mW) rests on the testbench's
  data, and they draw 8.78 mW without those savings (8.90 mW in extended
  mode).
- Some rules of the carrier map and of the frame closing symbol rest on
  a public implementation of the standard and were not compared with
  the standard's text (integration sheet, sections 19 and 22).
- CI takes 2,224 s against its aim of 20 minutes (ci-35); the three
  mutant draws, which now also run the sixth sign-off bench, take 1,256
  s of it.
- The outcome of a drop in the cycle of a write to `DROPPED` is run by
  a bench of its own on the RTL alone, at one clock period and phase
  (`make drop-write-check`). The reset-cleared core access, which keeps
  the read data's clock gate from opening in a reset, is checked in the
  netlists by their structure alone (`make read-gate-check`), since a
  zero-delay simulation cannot show the glitch that it removes
  (verification, sections 20.4 to 20.6).

The release notes, sections 2.5, 3.5, 4.5, 5.6 and 6.8, give every open
item in full, among them the supply current density, the cell-area
margins and the scope of the tests and the flow. The runs are in
`runs/`.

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
