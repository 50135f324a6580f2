Top units
---------

The top takes a header from header in, classifies it in two cycles and sends
it along the spine to its tile or to the UR queue of its class. On the way back
each tile's two output lanes feed a buffer for each class in the merge, which
chooses one header a cycle for the output register. The credit unit returns
header credits against the tile occupancies and the UR queues, the event
distribution forwards flow-control events to the tiles, and the register file
serves AXI4-Lite on ``ctl_clk``. Every unit below works on registered values at
the start of its cycle, and every update takes effect at the end of that cycle.

Cycle numbers count from the cycle in which ``hdr_in_valid`` is high at the
port (cycle 0), as in the pipeline table. The top's own stages are:

=====  ==============  ====================================================
Cycle  Unit            Work, registered at the end of the cycle
=====  ==============  ====================================================
0      rtr_hdr_in      header, sideband bits 30:0 and request address
1      rtr_classify    BAR compares and subtractions, routing by ID, VF
                       counts and offsets
2      rtr_classify,   hit selection and function number, then one valid a
       rtr_dispatch    tile or the UR valid, with the shared header
3      rtr_credit,     charge of the tile or UR queue, UR queue write, tile
       rtr_ur_queue    input register
8      rtr_merge       tile output lane written into the merge buffer, tile
                       choice for cycle 9
9      rtr_merge       class choice, chosen head into the output register
10     port            ``hdr_out_valid_*`` high
=====  ==============  ====================================================

An Unsupported Request is popped from its UR queue in cycle 4 at the earliest
and is on header out in cycle 5.

Resets
~~~~~~

Each reset port is sampled by one entry register on its own clock (no reset
on that register). The registered copy is the synchronous reset of every
flip-flop of its domain that has one, and ``core_rst_n`` of every tile, which
registers it again. Every effect of a reset therefore lags the port by one
cycle in the top and by two in the tiles. In the table, ``a`` is the first
cycle in which the port is low and ``e`` the first cycle in which it is high
again.

================================  ===========================================
Event                             Cycle
================================  ===========================================
top state reset                   end of ``a + 1`` to end of ``e``
tile state reset                  end of ``a + 2`` to end of ``e + 1``
caps and INIT_CREDITS copied      at every edge from the end of ``a + 1`` to
                                  the end of ``e``
register file reset               end of ``a + 1`` to end of ``e``
                                  (``ctl_clk`` cycles)
================================  ===========================================

The effects at the ports, given in the interface specification's section
"Resets", follow from these cycles. Every functional output is driven by a
flip-flop, so ``crd_*_return`` and ``hdr_out_valid_*`` are low from ``a + 2``.
The AXI4-Lite readies and valids take the ``ctl_rst_n`` port into their inputs,
so they are low in the same cycles as the registered reset and a transfer can
be accepted in the first cycle after the edge that samples the port high.

``core_rst_n`` must be held low for at least two ``core_clk`` cycles. The tile
enters reset one cycle after the top, so with a one-cycle pulse a header that
the tile sends in the cycle after the top's reset would enter a merge buffer
that has already left reset. At power-up ``core_rst_n`` must also stay low
until the register file has reset (interface specification, section "Resets"),
because the credit unit copies the caps and INIT_CREDITS from it during the
reset.

Header in and classification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtr_hdr_in`` registers the header, sideband bits 30:0 and ``hdr_in_valid``.
It also registers the request address, chosen from the header by Fmt[0]
(bits 63:2 from DW2 and DW3, or bits 31:2 from DW2 with the upper half 0),
because a 2:1 choice in front of 24 comparators would lie on the longest path
of cycle 1. The class and the routing kind are decoded from the registered
Fmt[1] and Type in cycle 1. Fmt[2] is not decoded.

``rtr_classify`` stage A (cycle 1) computes for every BAR ``k`` of PF ``p``:

* a PF BAR hit, from the masked compare of the address with the base, the
  size not 0 and ``mse[p]``,
* for a VF BAR, the 64-bit difference ``d = address - base`` and its borrow,
  the VF index ``(d >> size_log2)`` in 11 bits, and an in-range bit that is
  set when the size is not 0, ``vf_mse[p]`` is set, ``d`` has no borrow and
  every bit of ``d`` at or above ``size_log2 + 11`` is 0,
* for routing by ID, the function ``((bus - bus_base) << 8) | fn`` and its hit.

Stage A registers these results with the header, the routing kind and the VF
counts and offsets. Every register value that classification uses is therefore
read in cycle 1, which is what the edge rule of the interface specification
refers to. Stage B (cycle 2) completes each VF BAR hit with ``index <
vf_count[p]`` and ``vf_offset[p] + index < FUNCS``, takes the lowest hit index,
and forms the function number. A request routed by address without a hit, by
ID without a hit, or of another kind, is a UR.

