Top route with pins clear of the tiles' sides
=============================================

The footprint now keeps north and south pins 2 um clear of the tiles' sides. Synthesis ran
again on the RTL of the work tree at 20:46 UTC, which holds 25,717 top registers, about 3,100 more
than before. As in the trial route, the floors of the global route were set to -1,000 ps on the
command line, so that detailed routing runs whatever the timing.

After the tree::

  [INFO CTS-0901]  Latency 364.4 - 627.9 ps, skew 263.5 ps, largest slew at a register 37.5 ps, wire 187503 um
  Mean flop clock arrival before balancing: core_clk 615.2 ps, ctl_clk 389.7 ps
  ctl_clk delayed by 7 stages: mean flop clock arrival core_clk 615.2 ps, ctl_clk 613.5 ps
  slow corner after repair: worst setup slack 10.2 ps, TNS 0.0 ps, worst hold slack -3.3 ps
  fast corner after repair: worst setup slack 211.3 ps, TNS 0.0 ps, worst hold slack -4.6 ps

The top's flops already average 615 ps of insertion on placement estimates, beyond the 600 ps
limit. Global routing ended with no overflow on any layer (M4 54.4%, M6 52.6%), and timing on its
wires is far from the floor::

  slow  worst setup slack   -233.8 ps  setup TNS   -64105.6 ps  worst hold slack    -86.6 ps
  fast  worst setup slack   +141.3 ps  setup TNS        0.0 ps  worst hold slack    -80.2 ps
  slow corner: 25725 flops, clock insertion 663.6 to 1101.4 ps (mean 962.4), skew 437.8 ps

The hold buffers now number 15,956 after the tree and 22,808 more at global routing, and
detailed routing started from 67,586 violations.

=============================  ==================  ==================  ==================
Figure                         Trial route         This run, tree      This run, global
                                                                       route
=============================  ==================  ==================  ==================
Top registers                  22,606              25,717              25,717
Worst setup slack, slow (ps)   -199.4              +10.2               -233.8
Worst hold slack, fast (ps)    +3.9                -4.6                -80.2
Flop insertion, slow (ps)      444.8 to 797.4      615 (mean)          663.6 to 1,101.4
Overflowing gcell edges        2                                       0
Hold buffers                   33,953              15,956              38,764
=============================  ==================  ==================  ==================

The tree took 1 min 44 s and global routing with its repair 6 min 20 s on four threads.

Detailed routing started from 67,586 violations and still had 19,166 after 9 minutes (its fifth
iteration) when it was stopped, to leave time for the checks below. The work tree's RTL changed
again meanwhile, and synthesis, floorplan and placement were run once more on it (22,715 top
registers). On that placed top the chain trace follows all 37 chains, through the tiles' own
chains for chains 0 to 31::

  Scan chains hold all 22743 scan flops in 37 chains, each passing its input unchanged.

The rules script was run on the same placed top only to see that it reads the M7 reservation and
the tiles' M6 tracks, which it does (2,226 reserved M7 tracks, no supply shape on them). With no
wires yet, its counts there prove nothing about routing. On the routed tile it gives the same
report as before. Not run: the final report, extraction, the GDS merge, the picture and the flat
clock check, since no routed top exists.
