===========================================
p11r: release sign-off of both revisions
===========================================

Run p11r is ``make signoff NUM_CORES=8 SIGNOFF_RELEASE=1`` in the clone of
run p11, pulled to commit f549570, with p11's build folder. Between p11's
commits (2d2ca9d, 9ed43c6) and f549570 only the README, documents, records,
the synthesis recipe's ``-j1`` and the Makefile's new ``SIGNOFF_RELEASE``
switch differ. No stage's hashed inputs changed, so every stage from
synthesis to both revisions' GDS reported ``inputs unchanged``, and the run
was the two sign-offs with ``--release``, every own check of both levels and
the hand-off views of the revision, which p11 had not finished. It took 86
minutes (21:50 to 23:16), with both sign-offs at ``-j 4`` side by side.

Result
------

::

   SIGNOFF PASS bigfork_ipf: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS bigfork_ipf_1g0: 31 passed; not applicable: antenna, levels, faults
   make signoff: bigfork_ipf, signoff exit 0, own checks exit 0
   make signoff: bigfork_ipf_1g0, signoff exit 0, own checks exit 0

With ``--release`` the ``record`` check ran on both levels and found every
figure within 2% of ``runs/signoff.csv`` (18 of 18 for the base, 19 of 19 for
the revision). The base's ``[[fault]]`` (a moved floorplan) failed the
floorplan check as it should. The revision lists no ``[[fault]]``; its own
checks carry their fault cases in make.

The figures equal p11's, since the databases are the same::

   base:     period_ns=1.0417 setup_slack_ns=0.014113 hold_slack_ns=0.002326 power_mw=149.23 cell_area_um2=9606.8
   revision: period_ns=1 setup_slack_ns=0.002709 hold_slack_ns=0.002326 power_mw=152.88 eco_touched_pct=0

Own checks of the revision
--------------------------

Every own check of ``make signoff-1g0`` reported, the hand-off read-back
among them::

   PASS  equiv        6 of 6 items passed, 74 s      (round 1's database, --only equiv)
   vt-share: PASS SLVT 0.11% of 67860 cells (specification's limit 25%, base budget 25%) ...
   frozen-layout: PASS as in the base: 9222 registers, 20 macros and 93015 special shapes of the supply nets
   handoff-check: sdc: bigfork_ipf_1g0_func.sdc read alone: core_clk at 1000.0 ps; at SS, setup slack 1.2 ps, hold slack 8.2 ps
   handoff-check: readback: clock insertion in the model 327.3 to 503.0 ps at SS
   handoff-check: PASS bigfork_ipf_1g0: views complete, LEF and Liberty timed in a top at SS (core_clk 1000.0 ps), GDS keep-out free, SDCs stand alone

The revision's fault cases (a Vt-swapped database, a moved flop with a cut
strap) failed as they should. The base's own checks passed with their fault
cases, among them the hand-off views with a pin, an arc, an SDC line or a
keep-out shape broken, which the revision's views share the check with.

The hand-off read-back's log
----------------------------

The run left an empty file named ``&1`` in the clone. The read-back ran each
session with Tcl's ``exec ... > log 2>&1``, and Tcl reads ``2>&1`` as a
redirection of standard error to a file of that name, so each session's
standard error was lost. A session that fails still failed the check, since
its done line is then missing, but an error or warning printed only on
standard error would not have been seen. Commit 3e3385b redirects both
streams with ``>&``. ``make handoff-check handoff-check-1g0
handoff-check-fault`` then ran again in the same clone on the same views (7
minutes): both levels passed and the four fault cases failed as they should.

What failed or went unchecked
-----------------------------

* This run rebuilt no database: it signed off p11's, whose stages it found
  unchanged. The one whole build from an empty folder is p11's, which was
  stopped and restarted once during global route.
* The hand-off read-back of both levels passed in this run with standard
  error not in its logs, and passed again with it after commit 3e3385b. The
  rest of ``make signoff`` was not run again after that commit.
* Hold at FF is +2.3 ps in both levels and setup at SS +2.7 ps in the
  revision.