The enables of release 1.2 are read in cycle 1 like every other register value,
so that one header never sees two register states. ``mse[p]`` is one more AND
term of each of the PF's three hits before ``pf_hit_a``, and ``vf_mse[p]`` one
more term of each of its three in-range bits before ``vf_in_range_a``.
``vf_enable[p]`` gates the PF's VF count as cycle 1 reads it
(``vf_count_enabled``, 0 while the bit is clear). The gated count feeds the
existence test of routing by ID, as the bound of its compare with
``id_function - vf_offset[p]`` ahead of ``id_hit_a``, and the stage-A copy
``vf_count_a`` that stage B compares with each VF index. VF_COUNT itself and its read value
are not gated. No ``core_clk`` flip-flop is added, and no enable lies on the
path from the BAR base registers into ``vf_index_a``, the longest of cycle 1.

``rtr_dispatch`` registers the result at the end of cycle 2: one
``dsp_valid`` for each tile, decoded from the function number, a UR valid, and
the class, the function index inside the tile, the header and the sideband
shared by all tiles and the UR queue. ``dsp_side`` bit 31 is 0. These registers
drive the spine in cycle 3.

Credits
~~~~~~~

=======================  ========================  =========================
Register                 Width                     Contents
=======================  ========================  =========================
``outstanding[c]``       4                         credits held by the
                                                   transaction layer plus
                                                   headers not yet charged
``occupancy[c][t]``      9                         headers charged to tile
                                                   ``t`` and not yet seen on
                                                   its output lane
``cap[c][t]``            9                         copy of TILE_CAP
``init_limit[c]``        9                         copy of INIT_CREDITS
``returned[c]``          1                         drives ``crd_*_return``
=======================  ========================  =========================

The copies are loaded through one clock gate that is open while the registered
``core_rst_n`` is low. The UR counts ``ur_count[c]`` are the UR queues' own
count registers.

In each cycle, from these registers alone, a credit of class ``c`` is granted
when ``outstanding[c] < init_limit[c]``, ``outstanding[c] + ur_count[c] <
UR_DEPTH`` and ``outstanding[c] + occupancy[c][t] < cap[c][t]`` for every tile.
A grant sets ``returned[c]`` and adds 1 to ``outstanding[c]`` at the end of the
same cycle, so the credit is on the port in the next cycle. The charge is taken
from the dispatch register in cycle 3. It subtracts 1 from ``outstanding[c]``
and adds 1 to ``occupancy[c][t]`` at the end of cycle 3, in the same edge in
which the UR queue writes a UR and adds 1 to its count. A tile output valid is
registered on entry to the merge and subtracts 1 from the occupancy in the
following cycle.

The bound holds because every term only moves in its favour outside a grant.
A grant keeps each inequality true with the ``+ 1`` it adds. A charge moves one
header from ``outstanding[c]`` to ``occupancy[c][t]`` or ``ur_count[c]`` in one
edge, which leaves every sum unchanged. A tile output or a UR pop only lowers
a sum. Headers sent by the transaction layer are always counted in
``outstanding[c]`` until charged, so ``occupancy[c][t]`` never exceeds
``cap[c][t]`` and no UR queue holds more than ``UR_DEPTH`` entries. The same
argument bounds ``outstanding[c] + ur_count[c]`` by ``UR_DEPTH`` (8), which
sets the 4-bit width, and ``occupancy[c][t] + outstanding[c]`` by 264, which
fits the 9-bit sums.

UR queue
~~~~~~~~

``rtr_ur_queue`` holds a posted and a non-posted FIFO of ``UR_DEPTH`` (8)
entries, written from the dispatch register in cycle 3. An entry holds the
header and sideband bits 30:0. A head leaves with sideband bit 31 set and
function number 0. The non-posted head is offered only when no UR posted header
that was written before it is still queued (see Merge ordering). That
permission is kept in a flip-flop, set from the queue's state after each edge,
because the merge reads it late in its cycle.

The depth follows from the credit loop. A credit granted in cycle ``x`` is on
the port in ``x + 1``, the header can arrive in ``x + 2`` and is charged at the
end of ``x + 5``. A credit is therefore counted in ``outstanding`` for five
cycles, and five credits sustain one header a cycle. A UR adds one to its
queue's count for at least the cycle in which it waits to be popped. Eight
entries cover both and leave the transaction layer two cycles of its own
between a credit and the header that uses it while URs arrive at full rate,
and three while they do not.

Merge
~~~~~

