Tilefish-RTR interface specification
====================================

The block ``rtr_top`` receives request headers from the transaction layer on
header in, returns header credits, and delivers each header on header out with
the number of the function that it addresses. Flow-control events from the
functions stop and restart each function's classes. An AXI4-Lite slave holds
the BARs, VF ranges, function enables, caps and counters. Every port is
registered inside the block, on inputs and on outputs.

Releases 1.0 to 1.2 serve 1,024 functions. The derivative of release 2.0,
``rtr_top_f256``, serves 2,048 with the same ports, registers and transfer
rules, release 1.2's function enables included. Where the two differ, both are
given below.

Ports
-----

==================  ====  =====  ========  =====================================
Port                Dir   Width  Clock     Description
==================  ====  =====  ========  =====================================
core_clk            in    1                datapath clock, 850 MHz
ctl_clk             in    1                register clock, core_clk / 2,
                                           edge-aligned
core_rst_n          in    1      core_clk  datapath reset, active low
ctl_rst_n           in    1      ctl_clk   register reset, active low
hdr_in_valid        in    1      core_clk  a header is on ``hdr_in_data``
hdr_in_data         in    128    core_clk  TLP header, DW0 in bits 31:0
hdr_in_side         in    32     core_clk  sideband, bits 30:0 carried and bit
                                           31 ignored
crd_p_return        out   1      core_clk  one posted header credit returned
crd_np_return       out   1      core_clk  one non-posted header credit returned
hdr_out_valid_p     out   1      core_clk  a posted header transfers
hdr_out_valid_np    out   1      core_clk  a non-posted header transfers
hdr_out_ready_p     in    1      core_clk  a posted header may transfer in the
                                           next cycle
hdr_out_ready_np    in    1      core_clk  a non-posted header may transfer in
                                           the next cycle
hdr_out_data        out   128    core_clk  TLP header as received
hdr_out_side        out   32     core_clk  sideband bits 30:0 as received, bit
                                           31 set for an Unsupported Request
hdr_out_func        out   11     core_clk  function number, 0 for an
                                           Unsupported Request
fc_valid            in    1      core_clk  ``fc_event`` holds an event
fc_event            in    16     core_clk  function (10:0), class (11, 1 for
                                           NP), stop (12, 0 for go), 15:13 zero
axil_awvalid        in    1      ctl_clk   write address valid
axil_awready        out   1      ctl_clk   write address ready
axil_awaddr         in    12     ctl_clk   write byte address
axil_wvalid         in    1      ctl_clk   write data valid
axil_wready         out   1      ctl_clk   write data ready
axil_wdata          in    32     ctl_clk   write data
axil_wstrb          in    4      ctl_clk   write byte strobes
axil_bvalid         out   1      ctl_clk   write response valid
axil_bready         in    1      ctl_clk   write response ready
axil_bresp          out   2      ctl_clk   OKAY (0) or SLVERR (2)
axil_arvalid        in    1      ctl_clk   read address valid
axil_arready        out   1      ctl_clk   read address ready
axil_araddr         in    12     ctl_clk   read byte address
axil_rvalid         out   1      ctl_clk   read data valid
axil_rready         in    1      ctl_clk   read data ready
axil_rdata          out   32     ctl_clk   read data
axil_rresp          out   2      ctl_clk   OKAY (0) or SLVERR (2)
scan_en             in    1                scan shift enable, 0 in function
scan_in             in    37               scan chain inputs
scan_out            out   37               scan chain outputs
==================  ====  =====  ========  =====================================

Scan chains 0 to 31 are the tiles' (chain ``4 * t + k`` is chain ``k`` of tile
``t``), chains 32 to 35 are the top's ``core_clk`` registers and chain 36 its
``ctl_clk`` registers.

Header in
---------

