run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2,cells,note
synth-1-tile,2026-12-20,rtr_tile,synthesis,0.001,0.000,,,,12945.4,61225,FUNCS_PER_TILE 256; 11467 registers; slack is the synthesis estimate
synth-1-top,2026-12-20,rtr_top,synthesis,0.000,0.000,,,,9864.0,50048,tiles as black boxes; 22637 registers; slack is the synthesis estimate
synth-2-tile,2026-12-20,rtr_tile,synthesis,0.005,0.000,,,,8666.3,28138,FUNCS_PER_TILE 128; 6468 registers; SLVT 2.5%
synth-2-top,2026-12-20,rtr_top,synthesis,0.010,0.000,,,,9851.2,50262,FUNCS_PER_TILE 128; 22538 registers; SLVT 6.7%
place-1-tile,2026-12-20,rtr_tile,detailed placement,0.079,0.000,-0.007,,,9477,32537,133.488 x 110.752 um; 54.0% of the free core; ideal clocks; hold at the fast corner before any repair
place-1-top,2026-12-20,rtr_top,detailed placement,-0.147,-3.022,0.000,,,131162,71111,569.952 x 285.536 um on the tile's placed abstract; 69 endpoints fail; area and cells include the eight tiles
route-1-tile,2026-12-20,rtr_tile,detailed route,0.035,0.000,0.015,4,276,9713,,figures at global route; 276 router markers at the link table's pins; overflow counts gcell edges over the adjusted capacity
route-2-tile,2026-12-20,rtr_tile,GDS and views,0.081,0.000,0.009,0,0,9735,34816,extracted; cells include taps and memories; sign-off timing and layout fail in clocks (clock pin slew 102 ps at TT) and sdc (configuration)
route-3-tile,2026-12-20,rtr_tile,GDS and views,0.076,0.000,0.012,0,0,9715,34553,extracted; memories on clock buffers of their own; sign-off setup 0.102 and hold 0.011; skew 12.5 ps; sdc fails on the configuration
signoff-1-tile,2026-12-20,rtr_tile,whole sign-off,0.102,0.000,0.011,0,0,9715,34553,route-3 layout; SIGNOFF FAIL on mutants (8 of 30 caught) and sdc (configuration) and record; drc and lvs clean; IR 0.50%
place-2-top,2026-12-20,rtr_top,detailed placement,-0.233,-28.921,0.015,,,131129,72254,head registers in the merge buffers; worse than place-1 rerun (-0.210 / -11.376); head registers removed afterwards; area and cells include the eight tiles
place-3-top,2026-12-20,rtr_top,detailed placement,-0.758,-25.291,0.040,,,132665,,merge held in a placement region at the east end of the spine; worse than place-1; region not kept
