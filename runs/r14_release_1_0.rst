=====================================================
Run r14: release 1.0, SIGNOFF PASS with --release
=====================================================

1. What ran
===========

Run r14 is ``make signoff THREADS=8 OWN_THREADS=7 RELEASE=1`` on a clean
clone of commit 2332393 with an empty build folder, on the machine of run r13
(15 cores, 48 GB). Commit 2332393 holds the runs/signoff.csv that run r13's
``--record`` sign-off wrote, and differs from run r13's commit 950ce21 only
in that file and in ``make signoff``'s refusal of RECORD=1 beside RELEASE=1
(commit ce67571). No stage reads either. The run ended with:

.. code-block:: text

   --- signoff passed in 1253 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   17 passed, 0 failed:

and the sign-off command's own last line was:

.. code-block:: text

   SIGNOFF PASS invar_emb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report has ``release`` true and nothing left unrun, and the pending list
is empty.

2. Times
========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 68 s
   * - Scan swap, floorplan, grid
     - 56 s
   * - Placement
     - 515 s
   * - Chain stitching
     - 35 s
   * - Clock trees and repair
     - 130 s
   * - Global route and repair
     - 227 s
   * - Detailed route (stage)
     - 1,854 s; the router 28 min 31 s, peak 35.9 GB
   * - Extraction, ECO, fill, GDS
     - 115 s
   * - Whole build (``make gds``)
     - 3,002 s
   * - Sign-off command, beside the views and own checks
     - 984 s
   * - Views and own checks, from the end of the build
     - 1,251 s
   * - Whole ``make signoff``
     - 4,253 s (70 min 53 s)

3. The same database as run r13
===============================

The final netlist (``8_final.v``) and layout (``8_final.def``) of run r14 are
byte for byte those of run r13, and so are the reports of synthesis,
stitching, the tree schedule, the ECO and the finish stage. The router's
passes left 28,698, 3,090, 1,662, 42, 1, 1 and 0 violations, as in runs r12
and r13. Every item of the sign-off report is the same as run r13's, apart
from the ``record`` check, which compared the 19 recorded figures within their
2% and passed. The own checks' reports are the same as run r13's apart from
the commit that they name. Run r13's record (sections 4 to 6) therefore
gives this database's figures: setup +5.2 ps at SS, hold +1.4 ps at FF,
worst slew 0.304 ns, clock-pin slew 30.6 ps at TT, IR drop 1.54%, 704.1 mm
of wire with no router violation, 97,008 cells (LVT 5,205, RVT 91,803, no
SLVT) and 16 macros, power 153.1 mW (an estimate that counts the macros
twice).

4. Own checks
=============

Each passed, with the same result as in run r13 (seconds):

.. code-block:: text

   views 151, views_check 270, views_refuse 5, vt_count 52,
   scan_shift 84, scan_refuses 87, four_state 0, four_state_refuses 0,
   floorplan 1, clock_report 136, paths 113, exceptions 66,
   exceptions_refuse 35, hold_report 99, mutant_proofs 153

5. CI time
==========

After run r14, ``.ci/run`` ran on a clean clone of commit 1f2bb01 (the
release's code with run r13's record) under ``env -i`` with an empty HOME,
alone on the machine. It passed with ``6 passed, 0 failed`` in 526 s
(8 min 46 s) at 15 threads. The steps' times:

.. code-block:: text

   count_vt_refuses       0 s
   signoff_sources      163 s   (7 jobs, beside the flow)
   flow_global_place    319 s   (8 threads)
   vt_count               6 s
   floorplan_refuses      1 s
   signoff_early        207 s   (14 jobs, after the flow)

The aim of about 20 minutes is met on this machine, by the machine more than
by the steps: CI of commit d4c5bdf on the earlier machine took 1,664 s with
the same steps. ``make ci THREADS=7`` on commit 950ce21 with an empty build
folder, beside the first stages of run r13's build, passed in 8 min 34 s.

6. Not run
==========

* The hand-off views were built and checked, but not read by a chip-level
  flow.
* The ECO's rework path did not run, since the ECO found nothing to change.
* The detailed route ran once, at eight threads; its memory was not cut
  (run r13, section 3).
