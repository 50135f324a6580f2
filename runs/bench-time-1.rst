Bench time of release 1.2
=========================

The sign-off command's bench check of ``rtr_top_eco2`` reported the twelve runs of the top
bench at 41 s together, over its advice of 40 s (run bench-time-before, commit 17e69fd)::

  signoff run signoff/rtr_top_eco2.toml -j 4 --only lock,design,bench --out build/signoff/eco2.bench
  PASS  bench        16 of 16 items passed, 915 s
          note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

Verilator ran every run at about 1.75 us of simulated time a second, so a run's time follows
its cycle count. The cycles of each step were counted in the four-state simulator on a copy of
the bench that printed the cycle at every step and the length of every stretch with no
transfer at any port.

Cause
-----

Most cycles carry headers, and the rest went to waits whose length did not follow their cause:

* Every drain waited 40 cycles after the last delivery for the credits, which are back about
  12 cycles after it. The bench drains about 55 times.
* The sweep of a tile's queues (runs ``ordering`` and ``stop_go``, four tiles each) took 846
  cycles for each 64 functions. Each part of the sweep waited for the drain of the part before
  it, although its stop events and headers go to other queues, and it waited fixed times of
  30, 40 and 20 cycles for steps that end within 10 to 15.
* In ``ur_axi_enable`` the 2,060 Unsupported Requests that take the UR counters past bit 10
  waited until the register accesses of ``ur_axi`` had ended, and those accesses ran about
  1,400 cycles with header in idle. Each of the 24 edges of ``enable_edge`` waited 60 cycles
  for 16 headers that leave within about 25.
* The falling pick pairs of ``backlog`` waited before each level until all but four headers of
  the levels before had left, 23 cycles a level where header out needs 16.
* The held-header checks of ``ordering`` waited 60 cycles where the idle latency is 10.

Fix
---

The waits now end on their cause (commit 647dddc). Each keeps a floor above the idle latency,
so that a header left in the block by mistake still shows before the check:

* A drain waits at least 12 cycles and then until the credits are back, at most 40 as before.
* The sweep runs over a range of tiles. Each part's posted queues are let go one by one among
  the next part's stop events, so the next part's headers enter as the credits return, and its
  checks wait until the part before has left. The fixed waits became 12 to 30 cycles until the
  tile holds its cap, 20 cycles for the heads that may not pass, and 10 cycles for the witness.
  The new check that the part before has left was seen to fail when it was pointed at the
  current part's functions.
* ``ur_axi`` queues the 2,060 Unsupported Requests right after the reset values of the
  counters are read, and they run beside the register accesses that follow. They are of kinds
  that no register setting routes (completions, I/O and type 1 configuration requests, and
  messages to the root complex or gathered to it), so random BAR and BUS_BASE writes cannot
  turn one into a routed header. The counters are read past bit 10 after ``bar_edges`` as
  before.
* ``enable_edge`` and its no-flush case wait for the deliveries, at most 60 and 40 cycles.
* Each level of falling pairs waits until the levels before the previous one have nearly left.
  Every tile then still has merge credits for both picks, and the previous pair has been
  picked before the new one arrives.
* A held-header check waits 20 cycles and then until the count is reached, at most 60.

No check or scenario was removed.

Results
-------

The after run is bench-time-after (commit 647dddc, the same sources)::

  signoff run signoff/rtr_top_eco2.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/eco2.design

==============  ========  ========  ==========  ==========
Run             Cycles    Cycles    Seconds     Seconds
                before    after     before      after
==============  ========  ========  ==========  ==========
workload        2,507     2,479     1.86        1.55
latency         733       705       0.50        0.46
backlog         7,551     6,509     4.98        4.09
np_hold         1,019     991       0.68        0.62
one_tile        6,495     6,467     4.59        4.19
resets          2,393     2,301     1.67        1.45
caps            1,747     1,663     1.16        1.05
bank_fill       1,531     1,503     1.01        0.97
slot_reuse      1,843     1,815     1.29        1.11
ordering        8,831     6,225     5.90        3.81
ur_axi_enable   16,563    13,245    11.16       8.06
stop_go         8,817     6,635     5.96        4.10
total           60,030    50,538    40.8        31.5
==============  ========  ========  ==========  ==========

The seconds are Verilator's wall time of each run as the check logged it. The after run had
three threads where the before run had four, and other layout runs shared the machine, so
the seconds carry some noise. The cycle counts do not.

Coverage and mutants
--------------------

The same run on 647dddc reached 100% of lines and branches, and the mutant check caught 28 of
30 mutants (93%) and 18 of 20 control mutants (90%). Release 1.2 had 28 of 30 and 19 of 20 in
signoff-15, so one control mutant more survived: the head gate of queue 154 in tile 2 held
closed on a chained pick (``chain_hit`` stuck at 0). In the old sweep all 64 posted queues of a
part were let go together, so their entries shared the pick and each queue's second entry took
its head from the link. Let go one at a time, a queue's two entries left in consecutive cycles,
and the second one never read the head. The sweep now lets the part before go four posted
queues at a time (commit df397f5). An RTL copy with that fault fails ``ordering`` and
``stop_go`` in the four-state simulator, and both runs grew by about 30 cycles.

The check was run again on c3efd88 (the same sources of release 1.2 as df397f5, and the
derivative's bench patch in place)::

  make eco2-sources
  signoff run signoff/rtr_top_eco2.toml -j 1 --only lock,design,bench,coverage,mutants --out build/signoff/eco2.design2

  PASS  bench        16 of 16 items passed, 5866 s
  PASS  coverage     3 of 3 items passed, 5911 s
  PASS  mutants      2 of 2 items passed, 8735 s
  all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
  control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The scores equal release 1.2's, and coverage stays at 100% of lines and branches. The survivors
are those of signoff-15: the free-slot search of bank 1 in tile 1, the masked search of tile
3's pick order and the reset value of a free bit in tile 2's enqueue. The runs took 34.1 s
together (50,612 cycles) on one thread, beside the derivative's top check on three. The
copies that ``make eco2-sources`` wrote have the same checksums as copies made by hand from
``rtl/`` and ``tb/`` with ECO 2's two patches alone, so the derivative's bench patch leaves
release 1.2's bench as it is.

Not run: CI, the tile's design check (its bench did not change), gatesim, and the release 1.0
top's design check in the sign-off command. In the four-state simulator release 1.0's top
(``rtl/`` with ``tb/``) passed all twelve runs with 647dddc, and ``ordering`` and ``stop_go``
again with df397f5.
