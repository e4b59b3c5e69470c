==========================================================
f1: bench runs for training writes and useful-bit requests
==========================================================

Commit cd1a778 changed the RTL in two places. A training write now takes any
cycle in which no lookup wants its bank, and a bank result of its set stays out
of the recent-lookup buffer while the write waits. Each record macro has its own
useful-bit request, and the training queue takes them all while it has room.
We added one bench run for each rule, written from the block specification
(Training, Usefulness tracker, Table, Fetch input). The released testbench is
unchanged. The runs are a change to a copy of it, ``tb/changes/training.patch``,
and ``make bench-changes`` copies ``rtl/`` (or ``BENCH_RTL``) and ``tb/`` to
``build/bench_changes/src``, applies the change with ``patch -p1 --fuzz=0``,
builds the bench with sign-off's Verilator options and runs both tests. The
target is part of ``ci-parts`` and took 55 to 63 s on two cores, nearly all of
it the C++ compile.

Runs
----

``+test=train_free_cycle`` runs at the reset settings after the table clear,
with the L2 always ready. A pair at S and T at edge k - 4 records the step
(S, T), and a demand miss on T comes at edge k. New lines of S's bank, in other
rows, are fetched at every edge from k to k + 16 except k + 2, k + 5, k + 8,
k + 11 and k + 14, so the bank is free in one cycle of three. S alone is fetched
at edge k + 18 and must bring a request for T, which the bench also checks was
not requested before. In four rounds (one for each bank) the load stops at
k + 16, and in four more it goes on at two edges of three until k + 30. Four
further rounds fetch S itself at edge k + 6, while its training is pending, and
again at edge k + 18 as lane 1 behind a new line of its bank, so that it takes a
buffered result of S if one is left. T must be requested there too. Each round
checks the edges at which the step and the block at k + 18 were accepted.

``+test=useful_macros`` fills the four ways of two or three table sets (one row
of banks 0, 1 and 2), makes ways 1 to 3 of each useful one at a time, and then
fetches the source of way 0 of each set, so that every way 0 target is requested
with its useful bit read as 0. With the training queue empty, the first hits on
those targets are then read at one edge:

* on macros 0 and 1, on lanes 0 and 1 of one edge;
* on macros 3 and 2, on lanes 0 and 1 of one edge;
* on macros 0, 1 and 2, where the third waits in its event queue behind a first
  hit on a line without a record that was sampled one edge earlier.

Every way of every set is then useful, so a fifth source trained into each set
fills nothing and its block must bring no table request. After the filter is
flushed, the source of way 0 must still bring its target.

Results
-------

On the current RTL (``make bench-changes``)::

   BENCH PASS
   bench-changes: train_free_cycle passed
   BENCH PASS
   bench-changes: useful_macros passed

On the RTL of commit bec0b3f (``make bench-changes`` with ``BENCH_RTL`` set to an
export of its ``rtl/``), some of the lines, with the lists of seen lines
shortened::

   BENCH FAIL edge 309: bank 0 free at every third edge until k+17 after the demand miss at edge k=269,
       S at edge k+18: expected a request for line 0697e9acf39, seen {187bea2d8f1 ...}
   BENCH FAIL edge 501: bank 0 free at every third edge until k+30 after the demand miss at edge k=449,
       S at edge k+18: expected a request for line 3353ed31341, seen {0f7fedb1cf9 ... 21 in all}
   BENCH FAIL 8 check(s) failed in test train_free_cycle
   bench-changes: train_free_cycle failed (exit 0, build/bench_changes/train_free_cycle.log)
   BENCH FAIL edge 1046: first hits read at one edge on macros 0, 1: fifth source of set 1, way 0 target
       in macro 1: expected no request for line 2947eace524, seen one
   BENCH FAIL edge 1198: first hits read at one edge on macros 0, 1: way 0 of set 1: expected a request
       for line 186bea4db15, seen {2c320140202 2c320140203 2c320140204 2c320140205}
   BENCH FAIL 8 check(s) failed in test useful_macros
   bench-changes: useful_macros failed (exit 0, build/bench_changes/useful_macros.log)

.. list-table::
   :header-rows: 1

   * - Rounds
     - bec0b3f
     - cd1a778
     - cd1a778, buffer rule of bec0b3f
   * - free-cycle, load until k + 16 (4)
     - 4 fail
     - pass
     - pass
   * - free-cycle, load until k + 30 (4)
     - 4 fail
     - pass
     - pass
   * - free-cycle, S at k + 6 and behind its bank at k + 18 (4)
     - not reached
     - pass
     - 4 fail
   * - useful bits, macros 0 and 1
     - set on macro 1 fails (2 checks)
     - pass
     - pass
   * - useful bits, macros 3 and 2
     - set on macro 3 fails (2 checks)
     - pass
     - pass
   * - useful bits, macros 0, 1 and 2
     - sets on macros 1 and 2 fail (4 checks)
     - pass
     - pass

The bench stops a run at eight failed checks, so on bec0b3f the last four
free-cycle rounds did not run. The last column is cd1a778 with the buffer insert
of ``ipf_lookup.sv`` put back to keeping out only results of an urgent
operation's set. Its four failures show that those rounds test the buffer half
of the lookup change, which the others do not reach. Both runs also passed for
``+seed=1`` to ``+seed=40`` on cd1a778 and failed on bec0b3f for every seed.

With a temporary probe on the training grant (not part of the change, since the
bench does not reach inside the block), the read of S's set took the bank at
k + 6 on both RTLs. The write took it at k + 9 on cd1a778, and on bec0b3f at
k + 20 when the load stops at k + 16, or by force at k + 25 when it goes on. In
the rounds with S at k + 6, the write at k + 9 falls on the edge at which that
lookup's result reaches the buffer.

All 12 runs of the released bench passed on the patched copy with the current
RTL. The change also applies with ``--fuzz=0`` over the page revision's
testbench change, and both runs passed on the page revision's sources with the
current RTL.

Not checked
-----------

* The runs see the write only through the request for T. The edges of the read
  and the write, and that no lookup of S's bank waited a cycle for them, are not
  checked at the ports.
* The specification gives no edge for a write under load. The buffer rounds reach
  the case only because the write falls at k + 9, so a change in the training
  pipeline could move it off that edge, and the rounds would then pass without
  testing it.
* Other loads after the miss (a free bank, free every other cycle, three busy
  cycles of four, a bank that is never free) were not run, nor was
  FILTER_ENTRIES 40.
* The training queue was empty at every useful-bit edge, so the drop of tracker
  requests for lack of room, lowest macro first, is not tested. No sequence of
  events was found that reads four macros at one edge.
* The new tests are not in ``design.json``, so sign-off's bench, coverage,
  mutant and gate-level runs do not include them. They were run on the RTL
  only.
