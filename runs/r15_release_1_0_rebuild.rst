=================================================
Run r15: release 1.0 rebuilt, start of the ECO
=================================================

1. What ran
===========

Run r15 is ``make gds THREADS=8`` from an empty build folder on commit
41c7a9e, whose release files are those of release 1.0, followed by
``signoff run signoff/invar_emb.toml -j 4`` (plain, no ``--record`` or
``--release``) on the database it built. Its ``build/invar_emb/8_final.odb``
is the start of the status-register ECO of release 1.1 (runs r16 and on).
Helpers' trial runs shared the machine during the build, so its stage times
are longer than the machine alone would give.

The sign-off command's last line was:

.. code-block:: text

   SIGNOFF PASS invar_emb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared the run's figures with runs/signoff.csv of
release 1.0 and passed all 21 items. Every figure below equals the recorded
one to the digit given, so the flow rebuilt release 1.0 unchanged on this
machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 record
     - Run r15
   * - Setup slack (ns)
     - 0.005163
     - 0.005163
   * - Hold slack (ns)
     - 0.001357
     - 0.001357
   * - Synthesized cells
     - 91,332
     - 91,332
   * - Wire length (um)
     - 704,143
     - 704,142.5
   * - Power (mW)
     - 153.095
     - 153.095
   * - Batch cycles, drain latency
     - 3,628, 6 and 6
     - 3,628, 6 and 6

2. Times
========

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 143 s
   * - Scan swap, floorplan, grid
     - 104 s
   * - Placement
     - 969 s
   * - Chain stitching, clock trees
     - 340 s
   * - Global route and repair
     - 542 s
   * - Detailed route (stage)
     - 3,923 s; the router 59 min 35 s, peak 35.6 GB
   * - Extraction, ECO, fill, GDS
     - 291 s
   * - Whole build
     - 6,312 s (1 h 45 min)
   * - Sign-off command at four jobs
     - 42 min 45 s

The detailed route took twice as long as in run r14 (1,854 s). The load
average stood near 10 through it, from the ECO's trial runs beside it, so
the figure is no measure of the router alone.
