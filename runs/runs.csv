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
