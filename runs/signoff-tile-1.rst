First whole sign-off of the tile
================================

The whole sign-off ran on the routed tile of route 3 (``final.def`` and ``final.gds``), with the
tile's testbench as it stood, from 18:29 to 18:54 UTC on six cores, alone on the machine. The
machine's memory in use stayed under 13 GB. Rebuilding the tile afterwards with the flow scripts
as they are now gave a byte-identical DEF, netlist, abstract and Liberty view.

The verdict is ``SIGNOFF FAIL``: 25 groups passed, and mutants, sdc and record failed::

  FAIL  mutants      0 of 2 items passed, 1480 s
        fail all: 26.667 % (at least 85), 8 of 30 caught (1 others proved equivalent)
        fail control: 25 % (at least 70), 5 of 20 caught (0 others proved equivalent)
  FAIL  sdc          14 of 20 items passed, 814 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for rtr_tile: run once with --record, and commit it

None of the three comes from the layout. The mutants measure the testbench, whose stream test
catches 8 of 30 mutants. The ``sdc`` items ask the sign-off configuration for the ports' drivers
and loads and for port budgets in the shift mode, as in route 2. The record needs a run with
``--record``.

==============================  ==========================================================
Group                           Result
==============================  ==========================================================
slack                           setup +101.6 ps (SS), hold +11.2 ps (FF), both modes
clocks                          skew 12.5 ps, mean insertion 230 ps (SS), slew 27.5 ps (TT)
routing                         0 router markers, 0 opens, 0 shorts, no net above M6
drc                             0 markers judged, 16,170 in 11 rules that stock blocks break
                                too, on 36 of the die's 168 windows
lvs                             0 opens, 0 shorts, 0 unlabelled ports, every n-well tapped
equiv, rtl                      6,468 of 6,468 registers and 169 outputs proved, with
                                ``scan_en`` at 0 and the scan outputs left out
ir                              0.50% on VDD and on VSS (limit 1.0%)
power                           50.3 mW on the stream test at TT, 43.2 mW of it in the
                                memories
bench, gatesim, coverage        pass (lines and branches 100%)
==============================  ==========================================================

The memories are black boxes in drc and lvs, and their timing and power views are typical only,
so the slack, the static drop and the power figures that involve them are estimates. The static
drop was fed over all 68 M6 supply pins, not at the top's via positions. Not run: levels, goals and
faults, which have nothing to judge in this configuration.
