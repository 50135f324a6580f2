Whole sign-off of the tile, recorded
====================================

Two whole runs of the sign-off command on the routed tile of route 3, with the tile bench that
reaches every queue. The layout, netlist and views are those of ``signoff-1-tile``; only the
bench and the configuration (port drivers and loads in both modes) changed since.

The first run, with ``--record``, passed 27 checks and failed ``record`` on its own pending
row, which listed the missing ``runs/signoff.csv``::

  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row rtr_tile:record: remove the row
        note: 12 figures were written to runs/signoff.csv, not compared

With the row removed and the recorded figures committed, the second run passed every check::

  PASS  mutants      2 of 2 items passed, 886 s
  PASS  record       14 of 14 items passed, 0 s
  SIGNOFF PASS rtr_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

===============================  ======================  ======================
Check                            signoff-1-tile          signoff-2-tile
===============================  ======================  ======================
setup slack, slow corner         +101.6 ps               +101.6 ps
hold slack, fast corner          +11.2 ps                +11.2 ps
mutants caught, all / control    8 of 30 / 5 of 20       27 of 30 / 20 of 20
sdc                              fail (configuration)    pass
power, stream test, typical      50.3 mW                 49.3 mW
verdict                          FAIL                    PASS
===============================  ======================  ======================

The memories' timing and power views are typical only, so the slack, power and drop figures
that involve them are estimates. The static drop was fed over all 68 M6 supply pins of the tile,
not at the top's via positions. The tile's utilization is 52.1% of its free core against 52%,
which the project's own check reports and the sign-off command does not judge.
