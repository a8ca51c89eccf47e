run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
synth-1,2026-12-23,82036f8,synthesis,-2.235,-29.019,,,,310674,"19,270 cells, 3,341 flops, LANES=2; ideal clocks, fan-out wires, before repair"
synth-1-lanes1,2026-12-23,ca79c8c,synthesis,-1.67,-25.9,,,,,"trial at LANES=1: 15,635 cells, 3,005 flops; not used"
place-1,2026-12-23,82036f8,placement,1.254,0.000,-0.484,,,393977,"slow corner, ideal clocks, scan stitched; utilization 54.3%; hold repaired after the tree"
cts-1,2026-12-23,625cd6d,clock tree,1.288,0.000,0.083,,,,"working tree on 625cd6d; buf_8 tree bounded to 0.25 ns skew, 9 delay cells ahead of reg_clk; estimated wires; hold worst at fast; 981 hold buffers"
route-1,2026-12-23,625cd6d,routing,1.282,0.000,0.097,9,0,,"overflow in tracks on 6 gcell edges after repair; 384 more hold buffers; router markers 0; estimated wires"
final-1,2026-12-23,625cd6d,final,1.329,0.000,0.053,9,0,427199,"extracted at nominal RC; GDS streamed; 26,085 cells, 1,365 hold buffers (2.72% of cell area); utilization 54.5%"
signoff-1,2026-12-23,625cd6d,sign-off,1.174,0.000,0.030,9,0,427199,"SIGNOFF FAIL: electrical (slew and capacitance at slow and typ) and record; clk 2.016 to 2.553 ns, skew 0.537 ns at slow; see 2026-12-23-first-signoff.rst"
final-2,2026-12-24,625cd6d,ECO,1.331,0.000,0.052,9,0,427295,"electrical ECO on route-1: 25 cells resized, 7 buffers added, 62 nets rerouted; extracted at nominal RC; GDS streamed"
signoff-2,2026-12-24,625cd6d,sign-off,1.216,0.000,0.028,9,0,427295,"partial run on final-2 (placement, routing, antenna, grid, equiv, slack, clocks, electrical, drc, lvs): all pass; clk 2.033 to 2.548 ns, skew 0.516 ns at slow"
signoff-3,2026-12-24,acc0d7d,sign-off,1.216,0.000,0.028,9,0,427295,"full run with --record on final-2: 29 checks pass; record failed only on the stale pending row tarvos_fb:record, since removed; DRC 0, LVS and IR pass (drop 0.05%); 20 min"
final-3,2026-12-24,8b9c112,final,,,,,0,425303,"RTL freeze outline (die 1813.44 x 2720.16 um); make final from synthesis to GDS in 1 min 35 s; hold buffers 2.38% of cell area; utilization 52.6%; 0 unapproved cells at every stage"
signoff-4,2026-12-24,8b9c112,sign-off,1.257,0.000,0.010,,0,425303,"SIGNOFF PASS, full run with --record, 29 checks, 22 min; hold +0.010 ns at fast; clk 2.085 to 2.642 ns, skew 0.557 ns at slow; own check-clocks misses the port-register target"
ir-4,2026-12-24,8b9c112,sign-off,,,,,,425303,"power and ir only, with feed points regenerated for the frozen outline (653 VDD, 660 VSS): drop 0.024% (0.29 mV), 13.92 mW"
final-4,2026-12-24,b953a6e,final,0.758,,0.089,11,,,"clock trunks by script, ECO on the kit's extraction (flow figures); clk 2.345 to 2.633 ns, port registers 2.454 to 2.571 ns at slow by the router's extraction; hold buffers 5.09%"
signoff-5,2026-12-24,0051308,sign-off,,,,11,,,"clean-clone make signoff, stopped: a region buffer and its net bore one name (netlist unreadable: power, rtl, equiv, gatesim errors; parasitics fail) and a clock net of 10 sinks broke the fanout limit"
final-5,2026-12-24,10b1815,final,1.198,,0.090,3,0,436113,"layout of the clean-clone run; flow's ECO figures (slow setup, fast hold); port registers on their own branches, ECO in two rounds"
signoff-6,2026-12-24,10b1815,sign-off,1.259,0.000,0.098,3,0,436113,"SIGNOFF PASS, clean-clone make signoff with --record, 29 checks, 25 min 42 s; make checks 6 of 6; clk 2.268 to 2.644 ns, skew 0.376 ns, port registers 2.465 to 2.541 ns at slow; drop 0.052%; 13.93 mW"
release-1,2026-12-24,698fedf,release,1.259,0.000,0.098,3,0,436113,"SIGNOFF PASS with --release on final-5, 30 checks with record, 10 min 6 s; the kit's extra DRC rules left out (over 10,000 cells); density not checked"
handoff-1,2026-12-24,698fedf,hand-off,,,,,,,"make handoff on final-5: 24 views, parasitics read-back and model check pass (3, 2 and 1 ps largest difference at slow, typ, fast), 58 s"
cg-1,2026-12-24,567f82e,synthesis,,,,,,,"inferred clock gates (sg13g2_slgcp_1, -not_behind_gates): 22 gates for 108 bits of the skid on cell_valid, all keeping their multiplexers, test enable tied low; no register with an asynchronous reset gated; also tried without -not_behind_gates, without set_keep_registers, with the free register policy (0 gates), with -shut_in_reset and with set_reset_inputs (cg-2 to cg-6): no more"
tree-0,2026-12-24,567f82e,final,,,,3,,,"tree work on the 1.0 RTL: unchanged flow, final DEF and netlist equal to final-5"
tree-1,2026-12-24,567f82e,final,0.540,,0.098,2,,,"builder with buf_2, buf_4 and buf_8 and a slew aim of 0.15 ns: 12.96 mW, clock network 2.94 mW; flow figures; the builder left buf_8 on 138 of 441 leaves"
tree-2,2026-12-24,567f82e,final,1.204,0.000,0.089,7,,,"branch buffers of split banks beside their gate, every tree level sized after the builder: 12.18 mW, clock 2.25 mW; clk port registers from 2.389 ns on sign-off's parasitics, under the window"
tree-3,2026-12-24,567f82e,final,1.029,0.000,0.090,4,,,"as tree-2 with only the leaves sized: 12.35 mW, clock 2.45 mW; clk 2.324 to 2.678 ns, ports 2.525 to 2.599 ns (slow, sign-off parasitics); hold buffers 3.60%"
tree-4,2026-12-24,567f82e,global route,,,,29,,,"tree-3 with set_max_fanout 8 for the builder: global route overflow 29 tracks in the east column, stopped"
tree-5,2026-12-24,567f82e,final,1.080,,0.099,9,,,"tree-4 with upper levels sized group by group: latest clk sink 2.746 ns on the flow's extraction, over 2.7 ns; sign-off runs stopped"
hold-fix2,2026-12-24,567f82e,final,1.261,0.000,0.049,3,,,"1.0 inputs, ECO takes the earlier hold buffers out and repairs once on the final tree without padding: 863 hold buffers, 1.75%; sign-off slack, electrical and clocks only"
gates-0,2026-12-24,e0b4b19,global route,,,,347,,,"RTL clock gates on 533 flops: global route overflow 347 tracks on 204 vertical edges of the macro column gap, where buffer A's write data registers stood between the back-to-back rows; stopped"
gates-1,2026-12-24,15df247,final,1.073,0.000,0.091,1,,,"placement blockages over the macro gaps: 11.06 mW (clock network 3.11, sequential 4.47); hold buffers 5.46%; make checks 6 of 6; sign-off rtl ERROR on the address array (memory cell); slack, clocks, electrical, crossings pass"
gates-2,2026-12-24,001128d,final,0.912,,0.107,7,,,"address registers in their gates' generate blocks: rtl, equiv, gatesim pass; 11.11 mW; clk latest sink 2.748 ns at slow (check-clocks FAIL); hold buffers 5.62%; flow figures"
gates-3,2026-12-24,d86ee7d,final,0.911,,0.043,7,,,"ECO takes the earlier hold buffers out and repairs once: 1,011 hold buffers, 1.97%; flow figures"
gates-4,2026-12-24,6b8335f,final,1.180,,0.033,1,,,"clock trees sized to their loads (tree-3 changes) on the gated RTL: root delay put a 0.22 ns cell and the latest clk sink at 2.714 ns on the ECO's extraction; working tree of 6b8335f before the root delay fix"
gates-5,2026-12-24,6b8335f,final,1.287,0.000,0.029,1,,,"root delay keeps the best cell: 9.82 mW (clock network 2.02, sequential 4.42); clk 2.272 to 2.595 ns, ports 2.475 to 2.571 ns; hold buffers 1.72%; sign-off hold +0.029 ns at fast with the ECO margin at 0.05 ns; working tree of 6b8335f at margin 0.05"
gates-6,2026-12-24,6b8335f,final,1.286,0.000,0.070,1,,,"ECO hold margin 0.08 ns: 9.83 mW; hold buffers 2.23%; make checks 7 of 7; sign-off slack, electrical, clocks, power pass"
final-6,2026-12-24,6ea7c21,final,1.180,,0.076,1,0,417813,"layout of the clean-clone run signoff-7; flow's ECO figures; pins placed by the flow, up to 60 um from release 1.0's"
signoff-7,2026-12-24,6ea7c21,sign-off,1.286,0.000,0.070,1,0,417813,"SIGNOFF PASS, clean-clone make signoff with --record, 29 checks, 21 min 38 s; make checks 7 of 7; 9.83 mW; clk 2.261 to 2.576 ns, skew 0.315 ns, ports 2.452 to 2.553 ns at slow; hold buffers 2.23%"
release-2,2026-12-24,4ad015e,release,,,,,,,"signoff run --release on final-6, stopped after 5 min when the pins were frozen to release 1.0's; no verdict"
handoff-2,2026-12-24,4ad015e,hand-off,,,,,,,"make handoff on final-6: 24 views, model check pass (3, 2 and 2 ps at slow, typ, fast); superseded by the frozen pins"
gates-7,2026-12-24,d2f6e5a,final,1.230,0.000,0.079,1,,,"pins at release 1.0's positions, no chain ends on a flop that a macro feeds: 9.84 mW; clk ports 2.564 to 2.626 ns, latest sink 2.649 ns (flow extraction); hold buffers 2.17%; make checks 7 of 7; sign-off slack, clocks, electrical, power pass"
final-7,2026-12-24,d2f6e5a,final,1.212,,0.081,1,0,417987,"layout of the clean-clone run signoff-8; pins at release 1.0's positions; flow's ECO figures"
signoff-8,2026-12-24,d2f6e5a,sign-off,1.230,0.000,0.079,1,0,417987,"SIGNOFF PASS, clean-clone make signoff with --record, 29 checks, 21 min 27 s; make checks 7 of 7; 9.84 mW; clk 2.373 to 2.632 ns, skew 0.259 ns, ports 2.544 to 2.605 ns at slow; hold buffers 2.17%; 96 delay cells in the clock network"
release-3,2026-12-24,be56564,release,1.230,0.000,0.079,1,0,417987,"SIGNOFF PASS with --release on final-7 (superseded by final-8), 30 checks with record, 10 min 23 s; the kit's extra DRC rules left out (over 10,000 cells); density not checked"
handoff-3,2026-12-24,be56564,hand-off,,,,,,,"make handoff on final-7: 24 views, parasitics read-back and model check pass (5, 2 and 1 ps at slow, typ, fast); superseded by final-8"
gates-8,2026-12-24,cf8a0ab,final,1.224,0.000,0.075,8,,,"gates far from their banks moved to the centre, root delay may take a cell out: 9.78 mW; 68 delay cells in the clock network (final-7: 96); clk 2.380 to 2.661 ns, ports 2.553 to 2.641 ns (flow extraction); hold buffers 1.78%; sign-off slack, clocks, electrical, power pass"
final-8,2026-12-24,cf8a0ab,final,1.228,,0.080,8,0,415572,"layout of release 1.1 (clean-clone run signoff-9); pins at release 1.0's positions; flow's ECO figures"
signoff-9,2026-12-24,cf8a0ab,sign-off,1.224,0.000,0.075,8,0,415572,"SIGNOFF PASS, clean-clone make signoff with --record, 29 checks, 19 min 30 s; make checks 7 of 7; 9.78 mW (clock network 1.93, sequential 4.43); clk 2.373 to 2.643 ns, skew 0.270 ns, ports 2.542 to 2.625 ns at slow; hold buffers 1.78%; 68 delay cells in the clock network"
release-4,2026-12-24,f67ce20,release,1.224,0.000,0.075,8,0,415572,"SIGNOFF PASS with --release on final-8, 30 checks with record, 10 min 33 s; the kit's extra DRC rules left out (over 10,000 cells); density not checked"
handoff-4,2026-12-24,f67ce20,hand-off,,,,,,,"make handoff on final-8: 24 views, parasitics read-back and model check pass (6, 2 and 1 ps at slow, typ, fast)"
handoff-5,2026-12-24,1c31e28,hand-off,,,,,,,"make handoff on final-8 with models and model SDC per mode: 31 views; model check func and shift 6, 2 and 1 ps at slow, typ, fast; crossing input rst_n (shift) timed against its bound within 1 ps; stand-alone output SDC pessimism 19, 66 and 46 ps at slow, typ, fast after the shared-tree credit (193, 128, 88 before)"
eqbase-1,2026-12-24,f8d32ab,equivalence,,,,,,,"make eco-equivalence-base: patched RTL with the 0x050 read case masked equals the RTL of release 1.1 (EQUIVALENT); with the case left in (ECO_MASK=no) NOT-EQUIVALENT, as it must be"
eco-bench-1,2026-12-24,f2fa01d,bench,,,,,,,"make eco-bench and eco-bench-lanes1 on the patched copy: 21 of 21 runs pass at two lanes and at one lane; CLIPPED read after every symbol of every run; seven new runs (clipped_levels, clipped_iterations, clipped_single, clipped_load_read, clipped_reset, clipped_restart, clipped_full)"
eco-phys-1,2026-12-24,a236098,sign-off,1.224,,0.075,,,,"partial sign-off of the first ECO layout with the 1.1 configuration: structure, crossings, power and ir ERROR (the netlist reader refused an instance and a net both named eco_clip_load), parasitics FAIL (35 new nets without parasitics, same cause); fixed by keeping net and instance names apart"
eco-1,2026-12-24,f2fa01d,eco,1.228,,0.081,0,0,418442,"make eco-layout on final-8: 145 cells added (28 scan flops), 0 moved, 258 fill cells gave way, 183 nets rerouted by the stage, router DRC 0, no hold cell needed (worst new end +0.195 ns fast); the stage's own timing figures"
eco-phys-2,2026-12-24,e87a6c3,sign-off,1.224,0.000,0.075,,0,,"partial sign-off of eco-1 with the 1.1 configuration: every physical and timing check passed; make eco-check-clocks on its parasitics: clk 2.373 to 2.644 ns, ports 2.544 to 2.625 ns at slow"
eco-so-1,2026-12-24,f2fa01d,sign-off,1.224,0.000,0.075,,0,418442,"signoff run of the ECO configuration on eco-1 without --record: 30 checks passed, record failed as it must without a recorded row; 9.82 mW; cells_added 145, moved 0, removed 0, nets_rerouted 198; 29 min 55 s at -j 6"
handoff-6,2026-12-24,a236098,hand-off,,,,,,,"make handoff on eco-1: models and model SDC per mode; model check func and shift 6, 2 and 1 ps at slow, typ, fast; stand-alone output SDC pessimism 18, 91 and 7 ps"
signoff-10,2026-12-24,f2fa01d,sign-off,1.224,0.000,0.075,,0,418442,"clean-clone make signoff: release 1.1 database rebuilt, ECO applied (eco-1), SIGNOFF PASS for the ECO configuration with --record, 29 checks (lock not applicable outside the workspace), goals met; make eco-checks 7 of 7; then the release 1.1 sign-off of final-8: SIGNOFF PASS, 28 checks, make checks 7 of 7; 52 min 37 s in all"
release-5,2026-12-24,6b1da37,release,1.224,0.000,0.075,,0,418442,"SIGNOFF PASS with --release on eco-1 (ECO configuration), 31 checks with lock and record, 16 min 30 s; the kit's extra DRC rules left out (over 10,000 cells); density not checked"
trial-120,2026-12-24,62dae61,placement,-0.057,,,,,,"release 1.2 RTL and flow placed at 8.333 ns, ideal clocks, estimated wires; make path-classes: only the SRAM read misses; crossing bound still 9.708 ns"
base-120,2026-12-24,62dae61,final,-0.222,,0.080,5,,,"release 1.2 flow to the final layout at 8.333 ns (flow extraction); SRAM read -0.203 ns with the macro 0.12 ns ahead of its capture register and two buffers on the read net; 834 hold buffers"
grade-1,2026-12-24,,final,0.121,,0.081,,,,"macros on a branch of their own per region, 0.40 ns ahead; read data buffers taken out after the tree; route-stage repair buffered some read nets again"
grade-2,2026-12-24,,final,0.104,,0.080,,,,"read data nets dont_touch: SRAM read +0.246 ns; latest clk sink 2.805 ns (limit 2.7), the ECO split added a level on the projector bank"
grade-3,2026-12-24,,final,0.275,,0.081,5,,,"split in the tree stage: latest sink 2.615 ns, skew 0.518 ns; sign-off setup +0.267 ns (8.333) and +1.642 ns (9.708); 120 MHz power failed on the workload period; run stopped"
grade-4,2026-12-24,38ad493,final,0.234,,0.081,2,,,"after review: advance 0.35 ns, split by a copy of the driver; skew 0.483 ns at slow; 485 hold buffers, 0.96%"
grade-so-1,2026-12-24,38ad493,sign-off,0.231,0.000,0.075,2,0,418678,"make signoff in the workspace, layout final-9 (same as grade-4): SIGNOFF PASS tarvos_fb (setup +1.606 ns, 9.89 mW) and tarvos_fb_120 (setup +0.231 ns, 11.49 mW), 29 checks each; make checks 8 of 8; 48 min 37 s"
handoff-7,2026-12-24,f1d4e3e,hand-off,,,,,,,"make handoff on final-9: views once, constraints per grade; model check 6, 2 and 2 ps (slow, typ, fast) in both modes and grades; stand-alone output pessimism 19, 11 and 31 ps; LEF against the frozen outline and 337 pins: pass"
signoff-11,2026-12-24,f1d4e3e,sign-off,0.231,0.000,0.075,2,0,418678,"clean-clone make signoff: layout final-9 built once (DEF identical to the workspace's), SIGNOFF PASS tarvos_fb (setup +1.606 ns, 9.89 mW) and tarvos_fb_120 (setup +0.231 ns, 11.49 mW), 29 checks each with --record, figures equal to grade-so-1; make checks 8 of 8; 45 min 58 s"
release-6,2026-12-24,d7beafa,release,1.606,0.000,0.075,,0,418678,"SIGNOFF PASS with --release of tarvos_fb (103 MHz) on final-9, 30 checks with lock and record, 9 min 58 s; the kit's extra DRC rules left out (over 10,000 cells); density not checked"
release-7,2026-12-24,d7beafa,release,0.231,0.000,0.075,,0,418678,"SIGNOFF PASS with --release of tarvos_fb_120 (120 MHz) on final-9, 30 checks with lock and record, 10 min 11 s; the kit's extra DRC rules left out (over 10,000 cells); density not checked"
compact-1,2026-12-24,,global route,,,,9,,,"derivative in the 1,980 um slot with the product's stack (20 um column gap); overflow in the gap where it meets the channels"
compact-2,2026-12-24,,global route,,,,8,,,"column gap 40 um; the product's VDD strap at 871.68 um stands in it"
compact-3,2026-12-24,,global route,,,,0,,,"full Metal2 in the gap between the back-to-back rows; first read as 1 track from a stale report"
compact-4,2026-12-24,,final,1.544,,0.081,0,,,"compact-3 with the corrected overflow reading; clk skew 0.642 ns and port registers from 2.364 ns at slow (flow extraction): clipper's north branch 0.23 ns late"
compact-5,2026-12-24,,global route,,,,8,,,"clipper gate moved 43 um (taken back); overflow back in the gap"
compact-6,2026-12-24,,global route,,,,15,,,"full Metal2 in the gap over the whole stack, with the VDD strap in it"
compact-8,2026-12-24,,global route,,,,2,,,"gap 20 um again with full Metal2 between the back-to-back rows"
compact-9,2026-12-24,,global route,,,,22,,,"gap 40 um, straps 74.4 um from 3 um: the VSS strap at 868.68 um stands in the gap"
compact-10,2026-12-24,,global route,,,,3,,,"full Metal2 in the gap over the whole stack"
compact-11,2026-12-24,,global route,,,,0,,,"gap 43.04 um with its edges on the 7.2 um gcell grid; no route stored a marker, and the check failed on the missing report"
compact-12,2026-12-24,,final,1.605,,0.080,0,,,"compact-11 with the check reading the log; clk ports from 2.407 ns, latest sink 2.613 ns, skew 0.538 ns at slow (flow extraction)"
compact-13,2026-12-24,,final,1.467,,0.081,0,,,"ECO aimed at the latest group: latest sink 2.756 ns, skew 0.754 ns; dropped"
compact-14,2026-12-24,98e2aca,final,1.467,,0.081,0,,,"branch of a split bank east of the stack at the centre of its registers: clipper north group 2.446 ns; layout of release 1.4's derivative"
compact-so-1,2026-12-24,9b5874a,sign-off,1.467,0.000,0.078,0,0,418260,"signoff run of tarvos_fb_compact on compact-14 in the workspace: all checks pass but record (no --record); 10.28 mW, drop 0.041%; make checks VARIANT=compact 7 of 7; 16 min 54 s"
product-same-1,2026-12-24,98e2aca,final,,,,0,,,"product built with the release 1.4 flow: final DEF equal to final-9 line by line; overflow read 0 with the corrected check (final-9 recorded 2)"
signoff-12,2026-12-24,251ac44,sign-off,0.231,0.000,0.075,0,0,418678,"clean-clone make signoff, 66 min 26 s: SIGNOFF PASS in all three configurations and make checks 10 of 10 and 7 of 7, product DEF equal to final-9; but the derivative was built at 8.333 ns (the product's exported CLK_PERIOD reached its sub-make; 20,159 cells, setup +1.450 ns, 10.26 mW); superseded by signoff-13"
compact-so-2,2026-12-24,a6c7c5f,sign-off,1.467,0.000,0.078,0,0,418255,"signoff run of tarvos_fb_compact with --record on compact-14 in the workspace: SIGNOFF PASS, 29 checks; rows of runs/signoff.csv; 19 min 16 s"
release-8,2026-12-24,49fc831,release,1.606,0.000,0.075,,0,418678,"SIGNOFF PASS with --release of tarvos_fb (103 MHz) on final-9, 30 checks with lock and record, 17 min 19 s (alongside other runs); the kit's extra DRC rules left out (over 10,000 cells); density not checked"
release-9,2026-12-24,49fc831,release,0.231,0.000,0.075,,0,418678,"SIGNOFF PASS with --release of tarvos_fb_120 (120 MHz) on final-9, 30 checks with lock and record, 10 min 28 s; the kit's extra DRC rules left out; density not checked"
release-10,2026-12-24,49fc831,release,1.467,0.000,0.078,,0,418255,"SIGNOFF PASS with --release of tarvos_fb_compact (103 MHz) on compact-14, 30 checks with lock and record, 16 min 31 s; the kit's extra DRC rules left out; density not checked"
ci-21,2026-12-24,49fc831,ci,,,,,,,".ci/run on a fresh clone with an empty HOME: 4 of 4 steps in 5 min 0 s; both layouts placed (derivative synthesized at 9.708 ns, 19,283 cells)"
signoff-13,2026-12-24,a6c7c5f,sign-off,0.231,0.000,0.075,0,0,418678,"clean-clone make signoff of release 1.4: both layouts built once (final-9 and compact-14 DEFs equal line by line to the workspace's), SIGNOFF PASS tarvos_fb (+1.606 ns, 9.89 mW), tarvos_fb_120 (+0.231 ns, 11.49 mW) and tarvos_fb_compact (+1.467 ns, +0.078 ns hold, 10.28 mW), 29 checks each with --record, rows equal to the committed ones; make checks 10 of 10 (product) and 7 of 7 (derivative); 78 min 16 s alongside the release runs"
handoff-8,2026-12-25,85bf825,hand-off,,,,,,,"make handoff on final-9 (product): views once, constraints of both grades; model check 6, 2 and 2 ps (slow, typ, fast) in both modes and grades; stand-alone output pessimism 19, 10 to 11 and 31 ps; LEF against the frozen outline and 337 pins and, new, against the final DEF: pass"
handoff-9,2026-12-25,85bf825,hand-off,,,,,,,"make handoff VARIANT=compact on compact-14: 32 views, constraints of the 103 MHz grade; model check 3, 2 and 1 ps; stand-alone output pessimism 53, 98 and 22 ps; LEF against the outline, its pin file, the final DEF and the 1,980 um slot: pass"
bist-1,2026-12-25,faee283,route,,,,3 / -,,,first layouts of the BIST RTL with the 1.4 flow: product global route overflow 3 tracks (flow limit then 20); derivative stopped in the clock tree stage: a split copy of a region branch buffer was not taken as a group root (clock_balance.tcl)
bist-2,2026-12-25,faee283,route,,,,- / 3,,,"derivative with branch copies named after the branch buffer and taken as group roots: clock tree built; global route 3 tracks in the gcell that the gap's west edge cuts (850.24 um), derated as cell area"
bist-3,2026-12-25,faee283,route,,,,5 / 0,,,Metal2 derate beside the gap stopping at the last whole gcell: derivative 0 tracks; product 5 tracks at the gap's cut gcells by channel B
bist-4,2026-12-25,faee283,route,,,,3 / 0,,,"as bist-3 with full Metal2 in the product's gap (as the derivative's): product 3 tracks; the product's gap is full (100% of its gcells' tracks used in row 4, as in release 1.4's final-9 rebuilt)"
bist-5,2026-12-25,faee283,route,,,,20 / 3,,,"cut gcells derated by majority and, where the gap holds under half of them, closed to vertical wires in the rows: worse in both; reverted"
bist-6,2026-12-25,faee283,route,,,,53 / 22,,,"BIST registers in a north-east placement region: the placer's regions are fences, and the box kept other cells out of the north band's east; reverted"
bist-7,2026-12-25,faee283,route,,,,1 / 57,,,"global routing without timing weights in both layouts: product 1 track, derivative 57 tracks in its gap; reverted for the derivative"
bist-8,2026-12-25,faee283,route,,,,123 / 3,,,"majority rule alone, product with 200 congestion rounds: worse; reverted"
bist-9,2026-12-25,faee283,route,,,,- / -,,,BIST compares in regions spanning the channels: the fences emptied the channels of the buffers' cells and global routing stopped on congestion in both; reverted
bist-10,2026-12-25,faee283,route,,,,2 / 0,,,"BIST compares in two 60 x 80 um boxes in channel B, so that one mismatch bit a buffer, not 128 bits of read data, crosses row 4: derivative 0, product 2"
bist-11,2026-12-25,faee283,route,,,,0 / 0,,,"as bist-10 with the derate above the stack starting at the first whole gcell and, in the product only, global routing without timing weights: 0 tracks in both"
final-10,2026-12-25,6208012,final,1.565,0.000,0.079,0,0,428990,"product layout of release 1.5 (bist-11 settings); partial sign-off on a snapshot, 20 checks pass: setup +1.565 ns (9.708 ns) and +0.190 ns (8.333 ns), hold +0.079 ns, 9.94 mW at 103 MHz, 11.55 mW at 120 MHz; path classes at 8.333 ns: SRAM read +0.190, BIST compare +1.926 ns"
compact-15,2026-12-25,6208012,final,1.480,0.000,0.078,0,0,430400,"derivative layout of release 1.5 (bist-11 settings); partial sign-off on a snapshot, 20 checks pass: setup +1.480 ns, hold +0.078 ns, 10.33 mW; gap usage at its worst gcell 30 of 30 tracks (make gap-usage), overflow 0"
signoff-14,2026-12-25,1ca3f14,sign-off,,,,,,,"clean-clone make signoff, stopped by hand after the product's first sign-off checks had passed: the workspace's make checks VARIANT=compact had failed check-clocks (loop_sym_req's register at 2.372 ns at slow, window 2.4 to 2.7 ns), so the derivative needed a flow fix first"
compact-16,2026-12-25,6e3f070,final,,,,0,,,"derivative with the ECO's port register delay: u_loop.request_q takes a sg13g2_buf_2 at its clock pin; make check-clocks with the flow's extraction: clk port registers 2.444 to 2.589 ns, skew 0.511 ns at slow"
ci-22,2026-12-25,6e3f070,ci,,,,,,,.ci/run on a fresh clone with an empty HOME: 4 of 4 steps in 764 s; the new step draws mutants in the memory BIST unit alone
handoff-10,2026-12-25,6e3f070,hand-off,,,,,,,"make handoff on final-11 (product): views of both grades; model check 5, 2 and 1 ps (slow, typ, fast) in both modes; stand-alone output pessimism 110, 70 and 47 ps; LEF against the outline, 337 pins and the final DEF: pass"
handoff-11,2026-12-25,6e3f070,hand-off,,,,,,,"make handoff VARIANT=compact on compact-16: model check 3, 2 and 1 ps; stand-alone output pessimism 58, 124 and 24 ps; LEF against the outline, its pin file, the final DEF and the slot: pass"
final-11,2026-12-25,6e3f070,final,1.565,0.000,0.079,0,0,429022,product layout of release 1.5: final-10 with clock delay cells at two port registers of the time window (ECO); 0.190 ns at 8.333 ns; signed off in signoff-15
signoff-15,2026-12-25,6e3f070,sign-off,0.190,0.000,0.078,0,0,429022,"clean-clone make signoff of release 1.5 in 1 h 15 min 49 s: both layouts built once (DEFs equal line by line to the workspace's final-11 and compact-16), SIGNOFF PASS tarvos_fb (+1.565 ns, 9.94 mW), tarvos_fb_120 (+0.190 ns, 11.55 mW) and tarvos_fb_compact (+1.480 ns, +0.078 ns hold, 10.33 mW, 430,399 um2), 28 checks each with --record (lock not applicable in the clone); make checks 10 of 10 (product) and 8 of 8 (derivative, the BIST netlist run included)"
release-11,2026-12-25,ed0950d,release,1.565,0.000,0.079,,0,429022,"SIGNOFF PASS with --release of tarvos_fb (103 MHz) on final-11, 30 checks with lock and record; the kit's extra DRC rules left out; density not checked"
release-12,2026-12-25,14c64d5,release,0.190,0.000,0.079,,0,429022,"SIGNOFF PASS with --release of tarvos_fb_120 on final-11, 30 checks with lock and record; the kit's extra DRC rules left out; density not checked"
release-13,2026-12-25,3a68853,release,1.480,0.000,0.078,,0,430399,"SIGNOFF PASS with --release of tarvos_fb_compact (103 MHz) on compact-16, 30 checks with lock and record; the kit's extra DRC rules left out; density not checked"
ci-23,2026-12-25,eac71e2,ci,,,,,,,.ci/run on a fresh clone with an empty HOME at the release 1.5 records: 4 of 4 steps in 611 s
sram-model-1,2026-12-25,b65ca81,bench,,,,,,,"make sram-model-check, short draw: the bench's SRAM model against the kit's, 100,000 two-state, 2 x 50,000 four-state, 50,000 four-state with a fault, 100,000 in Verilator; no mismatch, 6.0 s"
sram-model-2,2026-12-25,b65ca81,bench,,,,,,,"full draw: 560,000 two-state, 3 x 186,000 four-state, 186,000 with a fault, 560,000 in Verilator; no mismatch, 7.1 s"
sram-model-3,2026-12-25,b65ca81,bench,,,,,,,"full draw at ten times the samples, seeds 11 to 16; no mismatch, 13.5 s"
sram-model-4,2026-12-25,b65ca81,bench,,,,,,,"make sram-model-check-planted: six planted differences in a copy of the model, each caught (the unknown select by the four-state runs alone)"
test-power-1,2026-12-25,b65ca81,power,,,,,,,"make test-power on final-11 (release 1.5): 14.30 mW at 103 MHz (bist_clean), 16.63 mW at 120 MHz (bist_netlist); the same method on the workload gave sign-off's 9.943 and 11.554 mW exactly"
test-power-2,2026-12-25,b65ca81,power,,,,,,,"make test-power on compact-16: 14.60 mW at 103 MHz; the workload gave sign-off's 10.329 mW exactly"
handoff-12,2026-12-25,1378478,hand-off,,,,,,,"make handoff on final-11 with a tree credit for each output of the stand-alone SDC: pessimism 0, 0 and 1 ps (103 MHz), 1, 0 and 1 ps (120 MHz); model check 5, 2 and 1 ps"
handoff-13,2026-12-25,1378478,hand-off,,,,,,,"make handoff VARIANT=compact on compact-16 with the credit per output: pessimism 0, 1 and 0 ps; model check 3, 2 and 1 ps"
gap-1,2026-12-25,b65ca81,route,,,,0 / 1,,,"rows taken out of the column gap (no rails, via stacks or added straps), release 1.5 macro positions, timing weights on in both: product gap at 100% with 88 nets a row; derivative 1 track in its east column"
gap-2,2026-12-25,b65ca81,route,,,,1 / 1,,,"macros on the gcell grid: product gap 43.04 um (88 to 103%), derivative 849.76 to 892.80 um; 1 track in channel B's strap column"
gap-3,2026-12-25,b65ca81,route,,,,5405 / 2,,,"15% of the gap's vertical tracks held back by a region adjustment: the buses found no other short path"
gap-4,2026-12-25,b65ca81,route,,,,0 / 0,,,"57.44 um gaps: product 87% but 100% in the row at the stack top, derivative 100% in its east edge column; with a 10% reserve the derivative overflowed by 61 tracks"
gap-5,2026-12-25,b65ca81,route,0.063,,0.081,0 / 3,,,"mouth above the stack and shared tie cells: product gap 87% (final trial, flow slack at 8.333 ns), a logic tie net at 90.86 um; derivative 3 tracks in channel B's strap column"
gap-6,2026-12-25,b65ca81,route,,,,- / 3,,,"derivative with 200 congestion rounds: the same 3 tracks; its east edge column full where the VSS strap at 905.88 um feeds rails"
gap-7,2026-12-25,b65ca81,route,,,,1 / 2,,,"tie cells shared again after the tree (product: 1 track in a strap column of the north band); derivative at a placement density of 0.55: 2 tracks"
gap-8,2026-12-25,b65ca81,route,,,,- / 0,,,"derivative gap 50.24 um (849.76 to 900.00 um): worst gap gcell 80%; 87% at a density of 0.55"
gap-9,2026-12-25,b65ca81,route,,,,1 / 1,,,"Metal2 kept whole in the core straps' gcell columns: 1 track each from the incremental routes after the repairs"
gap-10,2026-12-25,b65ca81,route,,,,1 / 0,,,"the repaired netlist routed once more in full: product 1 track over the adjusted capacity (free tracks left); derivative 0 but the repairs gave 1,948 tie cells again"
gap-11,2026-12-25,b65ca81,route,,,,0 / 0,,,"tie cells shared again after the repairs of global routing and of each ECO round (511 and 508): product gap 100% in the strap's gcell just above the mouth, derivative 83%"
gap-12,2026-12-25,b65ca81,final,0.070,,0.081,0 / 0,,,"rails under the strap over the gap held off for five gcell rows above the mouth: worst gap gcell 87% (product) and 90% (derivative); became final-12 and, without the derivative's repair of global routing, compact-17"
signoff-16,2026-12-25,09d58a6,sign-off,0.071,0.000,0.073,0,0,417308,"clean-clone make signoff of the first release 1.6 layouts in 50 min 14 s: SIGNOFF PASS in all three configurations (28 checks each), make checks 13 of 13 and 10 of 10; derivative cell area 422,721 um2, over the release's goal of 422,000 um2"
clock-1,2026-12-25,7cd4afc,cts,,,,,,,"product trial: a split gate's far branch at the centre of its registers: the tree's balance aim rose from 2.237 to 3.181 ns, 380 delay cells"
clock-2,2026-12-25,7cd4afc,cts,,,,,,,"product trial: the tree's balance aimed at the mean of the groups: 39 delay cells, latest sink 2.866 ns with the port registers from 2.345 ns, over the 2.7 ns limit"
final-12,2026-12-25,09d58a6,final,0.071,0.000,0.073,0,0,417308,"product layout of release 1.6 (gap-12 settings): gap 57.44 um, worst gap gcell 87%, 511 tie cells; the workspace rebuilt at 7cd4afc gave a DEF equal line by line to signoff-16's"
compact-17,2026-12-25,27839bc,final,1.381,,0.081,0,,420430,"derivative layout of release 1.6: gap-12 settings without the repair of global routing; cell area 420,430 um2 (sign-off's placement check), worst gap gcell 87%, 511 tie cells"
signoff-17,2026-12-25,27839bc,sign-off,0.071,0.000,0.073,0,0,417308,"clean-clone make signoff of release 1.6 in 1 h 9 min 36 s: both layouts built once (DEFs equal line by line to the workspace's final-12 and compact-17), SIGNOFF PASS tarvos_fb (+1.446 ns, 10.03 mW), tarvos_fb_120 (+0.071 ns, 11.65 mW), tarvos_fb_compact (+1.470 ns, +0.083 ns hold, 10.32 mW, cell area 420,435 um2), 28 checks each; make checks 13 of 13 and 10 of 10; the workspace rebuilt at b025307 (flow comments only) gave both final DEFs equal line by line"
release-14,2026-12-25,8bd6a60,release,1.446,0.000,0.073,,0,417308,"SIGNOFF PASS with --release of tarvos_fb (103 MHz) on final-12, 30 checks with lock and record; the kit's extra DRC rules left out; density not checked"
release-15,2026-12-25,8bd6a60,release,0.071,0.000,0.073,,0,417308,"SIGNOFF PASS with --release of tarvos_fb_120 on final-12, 30 checks with lock and record; the kit's extra DRC rules left out; density not checked"
handoff-14,2026-12-25,7cd4afc,hand-off,,,,,,,"make handoff on final-12: model check 3, 3 and 2 ps in both modes and grades; stand-alone output pessimism 0, 1 and 0 ps at both periods; LEF against the outline, 337 pins and the final DEF; supply pins against release 1.5: 8 shapes removed (added gap straps), 0 added"
handoff-15,2026-12-25,27839bc,hand-off,,,,,,,"make handoff VARIANT=compact on compact-17: model check 3, 2 and 1 ps; pessimism 0, 0 and 1 ps; LEF against the outline, its pin file, the final DEF and the slot; supply pins: 4 shapes removed (VSS 856.46 um), 0 added"
test-power-5,2026-12-25,7cd4afc,power,,,,,,,"make test-power on final-12: 14.29 mW at 103 MHz (bist_clean), 16.62 mW at 120 MHz (bist_netlist), against the workload's 10.03 and 11.65 mW of signoff-16"
test-power-6,2026-12-25,27839bc,power,,,,,,,"make test-power VARIANT=compact on compact-17: 14.61 mW at 103 MHz against the workload's 10.32 mW"
ci-24,2026-12-25,1af5927,ci,,,,,,,".ci/run on a fresh clone with an empty HOME at the release 1.6 flow with its tool: row: 4 of 4 steps in 1,053 s (the machine shared with a clean-clone sign-off and two release runs); a first run failed ci-function and ci-early on two lists of open items, tb/pending and signoff/pending"
release-16,2026-12-25,b9c236b,release,1.470,0.000,0.083,,0,420435,"SIGNOFF PASS with --release of tarvos_fb_compact (103 MHz) on compact-17, 30 checks with lock and record; the kit's extra DRC rules left out; density not checked"
ci-25,2026-12-25,5bbb64b,ci,,,,,,,".ci/run on a fresh clone with an empty HOME at the release 1.6 records: 4 of 4 steps in 614 s"
power-retry-1,2026-12-25,97aab5a,power,,,,,,,"sign-off's power check alone on final-12 again: 10.027 mW with 1.754 mW of macros, as in signoff-17; the tool: row stands"
census-1,2026-12-25,4c24926,census,,,,,,,"scripts/sram_census.py on the workload (6 symbols, normal mode, 3 iterations): 45,056 accesses a symbol, 4.450 uJ, 10.55 mW; null 7,557 (1.77 mW), zero 5,059 (1.22 mW), unchanged writes 5,693 (1.50 mW); 6.07 mW with all three left out, 8.78 mW with the null words alone"
final-13a,2026-12-25,1084ea9,final,0.182,0.000,0.082,0,0,423860,"trial: product from the first release 1.7 RTL at medium synthesis effort; every sign-off check passed at both periods but cell area 423,860 um2 over the goal of 422,000 (synthesis 2,442,826 um2)"
compact-18a,2026-12-25,1084ea9,final,1.467,0.000,0.075,0,0,421080,"trial: derivative from the same RTL at medium effort; sign-off passed (8.82 mW, macros 5.99 mW per access); cell area 421,080 um2"
synth-A,2026-12-25,1084ea9,synthesis,,,,,,2442826,"product at 8.333 ns, medium effort, as final-13a; latest path the projector's stage 5 to 6"
synth-B,2026-12-25,1084ea9,synthesis,,,,,,2436652,"probe: moved flag taken as the move itself (not the function), medium effort"
synth-C,2026-12-25,1084ea9,synthesis,,,,,,2445191,"probe: tone bound flags registered a stage earlier, medium effort; dropped"
synth-HA,2026-12-25,1084ea9,synthesis,,,,,,2433377,"1084ea9 at high effort (builds at medium too, keeps the better): adopted"
synth-HC,2026-12-25,1084ea9,synthesis,,,,,,2443590,"synth-C's RTL at high effort"
synth-HK,2026-12-25,1084ea9,synthesis,,,,,,2434603,"derivative at 9.708 ns, high effort (2,436,600 at medium)"
final-13,2026-12-25,b5c4a5e,final,0.157,0.000,0.080,0,0,415240,"release 1.7 product (RTL 1f0d59c, synthesis at high effort): sign-off setup +1.532 ns at 9.708, +0.157 at 8.333; 8.26 / 9.59 mW by sign-off, macros 5.98 / 6.97 mW per access; make checks 21 of 21"
compact-18,2026-12-25,b5c4a5e,final,1.485,0.000,0.078,0,0,417303,"release 1.7 derivative: sign-off setup +1.485 ns, 8.87 mW, macros 5.99 mW per access; make checks 11 of 11"
diff-1,2026-12-25,105fe87,verification,,,,,,,"make diff-check, full draw: 73 of 73 (33 bench cases and 3 power cases at both lane counts, planted short null phase caught); short draw 8 of 8 in 71 s"
access-1,2026-12-25,105fe87,verification,,,,,,,"make access-check: workload at both lane counts, every row equal to the census, scoreboard clean; access-planted 7 of 7, access-scoreboard 16 of 16, access-scoreboard-planted 2 of 2"
xpower-1,2026-12-25,105fe87,verification,,,,,,,"make xcheck-power: 15 of 15 (xcheck, bist_netlist, power_up, power_up_normal_first, four-state and Verilator, 3 planted failures seen)"
assert-1,2026-12-25,105fe87,verification,,,,,,,"make assertion-check: 10 of 10 (7 assertions fired by their plants, 3 clean runs)"
test-power-7,2026-12-25,105fe87,power,,,,,,,"make test-power on final-13: 14.18 mW at 103 MHz (bist_clean), 16.49 mW at 120 MHz (bist_netlist); macros per access 21.47 and 25.01 mW"
test-power-8,2026-12-25,105fe87,power,,,,,,,"make test-power VARIANT=compact on compact-18: 14.58 mW at 103 MHz; macros per access 21.47 mW"
test-power-9,2026-12-25,105fe87,power,,,,,,,"make test-power-idle on final-13 and compact-18 (case idle, 40,331 cycles): product 2.83 mW at 103 MHz and 3.27 mW at 120 MHz, derivative 3.26 mW"
ir-budget-2,2026-12-25,105fe87,ir,,,,,,,"make ir-budget VARIANT=compact on compact-18: macros set to 8.90 mW, 17.12 mW in all, static drop 0.040%; supply current density at most 35.8% of a Metal1 limit at minimum width"
ir-budget-1,2026-12-25,105fe87,ir,,,,,,,"make ir-budget on final-13: macros set to 8.90 mW, 16.51 mW in all, static drop 0.049% (0.588 mV); supply current density at most 18.7% of a Metal1 limit at minimum width"
handoff-16,2026-12-25,105fe87,handoff,,,,,,,"make handoff on final-13: LEF against outline and pins, supply pins equal to release 1.6 (51 shapes), model checks pass in both modes, stand-alone SDC pessimism at most 1 ps"
handoff-17,2026-12-25,105fe87,handoff,,,,,,,"make handoff VARIANT=compact on compact-18: LEF, DEF and slot pass, supply pins equal to release 1.6 (53 shapes), pessimism 0 ps; model_check shift FAILS: rst_n recovery in the model 1.352 against 1.328 ns flat (typ) and 0.827 against 0.806 ns (fast), tolerance 20 ps; function mode passes"
signoff-18,2026-12-25,8aeb2b5,signoff,1.532,0.000,0.080,0,0,415240,"make signoff on a fresh clone of 8aeb2b5 in 1 h 13 min 52 s: both layouts built once, final DEFs equal line by line to final-13 and compact-18; SIGNOFF PASS tarvos_fb (+1.532 ns), tarvos_fb_120 (+0.157 ns), tarvos_fb_compact (+1.485 ns), 28 checks each with records; make checks 21 of 21 (product) and 11 of 11 (derivative)"
ci-26,2026-12-25,8aeb2b5,ci,,,,,,,".ci/run on a fresh clone with an empty HOME: 4 of 4 steps in 783 s (the short differential draw, access count, power-up runs and assertion plants included)"
release-17,2026-12-25,90650af,release,1.532,0.000,0.080,,0,415240,"SIGNOFF PASS with --release of tarvos_fb (103 MHz) on final-13, 30 checks with lock and record; the kit's extra DRC rules left out; density not checked"
release-18,2026-12-25,90650af,release,0.157,0.000,0.080,,0,415240,"SIGNOFF PASS with --release of tarvos_fb_120 (120 MHz) on final-13, 30 checks with lock and record"
release-19,2026-12-25,028c9f1,release,1.485,0.000,0.078,,0,417303,"SIGNOFF PASS with --release of tarvos_fb_compact (103 MHz) on compact-18, 30 checks with lock and record; the kit's extra DRC rules left out; density not checked"
ci-27,2026-12-25,abfb83f,ci,,,,,,,".ci/run on a fresh clone with an empty HOME at the release 1.7 documents: 4 of 4 steps in 690 s"
area-1,2026-12-25,6f862db,synthesis,,,,,,69791,"trial: the mapper alone, generic mapping to the kit's typical Liberty: release 1.7 67,494 um2, release 1.8 69,791 um2 (+2,297); with the P2 partner pilots as 70 more table entries 70,335 um2, so the walk finds them"
handoff-18,2026-12-25,914f913,handoff,,,,,,,"make handoff on final-13 and compact-18 (release 1.7 layouts) with flat timing taking each port's path of least slack: every check passes in both modes; the derivative's shift-mode rst_n setup now 1.352 / 1.352 ns (typ) and 0.827 / 0.827 ns (fast), model / flat; all 12 models byte for byte as before"
final-14,2026-12-25,4a470fd,final,0.186,0.000,0.083,0,0,416904,"product from the release 1.8 RTL (built from the working tree before its commit, equal to 4a470fd): router's timer +0.186 ns at 8.333; synthesis 2,435,843 um2 (2,433,377 in release 1.7); final DEF equal to signoff-20's"
compact-19,2026-12-25,4a470fd,final,1.488,0.000,0.081,0,0,422922,"trial: derivative from the release 1.8 RTL; sign-off (workspace) passed every check but the record, cell area 422,922 um2 over the goal of 422,000: the tree stage's repair took back its buffer removal (726 buffers out in release 1.7) and placement kept 230 more rebuffering cells"
compact-20,2026-12-25,18de892,route,,,,2,,,"trial: derivative with repair_timing -recover_power 100 -setup_margin 0.8 before the tree stage's repair (496 buffers out, 278 in, 487 resized): global route overflow 2 tracks over the limit of 0; stopped"
compact-21,2026-12-25,2257793,final,0.960,0.000,0.080,0,0,420142,"derivative with -recover_power 50 -setup_margin 1.0 (509 buffers out, 283 in, 426 resized): router's timer +0.960 ns; sign-off +1.052 ns, cell area 420,142 um2; the product's final DEF unchanged by the hook; final DEF equal to signoff-20's"
census-2,2026-12-25,4a470fd,census,,,,,,,"scripts/sram_census.py on the regenerated workload: 26,416.8 of 45,056 accesses a symbol made (null 7,557, zero 4,800.7 and unchanged writes 6,281.5 left out), 4.450 uJ a symbol before the skips; 5.98 mW with the three classes left out, 8.78 mW with the null words alone"
table-1,2026-12-25,8610296,verification,,,,,,,"make table-check: 45 of 45; make table-planted: unplanted copy passes, PP7 485 typed as 458 (4 FAIL) and one PN chip flipped (5 FAIL) caught"
count-1,2026-12-25,8610296,verification,,,,,,,"make count-check: 32 configurations, 248 symbols, 851,384 words equal to the model, every count the standard's; count-planted 3 of 3 (continual pilot on a scattered carrier, no reserved shift, normal offset in extended P2); null-timing-check 248 symbols at N_null + 2, its plant caught"
map-1,2026-12-25,8610296,verification,,,,,,,"make bench with the seven carrier map runs: 40 of 40 at two lanes, 40 of 40 at one lane, 40 of 40 in four states; map_sequence fails on the P2-offset plant"
signoff-19,2026-12-25,8610296,signoff,,,,,,,"make signoff on a fresh clone of 8610296: stopped after 19 minutes, in the product's first sign-off, once compact-19 showed the derivative over the cell-area goal"
signoff-20,2026-12-25,2257793,signoff,1.555,0.000,0.080,0,0,416904,"make signoff on a fresh clone of 2257793 in 1 h 7 min 22 s: both layouts built once, final DEFs equal to final-14 and compact-21; SIGNOFF PASS tarvos_fb (+1.555 ns), tarvos_fb_120 (+0.180 ns), tarvos_fb_compact (+1.052 ns), 28 checks each with their records; make checks 27 of 27 and 12 of 12"
handoff-20,2026-12-25,2257793,handoff,,,,,,,"make handoff on final-14 in the clone of signoff-20: parasitics, abstract, supply pins (51 shapes equal to release 1.6), model checks pass in both modes at both grades, stand-alone SDC pessimism at most 1 ps"
ci-28,2026-12-25,2257793,ci,,,,,,,".ci/run on a fresh clone with an empty HOME: 4 of 4 steps in 882 s (table check and plants, count check, null-phase check, access count, power-up runs and assertion plants included)"
handoff-21,2026-12-25,2257793,handoff,,,,,,,"make handoff on compact-21 in the clone of signoff-20: parasitics, abstract, supply pins (53 shapes equal to release 1.6), model checks pass in both modes (rst_n setup equal to flat timing), stand-alone SDC pessimism at most 1 ps"
test-power-10,2026-12-25,2257793,power,,,,,,,"make test-power on final-14: 14.16 mW at 103 MHz (bist_clean), 16.46 mW at 120 MHz (bist_netlist); macros 5.62 and 6.54 mW by sign-off's weighting"
test-power-11,2026-12-25,2257793,power,,,,,,,"make test-power VARIANT=compact on compact-21: 14.64 mW at 103 MHz"
test-power-12,2026-12-25,2257793,power,,,,,,,"make test-power-idle on final-14 and compact-21 (case idle, 40,331 cycles): product 2.88 mW at 103 MHz and 3.33 mW at 120 MHz, derivative 3.21 mW"
ir-budget-3,2026-12-25,2257793,ir,,,,,,,"make ir-budget on final-14: macros set to 8.90 mW, 16.27 mW in all, static drop 0.055% (0.657 mV); supply current density at most 29.4% of a Metal1 limit (minimum width, one cut); a first try stopped when the disk filled up"
ir-budget-4,2026-12-25,2257793,ir,,,,,,,"make ir-budget VARIANT=compact on compact-21: 16.78 mW in all, static drop 0.041% (0.497 mV); current density at most 32.2% of a Metal1 limit"
release-20,2026-12-25,43edb70,release,1.555,0.000,0.080,,0,416904,"SIGNOFF PASS with --release of tarvos_fb (103 MHz) on final-14 in the workspace with signoff-20's records, 30 checks with lock and record; the kit's extra DRC rules left out; density not checked"
release-21a,2026-12-25,43edb70,release,,,,,,,"--release of tarvos_fb_120: gatesim failed on counters (no verdict printed) when the disk filled up under the parallel runs; not a design fault"
release-21,2026-12-25,43edb70,release,0.180,0.000,0.080,,0,416904,"SIGNOFF PASS with --release of tarvos_fb_120 (120 MHz) on final-14, 30 checks with lock and record"
release-22,2026-12-25,43edb70,release,1.052,0.000,0.074,,0,420142,"SIGNOFF PASS with --release of tarvos_fb_compact (103 MHz) on compact-21, 30 checks with lock and record; the kit's extra DRC rules left out; density not checked"
ci-29,2026-12-25,610e7b8,ci,,,,,,,".ci/run on a fresh clone with an empty HOME at the release 1.8 documents: 4 of 4 steps in 657 s"
lp-1,2026-12-25,9973d8e,trial,,,,263,,,"low-power derivative, channels of 103.5 um, density 0.60: global route overflowed by 263 tracks in channel D east of the gap; the macro placer's soft blockages filled the west halves of the channels and 1,336 tie groups found no site"
lp-2,2026-12-25,9973d8e,trial,,,,22,,,"soft blockages inside the channels taken out: 22 tracks at the first global route, 71 after its repair, in channel C east of the gap"
lp-3,2026-12-25,9973d8e,trial,,,,55,,,"channels of 122.4 um: 55 tracks"
lp-4,2026-12-25,9973d8e,trial,,,,10,,,"channels of 122.4 um, density 0.55: 10 tracks, 19 after repair; with channels of 103.5 um 148 tracks; a region for the projector in the north band made it worse"
lp-5,2026-12-25,9973d8e,trial,1.149,0.000,0.079,0,,455453,"channels of 137.5 um, density 0.55, to GDS: no overflow; cell area 19,340 um2 over the goal, 12,291 um2 of it diodes at the macro pins"
lp-6,2026-12-25,9973d8e,trial,0.399,0.000,0.082,0,,441409,"no diodes at the macro pins (the router's antenna repair placed 14, its check found no violation) and area recovery before the tree stage"
lp-7,2026-12-25,9973d8e,trial,0.376,0.000,0.080,0,,440520,"no global-route repair; sign-off in the workspace (signoff-21a): +0.817 ns, 9.03 mW, every check but the area goal and the record; column gap at 100%, 53 gcells a column over 90%"
lp-e,2026-12-25,9973d8e,trial,1.038,0.000,0.081,0,,442587,"lp-6 with the placer's timing mode and area recovery off"
lp-g,2026-12-25,9973d8e,trial,0.646,0.000,0.067,0,,442830,"lp-6 with the product's density of 0.60"
lp-8,2026-12-25,9973d8e,trial,0.850,0.000,0.082,0,,442839,"lp-7 with a column gap of 79.04 um: worst gap gcell 97%, 20 over 90%"
lp-9,2026-12-25,9973d8e,trial,1.047,0.000,0.082,0,,439662,"lp-8 with a mouth of eight gcell rows: worst gap gcell 97%, 9 over 90%; rebuilt from the committed RTL 30b39e8 with the same result; release layout"
lp-m,2026-12-25,9973d8e,trial,,,,88,,,"lp-9 with a gap of 93.44 um and the west column's rows taken out: 88 tracks (mouth of two rows) and 19 (eight rows); dropped"
lp-p,2026-12-25,9973d8e,trial,1.106,0.000,0.080,0,,439215,"lp-9 with the clock root at the mean height of the region buffers: tree aim 2.66 ns, 249 balance cells; not taken"
lp-q,2026-12-25,9973d8e,trial,,,,0,,,"lp-9 with the tree stage balanced to the mean: 64 balance cells, but the ECO's first round left 30 routing violations and an overlap and stopped; not taken"
signoff-21b,2026-12-25,9f141e1,signoff,1.121,0.000,0.078,0,0,439662,"sign-off of lp-9 in the workspace: every check but the cell area goal (439,662 against 436,113 um2) and the record; 9.13 mW by sign-off, macros 4.57 mW and total 13.18 mW per access; IR 0.059%"
checks-lp-1,2026-12-25,9f141e1,checks,,,,,,,"make checks VARIANT=lp on lp-9: 20 of 20 checks run in the workspace, and check-clocks; gap-usage failed (97% at 9 gcells), listed in tb/pending"
test-power-10,2026-12-25,9f141e1,power,,,,,,,"low-power derivative during the memory test (bist_clean) at 9.708 ns: 13.03 mW by sign-off, 26.40 mW per access (macros 16.48 mW)"
test-power-11,2026-12-25,9f141e1,power,,,,,,,"low-power derivative, floor with no symbol in flight: 3.63 mW (clock 2.12, sequential 1.50 mW); energy a symbol over the floor 4.23 uJ per access"
ir-budget-5,2026-12-25,9f141e1,power,,,,,,,"low-power derivative with its sixteen macros at 6.58 mW: 15.19 mW, static drop 0.060%; supply current density worst Metal1 35.1% of the LEF's limit"
ci-30,2026-12-25,39df16e,ci,,,,,,,".ci/run on a fresh clone with an empty HOME: 4 of 4 steps in 1,182 s (ci-place 51 s, ci-function 1,062 s, ci-equivalence 17 s, ci-early 52 s)"
handoff-22,2026-12-25,8e10320,handoff,,,,,,,"make handoff VARIANT=lp on lp-9 (tree with uncommitted documents): 33 views; parasitics, abstract, pin check against the product (392 items, 16 short straps listed), models in both modes at every corner against flat timing, stand-alone constraints (pessimism at most 1 ps) all pass"
