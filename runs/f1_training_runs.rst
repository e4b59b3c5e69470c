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
builds the bench with sign-off's Verilator options and runs both tests, then
builds and runs it again at FILTER_ENTRIES 40. The target is part of
``ci-parts``. With one build it took 55 to 63 s on two cores, nearly all of it
the C++ compile, and with both it took 1 min 52 s to 2 min 21 s in three runs
while a layout run held most of the machine.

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

Bounds under other loads
~~~~~~~~~~~~~~~~~~~~~~~~

Ten more rounds of ``train_free_cycle`` check the bounds that the rules give
under five loads of S's bank after the miss. A block accepted at edge a looks
its bank up at edge a + 1. The request is taken to be ready to read at k + p
and to write q edges after its read, with p and q at least 1 and p + q at most
12 (the bound without contention). Each access takes the first edge at which no
lookup uses the bank, or is forced after 16 edges of waiting. S is fetched once
in each round, in place of one block of the load, either at the last edge at
which it must still find the old entry (T must not be requested) or at the
first edge at which it must find the new one (T must be requested). The bench
gives the derivation of each bound in a comment.

.. list-table::
   :header-rows: 1

   * - Load of S's bank from edge k
     - Write, soonest
     - Write, latest
     - S for the old entry
     - S for the new entry
     - Write on cd1a778
   * - free at every edge
     - k + 3
     - k + 12
     - k + 1
     - k + 12
     - k + 7
   * - free at every other edge (lookups at k + 1, k + 3 and so on)
     - k + 4
     - k + 14
     - k + 2
     - k + 14
     - k + 8
   * - busy two edges of three (free at k + 3, k + 6 and so on)
     - k + 6
     - k + 15
     - k + 4
     - k + 15
     - k + 9
   * - busy three edges of four (free at k + 4, k + 8 and so on)
     - k + 8
     - k + 16
     - k + 6
     - k + 16
     - k + 8
   * - never free, both accesses forced
     - k + 34
     - k + 44
     - k + 31
     - k + 44
     - k + 39

The last column comes from a temporary probe on the training grant, as below.
When the bank is never free the forced read delays the lookups by one edge, so
S at k + 31 looks up at k + 33 at the latest.

Training queue short of room
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four more rounds of ``useful_macros`` fill two or three sets as before (rows
0x88 to 0xB8) and then leave the training queue short of room. Demand misses on
both lanes at edge k and on one or both at k + 1 queue two to four trainings
into sets of bank 3, a new line of bank 3 is fetched at every edge from k - 1 to
k + 36, and the first hits on way 0 of each set are read at edge k + 13, the
third behind another event of its macro as above. A training reaches the queue
before its read, so by the bound without contention every training is queued
by k + 13. With bank 3 never free, the head cannot be written before k + 34.
The useful-bit requests therefore find room for four less the trainings, and
the rule keeps that many, lowest macro first. A kept request leaves every way
of its set useful, so the fifth source fills nothing and way 0 still brings its
target. Where the request was dropped, the fifth source replaces way 0.

.. list-table::
   :header-rows: 1

   * - Trainings queued
     - Room
     - Macros of the first hits (lane 0, lane 1, behind another event)
     - Kept
     - Dropped
   * - 3
     - 1
     - 2, 1
     - 1
     - 2
   * - 2
     - 2
     - 3, 2, 0
     - 0, 2
     - 3
   * - 3
     - 1
     - 1, 0, 3
     - 0
     - 1, 3
   * - 4
     - 0
     - 0, 1
     - none
     - 0, 1

A temporary probe on the queue showed the trainings arriving at k + 3 and
k + 4, the useful-bit requests at k + 15 and the head written at k + 39 on
cd1a778, so every round had the room in the table.

FILTER_ENTRIES 40
~~~~~~~~~~~~~~~~~

The released bench sets FILTER_ENTRIES as a local parameter and leaves the
block at its default. The change makes it a parameter of the bench's top that is
passed to the block, so ``-GFILTER_ENTRIES=40`` sets the block, the model and
the bench's checks together. ``scripts/bench_changes.sh`` builds the bench a
second time with that option and runs both tests in it (logs
``<test>_filter40.log``).

Results
-------

On the current RTL (``make bench-changes``)::

   BENCH PASS
   bench-changes: train_free_cycle passed
   BENCH PASS
   bench-changes: useful_macros passed
   BENCH PASS
   bench-changes: train_free_cycle at FILTER_ENTRIES 40 passed
   BENCH PASS
   bench-changes: useful_macros at FILTER_ENTRIES 40 passed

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

