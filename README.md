# Tarvos-FB

Tarvos-FB is a DVB-T2 frame builder for the second transmitter group of a
MISO exciter, or the first. It maps interleaved cells with their pilots
into 8K symbols (normal and extended carrier mode, 8 MHz channels), holds
them in two symbol buffers of four 1024x64 SRAMs each, and reduces their
peak power with active constellation extension (ACE), L1-ACE and tone
reservation in one to three iterations through the transform neighbor.
It is one flat block, `tarvos_fb`, on IHP SG13G2 at 103 MHz, with a
restricted cell list.

![Placed layout](doc/images/tarvos_fb_placed.png)

The picture is the placed layout of run place-1 (commit 82036f8): eight
SRAMs in four rows pushed south, channel registers at their pins, loop
registers in the east column, and the mapper, clipper and register port
in the north region.

## Status

The design is **not signed off**. The RTL, the testbench and the flow
through placement are in place and pass; the clock tree, routing, GDS and
the first full sign-off run are the open work. Figures below come from
commit 82036f8 unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 3 iterations and output pass | 93,000 cycles | 43,444 cycles | bench `workload`, two lanes |
| Throughput at one lane | 93,000 cycles | 84,404 cycles | `make bench-lanes1` |
| Setup at placement, slow corner, ideal clocks | WNS -0.49 ns or better | +1.254 ns, TNS 0 | place-1 |
| Setup and hold, every mode and corner, routed | no violation | not yet routed | open |
| Clock insertion delay | 2.7 ns at most | tree not built | open |
| Clock skew | 0.6 ns at most | tree not built | open |
| Hold buffers | under 8% of cell area | not yet repaired | open |
| Static IR drop | 3% per rail | not yet run | open |
| Unapproved instances, synthesis and placement | 0 | 0 and 0 | synth-1, place-1 |
| Unapproved instances, clock tree, routed, final | 0 | not yet built | open |
| Equivalence, placed netlist against RTL | equivalent | equivalent | place-1 |
| Synthesized size | about 32,000 cells (estimate) | 19,270 cells, 3,341 flops | synth-1 |

## Issues closed and open

Closed: none yet. Open: the trial netlist through placement (its work
has landed; CI is being brought in), the first full pass to GDS with
sign-off and RTL freeze, and the cases of the second plan review. See
`runs/` for the run table and records, and `signoff/pending` for misses
once the first sign-off run has been made.

## Use

The test command, which CI runs from a clean clone:

    make ci

It runs the sign-off of the lock, the design files, the bench and its
mutants, the flow through placement with its floorplan and scan checks,
the equivalence of the placed netlist with the RTL, and the early
sign-off checks on the placed DEF. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the ten testbench runs at two lanes (about 15 s with the build) |
| `make bench-lanes1` | the same runs with the design at one lane |
| `make bench-4state` | the runs in the team's four-state simulator |
| `make xcheck` | four-state check that no control output is unknown after reset |
| `make reset-random` | both resets from random start states |
| `make cases` | regenerates the vectors from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement |
| `make equivalence` | the last netlist against the RTL |
| `make layout-image` | the picture above |

## Required tools

- `signoff`, the machine's sign-off command, which judges the design;
  only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also gives their versions and which step each
  runs.
- Verilator, OpenROAD (for the pictures), Python 3 and the IHP SG13G2 kit
  in `$PDK_ROOT`, with OpenROAD-flow-scripts in `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the function, bit-exact.
- `doc/interface.rst`: ports, registers, the register port, resets, and
  the outcome where requests meet.
- `doc/plan.rst`: sizes, memories, floorplan, clocks and power grid.
- `doc/integration.rst`: notes for the chip integrator.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/verification.rst`: the testbench and its runs.
