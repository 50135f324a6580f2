Merge held at the east end of the spine
=======================================

The first two placements of the top missed in the merge, whose worst paths run from a tile
buffer's count through the entry and winner selection to ``u_merge.out_data``, and whose cells
the placer had spread over the whole 570 um of the spine. This run held every ``u_merge``
instance in a placement region at the east end of the spine, next to the header-out pins, sized
from the merge's cell area at 55% density: 16,722 cells and 6,085 um2 in x 396.0 to 568.8 um.
The RTL was that of the first placement, with the output flip-flops of commit ``0454ef2`` and
later.

==========================  =============  =============
Placed, slow corner         place-1-top    place-3-top
==========================  =============  =============
Setup WNS (ps)              -209.5         -757.7
Setup TNS (ps)              -11,375.9      -25,291.2
==========================  =============  =============

The merge stayed inside the region, but the worst path grew::

  u_merge.g_tile[2].u_buffer.count[0]  ->  u_merge.out_data[107]   -757.7 ps
     12 gates of selection, then 16 slew and length buffers driving 15 to 22 fF each

The select signals fan out to 166 data bits of nine sources, and packing those registers into
one region lengthened each select net's tree instead of shortening it. Distance along the spine
was not the cause. The cause is that one cycle holds both the decision and its fan-out, so the
next attempt moves the decision a cycle ahead into registered one-hot selects, which leaves the
output cycle an AND-OR of registers.

The region script was not kept. Not checked in this run: hold, the clock tree and routing.
