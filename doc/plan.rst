Tilefish-RTR design specification
==================================

Tilefish-RTR is the SR-IOV request router of a PCIe x16 Gen5 endpoint. It takes
each downstream request header from the transaction layer, finds the function
that the request addresses, holds the header in that function's posted (P) or
non-posted (NP) queue, and delivers it on the header-out port together with an
11-bit function number. Payload never enters the block. The block is closed on
ASAP7 at 850 MHz at the SS corner (0.63 V, 100 C), as eight copies of one
hardened tile and a shared top.

The ports, registers and transfer rules are specified in the Tilefish-RTR
interface specification.

Levels
------

============  ==========  =================================  ==========================
Level         Module      Instances                          Contents
============  ==========  =================================  ==========================
Top           rtr_top     one                                classifier, dispatch, UR
                                                             queues, credits, merge,
                                                             event distribution,
                                                             register file
Tile          rtr_tile    u_tile0 to u_tile7, one hardened   queues of FUNCS_PER_TILE
                          layout                             functions, six macros
============  ==========  =================================  ==========================

``FUNCS_PER_TILE`` is one constant of the package ``rtr_pkg``, imported by both
levels. The tiles are instantiated without parameter overrides. The block
serves ``FUNCS = 8 * FUNCS_PER_TILE`` functions.

``FUNCS_PER_TILE`` is 128 in releases 1.0 to 1.2, so the block serves 1,024
functions (4 PFs and 1,020 VFs). The derivative of release 2.0 sets it to 256
and serves 2,048 functions (4 PFs and 2,044 VFs). Functions 0 to 3 are the
physical functions (PFs) and every other function is a virtual function (VF).
The tile of function ``f`` is ``f / FUNCS_PER_TILE`` and its index inside the
tile is ``f % FUNCS_PER_TILE``, so the 11-bit function number divides as below.

=====================  ===============================  ===================
Field                  Releases 1.x                     Derivative
=====================  ===============================  ===================
tile                   ``f[9:7]``                       ``f[10:8]``
index inside the tile  ``f[6:0]``                       ``f[7:0]``
``f[10]``              0 for every function served      part of the tile
=====================  ===============================  ===================

Derivative
~~~~~~~~~~

The derivative's levels are ``rtr_tile_f256`` and ``rtr_top_f256``, with the
same instance names. ``rtl/`` keeps the RTL as release 1.0 froze it, because
ECO 1 and ECO 2 start from that release's database, and no unit has a second
committed copy. ``make f256-sources`` copies ``rtl/`` and ``tb/`` into the
build folder and applies release 1.2's patches from ``eco/eco2/`` and then
``derivative/rtl.patch``. That patch sets ``FUNCS_PER_TILE`` to 256 and renames
the modules and the top's eight tile instances, so that the derivative's top
links its own tile and the views of both products can stand in one library.
Any RTL change that the derivative's timing needs goes into the same patch.
Release 1.2's function enables are part of the derivative, and so are the
product's clocks, modes, ports, budgets, macros and pipeline except where a
section below says otherwise.

Cell counts
-----------

The first synthesis of the tile gave 61,225 cells at 256 functions
(synth-1-tile) and 28,138 at 128 (synth-2-tile), against an estimate of
27,000. Most of the difference lies in the head and count flip-flops of 512
queues, the inverters that ASAP7's QN-only flip-flops need, and the head write
multiplexers. The macros keep their sizes, so the banks hold 512 slots for 256
queues.

The top synthesizes to 49,859 cells (signoff-10-top) against an estimate of
18,000. Its merge holds 8 tiles x 2 classes x 6 entries of 166 bits (15,936
flip-flops), which one tile needs to stream alone at one header a cycle through
a credit loop of six cycles, and its two UR queues hold another 2,544 bits. The
estimate came before that depth was set.

The requirements estimate the block at about 234,000 cells. The routed layouts
of route-4-tile and route-17-top, built again by signoff-10, hold 325,743 placed
cells, taps and fill aside, and 26,300 taps. The logic is the synthesized
netlist after the repairs rebuilt some of its cones. The sign-off command counts
28,127 and 49,853 logic cells in the synthesized netlists, buffers and ties
aside, or 274,869 for the block. Layout additions are the cells that placement, the clock
tree, timing repair and the port and scan scripts add.