A header transfers in every cycle in which ``hdr_in_valid`` is high. Header in
has no ready and is flow-controlled by credits. The transaction layer sends a
header only against a credit of the header's class, and the class follows from
Fmt and Type as the Tilefish-RTR design specification gives it in section
"Header format and classes". A pulse of ``crd_p_return``
or ``crd_np_return`` in cycle ``t`` returns one credit, which the transaction
layer may use from cycle ``t + 1``. The transaction layer starts with no
credits and clears its credits while ``core_rst_n`` is asserted. A header sent
without a credit, or while ``core_rst_n`` is asserted, is a protocol error and
its outcome is undefined.

After ``core_rst_n`` ends the block returns credits of each class one a cycle,
from cycle ``e + 2`` (section "Resets"), until the transaction layer holds the
smallest of ``INIT_CREDITS``, the smallest tile cap of the class and the UR
queue depth (8). It then returns one credit for each header that it has charged
to a tile or UR queue and that has since left, whenever the credit rule of the
design specification (section "Credits") allows.

Header out
----------

``hdr_out_valid_p`` or ``hdr_out_valid_np`` is high in exactly the cycles in
which a header transfers, and the receiver must accept it. The block raises
``hdr_out_valid_p`` in cycle ``t`` only if ``hdr_out_ready_p`` was high in
cycle ``t - 1``, and likewise for the NP class. The ready-to-transfer latency
is therefore one cycle, and a receiver that drives ready high in cycle ``t``
must accept a header of that class in cycle ``t + 1``. At most one of the two valids
is high in any cycle. ``hdr_out_data``, ``hdr_out_side`` and ``hdr_out_func``
are meaningful only while a valid is high.

When both classes have a header and both readies allow, the block alternates
between the classes. Within a class, the merge serves the eight tiles and the
UR queue round robin.

With ``hdr_out_ready_*`` held high, the block takes and delivers one header a
cycle (850 M/s) for one function, one tile or the whole block, in either class
or both, Unsupported Requests included. An idle function's header appears on
header out 10 cycles after it is on header in, with ``hdr_out_ready_*`` held
high (design specification, section "Pipeline").

Flow-control events
-------------------

An event transfers in every cycle in which ``fc_valid`` is high. A stop event
for function ``f`` and class ``c`` stops the picking of that queue, and a go
event restarts it. Events for a function at or beyond the block's function
count (INFO bits 15:0) are ignored. The derivative's count covers every 11-bit
function number, so it ignores no event for this reason.

Headers already picked are still delivered after a stop. After a stop event in
cycle ``t``, at most 8 headers of that function and class appear on header out
in cycles ``t + 1`` and later. The tile's six merge credits bound the headers
that are picked and not yet taken by the output stage together with the picks
of cycles ``t + 1`` to ``t + 3``, before the event reaches the pick. One more
header can sit in the output register or the NP hold register, and one credit
freed in cycle ``t + 1`` can reach the pick of cycle ``t + 3``. The function
must therefore send stop while it still has room for 8 headers of the class. A
go event in cycle ``t`` lets the queue be picked from cycle ``t + 4``.
Unsupported Requests carry function 0 and are never stopped by events.

A function that stays stopped keeps its headers in its tile, so the tile's
free cap of that class can fall to 0. The credit rule takes the smallest free
cap over the tiles, so no credit of that class then returns for any function.
The block relies on the event source to send go once the function can accept
headers again.

``core_rst_n`` marks every function and class as stopped. Events that arrive
while ``core_rst_n`` is asserted are ignored, and events are accepted from the
first cycle after it ends. The event source must then send go for every
function and class that can accept headers.

AXI4-Lite
---------

The slave handles one write and one read at a time. It takes the write address
and the write data in either order. ``axil_awready`` is high while no write
response is pending and no address is held, and ``axil_wready`` likewise for the
data. The write takes effect at the edge at which the later of the two channels
transfers, and ``axil_bvalid`` is high from the next cycle until
``axil_bready``. ``axil_arready`` is high while no read response is pending.
The read data are those of the registers before the edge that takes the
address, and ``axil_rvalid`` is high from the next cycle until
``axil_rready``. With the response readies held high, a write or a read
completes every second ``ctl_clk`` cycle. Address bits 1:0 are ignored. Byte
strobes apply to every writable register. A write to a read-only or unmapped
address changes nothing and returns SLVERR, and a read of an unmapped address
returns 0 with SLVERR.

