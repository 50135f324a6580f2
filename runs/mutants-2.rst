Mutants after release 1.0
=========================

The survivors of release 1.0 (signoff-10) and of a second draw on the same commit
(``--seed 11``) fell into three classes at the top: the pick order among the queues of one
tile, the upper bits of a statistics counter, and the pass bit that a new non-posted head
loads. The drawn examples were ``u_round_robin.masked[24]``, ``above[50]``, two bits of the
wrap search (``u_all``) and one node of the masked search (``u_masked``), bit 19 of
``u_counters.counters``, ``u_tile4.u_pick.g_func[43].head_hit`` and
``u_tile7.u_pick.g_func[122].next_hit``. The free slot of bank 1 and the tail table's write
clock are explained in mutants-1 and have no new test. The design and the draws are unchanged.

Tests added
-----------

The tests follow the interface specification and the plan's sections "Pick" and "Ordering",
and they judge only what header out and the registers show.

* Pick order, run ``backlog``. Every queue of each class in every tile gets one header, and
  each tile's queues are released from the highest function down. Each pick then finds a
  single request below the previous pick, so the wrap search meets each of the 256 pick
  numbers of every tile alone.
* Pick order, run ``one_tile``. Each class in turn gets a tile cap of 248 through a core reset.
  Every queue of the class in every tile is loaded with one header, and about one in seven with
  two, while the class is held at header out. Each tile picks the six headers that its merge
  credits allow and stalls, and from then on it must deliver in strict round robin of function
  number, each pick with every higher queue of the class requesting.
* Head compare, runs ``ordering`` and ``stop_go``. After each part of a tile sweep, 64
  functions hold a non-posted head that may not pass their stopped posted headers. Another
  function of the tile then gets a new head with its pass bit set, and none of the held heads
  may leave. A function's own new head with its pass bit set was already tested by the sweep.
* Counters, run ``ur_axi``. 1,030 Unsupported Requests of each class, so that both UR counters
  are read past bit 10. By the headers that the runs send, the non-posted RX and TX counters
  are read past bit 11 in the sweeps and the posted ones past bit 10 in several runs.

The counters are read-only and count from the core reset, one event a cycle at most, so bit
``k`` is reached only after ``2^k`` headers of its kind. Bit 19 needs 524,288 cycles, about
twelve times the 44,554 cycles of all twelve runs together, and no register writes a counter.
Mutants in the counter bits above those are therefore left as survivors.

Before these tests were committed, each was seen to fail on a copy of the RTL with one fault,
built outside the project: ``masked[24]`` held at 0 and ``above[50]`` inverted in every tile
(round robin order error in ``one_tile``), the wrap search blind to pick number 61 (an
unexpected header), and ``head_hit`` of function 43 held at 1 (a non-posted header passed its
posted one in ``ordering`` and ``stop_go``).

Results
-------

The "before" figures are those of release 1.0, signoff-10 for the default draw and the
second draw on the release commit. The top's default draw after the tests is that of the
design check in design-top-3, which runs the same bench and draw as ``--only bench,mutants``.

=======  =======  ==========================  ==========================  ===========
Level    Draw     Before, all / control       After, all / control        Run after
=======  =======  ==========================  ==========================  ===========
tile     default  27 of 30 / 20 of 20         27 of 30 / 20 of 20         tile-m0
tile     seed 11  29 of 30 / not recorded     29 of 30 / 20 of 20         tile-m11
top      default  27 of 30 / 17 of 20         28 of 30 / 19 of 20         design-top-3
top      seed 11  27 of 30 / 19 of 20         29 of 30 / 20 of 20         top-m11
=======  =======  ==========================  ==========================  ===========

The tile bench was not changed, and its figures are the same as at release. In top-m11 the
drawn survivors of the second draw at release were caught: ``masked[24]`` (tile 6) and
``above[50]`` (tile 2) by ``one_tile``, and the head compare of function 43 in tile 4 by
``stop_go``. Coverage of lines and branches stayed at 100% at the top, as measured by the
coverage check inside design-top-3. No separate coverage run was made.

Survivors
---------

* Top, default draw, numbers 1 and 110: bit 367 of bank 1's free-slot search in tile 1 inverted,
  and the release of a bank-1 slot in tile 2 inverted. A free slot of bank 1 is hidden or never
  returned, and bank 1 never needs its last slot (mutants-1).