==============================  ==========  ==========  ===========
Cells                           Tile        Top         Block
==============================  ==========  ==========  ===========
Logic                           28,010      49,759      273,839
Setup and slew repair buffers   1,728       12,228      26,052
Hold buffers                    1,849       3,099       17,891
Clock buffers and delay stages  197         1,711       3,287
Port buffers                    351         449         3,257
Tie cells                       176         9           1,417
Placed cells                    32,311      67,255      325,743
Taps and end caps               2,380       7,260       26,300
==============================  ==========  ==========  ===========

The block column counts the tile eight times. The top's own logic is 2.8 times
its estimate for the merge depth above, and the repairs buffer its long spine
nets between the tiles' edges and the merge.

Clocks, resets and modes
------------------------

=========  ==========  ==================================================
Clock      Period      Use
=========  ==========  ==================================================
core_clk   1.176 ns    datapath, tiles, credits, counters
ctl_clk    2.352 ns    AXI4-Lite slave and register file
=========  ==========  ==================================================

``ctl_clk`` is divided by two from ``core_clk`` outside the block and arrives
edge-aligned with it. Every path between the two domains is an ordinary
synchronous path of one ``core_clk`` period, in either direction, and the block
has no synchronizer. The clock tree balances ``ctl_clk`` to the insertion delay
of ``core_clk`` so that these paths need no hold padding.

``core_rst_n`` and ``ctl_rst_n`` are active low and synchronous to their own
clocks. Each is registered once on entry and then distributed as data by a
buffer tree, and the tiles register their copy again at their boundary. Every
flip-flop has a synchronous reset or none, because no ASAP7 scan flip-flop has
an asynchronous reset. The effect of each reset alone is given in the interface
specification.

=======  ====================================================================
Mode     Conditions
=======  ====================================================================
func     both clocks at their periods, ``scan_en`` held at 0
shift    both clocks at 10 ns (100 MHz), ``scan_en`` held at 1
=======  ====================================================================

Full scan covers every flip-flop of both levels. Each clock domain has chains
of its own, so no lockup latch is needed. A tile has ``TILE_SCAN_CHAINS`` (4)
chains, and the top's registers have ``TOP_CORE_SCAN_CHAINS`` (4) chains on
``core_clk`` and ``TOP_CTL_SCAN_CHAINS`` (1) on ``ctl_clk``. The top passes
each tile chain to a port of its own. Clock gates are ASAP7 ICG cells behind
the ``rtr_clock_gate`` wrapper, with the test enable tied to ``scan_en``.

Spare cells
-----------

The derivative carries spare cells at both levels from the floorplan on, so
that a later change of function can be made in the metal layers alone. A spare
group holds two scan flip-flops, a NAND2, a NOR2, two inverters, an AO22 and a
buffer, with their logic inputs tied low through a tie cell and their outputs
left open. The kit has no 2:1 multiplexer, and the AO22 with one of the
inverters on its select serves as one. The flip-flops are on the ``core_clk``
tree and in the scan chains, so that full scan still covers every flip-flop and
a metal change can use them as they are. Groups stand in every standard-cell
region outside the keep-out, at most 40 um apart, at a pitch that brings the
spare logic cells to about 1% of the level's logic cells: 16 um in the tile
(70 groups) and 32 um at the top (62 groups). Section "Spare cells" gives
the group, its placement and its check. Releases 1.x hold no spare cells.

Header format and classes
-------------------------

``hdr_in_data`` holds the first four DWs of the TLP header, DW0 in bits 31:0,
DW1 in bits 63:32, DW2 in bits 95:64 and DW3 in bits 127:96. Inside each DW the
PCIe byte 0 occupies bits 31:24, so the fields of DW0 lie as in the figures of
the PCIe Base Specification, section "Common Packet Header Fields".

============  ===========  ==========================================
Field         Bits         Use
============  ===========  ==========================================
Fmt           31:29        header size and data
Type          28:24        request kind and message routing
Attr[2]       18           IDO (ID-based ordering)
Attr[1]       13           RO (relaxed ordering)
Requester ID  63:48        IDO comparison
Address       95:64,       64-bit address for 4 DW headers
              127:98       (bits 63:32 in DW2, bits 31:2 in DW3)
Address       95:66        32-bit address for 3 DW headers (bits 31:2)
Target ID     95:80        bus (95:88) and function (87:80) of
                           configuration requests and ID-routed messages
