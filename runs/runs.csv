run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
synth-1,2026-12-23,82036f8,synthesis,-2.235,-29.019,,,,310674,"19,270 cells, 3,341 flops, LANES=2; ideal clocks, fan-out wires, before repair"
synth-1-lanes1,2026-12-23,ca79c8c,synthesis,-1.67,-25.9,,,,,"trial at LANES=1: 15,635 cells, 3,005 flops; not used"
place-1,2026-12-23,82036f8,placement,1.254,0.000,-0.484,,,393977,"slow corner, ideal clocks, scan stitched; utilization 54.3%; hold repaired after the tree"
