First routed tile
=================

The placed tile was taken through scan stitching, the clock tree, the repair after it, global
routing and detailed routing in one pass, with the tile's chains stitched by location after
global placement and the memories' clock pins joined to the register tree after the tree was
built. Global routing ended with timing met at both corners, but not clean, and detailed routing
did not close.

=====================================  ==================  ==================
Figure                                 Global route        Detailed route
=====================================  ==================  ==================
Worst setup slack, slow corner         +34.7 ps            not timed
Worst hold slack, fast corner          +14.8 ps            not timed
Gcell edges over adjusted capacity     4 (M4 and M6)       
Router violations                                          276
=====================================  ==================  ==================

Every violation lay on M4 at the pin edge of the link table (``u_link.u_mem``, mirrored, pins
at x = 50.726 to 50.750 um): 93 end-of-line, 93 metal spacing, 45 corner spacing and 43
end-of-line keep-out markers on M4, and 2 cut spacing markers on V5. From the route's report::

  violation type: Corner Spacing
  	srcs: net:_06599_ net:VDD
  	bbox = (50.7020, 1.4640) - (50.7250, 1.4880) on Layer M4

The register file's M4 pins stand 24 nm from the ends of its own M4 supply bars. The M5 track at
x = 50.748 um lies inside the pins of this one macro, so the router reached them with a V4 via
straight onto the pin, and the via's M4 enclosure then broke the end-of-line and corner rules
against the supply bars. At the tail table (pins at 82.782 to 82.806 um, between the tracks at
82.764 and 82.812 um) the router came in on M4 from outside and left no marker.

The floorplan now moves each macro by the fewest sites (54 nm) that leave every signal pin
between two M5 tracks. Only the link table moved, one site west to x = 42.336 um.

The 4 remaining gcell edges over capacity (50 before the incremental updates) were on M6 over
the tail table, where horizontal wires between the centre column and the east bank channel can
only use M6 across the macros. M6 had the platform's 0.25 capacity cut on top of the reserved
tracks, which are already out of its grid. Its cut is now 0.15 and the other layers keep 0.25.

Not checked in this run: extracted timing, the manufacturability rules and sign-off.
