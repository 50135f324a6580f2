Memories on clock buffers of their own
======================================

The tile was run again from the clock tree with one buffer for each memory, a copy of the
nearest leaf buffer fed from that buffer's parent net and placed beside it. Placement and the
scan chains were unchanged. The leaves that had carried the memories' 25 fF clock pins returned
to the tree builder's slew, and the flop skew fell from 63 ps to 13 ps at the slow corner.

==================================  ============  ============  ============  ============
Figure                              Clock tree    Global route  Final (SPEF)  Sign-off
==================================  ============  ============  ============  ============
Worst setup slack, slow (ps)        +41.8         +62.5         +75.9         +101.6
Setup TNS, slow (ps)                0             0             0             0
Worst hold slack, fast (ps)         +14.9         +15.0         +11.5         +11.2
Worst hold slack, slow (ps)         +38.6         +41.0         +33.6         +33.6
Flop clock insertion, slow (ps)     236.5-248.2   239.9-256.2   224.9-238.3   230 (mean)
Flop clock skew, slow / fast (ps)   11.8 / 11.8   16.3 / 14.2   13.4 / 10.3   12.5
Gcell overflow                                    0
Router violations                                               0
==================================  ============  ============  ============  ============

===============================  ==================  ==================
Sign-off item                    Before (route 2)    After (route 3)
===============================  ==================  ==================
Clock pin slew, typical          101.97 ps, 52 over  27.5 ps, 0 over
Clock skew                       61.6 ps             12.5 ps
Port register skew, slow         23.4 ps             6.1 ps
Setup slack, slow                +90.7 ps            +101.6 ps
Hold slack, fast                 +8.9 ps             +11.2 ps
Static drop, VDD / VSS           not judged here     0.50% / 0.50%
===============================  ==================  ==================

The hold limit is the scan path from ``u_dequeue.tout_data[89]`` to the scan input of
``u_dequeue.g_queue[132].head_value[5]``, timed in both modes because the flow leaves
``scan_en`` free. The repair added 1,341 hold buffers after the tree and 437 after global
routing, against the 650 to 1,300 that the plan gives the memory inputs alone. The rest sit on
port inputs and scan links.

The cell count is 32,171 placed cells with 2,376 taps and the six memories, 68.2% of the core
with the memories, and 0.46% of the cells are SLVT. The stages from the clock tree to the merged
GDS took 1 min 5 s on six threads (clock tree 23 s, global route 13 s, detailed route 12 s, fill,
report and merge 17 s).

The manufacturability rules hold on the routed database::

  PASS reserved_tracks       0  346 reserved M6 tracks; 0 signal and clock shapes on them (0 nets, ), 0 supply shapes
  PASS clock_layers          0  of 33 clock nets above the leaf buffers run 0.00 um on M1 to M4 away from pins ; pin access 19.12 um
  PASS padding               0  of 16543 padded cells lack a free site beside them

The run of ``--only timing,layout`` fails only in ``sdc``, for the sign-off configuration's
missing port drivers, loads and shift-mode budgets described in route 2. The early check of the
placed tile fails on the same items. The memories' timing views are typical only, so every
figure that touches them is an estimate, and the static drop is fed over all 68 M6 supply pins,
not at the top's via positions.

The whole sign-off run on this database was started at 18:29 UTC and is recorded in its own
run record.