Registers
---------

All registers are 32 bits wide. ``p`` is a PF (0 to 3), ``b`` a BAR of that PF
(0 to 2 for the PF BARs, 3 to 5 for the VF BARs), ``t`` a tile (0 to 7). Bits
outside a register's fields are ignored on write and read 0.

==========================  ====  ===========  ======================================
Address                     Kind  Reset        Contents
==========================  ====  ===========  ======================================
0x000 INFO                  RO    see text     15:0 function count, 19:16 tiles, 23:20
                                               PFs, 27:24 revision
0x004 BUS_BASE              RW    0            7:0 bus number of function 0
0x040 RX_P                  RO    0            posted headers received
0x044 RX_NP                 RO    0            non-posted headers received
0x048 TX_P                  RO    0            posted headers delivered
0x04C TX_NP                 RO    0            non-posted headers delivered
0x050 UR_P                  RO    0            posted Unsupported Requests
0x054 UR_NP                 RO    0            non-posted Unsupported Requests
0x080 INIT_CREDITS          RW    0x0080_0080  8:0 posted, 24:16 non-posted credit
                                               limit
0x0C0 + 4t TILE_CAP         RW    0x0080_0080  8:0 posted cap, 24:16 non-posted cap
0x100 + 0x80p + 0x10b       RW    0            BAR base, bits 31:0
BAR_LO
0x104 + 0x80p + 0x10b       RW    0            BAR base, bits 63:32
BAR_HI
0x108 + 0x80p + 0x10b       RW    0            5:0 size_log2 of the BAR or of one
BAR_SIZE                                       VF window, 0 for disabled
0x160 + 0x80p VF_COUNT      RW    0            10:0 number of VFs of PF ``p``
0x164 + 0x80p VF_OFFSET     RW    0            10:0 function number of VF 0 of PF
                                               ``p``
0x168 + 0x80p               RW    0x7          0 MSE, 1 VF Enable, 2 VF MSE of PF
FUNC_ENABLE                                    ``p`` (release 1.2)
==========================  ====  ===========  ======================================

INFO reads 0x0148_0400 in release 1.2, whose revision is 1, and 0x0148_0800 in
the derivative, whose function count is 2,048. Releases 1.0 and 1.1 read
revision 0 (0x0048_0400) and have no FUNC_ENABLE. In those releases
0x168 + 0x80p is unmapped, so a write to it changes nothing and returns SLVERR,
and a read returns 0 with SLVERR.

The counters count in the ``core_clk`` domain, wrap at 32 bits, are cleared by
``core_rst_n`` alone and keep counting through ``ctl_rst_n``. TX counts include
Unsupported Requests, and RX counts every received header.

VF_COUNT and VF_OFFSET take any 11-bit value. A VF whose function number
(VF_OFFSET plus its index) is at or beyond the function count does not exist,
so that VF BAR does not hit it, and the request is an Unsupported Request
unless another enabled BAR hits it. The VFs of releases 1.x thus
reach function 1,023 at most, and those of the derivative function 2,047.

A TILE_CAP write whose resulting posted and non-posted caps sum to more than
256 is refused with SLVERR and changes nothing. The caps and INIT_CREDITS take
effect only at the next ``core_rst_n``, because the core domain copies them
only while that reset is asserted.

A BAR write takes effect at the ``ctl_clk`` edge that ends the write handshake.
A header whose classification (cycle 1 of the pipeline) comes after that edge
sees the new value, and one before it the old value. A 64-bit base is written
in two halves, so software disables a BAR (BAR_SIZE 0) before it moves the
base. The same edge rule holds for VF_COUNT, VF_OFFSET, BUS_BASE and
FUNC_ENABLE.

Function enables
----------------