============  ===========  ==========================================

A request is posted when it is a memory write (Type 00000 with Fmt[1] set) or
a message (Type 10rrr). Every other request is non-posted.

=====================  ==================================  ===========================
Type                   Request                             Routing
=====================  ==================================  ===========================
00000, 00001           memory read, write, read locked     address, against the BARs
01100, 01101, 01110    AtomicOps                           address, against the BARs
00100                  configuration type 0                target ID
10010                  message, by ID                      target ID
10001                  message, by address                 address, against the BARs
10011, 10100           broadcast and local messages        function 0
any other              I/O, configuration type 1, others   Unsupported Request
=====================  ==================================  ===========================

Classification
--------------

Each PF ``p`` has three 64-bit BARs and three VF BARs. A BAR is defined by its
base address and its size as a power of two (``size_log2``, 0 for disabled).

From release 1.2 each PF also has three enables in FUNC_ENABLE, its Memory
Space Enable ``mse[p]``, its VF Enable ``vf_enable[p]`` and its VF MSE
``vf_mse[p]``. A PF BAR is enabled when ``size_log2`` is not 0 and ``mse[p]``
is set. A VF BAR is enabled when ``size_log2`` is not 0 and ``vf_mse[p]`` and
``vf_enable[p]`` are set. While ``vf_enable[p]`` is clear the classifier takes
the PF's VF count as 0, which removes its VF BAR hits and its VFs by ID
together. Releases 1.0 and 1.1 have no enables and behave as with every
enable set, which is also the reset value.

A PF BAR hits when it is enabled and the address equals the base in every bit
at or above ``size_log2``. The function is ``p``.

A VF BAR holds the BAR of VF 0 and the size of one VF's window. SR-IOV aligns a
VF BAR only to the size of one VF, so the range test subtracts the base before
it masks. With ``d = address - base`` (64 bits), the BAR hits when it is
enabled, ``address >= base``, and ``v = d >> size_log2`` is less than the PF's
VF count. The function is ``vf_offset[p] + v``. A VF index at or beyond the VF
count, or a function number at or beyond ``FUNCS``, is a miss. VF counts and
offsets are 11 bits wide in both products, so only this bound differs between
them.

A request routed by ID addresses function ``((bus - bus_base) << 8) | fn``,
where ``bus_base`` is a register and ``bus - bus_base`` is taken modulo 256.
For example, with ``bus_base`` at 253, bus 0 is the block's fourth bus. The
request hits when ``bus - bus_base`` is below
``FUNCS / 256`` (4 buses in releases 1.x and 8 in the derivative) and the
function exists. Functions 0 to 3 always exist, and any
other function exists when it lies in ``[vf_offset[p], vf_offset[p] +
vf_count[p])`` for some PF ``p`` whose ``vf_enable[p]`` is set (release 1.2).
The enables never affect routing by ID to functions 0 to 3 or the broadcast
and local messages, which go to function 0.

Where more than one BAR hits, the lowest index wins: PF 0 before PF 1, and
within a PF the three PF BARs (0 to 2) before the three VF BARs (3 to 5). A BAR
that is not enabled does not hit, so the lowest enabled BAR that hits wins. A
request that hits nothing is an Unsupported Request (UR) and goes to the UR
queue of its class.

Pipeline
--------

The cycle numbers count from the cycle in which ``hdr_in_valid`` is high at the
port (cycle 0). An idle function is one with empty queues, not stopped, whose
output lane has room.

=====  ===================  =====================================================
Cycle  Unit                 Work
=====  ===================  =====================================================
0      rtr_hdr_in           input register captures the header at the end of
                            the cycle
1      rtr_classify A       class, routing kind, BAR subtractions and compares
2      rtr_classify B       hit selection, function number, destination
3      rtr_dispatch         the spine carries the header to the tile's input
                            register or into the UR queue; the credit unit
                            charges the tile or the UR queue
4      rtr_enqueue          slot allocation, bank and attribute write, head,
                            count and non-empty flip-flops set
5      rtr_pick             ordering check and round-robin pick, registered
6      rtr_dequeue          head pointer to the bank and link addresses
7      rtr_dequeue          bank data to the tile output register
8      spine                tile output to the merge buffer
9      rtr_merge            merge arbitration to the output register
10     port                 ``hdr_out_valid_*`` high
=====  ===================  =====================================================

