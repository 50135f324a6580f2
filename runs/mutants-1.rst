Mutants at both levels
======================

The first mutant runs measured the benches as they came from the specification: the tile bench
caught 12 of 30 mutants and 5 of 20 in control logic, the top bench 16 of 30 and 6 of 20. Most
survivors sat in one queue or one tile that the traffic never reached, for example
``u_dequeue.g_queue[52].u_head_gate.en inverted`` or ``u_pick.nonempty[37] stuck at 0``.

The answer was stronger tests, with no change to the design. The tile bench now gives every
queue back-to-back headers, a backlog, a stop and a go under traffic, and offers every pair of
pick numbers inside each block of 16 to the picker with controlled merge credits. The top bench
sweeps every queue of every tile, fills bank 0 and both caps behind stopped functions, and sends
headers at both ends of each BAR window.

============  ==================  ==================  ===========================
Level         Before              After               Run after
============  ==================  ==================  ===========================
rtr_tile      12 of 30, 5 of 20   27 of 30, 20 of 20  signoff-2-tile
rtr_top       16 of 30, 6 of 20   27 of 30, 17 of 20  CI set on the commit that
                                                      holds this record
============  ==================  ==================  ===========================

The top's run of ``--only lock,design,bench,mutants``::

  PASS  mutants      2 of 2 items passed, 1268 s
  all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
  control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)

The survivors left are a free slot of bank 1 hidden from the free-slot search or never
released (bank 1 is written only while bank 0 is read, so it never needs its last free slot),
the tail table's write clock inverted (the only read that could show it is the same-word
collision, which the bypass replaces), pick-order faults in one tile's round robin (the top's
model is not cycle-exact in the merge, while the tile bench catches this class), and one stale
pass bit of one function that the top's traffic does not reach. 14 of the top's catches are
time-outs of the bench's drain rather than failed checks. The top bench takes about 29 s of
its 40 s allowance, and coverage was not measured on the new tests.
