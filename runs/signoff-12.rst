Release run of 1.1
==================

``make signoff RELEASE=1`` ran in one call in a clean clone with an empty build folder of its
own. It rebuilt both levels from their RTL, the top through ECO 1, ran the sign-off command with
its release bars on ``rtr_tile`` and on the ECO's level ``rtr_top_eco1``, and then the own
checks. The clone started at commit c52fcda and was moved on to aaadb59 while the top was in
sign-off. The commits between them add the ECO's record in ``runs/signoff.csv`` and change
documents and the runs table only, so no input of the build changed. The call took
103 minutes, and ``make handoff HANDOFF_RUN=signoff-12`` then took 3.9 minutes in
the same clone::

  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS rtr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       12 of 12 items passed, 636 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rtr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed, and each of the ten fault cases was refused by its check::

  PASS clock_layers          0  of 539 clock nets above the leaf buffers run 0.00 um on M1 to M5 away from pins ; pin access 492.52 um
  PASS slow core_clk+ctl_clk  insertion  589.0 ps (at most 600), skew  81.2 ps (at most 100), 74551 sinks
  PASS ctl_clk may lag  core_clk at the pins by  63.80 ps
  PASS ctl_clk may lead core_clk at the pins by  38.40 ps
  the ECO refuses to end with dips left
  the check of the ECO's database refuses an open
  make exit 0 after 6178 s

Both levels pass with the release bars, ``signoff/pending`` is empty, and the design is signed
off. The ECO's rounds gave the same lines as in eco-1-top, so the ECO's layout is that of the
record of eco-1-top.

Two calls before it did not finish:

- signoff-11 (commit e62913a) rebuilt both levels and the ECO as eco-1-top did, and the tile
  passed with its release bars. The call then asked for ``--record`` and ``--release`` together
  on the ECO's level, which the sign-off command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  The ECO's figures were then recorded on that build by
  ``signoff run signoff/rtr_top_eco1.toml --only size,placement,routing,bench,timing,frozen,power --record``.
  That run's frozen check could not run, because the clean build had not written the released
  top's DEF, which the check takes as its start. ``final-top-eco1`` now writes it (c52fcda).
- The first call of signoff-12, on 8085e53, was stopped three minutes in for that change.

==============================  ==================================  ==================================
Figure                          rtr_tile (signoff-12-tile)          rtr_top_eco1 (signoff-12-top)
==============================  ==================================  ==================================
Verdict                         SIGNOFF PASS, release bars          SIGNOFF PASS, release bars
Setup, func, SS / TT / FF       +82.0 / +290.4 / +330.1 ps          +74.7 / +269.5 / +333.8 ps
Setup, shift, SS                +4,732.4 ps                         +2,768.6 ps (``scan_en``)
Hold, FF / TT / SS              +12.8 / +23.7 / +40.1 ps            +17.9 / +31.8 / +46.1 ps
Static drop, worst rail         0.44% (3.08 mV)                     0.39% (2.76 mV)
Power, typical                  49.4 mW                             410.5 mW
Cells, logic / placed           28,127 / 32,311                     49,853 / 67,255
Mutants, all / control          90% / 100%                          93% / 95%
Rules: clock layers, padding,   0, 0, 0                             0, 0, 0, 0
M6, M7
ECO: cells added, removed,                                          0, 0, 0, 0 / 47
resized, moved / nets rerouted
Design rule check               36 of 168 windows, 0 violations     331 of 1,653 windows, 0 violations
==============================  ==================================  ==================================

The tile's figures equal signoff-10's. Against signoff-10-top, the top lost 0.5 ps of hold at
SS and gained 1.7 ps of setup at TT and 0.8 ps at FF. Its shift setup is now that of
``scan_en``, which the shift constraints of the ECO time as an input. The top's mutant check
took 3,066 s, against 4,547 s in signoff-10, with the testbench that stops at its first error
(mutants-2). The power and the drop did not change.

Hand-off
--------

The manifest of each level names commit aaadb59 (release 1.1) and run signoff-12, and the
top's manifest names ECO 1 as its database. The top's views:

=============================  ===========  =====================================================
File                           Bytes        Contents
=============================  ===========  =====================================================
rtr_top.gds                    200,768,148  layout, the tiles merged in
rtr_top.lef                    4,166,433    abstract, open on the reserved M7 tracks and over the
                                            keep-out and its channel
rtr_top.slow.lib               1,367,887    timing view, SS
rtr_top.typical.lib            1,363,352    timing view, TT
rtr_top.fast.lib               1,377,062    timing view, FF
rtr_top.v                      10,123,250   routed netlist
rtr_top.spef                   174,989,918  parasitics, one RC corner
rtr_top.func.slow.sdc and 5    181,155 to   constraints of each mode and corner, ``scan_en``
more                           181,591      timed in the shift mode
rtr_top.pins                   21,554       pin order
rtr_top.scan_chains            4,886,504    flops of every chain in order
rtr_top.rules                  427          the four rule counts, each 0
rtr_top.constraints_check      3,804        hand-off against the project's constraints
manifest.txt                   1,857        commit, run, database, notes and checksums
=============================  ===========  =====================================================

The tile's hand-off holds the same files as in signoff-10, of the same sizes.

``make handoff-read`` on this hand-off found no unconstrained port. Its worst port slacks were
+78.9 ps of setup at SS (``hdr_out_data[57]``) and +15.6 ps of hold at FF, against +79.2 ps
and +16.2 ps on the hand-off of 1.0::

  slow: worst slack max 78.94 worst slack min 44.63
  fast: worst slack max 290.95 worst slack min 15.61
  typical: worst slack max 212.82 worst slack min 25.88

Not run: the design rule check beyond the sign-off command's default draw of windows, and CI
(``.ci/run``) on this commit.
