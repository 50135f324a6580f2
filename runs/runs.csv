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
place-4-top,2026-12-20,rtr_top,detailed placement,-0.197,-44.587,0.014,,,130791,67282,tile choice registered one cycle early in the merge; merge worst +0.001; worst is ctl_clk register-file write decode; core_clk worst -0.140 at tile scan inputs; area and cells include the eight tiles
cts-1-top,2026-12-20,rtr_top,clock tree,-0.189,-47.153,-0.003,,,,,scan_en setup timed at 588 ps to 22600 scan enables (-1.887 before repair); ctl_clk 8 delay stages; 14705 hold buffers; global route stopped on 6 south pins over M7 supply tracks
cts-2-top,2026-12-20,rtr_top,clock tree,0.005,0.000,-0.041,,,,,scan_en setup left to the shift mode; hold repair out of buffers at 14528; pin placer snapped 3 pins onto M7 supply tracks
route-1-top,2026-12-20,rtr_top,global route,0.002,0.000,-0.011,9755,,,,figures after the tree; 1821 nets across x 145.9 um for 1758 tracks; worst gcells in the dead-end channel under the keep-out
route-2-top,2026-12-20,rtr_top,global route,-0.218,-52.386,-0.018,0,,136171,,no overflow; stopped at the floor; flop insertion up to 867 ps and skew about 480 ps on global routes; 34424 hold buffers; area includes the eight tiles
route-3-top,2026-12-20,rtr_top,detailed route,-0.199,-22.065,0.004,2,3,135696,,trial past the global-route floor; figures at global route; 3 M6 shorts between M7 port pins and tile supply wires stopped extraction; flop insertion 445 to 797 ps; area includes the eight tiles
place-5-top,2026-12-20,rtr_top,detailed placement,-0.224,-35.169,0.012,,,132614,77314,head register in every merge buffer and UR queue; merge worst +0.069 (head load); core_clk worst -0.168 at hdr_out_data (output register placed in the west half); worst is ctl_clk register-file read data; area and cells include the eight tiles; reverted: 56360 synthesized cells exceed the size bar
route-4-top,2026-12-20,rtr_top,global route,-0.234,-64.106,-0.087,0,,,,25717 top registers; detailed routing stopped at 19166 violations in its fifth iteration; flop insertion 664 to 1101 ps on global routes; 38764 hold buffers
signoff-2-tile,2026-12-20,rtr_tile,whole sign-off,0.102,0.000,0.011,0,0,14784,28132,route-3 layout; SIGNOFF PASS on the second run after the record; mutants 27 of 30 and 20 of 20
mutants-1,2026-12-20,both,mutants,,,,,,,,tile 27 of 30 and 20 of 20; top 27 of 30 and 17 of 20; from 12/5 and 16/6 with the benches as first written
route-5-top,2026-12-21,rtr_top,GDS and views,-0.031,-0.324,0.014,0,0,,,first routed top; entry buffers under the clock pins and scan chains grouped by clock gate; rules block_tracks 408 and clock_layers 694; area includes the eight tiles
route-4-tile,2026-12-21,rtr_tile,GDS and views,0.067,0.000,0.013,0,0,9726,32311,one row taller (133.488 x 111.008 um) for 51.9% of the free core; rules clean
signoff-3-tile,2026-12-21,rtr_tile,whole sign-off,0.082,0.000,0.013,0,0,14818,28127,route-4-tile layout; SIGNOFF PASS; drop 0.44% fed at the top's via stacks
route-6-top,2026-12-21,rtr_top,GDS and views,0.005,0.000,0.018,0,0,133920,,ECO after detailed routing (-65.1 to +5.4 ps setup; 709 hold buffers); rules clock_layers 650 the only miss; area includes the eight tiles
signoff-4-top,2026-12-21,rtr_top,whole sign-off,0.001,0.000,0.018,0,0,163034,87241,route-6-top layout; SIGNOFF FAIL on ir (10.0% VDD); electrical open (115 slew pins); 27 checks pass; drc and lvs clean
cts-3-top,2026-12-21,rtr_top,global route,-0.282,-61.850,0.015,,,,,trial: copies of the 116 clock gates with more than 16 flops (1728 copies); insertion 314-627 ps; ctl_clk enables 150 ps worse; not kept (route-5-top)
route-7-top,2026-12-21,rtr_top,detailed route,,,,,4865,,,trial: clock trunks held to M6 and M7; detailed routing stopped after 12 minutes; not kept (route-5-top)
route-8-top,2026-12-21,rtr_top,detailed route,-0.049,,0.018,,1,,,trial: a delay buffer on each tile clock pin in the ECO; second round's routing did not close in 25 minutes; stopped and not kept (route-6-top)
signoff-3-top,2026-12-21,rtr_top,whole sign-off,,,,,,,,FAIL: routed netlist unreadable (clock entry nets named as their buffers); gatesim equiv rtl structure crossings power ir in error; drc and lvs clean (signoff-4-top)
ci-1,2026-12-21,both,CI,,,,,,,,.ci/run from a clean clone of 629f135 with an empty HOME; passed in 74 minutes beside the top's sign-off
route-9-top,2026-12-21,rtr_top,GDS,0.038,0.000,0.008,0,0,133931,,M8 and M9 every 5.2 um; port buffers under their pins; no ECO round; block clock 611.5/124.0 ps; flat hold -13.5 ps
signoff-5-top,2026-12-21,rtr_top,sign-off --only ir,,,,,,,,route-9-top layout; drop 3.27% VDD and 3.24% VSS at the tiles' middles (10.0% on route-6-top)
route-10-top,2026-12-21,rtr_top,GDS,0.033,0.000,0.018,0,0,133641,,strong clock buffers 160 um apart and tile clock pin delays; block clock 568.6/94.0 ps; routed again with the ECO aiming at its margins (+0.7 to +17.8 ps hold)
route-11-top,2026-12-21,rtr_top,GDS,0.061,0.000,0.018,0,0,133662,,buffers added for 8 ports; tile abstract supply pins in 2 um pieces; no slew limit broken; block clock 588.2/88.1 ps; clock_layers 356
signoff-6-top,2026-12-21,rtr_top,sign-off --only ir electrical,,,,,,,,route-11-top layout; drop 0.42% VDD and 0.41% VSS; no slew limit broken; both failed only on their stale pending rows
ci-2,2026-12-21,both,CI,,,,,,,,.ci/run from a clean clone of 043b420; its top design check was stopped by hand with another run (not a result)
ci-3,2026-12-21,both,CI,,,,,,,,.ci/run from a clean clone of 55d77b6 with an empty HOME; passed in 43 minutes beside the clean sign-off build
route-12-top,2026-12-21,rtr_top,GDS,0.061,0.000,0.018,0,0,,,built by make signoff in a clean clone of d7b27d9 (calls from dc31a3f on: see the record of signoff-7); port buffers keep their ports' nets; hold floor -30 ps at global route
signoff-7-tile,2026-12-21,rtr_tile,whole sign-off,0.082,0.000,0.013,0,0,14818,28127,make signoff in a clean clone; route-4-tile's layout rebuilt byte for byte; SIGNOFF PASS
signoff-7-top,2026-12-21,rtr_top,whole sign-off,0.066,0.000,0.017,0,0,163034,84499,make signoff in a clean clone; route-12-top; SIGNOFF FAIL on record only (figures of route-6-top recorded); 29 checks pass; drop 0.41%; no slew over
signoff-8-top,2026-12-21,rtr_top,whole sign-off,0.066,0.000,0.017,0,0,163034,84499,signoff-7-top's layout run again with --record; SIGNOFF PASS; figures written to runs/signoff.csv
route-13-top,2026-12-21,rtr_top,GDS,0.079,0.000,0.017,0,0,,68490,crosstalk cures of the repairs off at the top; 301 repair buffers after global route instead of 22269; clock layers 364; block clock SS 597.4/97.4 ps
route-14-top,2026-12-21,rtr_top,GDS,0.054,0.000,0.018,0,0,,67060,trial: top clock tree without the double-spacing rule; clock layers 52 nets 42.2 um; block skew SS 103.9 ps over its limit; not kept
route-15-top,2026-12-21,rtr_top,GDS,0.033,0.000,0.017,0,0,,67556,trial: a tile's overshooting clock stage taken out; block skew SS 101.6 ps; not kept
route-16-top,2026-12-21,rtr_top,GDS,0.037,0.000,0.017,0,0,,67630,trial: tile clock stages of eight sizes aimed 20 ps past the top's mean; block clock SS 591.1/97.6 ps; clock layers 41 nets
route-17-top,2026-12-21,rtr_top,GDS,0.064,0.000,0.018,0,0,,67255,tile clock stages aimed 25 ps past the top's mean; block clock SS 587.5/79.7 ps; clock layers 47 nets 30.4 um
signoff-9-tile,2026-12-21,rtr_tile,whole sign-off,0.082,0.000,0.013,0,0,14818,32311,make signoff RECORD=1 in a clean clone of 3edf1ab; route-4-tile's layout rebuilt; SIGNOFF PASS; figures written to runs/signoff.csv
signoff-9-top,2026-12-21,rtr_top,whole sign-off,0.075,0.000,0.018,0,0,163034,67255,same make call; route-17-top's layout rebuilt; SIGNOFF PASS; own checks pass but the clock-layer rule (47 nets) whose target read the wrong file and passed
signoff-10-tile,2026-12-21,rtr_tile,whole sign-off,0.082,0.000,0.013,0,0,14818,32311,release run: make signoff in a clean clone of 4decde1 (v1.0); figures equal to signoff-9 and its record; SIGNOFF PASS
signoff-10-top,2026-12-21,rtr_top,whole sign-off,0.075,0.000,0.018,0,0,163034,67255,same make call; SIGNOFF PASS with the record compared; own checks pass but the clock-layer rule (47 nets); make exits 2; hand-off written
ci-4,2026-12-21,both,CI,,,,,,,,.ci/run from a clean clone of 4decde1 (v1.0) with an empty HOME and a bare environment on an idle machine; passed in 31.9 minutes; the top's design check (11 threads) is the critical path at 1911 s of which its mutants take 1501 s; the tile's steps in series took 1120 s beside it
clocks-1-top,2026-12-21,rtr_top,static timing,0.064,0.000,0.018,,,,,own scripts on signoff-10's routed top with the tile's Liberty views; ctl_clk may lag core_clk by 63.8 ps and lead it by 38.4 ps (63.1 and 33.7 with the sign-off extraction); scan_en in the ECO's shift mode +2728.9 ps setup at SS and +17.6 ps hold at FF; hdr_out_data[57] traced from +158.4 to +79.2 ps
clocks-1-top-signoff,2026-12-21,rtr_top,sign-off timing,0.075,0.000,0.018,,,,,signoff run --only timing -j 3 on signoff-10's layout with the ECO's shift constraints; 8 timing checks pass; shift setup +2.768 ns at SS on scan_en; 118342 timed endpoints; 1 exception
eco-1-top,2026-12-21,rtr_top_eco1,ECO on the routed top,0.075,0.000,0.018,0,0,163034,67255,metal-only ECO on release 1.0's top: 47 clock trunks cut at their 52 dips and joined again on M6 and M7 (4 routed anew in a second round); clock-layer count 47 to 0; 0 cells added or moved; 47 nets rerouted; slacks from signoff run --only timing
design-top-1,2026-12-21,rtr_top,design check,,,,,,,,make check-design-top SIGNOFF_CORES=5 on 8e03a69 (new tests and the old waits); 1765 s; mutants 1754 s with 28 of 30 and 19 of 20 and 14 time-outs; coverage 100% of lines and branches; machine load 15 to 20
design-top-2,2026-12-21,rtr_top,design check,,,,,,,,same on b8c0085 (first-error stop and bounded waits); 2010 s; mutants 2004 s with 28 of 30 and 19 of 20 and no time-out; one_tile had become the longest run and ran last
design-top-3,2026-12-21,rtr_top,design check,,,,,,,,same on e04f6ed; 1784 s; mutants 1778 s with 28 of 30 and 19 of 20 and no time-out; coverage 100% of lines and branches; the default draw of mutants-2
tile-m0,2026-12-21,rtr_tile,mutants,,,,,,,,signoff run --only bench and mutants on 3 threads with the tile bench of v1.0; 27 of 30 and 20 of 20 in 300 s; survivors as at release
tile-m11,2026-12-21,rtr_tile,mutants,,,,,,,,same with --seed 11; 29 of 30 and 20 of 20 in 243 s; survivor the kept posted hash bit 4 of the tail field
top-m11,2026-12-21,rtr_top,mutants,,,,,,,,signoff run --only bench and mutants --seed 11 on 5 threads on e04f6ed; 29 of 30 and 20 of 20 in 1376 s; survivor bit 19 of a counter
signoff-11-tile,2026-12-21,rtr_tile,whole sign-off,0.082,0.000,0.013,0,0,14818,32311,make signoff RELEASE=1 RECORD=rtr_top_eco1 in a clean clone of e62913a; SIGNOFF PASS with the release bars and the record compared; figures equal to signoff-10-tile
signoff-11-top,2026-12-21,rtr_top_eco1,ECO to GDS,,,,,,,,same make call; the ECO rebuilt as in eco-1-top (47 trunks; 0 dips; 0 wiring faults and violations; four rule counts 0); the sign-off command refused --record with --release (SIGNOFF ERROR); the clean build had not written the released top's DEF that the frozen check starts from
signoff-12-tile,2026-12-22,rtr_tile,whole sign-off,0.082,0.000,0.013,0,0,14818,32311,release run of 1.1: make signoff RELEASE=1 in a clean clone (c52fcda moved on to aaadb59 with records and documents only); SIGNOFF PASS with the release bars and the record compared; figures equal to signoff-10-tile
signoff-12-top,2026-12-22,rtr_top_eco1,whole sign-off,0.075,0.000,0.018,0,0,163034,67255,same make call; the top through ECO 1; SIGNOFF PASS with the release bars and the record compared (16 of 16); frozen: 0 cells added removed resized or moved and 47 nets rerouted; own checks all pass with the four rule counts 0; make exits 0 after 103 minutes
ci-5,2026-12-22,both,CI,,,,,,,,.ci/run from a clean clone of 7c75fa3 (v1.1 and its records) with an empty HOME and a bare environment on an otherwise idle machine; passed in 24.0 minutes (1441 s); the top's design check (11 threads) is the critical path at 1441 s against 1911 s in ci-4; the tile's steps in series took 729 s beside it
hold-trace-1,2026-12-22,rtr_top_eco1,flat timing,0.034,0.000,0.024,,,,,trace of the flat SS hold that ECO 1 took from +34.1 to +24.2 ps: scan_in[33] to a merge flop of tile 7 whose capture clock arrives 9.9 ps later through the rerouted trunk _024106_; FF hold +13.2 ps on both tops
eco-2-top,2026-12-22,rtr_top_eco2,ECO on the routed top,0.057,0.000,0.018,0,0,163034,67544,functional ECO 2 (FUNC_ENABLE) patched at named pins of ECO 1's routed top: 289 cells added (12 scan flops and 4 clock gates among them); 0 removed resized or moved; 448 nets routed with every other net held; routed in round 8 of 20; four rule counts 0; slacks are the flow's (setup SS; hold FF); new paths into core_clk: setup +210.5 ps at SS and hold +58.0 ps at FF
eco-2-record,2026-12-22,rtr_top_eco2,sign-off figures,0.070,0.000,0.018,0,0,163034,67544,"signoff run --only size,placement,routing,bench,timing,frozen,power --record on the working build of ECO 2; every check passed; frozen 289 cells added and 448 nets rerouted; its power (15.2 mW) was Liberty's alone because the working build held no whole run of the tile"
signoff-13-tile,2026-12-22,rtr_tile,whole sign-off,0.082,0.000,0.013,0,0,14818,32311,make signoff RELEASE=1 in a clean clone of 4b3e63e; SIGNOFF PASS with the release bars; figures equal to signoff-12-tile
signoff-13-top,2026-12-22,rtr_top_eco2,sign-off (stopped),,,,,,,,same make call; grid FAIL: 335760 supply pins on no net (the fill put back and the new cells had no global connections); mended in 22d94f6 and the call stopped
signoff-14-tile,2026-12-22,rtr_tile,whole sign-off,0.082,0.000,0.013,0,0,14818,32311,make signoff RELEASE=1 in a clean clone of 22d94f6; SIGNOFF PASS with the release bars; the top's sign-off was cut off with the machine's shutdown and left no record
eco-2-power,2026-12-22,rtr_top_eco2,power,,,,,,,,signoff run --only power --record on a new build of the same commit with a whole run of the tile beside it (SIGNOFF PASS); power 410.54 mW written over eco-2-record's 15.2 mW; the rebuilt ECO 1 DEF has signoff-12's checksum and ECO 2's final.v that of eco-2-record
signoff-15-tile,2026-12-22,rtr_tile,whole sign-off,0.082,0.000,0.013,0,0,14818,32311,release run of 1.2: make signoff RELEASE=1 in a clean clone of a21bfce; SIGNOFF PASS with the release bars and the record compared; figures equal to signoff-12-tile
signoff-15-top,2026-12-22,rtr_top_eco2,whole sign-off,0.070,0.000,0.018,0,0,163034,67544,same make call; the top through ECO 1 (DEF 925892bf as in signoff-12) and ECO 2 (final.def 66c21f7c; final.v ba1d4279); SIGNOFF PASS with the release bars and the record compared (16 of 16); frozen 289 added 0 removed resized or moved 448 nets; own checks all pass and 11 fault cases refused; make exits 0 after 81 minutes
ci-6,2026-12-22,both,CI,,,,,,,,.ci/run from a clean clone of a21bfce with an empty HOME and a bare environment on an otherwise idle machine (not ci-5's); passed in 26.8 minutes (1606 s) against ci-5's 24.0; the top's design check on release 1.2's RTL and bench (11 threads) is the critical path; its mutant check took 1604 s; the tile's steps took 387 s beside it
spare-1-tile-f256,2026-12-22,rtr_tile_f256,GDS,0.090,0.000,0.005,15,0,14064,63427,70 spare groups at 16 um (630 cells) from a trial config change; slack is sign-off's; area is the flow's design area; cells exclude fill; sign-off gatesim fails to build the derivative's bench
spare-1-top-f256,2026-12-22,rtr_top_f256,GDS,0.064,0.000,-0.0004,28,0,196606,79612,62 spare groups at 32 um (558 cells) from a trial config change; sign-off slack fails hold in shift at FF by 0.4 ps (scan_en to an SE pin) where the same top without groups held +17.8 ps; clock_layers 28 nets (32 without groups)
synth-1-f256-tile,2026-12-22,rtr_tile_f256,synthesis,0.001,0.000,,,,12239.3,52863,first synthesis of the derivative: release 1.2's RTL at FUNCS_PER_TILE 256 by the product's script; 11978 registers; SLVT 5.1%; slack is the synthesis estimate; synth-1-tile gave 61225 cells and 11467 registers at 256 functions with the script of that day
synth-1-f256-top,2026-12-22,rtr_top_f256,synthesis,0.002,0.000,,,,9795.7,49925,tiles as black boxes; 22853 registers; SLVT 2.7%; slack is the synthesis estimate; synth-1-top gave 50048 cells and 22637 registers
route-1-tile-f256,2026-12-22,rtr_tile_f256,detailed route,,,,0,107,,,first outline (163.296 x 139.872 um) with the attribute macros stacked on the banks; placed setup -0.026 ns at SS; 107 M4 spacing faults at the tail table's pins stayed after the router's rounds; not taken further
route-2-tile-f256,2026-12-22,rtr_tile_f256,GDS,0.066,0.000,0.0135,0,0,,,"macros in the product's columns; placed setup +0.038 ns at SS; utilization 51.1% at the floorplan; one clock net with 0.18 um on M1 to M4, joined on the clock layers by the stage after routing (setup +0.066 and hold +0.0135 after it); no spare cells yet"
route-1-top-f256,2026-12-22,rtr_top_f256,GDS,0.0665,0.000,0.0184,0,0,,,on route-2-tile-f256's views before its clock-layer stage; placed setup -0.317 ns on ctl_clk's AXI input paths before any timing repair (core_clk -0.030 at a scan input); +0.046 at global route; 44 clock nets with 17.72 um on M1 to M5
signoff-16-tile,2026-12-22,rtr_tile_f256,whole sign-off,0.080,0.000,0.0129,0,0,22841,52857,first pass on route-2-tile-f256: SIGNOFF FAIL with 21 passed; failed bench coverage mutants gatesim power ir (the bench still named the product's module) and record (no row yet)
signoff-16-top,2026-12-22,rtr_top_f256,sign-off (stopped),,,,,,,,first pass on route-1-top-f256; stopped after 13 minutes because a make of the own checks rebuilt the top under it (the tile's clock-layer stage had changed its views); not a result
rebuild-1,2026-12-22,rtr_top_eco2,ECO 2 to GDS,,,,,,,,make final-top-eco2 in a clean clone of 6dff7fa with the derivative's make rules in: ECO 1's final DEF 925892bf and ECO 2's final.def 66c21f7c and final.v ba1d4279 as in signoff-15; release 1.2 rebuilt unchanged in 11.8 minutes
route-3-tile-f256,2026-12-22,rtr_tile_f256,GDS,0.0639,0.000,0.0059,0,0,,,second pass with 70 spare groups at 16 um; placed setup +0.033 ns at SS; utilization 51.7% at the floorplan (53603 cells); no clock net left below M5; all four rules 0
route-2-top-f256,2026-12-22,rtr_top_f256,GDS,,,,0,0,,,second pass with 62 spare groups at 32 um on route-3-tile-f256; the clock-layer stage joined 37 nets in two rounds; the abstract refused the keep-out channel because the free M3 stretch had moved to x 166.014 to 170.532 um
route-3-top-f256,2026-12-22,rtr_top_f256,GDS,0.0788,0.000,0.0176,0,0,,,the channel's stretches obstructed from the floorplan; placed setup -0.236 ns on ctl_clk's AXI inputs before timing repair; +0.054 at global route; no clock net below M6 after the stage; all four rules 0; abstract with the keep-out channel open
signoff-17-tile,2026-12-22,rtr_tile_f256,whole sign-off,0.090,0.000,0.0053,0,0,22841,52857,second pass on route-3-tile-f256 with --record: SIGNOFF PASS with 27 passed; power 53.5 mW
own-2-f256,2026-12-22,both,own checks,0.0535,0.000,0.0059,,,,,make own-checks-f256 on route-3-tile-f256 and route-3-top-f256: every check passes but the top's clocks (insertion 646.1 ps core_clk and 614.7 ps ctl_clk at SS against 600; skew 97.9 ps); flat func SS setup +53.5 ps SS hold +32.3 FF hold +5.9; clock pins lag 66.4 lead 26.3 ps; spares and their two fault cases pass
signoff-17-top,2026-12-22,rtr_top_f256,sign-off (killed),,,,,,,,on route-3-top-f256; killed twice by the kernel for memory beside CI and other sign-off runs; in the second try 24 checks had passed (timing setup +0.078 at SS) when mutants drc and levels were still running; not a result
ci-7,2026-12-22,both,CI,,,,,,,,.ci/run from a clean clone of 8a36603 with an empty HOME beside other runs; the four design checks on 3 threads each; stopped after 32 minutes: the derivative's top design check failed its mutants (25 of 30 and 13 of 20 with the bench of 08e54aa) after 1758 s and release 1.2's top was still running; tiles and layout ended within 668 s
ci-8,2026-12-22,both,CI,,,,,,,,.ci/run from a clean clone of 6c72d37 with an empty HOME beside a sign-off run and other benches' runs; passed in 26.0 minutes (1559 s); design-top 1055 s on 5 threads (mutants 27 of 30 and 18 of 20; runs 32.5 s); design-top-f256 1558 s on 5 (26 of 30 and 18 of 20; runs 127 s); design-tile 730 s on 1; design-tile-f256 660 s on 2 (28 of 30 and 20 of 20); layout 672 s on 2; the kernel killed one mutant proof of release 1.2's top for memory
signoff-18-tile,2026-12-22,rtr_tile_f256,whole sign-off,0.090,0.000,0.0053,0,0,22841,52857,on route-3-tile-f256 with the derivative benches of c3efd88 and --record: SIGNOFF PASS with 27 passed; power 52.6 mW
signoff-18-top,2026-12-22,rtr_top_f256,whole sign-off,0.088,0.000,0.0167,0,0,237498,49917,on route-3-top-f256 with --record: SIGNOFF FAIL with 26 passed; power ir and levels found no report of the tile (its run was still writing it when the top's began); drc lvs gatesim and mutants (26 of 30 and 18 of 20) pass; 75 minutes beside other runs
signoff-19-top,2026-12-22,rtr_top_f256,sign-off (killed),,,,,,,,"repeat of signoff-18-top after the tile's report was written; killed by the kernel for memory after 14 minutes on 14 threads, with 17 checks passed and power ir levels drc and mutants not reached; not a result"
bench-time-before,2026-12-22,rtr_top_eco2,design check,,,,,,,,"signoff run --only lock,design,bench -j 4 on 17e69fd; bench runs 40.8 s (the note says 41 s) for 60030 cycles"
bench-time-after,2026-12-22,rtr_top_eco2,design check,,,,,,,,"same sources on 647dddc with --only lock,design,bench,coverage,mutants -j 3; runs 31.5 s for 50538 cycles; coverage 100% of lines and branches; mutants 28 of 30 and 18 of 20 (one control mutant more than signoff-15 survived)"
bench-time-after-2,2026-12-22,rtr_top_eco2,design check,,,,,,,,same on c3efd88 with -j 1 beside the derivative's top check; runs 34.1 s for 50612 cycles; coverage 100%; mutants 28 of 30 and 19 of 20 as in signoff-15
tile-f256-design-2,2026-12-22,rtr_tile_f256,design check,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants -j 1 on the tile bench of 08e54aa; 10 runs pass in 19.5 s; coverage 100%; mutants 28 of 30 and 20 of 20; design fails only on the missing flow/rtr_tile_f256/config.mk"
top-f256-design-1,2026-12-22,rtr_top_f256,design check,,,,,,,,same for the top on 08e54aa (quarter sweeps) with -j 3; 12 runs pass in 82 s; coverage 100%; mutants 25 of 30 and 13 of 20 below the targets
top-f256-design-2,2026-12-22,rtr_top_f256,design check,,,,,,,,same on c3efd88 (full sweeps); 12 runs pass in 92 s; coverage 100%; the mutant check was stopped by a proof killed for want of memory and wrote no report; partial count 26 of 30 and 8 of the first 9 control mutants
top-f256-design-3,2026-12-22,rtr_top_f256,design check,,,,,,,,same on c3efd88 with -j 4; 12 runs pass in 99 s; coverage 100%; mutants 26 of 30 and 18 of 20 (targets 85% and 70%); survivors 2 19 28 29 96 106
ci-9,2026-12-23,both,CI,,,,,,,,.ci/run from a clean clone of 9d3f05e with an empty HOME and nothing else running; passed in 22.2 minutes (1331 s); design-top 1208 s on 5 threads (mutants 28 of 30 and 19 of 20 with one set aside as in signoff-15); design-top-f256 1330 s on 5 (26 of 30 and 18 of 20; bench runs 95 s in all against the 40 s advice); design-tile 518 s on 1 (27 of 30 and 20 of 20); design-tile-f256 493 s on 2 (28 of 30 and 20 of 20); layout 479 s on 2
alternation-1,2026-12-24,rtr_top,testbench,,,,,,,,"np_hold with the class alternation phase of ade9861, in the simulator on 4 threads: passes on rtl/ and on release 1.2's and the derivative's patched copies (86 deliveries checked, drained in 99 cycles); with rtr_merge.sv line 199 changed to 'pick_p && pick_np' it fails on all three at the second header of the drain; the sign-off command's bench check (-j 4, three side by side) passed on rtr_top, rtr_top_eco2 and rtr_top_f256, the derivative's runs taking 97 s in all"
ci-10,2026-12-24,both,CI,,,,,,,,".ci/run from a clean clone of ade9861 with an empty HOME and nothing else running; passed in 22.6 minutes (about 1356 s); design-top 1243 s on 5 threads (mutants 28 of 30 and 19 of 20 with one set aside, as in ci-9); design-top-f256 1354 s on 5 (26 of 30 and 18 of 20; bench runs 92 s in all against the 40 s advice); design-tile 535 s on 1 (27 of 30 and 20 of 20); design-tile-f256 496 s on 2 (28 of 30 and 20 of 20); layout 498 s on 2"
alternation-2,2026-12-24,rtr_top,testbench,,,,,,,,"np_hold of a53d360, whose alternation phase drains through the bench's drain task, in the simulator on 4 threads: passes on rtl/ and on release 1.2's and the derivative's patched copies (86 deliveries checked); with rtr_merge.sv line 199 changed to 'pick_p && pick_np' it fails on all three at the second header of the drain; the sign-off command's bench check on rtr_top (-j 8) passed 16 of 16"
ci-11,2026-12-24,both,CI,,,,,,,,.ci/run from a clean clone of a53d360 with an empty HOME and nothing else running; passed in 21.4 minutes (about 1285 s); design-top 1205 s on 5 threads (mutants 28 of 30 and 19 of 20 with one set aside); design-top-f256 1283 s on 5 (26 of 30 and 18 of 20; bench runs 89 s in all against the 40 s advice); design-tile 481 s on 1 (27 of 30 and 20 of 20); design-tile-f256 448 s on 2 (28 of 30 and 20 of 20); layout 429 s on 2; np_hold's alternation phase checked 86 deliveries on both tops
