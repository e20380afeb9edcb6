=====================================
Run r18: release pair of release 1.1
=====================================

1. What ran
===========

Run r18 is ``make signoff-eco RELEASE=1`` (scripts/run_signoff_eco.sh,
THREADS=8, OWN_THREADS=7) at commit 04b6c0a, the commit of run r17's
record, in the clone of run r17. That clone started from an empty build
folder and had no local change when the command started, but its build is
not from this commit alone:

* release 1.0's database was built there at commit ba0cc16 and the ECO's at
  commit 2a2aa34 (run r17);
* between those commits and 04b6c0a only documents, run records,
  runs/signoff.csv, signoff/pending, the ECO's sign-off configuration and
  a make target for a layout picture changed, none of them an input of a
  build stage;
* so every stage's content stamp matched and make ran no stage again: the
  release build step took 2 s and the ECO build step 5 s.

The whole rebuild from an empty folder on one commit, as the release
procedure asks, was not run: it takes about 2 h 35 min of build on this
machine (1 h 29 min for release 1.0 and 1 h 2 min for the ECO in run r17)
before the sign-offs, which did not fit the session beside run r17. The
databases signed off here are the ones that run r17 built from the same
build inputs.

2. Steps
========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Release 1.0 build (``make gds``)
     - up to date
     - 2 s
   * - Patched source copy; four-state simulation; its refusal test; mutant
       proofs
     - pass; pass; the run without a reset refused; PROOFS PASS
     - 0 s; 1 s; 1 s; 258 s
   * - ECO build (``make status-eco``)
     - up to date
     - 5 s
   * - Views, views check, damaged views refused
     - pass (views and check up to date from run r17)
     - 7 s, 9 s, 12 s
   * - Vt count; scan shift simulation; cut chain refused
     - pass
     - 52 s, 7 s, 130 s
   * - Floorplan check; clock report; path report; slack table
     - pass
     - 10 s, 257 s, 210 s, 221 s
   * - Exception report and its refusal test; hold report
     - pass
     - 117 s, 69 s; 184 s
   * - ``signoff run signoff/invar_emb_eco.toml -j 8 --release``
     - SIGNOFF PASS, 30 passed
     - 1,700 s
   * - ``signoff run signoff/invar_emb.toml -j 15``
     - SIGNOFF PASS, 29 passed
     - 1,534 s

3. Sign-off of release 1.1
==========================

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 291 s
   PASS  clocks       16 of 16 items passed, 1259 s
   PASS  routing      6 of 6 items passed, 1686 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS invar_emb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check ran and passed: lock, size, structure, bench, crossings,
design, coverage, equiv, frozen, rtl, lvs, placement, grid, electrical,
parasitics, gatesim, slack, corners, power, ir, macros, drc, mutants,
exceptions, clocks, sdc, constrained, routing, goals and record. The record
check compared the run's 21 figures with runs/signoff.csv of run r17 and
found each within the release bar. Not applicable, by the command's own
reasons: antenna (the kit has no antenna rules), rebuilt (no rebuilt view
is listed), levels (no hardened block) and faults (no fault is listed).

4. Sign-off of release 1.0
==========================

``signoff run signoff/invar_emb.toml -j 15``, a plain run of release 1.0's
own configuration as ``make signoff`` gives it, on the release 1.0 database
of the clone, ended:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1523 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS invar_emb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal release 1.0's record: setup +5.163 ps, hold +1.357 ps,
91,332 synthesized cells, 704.1 mm of wire, 153.09 mW, batch 3,628
cycles, drain latency 6 and 6. The script ended with ``21 passed, 0
failed`` after 3,497 s.

5. CI
=====

``.ci/run`` on a fresh clone of commit dedc6d2 (this record's first
commit), with an empty HOME, ended with ``7 passed, 0 failed`` after 860 s,
the sign-off of release 1.1's patched sources (``lock,design,bench,mutants``
of the ECO configuration, 270 s) among its steps.
