=======================================================
Run r19: release 1.1 rebuilt from an empty build folder
=======================================================

1. What ran
===========

Run r19 is the release step that run r18 left short. A fresh clone of commit
b4ab794, with build linked to a new, empty folder under /var/cache, ran

.. code-block:: text

   make signoff-eco RELEASE=1

(scripts/run_signoff_eco.sh, THREADS=8, OWN_THREADS=7) once, from start to
end, with no local change. Make built release 1.0 from synthesis to GDS,
then the ECO on its routed database, then signed off release 1.1 with
``--release`` beside the own checks on the ECO database, and last release
1.0 with its own configuration. No stage came from an earlier build: the
build folders and checkouts of runs r17 and r18 no longer existed on the
machine. Release 1.0's build took 6,150 s against 5,371 s in run r17.

Between b4ab794 and run r17's record commit 04b6c0a only the README, the
integration notes, the run records and the CI note changed, so the build
inputs are those of run r17's record.

2. Steps
========

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Release 1.0 build (``make gds``), from an empty folder
     - pass; detailed route 0 violations
     - 6,150 s
   * - Patched source copy; four-state simulation; its refusal test; mutant
       proofs
     - pass; pass; the run without a reset refused (3,742 unknown
       outputs); PROOFS PASS
     - 1 s; under 1 s; under 1 s; 260 s
   * - ECO build (``make status-eco``)
     - pass; detailed route 0 violations, 1,538 nets rerouted by the router,
       none after DRT-1231
     - 3,784 s, of which detailed route 2,198 s (peak 35.6 GB)
   * - Views, views check, damaged views refused
     - pass
     - 282 s, 394 s, 13 s
   * - Vt count; scan shift simulation; cut chain refused
     - pass; LVT 5,281 (5.4%, 707.0 um2), RVT 92,722, SLVT 0
     - 64 s, 126 s, 141 s
   * - Floorplan check; clock report; path report; slack table
     - pass
     - 10 s, 267 s, 216 s, 280 s
   * - Exception report and its refusal test; hold report
     - pass
     - 107 s, 53 s; 182 s
   * - ``signoff run signoff/invar_emb_eco.toml -j 8 --release``
     - SIGNOFF PASS, 30 passed
     - 1,601 s
   * - ``signoff run signoff/invar_emb.toml -j 15``
     - SIGNOFF PASS, 29 passed
     - 1,461 s

The script ended with ``21 passed, 0 failed`` after 13,530 s (3 h 45 min),
from 05:38 to 09:24 by the machine's clock.

3. Sign-off of release 1.1
==========================

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 271 s
   PASS  gatesim      24 of 24 items passed, 608 s
   PASS  clocks       16 of 16 items passed, 1137 s
   PASS  routing      6 of 6 items passed, 1586 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS invar_emb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The command (version 1.6d) ran every check with the release bars, nothing
open: lock, size, structure, crossings, bench, design, coverage, equiv,
frozen, placement, rtl, grid, electrical, parasitics, corners, slack, lvs,
gatesim, power, ir, macros, drc, mutants, exceptions, clocks, sdc,
constrained, routing, goals and record. Not applicable, by its own reasons:
antenna, rebuilt, levels and faults.

Every figure equals run r17's record exactly: setup +13.514 ps at SS, hold
+2.730 ps at FF, 92,366 synthesized cells, 13,482.7 um2 of cells, 721,488 um
of wire, 153.392 mW, 66,265 timed endpoints with 18 exceptions over 7,061 of
them, batch 3,628 cycles and drain latency 6 and 6. The ECO's patch report
gives 1,024 cells added and 134 removed before the clock, repair and guard
steps, as in run r17.

4. Sign-off of release 1.0
==========================

``signoff run signoff/invar_emb.toml -j 15``, a plain run of release 1.0's
own configuration as ``make signoff`` gives it, on the release 1.0 database
that this run built, ended:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1045 s
   PASS  routing      6 of 6 items passed, 1451 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS invar_emb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal release 1.0's record: setup +5.163 ps, hold +1.357 ps,
91,332 synthesized cells, 13,328 um2 of cells, 704.1 mm of wire,
153.09 mW, 65,401 timed endpoints, batch 3,628 cycles and drain latency 6
and 6. Release 1.0 is therefore rebuilt unchanged by make from the release
1.1 commit.

5. Hashes of the databases
==========================

No earlier run kept hashes of its databases, so the equality with runs r15
and r17 rests on the figures above. For later rebuilds, the first 16 hex
digits of the SHA-256 of the files this run built:

.. code-block:: text

   88a373fe1e5f351b  build/invar_emb/8_final.odb
   ba02fe2d275725ec  build/invar_emb/8_final.def
   8de30ecf6c151a51  build/invar_emb/8_final.v
   63dd5dc4dfa598d7  build/invar_emb/1_synth.v
   701226b7f70a97b6  build/invar_emb_eco/8_final.odb
   9716aed0f6e9988b  build/invar_emb_eco/8_final.def
   9d18e7cf709250fa  build/invar_emb_eco/8_final.v
   65002ccfbc02cbc3  build/invar_emb_eco/1_synth.v

6. Hand-off views
=================

The views came from the ECO database in one OpenROAD session a corner, and
from a constraint file without a driving cell, so that neither the slow
corner's delays nor the clock port's driver reach the fast Liberty model.
The views check compared each corner's model with the block's own port
timing and refused the three damaged views, the fast model given as the
slow one among them.

7. CI
=====

``.ci/run`` on a fresh clone of commit ab425e8 (this record's commit), with
an empty HOME, ended with ``7 passed, 0 failed`` after 912 s. Its sign-off
of release 1.1's patched sources (``lock,design,bench,mutants`` of the ECO
configuration, 278 s) ran with the bench patch of run r20.
