ECO 1 of the top
================

ECO 1 is a metal-only change on the routed top of release 1.0. It reroutes the clock nets
above the leaf buffers that left M6 and M7 for short runs on M4 and M5. On the routed top of
release 1.0, 47 such nets had 30.4 um of wire on M1 to M5 away from their pins, where the
clock-layer rule allows none (Floorplan, power grid and port constraints, section "Clock tree").
Each run was a dip of the router under another net's via stack, or a supply via, that stands on
the trunk's M6 track.

No cell is added, removed, resized or moved, and pins, pin order and outline stay. Every other
net keeps its wiring exactly, the supply grid included. The ECO's sign-off configuration,
``signoff/rtr_top_eco1.toml``, holds this with its ``[frozen]`` table against the DEF of the
released top.

Steps
-----

``make final-top-eco1`` runs these steps after the top's final stage of release 1.0, which make
rebuilds unchanged from the frozen RTL, constraints and scripts:

=========================  ============================================================================
Script                     Step
=========================  ============================================================================
``def_from_db.tcl``        the released top before its final report, routing obstructions included, as DEF
``dip_sites.tcl``          the trunks with wire below M6 more than a micron from their pins, each dip as a
                           site, with what stands on M6 over it
``trim_dips.py``           the wire and vias of each site cut out of its trunk in the DEF
``clock_layers.tcl``       a scratch session on that DEF: every other net is held as special wiring, M2 to
                           M5 are closed over the sites, and the router joins the cut trunks on M6 and M7
``splice_nets.py``         the trunks' new wiring put into the DEF, all else kept as it stands
``db_from_def.tcl``        the database read from that DEF, and checked whole for opens and spacing
=========================  ============================================================================

The middle four steps repeat in rounds until no dip is left, at most four times. The first round
joins the cut trunks, which keeps the rest of their wiring and the order of their loads. A trunk
that dips again beside its closed sites, where supply vias fill the M6 tracks, is routed anew in
the next round, with its sites closed by a wider margin. ``tools/eco_router.tcl`` holds the
router's own commands that the steps use.

The flow's final report, extraction and GDS merge then run on that database in
``build/flow/rtr_top_eco1/``. The views and the hand-off of the top are written from it, with
the ECO's constraints in ``eco/constraints/``, whose shift mode times ``scan_en`` as an input.
