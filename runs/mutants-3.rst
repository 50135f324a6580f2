Mutants after release 1.1
=========================

Three tests were added to the benches of release 1.1, each written from the plan and the
interface specification. The design is unchanged.

Tests added
-----------

* Requester hash, tile run ``rid_hash``. The plan's section "Ordering" passes a non-posted IDO
  request over a stopped posted one only when the 13-bit requester hash differs from that of the
  posted queue and the queue holds one hash. For each hash bit, at 0 and at 1 in the posted
  requester, one function holds one posted header, one holds two headers of the same requester and
  one holds two requesters whose hashes differ only in that bit. For hash bits 0 to 2 a fourth
  function checks the fold of requester bits 15 to 13. The non-posted headers that differ in that
  bit alone must leave, and the last one of each function must wait. The cases run once through the
  tail table and once with each function's headers back to back, which takes the enqueue bypass.
  The run is 1,718 cycles long.
* Falling pick order, top run ``backlog``. In every tile, pairs of queues of one class become
  eligible in the same pick, because a go event follows a header into the other queue by one
  cycle. Each pair lies below the one before, so the lower queue is always taken by the wrap
  search, and the bench checks that it leaves first. The posted pairs start at even functions and
  the non-posted pairs at odd ones. The non-posted pairs from function 7 on span two groups of the
  picker every eighth function.
* Counters under a backlog, top run ``backlog``. Two stopped functions in every tile hold three
  headers of each class, and five Unsupported Requests of each class wait while header out is held
  not ready. The six counters are read with nothing moving and again after the drain. RX counts
  every header received and UR counts an Unsupported Request when it is dispatched (design
  specification, section "Counters"), while TX counts only transfers.

The reference model counted an Unsupported Request when it left, which agreed with the counters
only after a drain. It now counts it when it is classified.

The ``backlog`` run grew from 3,199 to 7,551 cycles, of which the two pair passes take about
4,000. Its cycle limit rose from 7,000 to 15,000.

Failures seen
-------------

Each test was seen to fail on a bad input before it was committed. These runs used copies of the
bench or of the RTL outside the project.

* ``rid_hash`` failed with the reference hash blind to bit 4, and with the expected count of
  waiting headers changed for the cases of bit 7. It also failed on a copy of the RTL for each of
  68 faults: each hash bit of the arriving request held at 0 and at 1, each bit left out of the
  hash compare, each bit of the kept hash held at 0 and at 1 when a second posted header joins,
  and each of requester bits 13 to 15 left out of the fold. The eight runs that the tile bench had
  before caught only the faults of hash bits 0, 1, 8 and 9, and a kept bit held at 1.
* The falling pairs failed with the expected order reversed. With the top's mutant 109 of the
  default draw (wrap search blind to pick number 147 of tile 3), a copy of ``backlog`` without the
  single picks of ``pick_from_below`` failed in the non-posted pairs. The mutated netlist of the
  mutant check was run in the four-state simulator for this. Mutant 106 (pick number 61)
  was not caught by that copy, because 61 is the non-posted queue of an even function.
* The backlog read failed with the reference model of release 1.1, which expected UR_P to read 0
  while five Unsupported Requests waited.

Results
-------

The "before" runs were made on 39094a0, whose RTL and benches are those of release 1.1, and the
"after" runs on 4a1488f, which holds the three tests. Both ran ``--only
lock,design,bench,coverage,mutants`` with the default draw. The second draw (``--seed 11``), whose
survivor 29 at the tile is the kept hash bit 4 of mutants-2, was not run again. The RTL copy with
that bit held at 0 stands in for it above.

=======  =======  ========================  ========================  ============
Level    Draw     Before                    After                     Runs
=======  =======  ========================  ========================  ============
tile     default  27 of 30, 20 of 20        27 of 30, 20 of 20        tile-before,
                                                                      tile-design
top      default  28 of 30, 19 of 20        28 of 30, 19 of 20        top-before,
                                                                      top-design
=======  =======  ========================  ========================  ============

At the tile, ``rid_hash`` became the first run to catch mutant 96 (the head compare of function
25 held at 1), which ``bank_fill`` caught before. It did so as ``hung``, on the mutant check's time
limit and not on a check, because ``hash_cases`` waits without a bound for its headers to be sent.
The tile bench's runs took 8.3 s in all in tile-design (9.1 s in tile-before), ``rid_hash`` 0.2 s,
and coverage stayed at 100% of lines and branches.

Mutants 25, 106 and 109 of the top's default draw were already caught in top-before: 25 by
``stop_go`` and 106 and 109 by ``backlog``, through the single picks of ``pick_from_below``. They
are caught by the same runs in top-design. The top's scores are therefore unchanged, and the new
tests add checks that the draw does not sample. Coverage of lines and branches stayed at 100% at
the top in both runs.

Survivors
---------

* Tile, default draw, numbers 6, 9 and 14: as in mutants-1.
* Top, default draw, numbers 1 and 110: a free slot of bank 1 hidden or never released
  (mutants-1).
* Top, default draw, number 5: the masked search of tile 3 blind to pick numbers 32 to 39 when
  it looks for 46, as in mutants-2. The falling pairs use the wrap search and do not reach it.

Bench time
----------

The runs of the top bench took 63 s in top-before and 82 s in top-design, as the check reports
them. ``backlog`` went from 4.7 s to 13.9 s. The unchanged runs also took up to 30% longer
(``bank_fill`` 2.1 s to 2.8 s, ``ordering`` 14.1 s to 17.2 s), which the bench change does not
explain. The mutant check then took ``backlog`` last, so that a mutant caught only by ``backlog``
passes through every other run first. Mutants 106 and 109 are two of them.

=============  ===================  ========  ========  ========  =========
Run            Bench                Threads   Bench     Mutants   Survivors
=============  ===================  ========  ========  ========  =========
top-before     39094a0              3         676 s     3,142 s   3
top-design     4a1488f              4         528 s     2,424 s   3
=============  ===================  ========  ========  ========  =========

The two runs used different thread counts, so their check times cannot be compared, and CI
itself was not run. Both ran in a second checkout, where the lock check failed on
``signoff/rtr_top_eco2.limits.toml``, which the lock holds and this branch does not.
