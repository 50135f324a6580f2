Design review
=============

The plan was reviewed twice before design work, by reviewers who had no part in
it and worked from the requirements and the plan alone. Each row gives the
failing case that was shown, its severity, the fix in the design specification,
and the test or run that covers it. Every testbench run named in the first
and second reviews passed in the sign-off runs signoff-10-tile and
signoff-10-top of release 1.0.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One function receives a posted write every cycle with a backlog. The link
       words need a write of the new slot, a write into the old tail and a read
       of the head in one cycle, more than two single-port macros give.
     - high
     - Next pointers in a 1R1W register file with a bit mask, written by the
       enqueue and read by the dequeue. The attribute words hold only the
       sideband.
     - testbench run ``backlog``, pipeline model
   * - DR-2
     - A function drains at one a cycle while new requests land on idle
       functions of the same tile. Heads would need two writes a cycle in one
       register file.
     - high
     - Heads and counts in flip-flops, tails in a register file used only by
       the enqueue, links in the other.
     - testbench run ``backlog``, pipeline model
   * - DR-3
     - ``hdr_out_ready_np`` low for 200 cycles holds a non-posted header in a
       tile's only output register, and posted traffic of every function stops
       behind it.
     - high
     - Separate P and NP paths from the pick to the port, a pick only for a
       class with room, a UR queue per class, a ready for each class.
     - testbench run ``np_hold``, message model
   * - DR-4
     - One tile streaming alone through a one-entry merge buffer with a
       five-cycle back-pressure loop delivers one header in five cycles.
     - high
     - Merge buffers of 6 entries per tile and class, credit-controlled.
     - testbench runs ``one_tile`` and ``workload`` (throughput figure)
   * - DR-5
     - ``ctl_rst_n`` alone turns every request into a UR while the
       transaction layer holds credits, and a full UR queue loses headers.
     - high
     - The UR queues' free entries join the credit bound.
     - testbench run ``resets``, message model
   * - DR-6
     - A cap written or reset under traffic moves the credit bound past a
       tile's free slots.
     - high
     - Caps and initial credits are copied into the core domain only during
       ``core_rst_n``. The bound is the smallest ``cap - occupancy`` over the
       tiles. Cap writes that sum to more than 256 are refused.
     - testbench runs ``caps`` and ``resets``, message model
   * - DR-7
     - A stopped function fills the bank that is not read while another
       function drains, and the next enqueue has no bank to write.
     - high
     - Caps of a tile sum to at most 256, so the bank that is not read always
       has a free slot.
     - testbench run ``bank_fill``, pipeline model
   * - DR-8
     - With scan stitched, ``scan_out`` has no delay in ``func`` and the
       functional ports none in ``shift``.
     - medium
     - Every port has delays in every mode.
     - ``signoff run --early`` on both levels in CI
   * - DR-9
     - The PDK's macro views OR each write into the old word, so a reused slot
       returns the OR of two headers.
     - medium
     - The project's own macro models with the Liberty pin names and a plain
       overwrite.
     - testbench run ``slot_reuse``, sign-off ``gatesim`` on both routed levels
       (signoff-3-tile, signoff-4-top)
   * - DR-10
     - ``ctl_clk`` registers land near 250 ps of insertion against 600 ps on
       ``core_clk``, and every crossing bit fails hold at the fast corner.
     - medium
     - ``ctl_clk`` is balanced to the insertion of ``core_clk``.
     - clock check on the routed block, with ``ctl_clk`` flops at 529.4 to
       540.7 ps and ``core_clk`` sinks at 500.0 to 588.2 ps at the slow corner
       (route-11-top), and sign-off ``crossings`` and ``slack`` at the top
       (signoff-4-top)
   * - DR-11
     - With every fifth M6 and every fourth M7 track reserved, no wide strap
       fits, and single V5 cuts over a register file can take the tile's whole
       drop share.
     - medium
     - The grid is derived from the spacing rule and the drop budget in the
       floorplan section, with minimum-width M6 groups and dense M5 straps.
     - sign-off ``ir``, with 0.44% in the tile against 1.0%, fed at the top's
       via stacks (signoff-10-tile), and 0.39% at the top against 1.5%, with M8
       and M9 straps every 5.2 um and 16 um bump pads (signoff-10-top)
   * - DR-12
     - A head pointer read from a register file after the pick made the idle
       latency 11 cycles with no spare.
     - medium
     - Heads in flip-flops, 10 cycles.
     - testbench run ``latency`` (figure ``idle_latency_cycles``)
   * - DR-13
     - At the fast corner about 640 macro input pins a tile fail the macros'
       50 ps hold.
     - medium
     - Hold buffers counted in the tile budget, with room along the macro pin
       edges.
     - tile sign-off, with hold at +12.8 ps at the fast corner and 1,849 hold
       buffers (signoff-10-tile, on route-4-tile's layout)
   * - DR-14
     - ``FUNCS_PER_TILE`` as a parameter of both levels would need an override
       on the hardened tiles.
     - medium
     - One constant of ``rtr_pkg`` imported by both levels.
     - sign-off ``design`` and ``levels`` checks at the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Function 7 receives write W and then read R without IDO while
       ``hdr_out_ready_p`` is 0. W is picked and waits in the merge, its P
       queue is empty, and R is picked and leaves first. Inside the tile R
       could also pass a W that waits for lane room.
     - high
     - In the tile the NP head waits while its function's P queue is not
       empty, unless its pass bit is set. In the merge each NP header waits
       until every P header that its tile sent before it has been delivered.
     - testbench run ``ordering``, message model
   * - SR-2
     - Function 9's P queue holds W1 from requester A and W2 from requester B.
       Read R from B with IDO is checked only against the head W1 and passes
       W2.
     - high
     - The pass bit is computed at enqueue against every queued posted request
       of the function, from a requester hash and a mixed bit kept in the tail
       table.
     - testbench run ``ordering``, message model
   * - SR-3
     - A VF BAR aligned only to one VF's size, or an address beyond the last
       VF, is misrouted by a masked compare.
     - high
     - The VF BAR test subtracts the base and compares the VF index with the
       PF's VF count.
     - testbench run ``ur_axi``
   * - SR-4
     - Caps of 256 and 256 let stopped functions fill one bank, and every
       later enqueue then needs the bank that the dequeue reads, halving the
       tile's rate.
     - high
     - Cap writes that sum to more than 256 are refused.
     - testbench run ``bank_fill``, pipeline model
   * - SR-5
     - Stop and go state across ``core_rst_n`` is undefined, and a go sent
       during the reset is lost.
     - high
     - ``core_rst_n`` marks every queue stopped, events are accepted from the
       first cycle after the reset, and the event source sends go after it.
     - testbench runs ``resets`` and ``stop_go``
   * - SR-6
     - The number of headers that may follow a stop event is not stated.
     - medium
     - Headers already picked are delivered. At most 8 follow a stop event,
       which the function must hold in reserve.
     - testbench run ``stop_go``

Findings on release 1.0
-----------------------

These findings concern the routed and handed-off block of release 1.0 (signoff-10), and
release 1.1 answers them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - 47 clock nets above the leaf buffers of the top run 30.4 um on M1 to M5, against the
       clock-layer rule's limit of zero.
     - high
     - ECO 1 cuts each dip out of its trunk and joins the trunk again on M6 and M7, holding
       every other net.
     - routing rules on the ECO's top, run eco-1-top
   * - RF-2
     - Survivors of two mutant draws at the top show the pick order inside a tile, the upper
       bits of the statistics counters and one function's head compare untested.
     - medium
     - New testbench checks of the pick order in every tile, of every function's head compare
       against a held head, and of the counters past bit 10; the top's bench stops at its
       first error.
     - testbench runs ``backlog``, ``one_tile``, ``ordering``, ``stop_go`` and ``ur_axi``, run
       mutants-2
   * - RF-3
     - ``scan_en`` is held by case analysis in both modes, so its own paths are never timed.
     - medium
     - The ECO's shift constraints time ``scan_en`` as an input at the shift clock.
     - check-scan-enable, sign-off timing of ``rtr_top_eco1``
   * - RF-4
     - The paths between ``core_clk`` and ``ctl_clk`` were timed only with the clock pins
       edge-aligned.
     - medium
     - The skew that each direction can take is measured and given to the SoC as a budget.
     - check-clock-pin-skew, run clocks-1-top
   * - RF-5
     - The top's Liberty view gives 77 ps less output setup than the project's constraints.
     - low
     - Traced to the sign-off command's reference edge and the clock reconvergence credit
       that a port delay given as a number cannot carry. The view stands, and the integration
       notes give the margin that the SoC should count on.
     - run clocks-1-top
   * - RF-6
     - The abstract blocks M1 to M5 over the whole outline, so the SoC cannot place the
       process monitor in its keep-out.
     - high
     - The abstract opens the keep-out and a channel from it to the south edge on M1 and M3.
     - check-keepout, check-keepout-route, run keepout-1-top
   * - RF-7
     - CI takes 31.9 minutes against its aim of 20.
     - low
     - The top's bench stops at its first error and bounds its waits, so that no mutant waits
       for the simulator's time limit. CI took 24.0 minutes on release 1.1, and the aim is not
       met.
     - runs mutants-2 and ci-5

Review of release 1.2
---------------------

The change of release 1.2 (function enables, built as ECO 2 on the routed top of
release 1.1) was reviewed before its design work by a reviewer with no part in
it, who read the requirements, the plan with the change, the interface and
design specifications, the classifier and register file RTL, ECO 1's sign-off
configuration and the sign-off command's notes on frozen checks and ECOs. The
tests and checks named below were set for release 1.2 before it was built.
Each of them passed in the release run signoff-15, and the ECO's own figures
are those of its record eco-2-top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - BAR 0 of PF 0 at 0x8000_0000 (``size_log2`` 20) takes a posted write to
       0x8000_1000 in every cycle while firmware writes 0x6 to FUNC_ENABLE of
       PF 0. With MSE joined in classify B, a header whose cycle 1 lies before
       the write's edge and cycle 2 after it leaves as an Unsupported Request,
       against the edge rule, and whether it does depends on the ``ctl_clk``
       phase.
     - high
     - Every enable is read in cycle 1. MSE and VF MSE are AND terms ahead of
       ``pf_hit_a`` and ``vf_in_range_a``, and VF Enable gates the VF count as
       cycle 1 reads it. No ``core_clk`` flip-flop is added.
     - testbench run ``enable_edge`` of the ECO's bench, each bit written in
       mid-traffic with headers in the cycles around the edge, at both
       ``ctl_clk`` phases; the sign-off bench runs it within ``ur_axi_enable``
   * - DR-16
     - Resynthesis renames gates, so copying the cones of ``pf_hit_a`` and
       ``vf_in_range_a`` from a new netlist brings 12 masked 64-bit compares
       and 12 64-bit subtractions, several thousand cells, into the fill gaps
       beside near-critical endpoints.
     - high
     - A scripted patch at named pins of the routed netlist adds the enable
       gates ahead of the stage-A registers, the new field, its write decode
       and its read-data terms. The equivalence check against the resynthesized
       RTL proves it.
     - run record eco-2-top (cells added by kind), sign-off ``equiv`` and
       ``frozen`` checks on ``rtr_top_eco2``
   * - DR-17
     - Each register field has its own clock gate, so FUNC_ENABLE brings up to
       four clock gates onto ``ctl_clk`` leaf nets, and new cells in a filled
       row take fill out. With only the new flip-flops excepted, the frozen
       clock tree and placement fail and ``rtr_top_eco2`` cannot pass.
     - high
     - The new field's flip-flops and clock gates are frozen exceptions, named
       with their reason. No other cell is removed. The fill taken out under
       the new cells is no placement change to the sign-off command, which
       refuses an exception that matches nothing, so the fill is not listed.
     - sign-off ``frozen`` check of ``rtr_top_eco2``, run record eco-2-top
   * - DR-18
     - The SoC may let ``ctl_clk`` lead ``core_clk`` by 33 ps, the hold slack of
       the shortest ``ctl_clk`` to ``core_clk`` path (+33.7 ps at FF). A new
       path from FUNC_ENABLE into ``pf_hit_a`` can be shorter and cut that
       budget.
     - medium
     - Hold repair keeps the new paths at or above that slack, and the clock
       pin skew is measured again on ECO 2.
     - check-clock-pin-skew on the database of ECO 2, and the report of the
       paths from FUNC_ENABLE's flops (run record eco-2-top)
   * - DR-19
     - After ``ctl_rst_n`` alone every BAR_SIZE is 0 and FUNC_ENABLE is 0x7.
       Firmware that restores a BAR_SIZE first lets a PF whose MSE is clear in
       its configuration space decode that BAR until FUNC_ENABLE is written.
     - medium
     - Firmware writes FUNC_ENABLE before any BAR_SIZE after that reset, and
       before any VF_COUNT, which opens the same window for routing by ID.
     - interface specification, section "Resets", testbench run
       ``enable_resets``
   * - DR-20
     - The reset check simulates the frozen RTL, the rules and scan checks read
       ECO 1's database, and the bench's list of unmapped addresses still holds
       0x168.
     - medium
     - For release 1.2 every own check and the testbench run on ECO 2's
       patched RTL and database.
     - the own checks of the release run

Findings on release 1.1
-----------------------

These findings concern release 1.1 (signoff-12) and its records, and release 1.2 answers them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - RF-8
     - The README named tags v1.0 and v1.1, but the repository holds no tag.
     - low
     - The README names each release by its commit and release run, says how an
       earlier release is rebuilt from its commit, and claims no tag.
     - README, section "Releases"
   * - RF-9
     - The flat hold at SS fell from +34.1 to +24.2 ps in ECO 1, which moved only
       47 clock trunks, and the path was not traced.
     - medium
     - Traced: the capture clock of the first flop of scan chain 33, in the merge
       buffers of tile 7, arrives 9.9 ps later through the trunk ``_024106_``,
       which the first round routed anew with 12 um more M7 and 36 more M6 to
       M7 vias. The same path loses 8.0 ps at FF, where the worst hold stays
       +13.2 ps on other paths.
     - run hold-trace-1, ``make hold-trace``
   * - RF-10
     - Bit 4 of the tile's posted requester hash survived a mutant draw, and no
       test distinguished most bits of the hash.
     - medium
     - The tile bench's run ``rid_hash`` sets every bit of the hash to 0 and 1
       with requesters whose hashes differ in that bit.
     - tile testbench run ``rid_hash``, run mutants-3
   * - RF-11
     - A falling pick order and a read of the counters during a backlog were not
       tested at the top.
     - medium
     - The top bench's run ``backlog`` adds pairs of queues in every tile that
       fall through the pick numbers, and reads the counters while stopped
       functions and UR queues hold a backlog. The reference model counts a UR
       when it is classified, as the design does. The top mutants 25, 106 and
       109 were already caught by the runs of release 1.1, so the scores did
       not move.
     - top testbench run ``backlog``, run mutants-3
   * - RF-12
     - Tests of the unchanged design must go into the benches of ``tb/``, and the
       figures that they move be recorded again.
     - low
     - The tests of RF-10 and RF-11 are in ``tb/``. They move no recorded figure
       (throughput and latency are unchanged), and ECO 2's bench patch applies
       on top of them.
     - release run signoff-15


Review of the derivative (release 2.0)
--------------------------------------

The derivative at 2,048 functions was reviewed before its design work by a
reviewer with no part in it, who read the requirements, the whole plan with the
project's specifications, the package, the record of the first synthesis and
the figures of release 1.2. The reviewer looked for faults in operation at
2,048 functions, at limits and mode changes, and against the budgets, and found
the RTL parameterised for 256 functions throughout (widths, tile index, routing
by ID, VF ranges and register fields). None of the tests and runs named below
has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - FUNC_ENABLE and the derivative's timing fixes go into the one RTL
       source in ``rtl/``. ECO 2's patch is then refused by sources that
       already hold it, release 1.0's top synthesizes with FUNC_ENABLE, which
       ECO 2 adds again by name, and a fix of the pick loop changes the
       signed-off tile of release 1.2.
     - high
     - ``rtl/`` stays as release 1.0 froze it. The derivative is built from a
       copy of it with release 1.2's RTL patch and ``derivative/rtl.patch``
       (``FUNCS_PER_TILE`` 256, module names, timing changes), as release
       1.2's top is.
     - a rebuild of release 1.2 at the head of the repository whose ECO 2
       ``final.def`` has the MD5 sum of signoff-15's (66c21f7c). Run rebuild-1 (commit 6dff7fa)
       rebuilt 66c21f7c.
   * - DR-22
     - The top instantiates ``rtr_tile``, so where the views of both products
       stand in one library a derivative top would link the product's tile,
       whose function index has 7 bits.
     - medium
     - The derivative's patch renames the modules and the top's eight tile
       instances to ``rtr_tile_f256`` and ``rtr_top_f256``, and the
       derivative's macro entries and flow name them.
     - the sign-off run of ``rtr_top_f256``, whose levels check links
       ``rtr_tile_f256``. Run signoff-17-top.
   * - DR-23
     - The first plan raised insertion delay to 400 ps in the tile and 680 ps
       at the top, against the requirements' 350 and 600 ps. The longer trees
       also cost hold between the two clocks, which share no clock path, and
       release 1.2 has only 1.2 ps of room over the SoC's lead of 33 ps.
     - high
     - The requirements' budgets hold, and the top's tree is designed for the
       new outline. The skew that the SoC may put between the clock pins is
       measured again, with hold padding where the lead falls below 33 ps.
     - check-clocks-tile, check-clocks-top and check-clock-pin-skew on the
       derivative's layouts. Run own-2-f256: the tile meets its
       budgets (296.6 ps, 57.9 ps), the top does not (646.1 ps insertion at
       SS, lead 26.3 ps). Open.
   * - DR-24
     - A tile of 160 x 137 um left out the scan widening of 11,467 flops
       (about 840 um2), so its cells would fill 57.7% of the free core,
       against the target of 52%.
     - medium
     - A tile of about 166 x 143 um and a block of about 699 x 350 um.
     - check-utilization at the derivative's RTL freeze: 51.7% on a tile
       of 163.296 x 139.872 um (route-3-tile-f256).
   * - DR-25
     - The spare latency cycle was offered to the whole spine. On the tile
       lanes it makes the merge's credit loop seven cycles, so one tile
       streaming alone delivers 6 headers in 7 cycles (729 M/s), and a seventh
       merge entry (about 6,000 cells) does not fit under the top's cell limit.
     - high
     - The spare cycle may go to the dispatch broadcast only, with the credit
       charge and the UR queue write on the dispatch register. The tile lanes,
       ``tout_credit_*`` and ``tfc_*`` close in one cycle each.
     - testbench runs ``one_tile`` (one tile and one function alone at one
       header a cycle) and ``workload`` (throughput figure) on
       ``rtr_top_f256``. Run signoff-17-top, whose ``one_tile`` run prints the
       lowest single-tile or single-function rate as the throughput figure.
