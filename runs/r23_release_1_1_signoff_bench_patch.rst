===========================================================
Run r23: release 1.1 sign-off with the two-master bench patch
===========================================================

1. What ran
===========

Run r20 added a third ECO bench patch (two AHB masters, the pool flags in
a core reset) after release 1.1, and ran only the sign-off's lock, design,
bench, gate-level bench, coverage and mutant checks on it. Run r23 runs
the whole sign-off of release 1.1 with ``--release`` on it.

A fresh clone of main at commit 0152045 had its build folder linked to run
r19's build folder, the release run of release 1.1 at commit b4ab794.
Between b4ab794 and 0152045 the flow, the RTL, the constraints, the
sign-off configurations and the locked files are the same; the only input
of the build or the sign-off that differs is
eco/status_registers_bench_masters.patch, which changes the bench alone.
``make status-eco-src`` left the patched source copy as it was (run r20
had already applied the three patches in that folder), and then

.. code-block:: text

   signoff run signoff/invar_emb_eco.toml -j 8 --release --out build/signoff_r22

ran once on run r19's databases and netlists (the folder name was given
before the run records were numbered). No database was rebuilt, so this
run does not repeat run r19's rebuild from an empty build folder; what it
adds is the release bars on the commit that holds the bench patch.

From its seventh to its 27th minute (of 37), one scratch router session
of run r22 (section 3 there, eight threads) ran beside it on the 15 cores.

2. Result
=========

.. code-block:: text

   PASS  bench        16 of 16 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  gatesim      24 of 24 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 1270 s
   PASS  routing      6 of 6 items passed, 2207 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS invar_emb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check passed with the release bars and nothing open: lock, size,
structure, crossings, bench, design, coverage, grid, equiv, frozen, rtl,
lvs, placement, gatesim, power, electrical, parasitics, corners, slack,
macros, ir, drc, mutants, exceptions, clocks, sdc, constrained, routing,
goals and record. The figures equal run r19's: setup +13.514 ps, hold
+2.730 ps, 92,366 synthesized cells, 13,483 um2 of cells, 721.5 mm of
wire, 153.39 mW, 66,265 timed endpoints with 18 exceptions over 7,061,
batch 3,628 cycles, drain latency 6 and 6.

3. A fourth mutant survivor
===========================

The mutant check passed, with four survivors where runs r19 and r20 had
three: 15, 17 and 102 as before, and 107 (control), a stuck-at-0 on
``u_front.u_sorter.g_stage[0].step_in`` in the sorter's collect logic. In
run r20 the check had proved mutant 107 equivalent; its model checker
(PDR, under a CPU-time limit that the sign-off command sets) ended then in
11.7 s. Here the same proof was still running at 21 s when the limit cut
it, so the check counted the mutant as a survivor. The bench did not
change between r20 and r23, and the design did not change, so the
difference lies in the proof's time under the load of section 1.

``signoff run signoff/invar_emb_eco.toml --only mutants -j 15`` was run
again alone on the machine afterwards; its result is in section 4.

4. Mutants alone
================

.. code-block:: text

   signoff run signoff/invar_emb_eco.toml --only mutants -j 15 --out build/signoff_r23_mutants

ran with nothing else on the machine, on the same folder, in 229 s:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 229 s
   SIGNOFF PARTIAL invar_emb_eco (not signed off): 1 passed; not run: lock, design, ...

Mutant 107 was proved equivalent again (its proof ended in 14.3 s), and
the survivors were 15, 17 and 102, as in runs r19 and r20. The check's
verdict on a hard equivalence proof thus depends on the machine's load:
a sign-off that is to be compared with a record should run alone.
