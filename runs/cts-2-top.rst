Top clock tree with scan_en setup left to the shift mode
========================================================

The same netlist and placement as the first clock tree of the top, with the footprint choosing
north and south pins off the M7 supply tracks and ``scan_en`` setup no longer timed after the
tree. Repair now started from 374 failing endpoints and met setup, and hold repair ran out of
its buffer allowance::

  slow corner after repair: worst setup slack 4.5 ps, TNS 0.0 ps, worst hold slack -35.2 ps
  fast corner after repair: worst setup slack 191.3 ps, TNS 0.0 ps, worst hold slack -41.3 ps
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 14528 buffers, because its limit is 14528.

Most of the 18,416 hold misses are scan links and port inputs. The top's flops sit at 490 to
575 ps of insertion, because the tree builder reaches the tiles' pins at about 300 ps and their
own trees add 214 to 244 ps, so the 5% derates alone open 25 to 50 ps between flops whose
common clock lies near the root.

Global routing stopped at pin access again, on three pins::

  [ERROR DRT-0073] No access point for PIN/scan_en. 3 pins have none. Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The pin placer puts pins only on the first track of each period of four (the tracks of the first
pattern of the M7 grid), and snapped pins that the footprint had put on the other free tracks to
the next period, some of them into a supply period::

  [INFO PPL-0070] Pin scan_en placed at (270.35um, 0.04um) instead of (270.22um, 0.00um).

The footprint now offers only the first track of each period on a layer with reserved tracks,
and skips every sixteenth period on M7, where the power grid draws its groups. Each of these
tracks has a free track on either side, so one track a port is enough there.

=============================  ==================  ==================
Figure                         First clock tree    This run
=============================  ==================  ==================
Failing endpoints before       23,498              374
repair
Worst setup slack, slow (ps)   -189.3              +4.5
Worst hold slack, fast (ps)    -2.6                -41.3
Hold buffers                   14,705              14,528
Pins without access            6                   3
=============================  ==================  ==================

The tree step took 2 min 22 s. Not judged: routing, flat clock figures, the shift mode.
