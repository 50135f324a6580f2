Whole sign-off of the taller tile, fed at the top's via stacks
==============================================================

The tile was rebuilt from synthesis by ``make final-tile views-tile`` with one row more
(133.488 x 111.008 um, 403 rows), so that its cells take 51.9% of the free core. Its drop is now
judged where the top feeds it: the 3,264 VDD and 3,264 VSS via stacks that the top's M7 groups
land on the M6 pins of ``u_tile0`` (``signoff/rtr_tile.power.toml``, written by
``scripts/power_sources.py`` from the top's floorplan), not over all its M6 pins. ``make
signoff-tile`` ran the sign-off command once, in full::

  PASS  slack        36 of 36 items passed, 268 s
  PASS  routing      5 of 5 items passed, 352 s
  PASS  lvs          7 of 7 items passed, 438 s
  PASS  drc          3 of 3 items passed, 665 s
  PASS  mutants      2 of 2 items passed, 701 s
  PASS  ir           2 of 2 items passed, 959 s
  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS rtr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures stay within 2% of the recorded ones, so ``runs/signoff.csv`` was not written again.

===============================  ====================  =====================
Figure (build/signoff/rtr_tile)  signoff-2-tile        signoff-3-tile
===============================  ====================  =====================
Die                              133.488 x 110.752     133.488 x 111.008
Setup slack, func, SS / TT / FF  +101.6 ps at SS       +82.0 / +290.4 / +330.1 ps
Setup slack, shift, SS           not in its record     +4,732.4 ps
Hold slack, func, FF / TT / SS   +11.2 ps at FF        +12.8 / +23.7 / +40.1 ps
Hold slack, shift, FF            not in its record     +12.8 ps
Clock skew / latency             12.5 ps / 230 ps      16.8 ps / 234.6 ps
Static drop                      0.50%, all M6 pins    0.44% (3.1 mV), via stacks
Power, typical                   49.3 mW               49.4 mW
Mutants caught, all / control    27 of 30 / 20 of 20   27 of 30 / 20 of 20
Cells (logic / placed)           28,132 / 32,171       28,127 / 32,311
DRC and router violations        0 / 0                 0 / 0
===============================  ====================  =====================

The memories' timing and power views are typical only, so the slack, power and drop figures
that involve them are estimates. The via stacks are those over ``u_tile0``; the other tiles sit
at other phases of the top's 8.192 um group pitch, and their drop was not judged alone.
