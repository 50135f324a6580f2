Top global route without overflow
=================================

The channel under the keep-out now takes no cells, and every layer keeps 15% of its tracks in
hand. Placement, scan stitching and the tree were run again. After the tree and its repair::

  [INFO CTS-0901]  Latency 248.3 - 525.7 ps, skew 277.4 ps, largest slew at a register 33.1 ps, wire 229029 um
  Mean flop clock arrival before balancing: core_clk 492.4 ps, ctl_clk 344.7 ps
  ctl_clk delayed by 5 stages: mean flop clock arrival core_clk 492.4 ps, ctl_clk 502.9 ps
  slow corner after repair: worst setup slack -0.4 ps, TNS -0.4 ps, worst hold slack 1.3 ps
  fast corner after repair: worst setup slack 211.1 ps, TNS 0.0 ps, worst hold slack -1.9 ps

Global routing finished with no overflow on any layer (M4 52.4%, M6 49.7%, M7 9.4% used), but
timing on its wires misses the floor that detailed routing starts from (setup -20 ps, hold 0),
so the flow stopped after the report of the global route::

  slow  worst setup slack   -218.3 ps  setup TNS   -52386.4 ps  worst hold slack     -8.8 ps
  fast  worst setup slack    +90.1 ps  setup TNS        0.0 ps  worst hold slack    -17.5 ps
  slow corner: 22614 flops, clock insertion 389.1 to 867.4 ps (mean 703.4), skew 478.3 ps
  fast corner: 22614 flops, clock insertion 222.2 to 569.2 ps (mean 421.4), skew 347.0 ps

The figures count the eight tile clock pins among the flops, so the lowest value is a tile pin.
The clock tree is the main fault. On placement estimates the top's flops sat within about 80 ps
of 492 ps. On the global routes, with the trunks held to M6 and M7 in a spine whose M6 is half
used, the same tree spreads over nearly 500 ps and passes the top's insertion limit of 600 ps,
and the hold repair added another 20,178 buffers on top of the 14,246 placed after the tree.

The failing setup paths fall in four groups: the scan inputs to the tiles (up to -218 ps, with
588 ps of external delay on ports in the middle of the south edge), ``u_classify.vf_index_a``
and ``vf_in_range_a`` (about -60 ps), ``hdr_out_data`` (about -55 ps) and the enables of the
register file's clock gates (about -160 ps, clocked some 250 ps before the flops they gate).
The scan budget has since been cut to 200 ps in the functional constraints, and the classifier
and merge are being changed in the RTL.

=============================  ===============  ===============  ================
Figure                         After the tree   Global route     Limit
=============================  ===============  ===============  ================
Worst setup slack, slow (ps)   -0.4             -218.3           -20 to route
Worst hold slack, fast (ps)    -1.9             -17.5            0 to route
Flop insertion, slow (ps)      about 490 to     up to 867.4      600
                               575 (estimate)
Flop skew, slow (ps)           about 80         about 480        100
Overflowing gcells             0 (before)       0
Hold buffers                   14,246           +20,178
=============================  ===============  ===============  ================

The tree step took 3 min 13 s and global routing with its repair 4 min 16 s on four threads.
Not run: detailed routing of this database, the flat clock check and the shift mode.