FUNC_ENABLE is new in release 1.2. Its three bits are the PF's Memory Space
Enable (MSE) and the VF Enable and VF MSE of the PF's SR-IOV capability, which
firmware copies from the PF's configuration space whenever the host changes
them. The reset value 0x7 decodes exactly as releases 1.0 and 1.1 do, so
firmware that never writes the register sees no change.

A PF BAR of PF ``p`` is enabled when its BAR_SIZE is not 0 and MSE(p) is set.
A VF BAR of PF ``p`` is enabled when its BAR_SIZE is not 0 and VF Enable(p) and
VF MSE(p) are both set. A BAR that is not enabled does not hit. While VF
Enable(p) is clear the block takes the VF count of PF ``p`` as 0, for its VF
BARs and for routing by ID alike, and VF_COUNT still reads back the value
written. For routing by ID, functions 0 to 3 always exist, and any other
function exists when it lies in ``[VF_OFFSET, VF_OFFSET + VF_COUNT)`` of a PF
whose VF Enable is set.

The table gives the effect of each bit of PF ``p`` when it is clear. "BAR
disabled" and "VF does not exist" make the request an Unsupported Request
unless another enabled BAR hits it or another PF's VF range holds the function,
as below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 20 16

   * - Request
     - Routed to
     - MSE(p) clear
     - VF Enable(p) clear
     - VF MSE(p) clear
   * - memory request, AtomicOp or message routed by address
     - a PF BAR of PF ``p``
     - BAR disabled
     - no effect
     - no effect
   * - memory request, AtomicOp or message routed by address
     - a VF BAR of PF ``p``
     - no effect
     - BAR disabled
     - BAR disabled
   * - configuration request (type 0) or message routed by ID
     - PF ``p`` (function ``p``)
     - no effect
     - no effect
     - no effect
   * - configuration request (type 0) or message routed by ID
     - a VF of PF ``p``
     - no effect
     - VF does not exist
     - no effect
   * - broadcast or local message
     - function 0
     - no effect
     - no effect
     - no effect

A disabled BAR takes no part in the choice among BARs. The request goes to the
lowest-numbered enabled BAR that hits it (design specification, section
"Classification"), and is an Unsupported Request when there is none. For
example, when BAR 0 of PF 0 and BAR 0 of PF 1 both cover an address, a request
to it goes to function 0 while MSE(0) is set, to function 1 while MSE(0) is
clear and MSE(1) set, and becomes an Unsupported Request while both are clear.
The register file does not refuse overlapping VF ranges, so a function in the
range of a PF whose VF Enable is clear still exists while the range of another
PF with VF Enable set holds it.

A FUNC_ENABLE write takes effect at the same ``ctl_clk`` edge as a BAR write,
the edge at which the later of the two write channels transfers. A header
that is on header in during the ``core_clk`` cycle that ends at that edge, or
during any later cycle, is judged by the new value. An earlier header is
classified with the old value, keeps its function or its UR outcome, and is
delivered. The register
never flushes a queue, so headers already queued for a PF or VF whose enable is
cleared still leave on header out, and flow-control events for those functions
still apply.

Only byte strobe 0 writes the field. A write to FUNC_ENABLE without strobe 0
changes nothing and returns OKAY.

Resets
------

Each reset is registered once on entry, so its effects lag the port by one
cycle. In the table, ``a`` is the first cycle of the reset's own clock in which
the port is low, and ``e`` the first in which it is high again. ``core_rst_n``
must be low for at least two ``core_clk`` cycles.

==========================================  ====================================
Effect                                      Cycles
==========================================  ====================================
``crd_*_return`` and ``hdr_out_valid_*``    low from ``a + 2``
low
flow-control events dropped                 those of cycles ``a`` to ``e - 1``
first credit returned                       ``e + 2``, then one a cycle
AXI4-Lite readies and valids low            ``a + 1`` to ``e``
first AXI4-Lite transfer                    the edge that ends ``e + 1``
==========================================  ====================================