Each tile's output lane writes a buffer of its class, ``MERGE_DEPTH`` (6)
entries a class, at the end of cycle 8. An entry holds ``tout_func``,
``tout_side`` bits 30:0 and ``tout_data``, and is written straight from the tile
ports through its own clock gate. The tile's credit counter guarantees a free
entry. Each pop of a tile buffer sends a ``tout_credit_*`` pulse from a register
in the next cycle.

The merge credit loop is six cycles. A tile picks in cycle ``p``, the header
is on ``tout_valid_*`` in ``p + 3`` and in the buffer at its end, it is popped
in ``p + 4`` at the earliest, the credit pulse is at the tile port in ``p + 5``,
and the pick of ``p + 6`` can use it. Six entries a class therefore let one
tile stream at one header a cycle when each header is popped in the cycle after
it arrives.

``hdr_out_ready_p`` and ``hdr_out_ready_np`` are registered on entry, so in
cycle ``t`` the registered readies are the port values of ``t - 1``. The valid
flip-flop of a class is set at the end of ``t - 1`` when the output register
will hold a header of that class in cycle ``t`` and the port ready of the class
is high in ``t - 1``. A valid is therefore high only in a transfer cycle. A
header in the output register whose class was not ready stays there and is
offered again.

The output register is loaded in cycle ``t`` when it is empty or transfers in
``t``. Sources are the eight tile buffers and the UR queue of each class, in
round robin. Each class keeps a one-hot register of its last winner, and the
next winner is the lowest requesting source above it, or the lowest requesting
source when there is none above. The UR queue ranks above tile 7, and after
reset the last winner is the UR queue, so tile 0 goes first. A class may be
chosen only when its registered ready is high and it has a request. When both
classes may be chosen, the class other than the last one loaded is taken.

The choice among the tiles is made one cycle early. In cycle ``t - 1`` each
buffer gives, from the values its registers take at the end of the cycle,
whether the head of each class may leave in ``t``. These values include the
header written from the tile port in ``t - 1`` and the pop of ``t - 1``. The
round robin runs on them with the last winner as it stands after the same
edge, and registers for each class a one-hot tile choice, a bit that a tile
requests, and a bit that the chosen tile goes before the UR queue. In cycle
``t`` the output register takes the head of the chosen tile through an AND-OR
of the registered choice. Only the class choice, a few gates on flip-flops,
lies in front of the select of the chosen entry.

A UR is written in cycle 3 from the dispatch register, which the merge does not
see, so the UR queue joins the choice in cycle ``t`` itself. It is chosen when
it requests and the registered bit does not put the chosen tile first. Its
requests come from flip-flops (its counts and a registered permission of the
non-posted head), and the class choice works on registered values alone. The
result is the same cycle by cycle as an arbitration of all nine sources in
cycle ``t``, and a header written into an empty buffer at the end of cycle 8
is loaded into the output register at the end of cycle 9.

A non-posted header that stays in the output register because its ready is low
would block posted headers, so it steps aside. When a posted header may be
chosen and the output register holds a non-posted header that does not
transfer, the posted header is loaded and the non-posted one moves into the NP
hold register in the same edge. While the hold register is full it is the only
non-posted source, so a function's non-posted headers keep their order. A
posted header never steps aside, and at most one non-posted header is outside
the buffers at a time.

================  ==============  ===========================================
Register          Width           Contents
================  ==============  ===========================================
output register   1 + 1 + 171     valid, class, function, sideband, header
NP hold           1 + 171         valid and a non-posted header
last winner       2 x 9           one-hot, for each class, reset to the UR
                                  queue
tile choice       2 x (8 + 2)     one-hot tile, a tile requests, the tile
                                  goes before the UR queue
last class        1               class last loaded, reset to non-posted so
                                  that posted goes first
ready             2               registered ``hdr_out_ready_*``
valid             2               ``hdr_out_valid_p`` and ``hdr_out_valid_np``
================  ==============  ===========================================

Merge ordering
~~~~~~~~~~~~~~

Each non-posted buffer entry of a source has a counter of the posted headers
of the same source that are ahead of it. When the entry is written the counter
is set to the number of posted entries in the buffer after that edge, and every
pop of a posted header lowers every non-zero counter by one. The non-posted head
is offered only when its counter is 0. A posted header that has been popped
stays in the output register until it transfers and nothing is loaded while it
waits, so a non-posted header popped after it also leaves after it.

A counter is at most the number of posted entries in the buffer, which the
buffer depth bounds, so 3 bits serve a tile buffer (0 to 6) and 4 bits a UR
queue (0 to 8). A counter is never raised after its write and stops at 0, so it
cannot wrap. Counting relative to the buffer, rather than tagging with a total
of posted headers sent, keeps a non-posted header whose ready stays low from
seeing a total that has wrapped past its tag.

Flow-control events
~~~~~~~~~~~~~~~~~~~

