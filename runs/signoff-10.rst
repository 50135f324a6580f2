Release run of 1.0
==================

``make signoff`` ran in one call in a clean clone of commit 4decde1, release 1.0,
with an empty build folder of its own. It is signoff-9's run on the commit with the mended rules
target, without ``--record``, so that the record check compared both levels with the figures
that signoff-9 had written. The call took 115 minutes, and ``make handoff HANDOFF_RUN=signoff-10``
then took 4.5 minutes in the same clone::

  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS rtr_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rtr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  FAIL clock_layers         47  of 539 clock nets above the leaf buffers run 30.39 um on M1 to M5 away from pins _024097_ _024101_ _024103_; pin access 533.55 um
  make[1]: *** [flow/flow.mk:336: build/flow/rtr_top/final.rules] Error 1
  make[1]: Target 'own-checks' not remade because of errors.
  make: *** [Makefile:72: signoff] Error 2

Every sign-off figure of both levels equals signoff-9's but the simulators' run times, and every
own check gave the same line, so the figures of the record of signoff-9 are this run's too. The
own checks all passed but the top's clock-layer rule, which failed as it must, and each of the
six fault cases was refused by its check. The design is not signed off, because of that rule
alone, which stands in ``signoff/pending`` after three attempts. The other three rule counts are
zero at both levels.

==============================  ==================================  ==================================
Figure                          rtr_tile (signoff-10-tile)          rtr_top (signoff-10-top)
==============================  ==================================  ==================================
Verdict                         SIGNOFF PASS                        SIGNOFF PASS
Setup, func, SS / TT / FF       +82.0 / +290.4 / +330.1 ps          +74.7 / +267.8 / +333.0 ps
Setup, shift, SS                +4,732.4 ps                         +3,924.8 ps
Hold, FF / TT / SS              +12.8 / +23.7 / +40.1 ps            +17.9 / +31.8 / +46.6 ps
Static drop, worst rail         0.44% (3.08 mV)                     0.39% (2.76 mV)
Power, typical                  49.4 mW                             410.5 mW
Cells, logic / placed           28,127 / 32,311                     49,853 / 67,255
Rules: clock layers, padding,   0, 0, 0                             47, 0, 0, 0
M6, M7
==============================  ==================================  ==================================

Hand-off
--------

The manifest of each level names commit 4decde1 and run signoff-10. The top's views:

=============================  ===========  =====================================================
File                           Bytes        Contents
=============================  ===========  =====================================================
rtr_top.gds                    200,760,704  layout, the tiles merged in
rtr_top.lef                    4,164,860    abstract, open on the reserved M7 tracks
rtr_top.slow.lib               1,368,619    timing view, SS
rtr_top.typical.lib            1,364,371    timing view, TT
rtr_top.fast.lib               1,376,888    timing view, FF
rtr_top.v                      10,123,250   routed netlist
rtr_top.spef                   174,585,465  parasitics, one RC corner
rtr_top.func.slow.sdc and 5    181,155 to   constraints of each mode and corner
more                           181,633
rtr_top.pins                   21,554       pin order
rtr_top.scan_chains            4,886,504    flops of every chain in order
rtr_top.rules                  454          the four rule counts
rtr_top.constraints_check      3,804        hand-off against the project's constraints
manifest.txt                   1,770        commit, run, notes and checksums
=============================  ===========  =====================================================

The tile's hand-off holds the same files (GDS 45,205,028 bytes, LEF 448,213, SPEF 39,736,946,
netlist 3,979,889, Liberty 934,479 to 975,498, rules 329). The GDS differs from signoff-9's only
in its header dates.

``make handoff-read`` on this hand-off found no unconstrained port. Its worst port slacks were
+79.2 ps of setup at SS (``hdr_out_data[57]``) and +16.2 ps of hold at FF (``hdr_out_data[81]``),
the latter equal to the routed netlist's with the hand-off constraints. Without reconvergence
removal the hand-off constraints give the routed netlist hold slacks down to -27.2 ps at FF.

Not run: ``signoff run --release``, because ``signoff/pending`` is not empty, and the design rule
check beyond the default draw of 331 of the top's 1,653 windows and 36 of the tile's 168.
