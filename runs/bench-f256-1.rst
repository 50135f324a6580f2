Benches of the derivative at 2,048 functions
============================================

The derivative's benches are copies of release 1.2's benches with the derivative's own bench
patch applied after ECO 2's, as its RTL is built. The patch renames the benches' DUT modules to
``rtr_tile_f256`` and ``rtr_top_f256``, fits the top bench to 256 functions a tile, and adds the
tests that the derivative needs. The reference model needed no change for 2,048 functions: its
function count, ID routing, VF ranges and INFO follow ``FUNCS`` and ``FUNCS_PER_TILE`` from the
package, and its tile model takes the tail field of a function from the function's own entry.

Changes
-------

* Sizing. With 256 queues a class in a tile, the tile's caps of 128 no longer hold a header
  of every falling pick pair, so each class's pairs run under a cap of 248 set through a core
  reset. A cap of 248 holds at most 240 of the pick-order rounds' headers beside the six in the
  merge, so queues are emptied at random until they fit, and the round robin must skip them.
  The cycle limits of ``one_tile``, ``backlog``, ``ordering`` and ``stop_go`` follow their new
  lengths. The sweeps of ``ordering`` and ``stop_go`` cover every queue of their four tiles,
  now four parts of 64 functions in each tile.
* Idle latency. The derivative may spend the spare cycle on the dispatch broadcast (the plan,
  section "Derivative: 2,048 functions (release 2.0)"), so the bench measures the latency of
  the first idle header and requires every later one to equal it and to be at most 11 cycles.
  The stop that still holds a header and the go event that meets a header at the pick follow
  the measured latency. The Unsupported Request path keeps 5 cycles, because its write stays on
  the dispatch register.
* Upper functions. ``ur_axi`` routes by ID to the last VF of each PF, and gives PF 0 the VFs
  from function 4 up with VF_COUNT at 0x7FF. The VF of function 2,047 is then reached by
  address and by ID, and VF indices 2,044, 2,045 and 2,046 are Unsupported Requests. INFO reads
  0x0148_0800 in ``ur_axi`` and ``enable_regs``. The enable runs of release 1.2 run unchanged.
* Throughput. ``one_tile`` prints the lowest rate of one tile streaming alone and of each class
  of one function alone as ``FIGURE throughput_mrps``, beside the workload's figure.
* Tail table. The tile run ``tail_pairs`` enqueues the two functions of each tail table word in
  turn, three headers of each class each, behind stops. With no cycle between them each
  enqueue reads the word in the cycle in which the other field is written, and the word is
  written in adjacent cycles. With one cycle between them each read follows the other field's
  write. Both orders of the two functions are used. One enqueue writes one field, so the two
  fields are never written in the same cycle.
* Same-cycle enqueue. ``b2b`` holds the merge credits back and, for every queue, lets the
  queue's only entry take the one credit in the cycle in which a second entry is enqueued. The
  second entry waits for the next credit, so its pick reads the head that the first entry's D2
  must leave alone. A header of the other class picked just before sends the second entry to
  bank 1, so that its slot differs from the stale link read data.

Checks seen to fail
-------------------

The runs were made in the four-state simulator on copies of the RTL outside the project.

* With one more register on the broadcast to the tiles (latency 11), all twelve top runs pass.
  The bench before the latency change failed three of them::

    latency  ERROR cycle 262: function 0 class 0: idle latency 11 cycles, expected 10
    stop_go  ERROR cycle 741: a stop 2 cycles after the header took back a pick
    backlog  ERROR cycle 10321: tile 0 class 0: falling pairs, header 2 from function 253, expected 252

  With two more registers (latency 12), ``latency`` failed with "idle latency 12 cycles, above
  the limit of 11".
* ``tail_pairs`` failed with the tail write mask set on both fields of the word, and with the
  tail bypass taken for the other function of the same word.
* ``ur_axi_enable`` failed with the ID routing of each PF's VF range one function short
  ("tag 2115: delivered to UR 0, expected function 514", the new request to the last VF of PF
  0), and with the VF BAR hit left without its check against function 2,047. The second failure
  came from the credit bound in an earlier part of the run, so the new part alone was not seen
  to fail on it.
* ``b2b`` failed with tile mutant 29 (the head write of queue 507 on every D2), which every run
  before the change let pass.

A first mutant check of the top (top_f256.design, commit 08e54aa) ran with sweeps of only one
quarter of each half of every tile, the even quarters in even tiles and the odd ones in odd
tiles, to keep the bench short. It caught 25 of 30 mutants and 13 of 20 control mutants, below
the targets of 85% and 70%. Most survivors sat in queues that the sweep skipped in their tile,
for example the occupancy count of queue 224 in tile 0, the head gate of queue 91 in tile 1 and
of queue 154 in tile 2, and the pass bit of function 22 in tile 7. RTL copies with these faults
(on the queue in every tile) failed ``ordering`` and ``stop_go`` once the sweep covered every
queue again (commit c3efd88). One of them, the occupancy count of queue 287 taking the last
pick as well, passed every run. That count is cleared by the next enqueue into the empty queue,
so the fault shows at no port.

Results
-------

==================  ==================================  ==================================
Figure              rtr_tile_f256 (tile_f256.design2)   rtr_top_f256 (ci-8)
==================  ==================================  ==================================
Runs                10, all pass                        12, all pass
Bench run time      19.5 s                              127 s   
Coverage            100% of lines and branches          100% of lines and branches
Mutants, all        28 of 30 (93%), at least 85%        26 of 30 (87%), at least 85%
Mutants, control    20 of 20 (100%), at least 70%       18 of 20 (90%), at least 70%
Throughput          (tile)                              850 M/s       
Idle latency                                            10 cycles  
==================  ==================================  ==================================

The top's own run (top_f256.design2) was stopped before it ended, to free memory for the
sign-off runs, so its column gives the derivative's top design check of ci-8 on the same bench
(commit c3efd88), which passed. The tile's run used::

  signoff run signoff/rtr_tile_f256.toml -j 1 --only lock,design,bench,coverage,mutants --out build/signoff/tile_f256.design2

At both levels the design check failed on one item, since ``flow/rtr_tile_f256/config.mk``
and ``flow/rtr_top_f256/config.mk``, which the design descriptions name, do not exist yet. The
other checks ran.