The idle latency is therefore 10 cycles against the specification's limit of
11. No register-file read lies on this path, because the head pointer is a
flip-flop.
The spare cycle is for the dispatch bus around the process-monitor keep-out.

The derivative keeps this pipeline and its idle latency of 10 cycles. Were its
longer spine to need the spare cycle, it could go to the dispatch broadcast
only, as a register between the dispatch register and the tiles' input
registers. The credit unit would still charge the tile or the UR queue from the
dispatch register in cycle 3, and the UR queue would still be written from it,
so neither credit loop would move. The tile output lanes to the merge,
``tout_credit_*`` and ``tfc_*`` must each close in one cycle. A register on the
lanes or on ``tout_credit_*`` would make the
merge's credit loop seven cycles, and the six entries of a class in a tile's
merge buffer would then let one tile streaming alone deliver only 6 headers in
7 cycles (729 M/s). A seventh entry would cost about 6,000 cells, more than the
top has room for under its cell limit. A register on ``tfc_*`` could let a
ninth header follow a stop event, against the bound of 8 in the interface
specification, section "Flow-control events".

Credits
-------

For each class ``c`` the credit unit keeps ``outstanding[c]``, the credits held
by the transaction layer plus the headers received but not yet charged. It
keeps for each tile ``t`` the occupancy ``occupancy[c][t]``, the headers
charged to the tile and not yet seen on the tile's output, and it reads the
occupancy ``ur_count[c]`` of each UR queue. Caps ``cap[c][t]`` and the initial
credit limit ``init_limit[c]`` are core-domain copies of registers, loaded only
while
``core_rst_n`` is asserted, so that neither a register write nor ``ctl_rst_n``
moves the bound under traffic.

A credit of class ``c`` is returned in a cycle when, from one consistent set of
registered values, ``outstanding[c] + 1`` is at most ``init_limit[c]``, at
most ``cap[c][t] - occupancy[c][t]`` for every tile ``t``, and at most
``UR_DEPTH - ur_count[c]``. Returning it adds 1 to ``outstanding[c]`` in the
same edge. Charging a header moves it from ``outstanding[c]`` to
``occupancy[c][t]`` or to ``ur_count[c]``, which keeps every inequality. A
header seen on a tile's output lowers ``occupancy[c][t]``, which only loosens
the bound. So no tile and no UR
queue can overflow, whatever the destinations.

At most one P and one NP credit are returned a cycle. After ``core_rst_n`` ends
the same rule returns the initial credits one a cycle, up to the smallest of
``init[c]``, the smallest cap and ``UR_DEPTH``. A register write that would make
a tile's P and NP caps sum to more than 256 (``TILE_SLOT_CAP``) is refused.

The 256 limit keeps the tile at full rate. With at most 256 headers in a tile,
the bank that the dequeue reads holds at least one of them, so the other bank
has at least one free slot and an enqueue never has to wait for the read bank.
With the 512 that the banks hold, stopped functions could fill one bank, and
every later enqueue would then need the bank that the dequeue reads.

Ordering
--------

A function's P queue and NP queue each keep arrival order. Requests of
different functions are unordered, and URs keep their own arrival order in
each class.

A posted request may always pass a non-posted one, so the classes have separate
paths from the pick to the port. A tile picks only a class whose output lane
has room, the merge buffers each class apart, and the two UR queues are
separate.

A non-posted request may pass an older posted request of its function only
where the PCIe Base Specification's ordering table (section "Transaction
Ordering Rules") allows it: IDO set and a requester ID that differs from the
posted request's. RO never lets a read pass a write. The block applies this in
two places.

In the tile, each NP entry gets a ``pass`` bit when it is enqueued. The bit is
set when the function's P queue is empty at that time, or when the request has
IDO set, the P queue's requesters are not mixed, and the request's requester
hash differs from theirs. The tail table keeps, for each function's P queue, a
13-bit hash of the requester ID of its entries and a ``mixed`` bit that is set
when an entry with another hash joins a non-empty queue. Equal hashes of
different requesters only withhold a pass that was allowed, so the hash never
lets a request pass wrongly. The NP queue's head may be picked only when the
function's P queue is empty or the head's ``pass`` bit is set. The rule applies
to every queued posted request, stopped or not.