After the ten bound rounds, the four queue rounds and the FILTER_ENTRIES
parameter were added, the same checks were repeated. Both runs passed for
``+seed=1`` to ``+seed=40`` in both builds, all 12 released runs passed on the
patched copy at the default FILTER_ENTRIES, and the change still applies over
the page revision's testbench change, where both runs passed (default build
only).

We also ran the 12 released runs once by hand in the FILTER_ENTRIES 40 build.
Ten passed. Both ``reset`` runs stopped at the watchdog (12,000 edges) in the
step that brings the filter ring back to its start. That test holds every tag
at the L2, and at 40 the step needs more requests after the reset than there
are tags, so this is a limit of the released test at 40 rather than an RTL
result.

Each new check failed once on a bad input. The inputs were the RTL of bec0b3f
and edits of a copy of the current RTL outside the repository, each of which
breaks one rule:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Rule broken
     - New checks that failed
   * - RTL of bec0b3f
     - write at any free edge, and a useful-bit request from every macro
     - latest write, busy two of three and three of four; room 2 with macros
       3, 2 and 0 (macro 2's request lost)
   * - write also waits for an empty bank result register (the grant of
       bec0b3f)
     - write at any free edge
     - latest write, busy two of three and three of four
   * - write only after a free edge
     - write at any free edge
     - latest write, free every other edge, busy two of three and three of
       four
   * - decision held six more cycles
     - written by k + 12 without contention
     - latest write, free at every edge
   * - access forced after 32 edges of waiting
     - forced after 16
     - latest write, never free
   * - access forced after 8 edges of waiting
     - forced after 16
     - soonest write, never free
   * - a queued training answers lookups of its set
     - no lookup sees an entry before its write
     - soonest write, all five loads
   * - tracker requests taken from the highest macro
     - lowest macro first
     - the three rounds with room 1 or 2
   * - tracker requests taken only when all fit
     - the rest are dropped
     - the three rounds with room 1 or 2
   * - the head not counted in the room
     - the head holds one of the four entries
     - all four queue rounds

Some of the lines, shortened::

   BENCH FAIL edge 1012: bank 3 free at every other edge after the demand miss at edge k=974,
       S at edge k+14 after the write: expected a request for line 3461f59b60c, seen {3461f59b60d ...}
   BENCH FAIL edge 1261: bank 0 never free after the demand miss at edge k=1193,
       S at edge k+31 before the write: expected no request for line 1127f9e08a9, seen one
   BENCH FAIL edge 5630: room for 2 in the training queue, first hits read at one edge on macros 3, 2
       and 0: fifth source of set 1, request from macro 2 kept: expected no request for line
       2207f4ba524, seen one
   BENCH FAIL edge 8031: room for 0 in the training queue, first hits read at one edge on macros 0, 1:
       fifth source of set 0, request from macro 0 dropped: expected a request for line 3b23fe05910,
       seen {}

The decision, forcing, forwarding and tracker edits pass every existing round
and fail only the checks listed. On bec0b3f and with the two grant edits, the
existing free-cycle rounds reach the bench's limit of eight failed checks
first, and with the highest-macro edit the first two queue rounds reach it, so
those runs used a copy of the bench with the limit raised to 100 (not part of
the change). With that limit the four buffer rounds pass on bec0b3f, whose
write never meets a result on its way into the buffer.

Not checked
-----------

* The runs see the write only through the request for T. The bound rounds place
  it between two edges, but the edges of the read and the write, and whether a
  lookup of S's bank waited a cycle for them, are not checked at the ports.
* The specification gives no edge for a write under load. The buffer rounds reach
  the case only because the write falls at k + 9, so a change in the training
  pipeline could move it off that edge, and the rounds would then pass without
  testing it.
* In the four loads with free edges, S's lookup for the old entry comes at
  k + 7 at the latest, and this pipeline writes at k + 7 at the soonest (without
  load). Those four checks therefore fail only for a design whose lookups see a
  training before its write.
* The queue rounds take two readings of the specification: a training reaches
  the queue as early as without contention whatever the queue holds, and a
  useful-bit request arrives within 20 edges of its read, for which no edge is
  given. Lane trainings and useful-bit requests arriving at one edge (lanes
  first) are not tested, since neither arrival edge is specified.
* Four useful-bit requests at one edge were not made. By our reading of the
  event-queue rules at most three macros read an event at one edge (two events
  sampled two edges before and one sampled three edges before behind another of
  its macro), so the case cannot be made at the ports.
* Only the two runs are built at FILTER_ENTRIES 40 in the target, and only with
  the base RTL. Values between 24 and 40 were not built.
* The new tests are not in ``design.json``, so sign-off's bench, coverage,
  mutant and gate-level runs do not include them. They were run on the RTL
  only.