At power-up, ``core_rst_n`` must also stay low until the register file has
reset. Its last low cycle must be no earlier than the ``core_clk`` cycle that
ends with cycle ``a + 1`` of ``ctl_rst_n``. When both resets fall together,
that is the third or the fourth ``core_clk`` cycle of the reset, by the phase of
``ctl_clk``, so four cycles meet it at either phase. The caps and INIT_CREDITS
are copied while ``core_rst_n`` is asserted, and a copy of the register file's
power-up contents can leave a class with no credits, or a tile with caps that
the TILE_CAP rule would refuse, until the next ``core_rst_n``. TILE_CAP and
INIT_CREDITS read back their reset values all the same.

``core_rst_n`` alone empties every queue and buffer, clears the credit state,
the occupancies and the counters, and marks every function and class as
stopped. The register file keeps its contents, so FUNC_ENABLE and the BARs
stay as programmed. The caps and INIT_CREDITS that the register file holds in
cycle ``e`` are the ones used after it. A write at the edge that ends cycle
``e - 1`` or earlier is taken, and one at a later edge is not.

``ctl_rst_n`` alone returns the register file and the AXI4-Lite slave to their
reset values. The register file takes its reset values at the ``ctl_clk`` edge
that ends cycle ``a + 1``, and the edge rule of section "Registers" applies to
that edge. An address or data word presented in the first cycle after the
reset is held by its valid and taken at the end of ``e + 1``. The datapath
keeps running and sees the reset values. FUNC_ENABLE is then 0x7 in every PF,
and every BAR_SIZE and VF_COUNT is 0. Every BAR is therefore disabled and no VF
exists, so every request routed by address, and every request routed by ID to a
VF, becomes an Unsupported Request. Queued headers, credits, caps and counters
are not affected.

After ``ctl_rst_n`` alone, firmware restores the registers in this order:

#. FUNC_ENABLE of every PF, from the PF's configuration space (release 1.2),
#. BUS_BASE, VF_OFFSET, BAR_LO and BAR_HI,
#. VF_COUNT, and BAR_SIZE of each BAR.

FUNC_ENABLE must be written before any BAR_SIZE. A BAR is enabled by its size,
and the reset value 0x7 sets every enable, so a BAR_SIZE written first lets a
PF whose MSE is clear in its configuration space decode that BAR until
FUNC_ENABLE is written. VF_COUNT written before FUNC_ENABLE likewise lets the
VFs of a PF whose VF Enable is clear be reached by ID. BAR_SIZE comes after the
base so that no BAR decodes with half of a new base.

Requests that meet on one resource
----------------------------------

============================================  =================================
Case                                          Outcome
============================================  =================================
stop event for a queue in the cycle in which  the pick stands, and the header
the tile picks it                             is one of the 8 that may follow
go and stop for one queue in one cycle        cannot occur, because only one
                                              event transfers a cycle
enqueue into a queue whose last entry is      both complete, and the new entry
leaving in the same cycle                     becomes the head
two headers of one queue in consecutive       both are kept in arrival order and
cycles                                        may leave in consecutive cycles
BAR write while a header is classified        edge rule above
FUNC_ENABLE write while a header is           edge rule of section "Function
classified                                    enables"
FUNC_ENABLE bit cleared while headers of the  they are delivered with the
PF or its VFs are queued                      function found at classification
address that hits two BARs, the lower one     the lowest enabled BAR that hits
disabled                                      wins
TILE_CAP or INIT_CREDITS write under traffic  no effect until the next core
                                              reset
ctl_rst_n under traffic                       headers already classified go on,
                                              and later ones become URs
P and NP header of one function both ready    the P header leaves first when
                                              it is the older and the NP header
                                              may not pass it, and otherwise
                                              the order is free
NP header with IDO behind a stopped P header  passes it when its requester
of another requester                          hash differs from the one
                                              requester hash of the P queue
                                              (design specification, section
                                              "Ordering")
============================================  =================================