* Top, default draw, number 5: in tile 3, the term of pick numbers 32 to 39 in the masked
  search for pick number 46 held at 0. It shows only while one of 32 to 39 requests above the
  mask edge, none of 40 to 45 does and 46 does. The top offers each group of 16 pick numbers
  single and dense requests. The sparse pairs that the tile bench offers would take about 40
  patterns for each group, search and tile at the top, some 10,000 headers, and were not added.
* Top, seed 11, number 20: bit 19 of a counter's adder held at 0, unreachable as explained
  above.
* Tile, default draw, numbers 6, 9 and 14: the same as at release (mutants-1).
* Tile, seed 11, number 29: bit 4 of the posted requester hash that the tail field keeps is
  lost when a second posted header joins a queue. A test needs a requester with bit 4 of its ID
  set, two posted headers from it and an IDO read of the same requester, which must wait. It
  follows from the plan's section "Ordering" and is not yet in the tile bench.

CI time
-------

``make check-design-top`` runs the top's lock, design, bench, coverage and mutant checks
side by side, and the mutant check sets its length. Its first 11 to 15 minutes go to reading
the RTL, drawing and proving the mutants and building one simulator with every mutant behind a
selector, which the project's bench does not change. The bench is built once, not per mutant.
The runs of the 50 mutants then took 12 to 14 minutes, and the equivalence attempt on the three
survivors about 4.5.

Each mutant is run through the bench's runs until one fails. The runs are taken shortest first,
whatever order the design description lists, and each is cut off by a processor time limit of
several times its own time (16 s for ``latency`` and 76 s for ``stop_go`` in design-top-1). In
design-top-1, 14 of the 50 mutants ended on that limit (``hung``), up to 76 s each in a sweep,
because the bench waited up to 20,000 cycles in a drain, had no bound on a wait for a credit or
a backlog, and had a watchdog of 200,000 cycles. The fix lets the bench stop at its first error,
bounds every wait by the work queued (1,000 cycles and 8 a header), and stops each run at about
twice its own length. No check was dropped and no test shortened. In design-top-2 and
design-top-3 every caught mutant failed on a check of the bench, none on the time limit.

design-top-2 was still slower, because the new pick tests had made ``one_tile`` the longest
run, so that it ran last for every mutant and the 11 mutants that it catches early in
design-top-1 went on to the two sweeps. The single-pick test moved to ``backlog`` and
``one_tile`` now releases its own queues, which leaves it shorter than the sweeps
(design-top-3).

The check's time did not fall measurably. The runs of the mutants took 12.2 minutes in
design-top-1 and 13.3 in design-top-3, and the whole check 1,765 s and 1,784 s, while the load
of other work on the machine varied. The processor time of the mutant runs, summed from each
mutant's failing cycle and the runs' own times in the check's logs, fell from at least 1,600 s
to 1,130 s, and no mutant now waits for a time limit. That gain is hidden by the fixed part,
which the project's bench does not change, and by the equivalence attempt on the three
survivors. The sweeps ``ordering`` and ``stop_go`` are the longest runs, so the 10 mutants that
only they catch still pass through every other run first.

=============  ==================================  ========  =========  =======  =========
Run            Bench                               Check     Mutants    Hung     Survivors
=============  ==================================  ========  =========  =======  =========
design-top-1   8e03a69, new tests, old limits      1,765 s   1,754 s    14       3
design-top-2   b8c0085, dense pick test, limits    2,010 s   2,004 s    0        3
design-top-3   e04f6ed                             1,784 s   1,778 s    0        3
=============  ==================================  ========  =========  =======  =========

All three ran with ``SIGNOFF_CORES=5`` on a machine that other work kept at a load of 15 to 20
on its 15 cores, so the times vary by a few minutes from run to run. design-top-1 ran in a
second checkout, where the lock check had nothing to compare. In design-top-2 and
design-top-3 the lock check failed on ``signoff/rtr_top_eco1.limits.toml``, which the lock holds
and this branch does not. The equivalence attempt on the survivors ended with Yosys killed
(exit -9) in design-top-1, after the same 4.5 minutes. CI itself (``.ci/run``, 11
threads for this step) was not run.