``rtr_fc_dist`` registers ``fc_valid`` and the function, class and stop bit of
``fc_event`` on entry, without a reset. The next register sets ``tfc_valid``
of the tile that holds the function when the function is below ``FUNCS``, and
the shared ``tfc_func``, ``tfc_class`` and ``tfc_stop``. That register is
reset, which drops the events of the reset cycles. An event on the port in
cycle ``t`` is on ``tfc_*`` in ``t + 2``. Bits 15:13 of ``fc_event`` are not
read.

The tile registers the event at the end of ``t + 2``, updates its blocked bit at
the end of ``t + 3``, and its pick of cycle ``t + 4`` is the first to see it. A
go event therefore lets the queue be picked from cycle ``t + 4``, and its
header reaches header out in ``t + 9`` at the earliest.

The bound of 8 headers after a stop event in cycle ``t`` (interface
specification, section "Flow-control events") follows from the merge credits.
After the edge that ends cycle ``t``, let ``N`` be the tile's headers of the class that are picked and
not yet popped, ``F`` the pops whose credit pulse has not yet reached the
tile's counter, and ``C`` that counter. The six merge credits give ``N + F + C
= 6``. The headers that can follow the event are the ``N``, at most one popped
header in the output register or the NP hold register, and the picks of
cycles ``t + 1`` to ``t + 3``. Those picks need credits, which are the
``F + C`` and the credit of one pop in cycle ``t + 1``, on the tile port in ``t + 2`` and used by the pick of
``t + 3``. Pops in ``t + 2`` and later return their credits too late. The
total is at most ``N + 1 + (6 - N) + 1 = 8``. A function that streams at one
header a cycle up to the event reaches 8.

Register file
~~~~~~~~~~~~~

The AXI4-Lite handshake is that of the interface specification, section
"AXI4-Lite". A write channel that transfers alone is held in a register, and
its ready is low until the write completes. The register bytes and
``axil_bresp`` are registered at the edge at which the later of the two
channels transfers, which is that cycle's edge when both transfer in one
cycle. ``axil_rdata`` and ``axil_rresp`` are registered at the edge that takes
the read address.

A TILE_CAP write is refused when its posted and non-posted caps after the byte
strobes sum to more than ``TILE_SLOT_CAP`` (256). The sum is formed from the
register's current value and the strobed bytes of the write data.

Each writable register is stored in fields of one byte lane, each with its own
clock gate, which opens for a write of its lane or while the registered
``ctl_rst_n`` is low. The reset value enters through the gate in the same way.
The counters are read from the ``core_clk`` domain over a path of one
``core_clk`` period.

FUNC_ENABLE (release 1.2) is word 2 of the VF slot of each PF's block, which
was unmapped before. Each PF has one 3-bit field with its own clock gate on
``ctl_clk``, written from bits 2:0 under byte strobe 0 and reset to 0x7, so the
register adds 12 flip-flops and 4 clock gates. A write to it returns OKAY, and
its read value is the field with bits 31:3 at 0. The flip-flops are scan
flip-flops in the top's ``ctl_clk`` chain (36). INFO bits 27:24 hold the
revision, 1 from release 1.2.

Counters
~~~~~~~~

``rtr_counters`` keeps six 32-bit counters in the ``core_clk`` domain, cleared
while the registered ``core_rst_n`` is low. RX counts the valid headers of the
entry register, so a header counts at the end of cycle 1. UR counts the UR
valid of the dispatch register at the end of cycle 3, and TX counts a transfer
at the end of its cycle.

Storage and clock gates
~~~~~~~~~~~~~~~~~~~~~~~

A merge entry holds ``tout_func``, sideband bits 30:0 and the header, 7 + 31 +
128 = 166 bits with ``FUNCS_PER_TILE`` at 128 and 8 + 31 + 128 = 167 bits in the
derivative.

==================  ============================  ========  ===========
Unit                Storage                       Bits      Clock gates
==================  ============================  ========  ===========
rtr_merge           8 tiles x 2 classes x 6       15,936    96
                    entries (16,032 bits in the
                    derivative)
rtr_merge           output and NP hold registers  345       2
rtr_ur_queue        2 x 8 entries of 159 bits     2,544     16
rtr_regs            BARs 24 x 70, VF counts and   1,938     269
                    offsets 4 x 22, caps 8 x 18,
                    INIT_CREDITS 18, BUS_BASE 8
rtr_regs            FUNC_ENABLE 4 x 3, from       12        4
                    release 1.2
rtr_regs            read data and response        34        1
rtr_credit          cap and limit copies          162       1
rtr_hdr_in,         pipeline registers of cycles  818
rtr_classify,       0 to 2
rtr_dispatch
==================  ============================  ========  ===========