In the merge, an NP header from a tile leaves only after every P header that
the same tile sent before it (see Merge ordering). A P header that a tile has already picked is therefore never passed
by a later NP header of the same tile. A UR NP leaves after every older UR P.

Both rules are conservative. A non-posted request also waits for posted
requests of its function that arrived after it while an older one is still
queued, and for picked posted requests of other functions of its tile. A
function that receives a posted write in every cycle while its posted queue
holds a backlog never empties that queue, so a read without its pass bit waits
until the stream ends. The PCIe ordering rules allow the wait, but it is a
known loss of fairness.

Tile
----

A tile holds the P and NP queues of ``FUNCS_PER_TILE`` functions in six
macros and in flip-flops. It takes at most one enqueue and makes at most one
pick in every cycle, and neither ever waits. The macros are the same in both
products, so the derivative's 512 queues share the same 512 slots.

Memories
~~~~~~~~

=====================  =====  ======================================================
Macro                  Count  Role
=====================  =====  ======================================================
fakeram_256x128 (1RW)  2      header banks 0 and 1, with the 128-bit header of slot
                              ``{bank, index}`` at word ``index`` of bank ``bank``
fakeram_256x64 (1RW)   2      attribute words of the slots of the same bank, with
                              the sideband in bits 31:0, written and read with the
                              header
fakeregfile_128x64     2      link table and tail table
(1R1W, bit mask)
=====================  =====  ======================================================

The link table holds one 16-bit field for each of the 512 slots, four to a
word. A field holds the next slot (9 bits) and that next slot's ``pass`` bit. It is written by
the enqueue and read by the dequeue. The tail table holds one 32-bit field for
each function, one to a word in releases 1.x and two to a word in the
derivative. A field holds the
P tail (bits 8:0), the NP tail (17:9), the P requester hash (30:18) and the P
``mixed`` bit (31). It is read and written only by the enqueue.

Flip-flops hold the head pointer and the occupancy count of each queue, the
``pass`` bit of each NP head, the blocked and non-empty bitmaps, one free-slot
bitmap for each bank, and the two output-lane credit counters.

The PDK's Verilog views of these macros OR new data into the old word, and its
register-file view has other ports, so each ``rtr_sram_*`` wrapper holds the
project's own simulation model with the Liberty pin names, a plain overwrite,
the register file's masked write, and the read-during-write result given in the
access schedule. The Liberty views of the macros are abstract and typical-only,
so every timing figure that rests on them is an estimate.

Tile ports
~~~~~~~~~~

``W`` is ``TILE_FUNC_W``, the width of a function index inside the tile, 7 in
releases 1.x and 8 in the derivative. Every input and output is registered
inside the tile.

===============  ====  =====  ==========================================
Port             Dir   Width  Description
===============  ====  =====  ==========================================
core_clk         in    1      clock
core_rst_n       in    1      reset from the top's reset register
scan_en          in    1      scan shift enable
scan_in          in    4      scan chain inputs
scan_out         out   4      scan chain outputs
dsp_valid        in    1      a header for this tile
dsp_class        in    1      0 posted, 1 non-posted
dsp_func         in    W      function index inside the tile
dsp_data         in    128    header
dsp_side         in    32     sideband
tfc_valid        in    1      a flow-control event for this tile
tfc_func         in    W      function index inside the tile
tfc_class        in    1      0 posted, 1 non-posted
tfc_stop         in    1      1 stop, 0 go
tout_valid_p     out   1      a posted header leaves the tile
tout_valid_np    out   1      a non-posted header leaves the tile
tout_func        out   W      its function index
tout_data        out   128    its header
tout_side        out   32     its sideband
tout_credit_p    in    1      the merge freed one posted buffer entry
tout_credit_np   in    1      the merge freed one non-posted buffer entry
===============  ====  =====  ==========================================

The tile sends at most one header a cycle, in pick order, on one bus with a
valid for each class. It keeps a credit counter for each class, set to
``MERGE_DEPTH`` (6) by reset, takes one when it picks a header of the class and
gets one back with each ``tout_credit_*`` pulse. A class with no credit is not
picked. The top adds the tile number to ``tout_func`` and counts each valid as
a header that has left the tile, for the credit unit.

.. include:: tile_schedule.rst

.. include:: top_units.rst

.. include:: model.rst

.. include:: floorplan.rst

.. include:: spare_cells.rst
