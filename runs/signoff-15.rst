Release run of 1.2
==================

``make signoff RELEASE=1`` ran in one call in a clean clone of commit a21bfce with an empty
build folder of its own. It rebuilt both levels from their RTL, the top through ECO 1 and
ECO 2, ran the sign-off command with its release bars on ``rtr_tile`` and on ECO 2's level
``rtr_top_eco2``, and then the own checks on ECO 2's database. The call took 81 minutes
(4,875 s), and ``make handoff HANDOFF_RUN=signoff-15`` with ``make handoff-read`` then took
1.8 minutes in the same clone::

  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS rtr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       10 of 10 items passed, 372 s
  PASS  grid         7 of 7 items passed, 287 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rtr_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed, and each of the eleven fault cases was refused by its check::

  PASS 37 chains of rtr_top, ... 5180, 5179, 5178, 5178, 2040, each flop and scan_out as the chain file gives after 5244 shift cycles
  PASS slow core_clk+ctl_clk  insertion  589.0 ps (at most 600), skew  80.6 ps (at most 100), 74563 sinks
  PASS fast core_clk+ctl_clk  insertion  339.7 ps (at most 600), skew  54.8 ps (at most 100), 74563 sinks
  PASS func  slow hold  worst slack    +24.1 ps, total negative slack        0.0 ps
  PASS func  fast hold  worst slack    +13.2 ps, total negative slack        0.0 ps
  PASS ctl_clk may lag  core_clk at the pins by  56.76 ps
  PASS ctl_clk may lead core_clk at the pins by  39.22 ps
  ECO 2's patch refuses new cells left shut in
  make exit 0 after 4875 s

The rebuilt ECO 1 ``final.def`` has the MD5 sum of signoff-12's (925892bf), so ECO 2 started
from the released layout of 1.1. ECO 2's ``final.def`` (66c21f7c) and ``final.v`` (ba1d4279)
have the sums of the build that eco-2-power judged. Both levels pass with the release bars,
``signoff/pending`` is empty, and release 1.2 is signed off.

==============================  ==================================  ==================================
Figure                          rtr_tile (signoff-15-tile)          rtr_top_eco2 (signoff-15-top)
==============================  ==================================  ==================================
Verdict                         SIGNOFF PASS, release bars          SIGNOFF PASS, release bars
Setup, func, SS / TT / FF       +82.0 / +290.4 / +330.1 ps          +70.4 / +268.1 / +333.6 ps
Setup, shift, SS                +4,732.4 ps                         +2,766.4 ps
Hold, FF / TT / SS              +12.8 / +23.7 / +40.1 ps            +17.9 / +31.8 / +46.4 ps
Static drop, worst rail         0.44% (3.08 mV)                     0.39% (2.76 mV)
Power, typical                  49.4 mW                             410.5 mW
Cells, logic / placed           28,127 / 32,311                     48,650 / 67,544
Mutants, all / control          90% / 100%                          93% / 95%
ECO: cells added, removed,                                          289, 0, 0, 0 / 448
resized, moved / nets rerouted
Design rule check               36 of 168 windows, 0 violations     331 of 1,653 windows, 0 violations
==============================  ==================================  ==================================

The tile's figures equal signoff-12's. The testbench runs of the top took 41 s together, over
the sign-off command's advice of 40 s. The top's mutant check took 3,203 s.

Runs before it
--------------

- signoff-13 (commit 4b3e63e): the tile passed with its release bars; the top failed the grid
  check with 335,760 supply pins on no net, the fill put back and the new cells of ECO 2,
  which the database read from DEF had not joined to the supplies. The patch now joins every
  cell and stops if a supply pin is left on no net (22d94f6).
- signoff-14 (commit 22d94f6): the tile passed with its release bars, and the call ended with
  the machine's shutdown while the top was in sign-off. It left no record of the top.

Hand-off
--------

The top's manifest names commit a21bfce, run signoff-15 and ECO 2's database. Its files are
those of signoff-12 with new contents: ``rtr_top.gds`` 201,477,190 bytes, ``rtr_top.v``
10,165,852, ``rtr_top.spef`` 176,379,721, ``rtr_top.scan_chains`` 4,887,164 (chain 36 of
2,040 flops), and the LEF, pin order and rules report of the same sizes as before.

``make handoff-read`` found no unconstrained port::

  slow: worst slack max 80.18 worst slack min 45.65
  fast: worst slack max 291.55 worst slack min 16.08
  typical: worst slack max 213.35 worst slack min 26.17

Not run: the design rule check beyond the sign-off command's default draw of windows.
