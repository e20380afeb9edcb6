===================================================================
Run r20: ECO bench, two masters and the pool flags in a core reset
===================================================================

1. What changed
===============

Two findings of the status-register review had no run: a second AHB master
that reads STAT_PERIOD between another master's two reads (Invar-EMB Design
Review, section 5, finding 33), and ``east_pool_last`` and
``east_pool_avail`` in the first cycles of a core reset (finding 32). A
third bench patch, eco/status_registers_bench_masters.patch, adds both to
the ECO bench. It changes tb/ only, so the ECO's synthesis, database and
figures are those of release 1.1 (run r19).

The sign-off command's ``design`` check allows at most twelve bench runs,
and a thirteenth run ``two_masters`` was refused (``fail bench/runs: 13
runs (at most 12)``), so the new checks went into two existing runs:

* ``memory_wait`` ends with the two-master sequence. The bench's one AHB
  port plays master A and master B, as an interconnect serializes their
  transfers at the slave. B reads STAT_PERIOD between A's two reads after a
  later batch has finished, A's STAT_WAIT then carries B's batch, and A's
  pair read again as the integration notes' sequence gives it is coherent
  and equals the bench's exact period and wait. The three in-turn orders of
  the Invar-EMB Interface, section 4, are read on one copy, across a
  refresh and across a finish. To place the reads, batches 12 to 14 of the
  run are now sent one at a time where they went back to back; back-to-back
  batches are still read in the other runs.
* ``core_reset`` takes a core reset with beat 127 of forward batch 6's
  drain due in its first cycle, and one in forward batch 7 while
  ``east_pool_avail`` is high and a strobe is held. Each run checks the
  links low from edge e0 + 1, both flags low from e0 + 2 to the end of the
  reset, and ``east_pool_last`` counted only with ``east_pool_valid``. The
  two resets come before the reset in batch 8's gradients, so batches 9 to
  11 still finish after the last reset in traffic, and all three are now
  read (two were before). Batches 6 and 7 no longer finish, so the run
  drains four batches where it drained six.

A first version of the patch put the two resets after batch 8, so that no
batch finished after a reset in traffic, and ``core_reset`` then passed on
release 1.0's RTL. The reorder above restored the failure there.

The run showed ``east_pool_last`` rising without valid in the cycle from
e0 + 1, where the Invar-EMB Interface, section 6.1, said that the flags keep
their values. The interface now says that they show what the drain
registered at edge e0 + 1.

2. Checks seen to fail
======================

Each new check failed on a scratch edit of the bench or of a copy of the
patched RTL, none committed:

.. list-table::
   :header-rows: 1

   * - Edit
     - Failure
   * - Flag window from e0 + 1
     - ``core_reset``: last flag and avail flag high at e0 + 1
   * - Last-beat reset 23 cycles early
     - ``core reset after 104 pooled beats of batch 6, not 127 (scenario)``
   * - Avail reset 8 cycles late; strobe arriving with avail
     - the avail scenario check, in each case
   * - Final refresh wait removed; an extra reset in batch 9
     - ``2 status reads for 3 batches``; ``batch 9 did not finish``
   * - RTL: ``east_pool_valid`` not gated, avail cleared a cycle late,
       ``east_pool_last`` not reset
     - ``core_reset``, at the first-cycle check and at e0 + 2
   * - RTL: the first STAT_PERIOD read keeps the capture
     - ``memory_wait`` only, at the new checks (the earlier bench could
       not tell first-read-wins from last-read-wins)
   * - RTL: STAT_WAIT returns the live copy
     - ``memory_wait``, at the refresh checks old and new

With the two bench patches on release 1.0's RTL, all twelve runs fail, as
the design review states; ``core_reset`` fails on batches 1, 2 and 3 after
the reset in batch 8.

3. Sign-off of the bench
========================

In run r19's clone, taken to commit 27f7e88, ``make status-eco-src`` applied
the three patches (synthesis stayed up to date, since the RTL did not
change), and

.. code-block:: text

   signoff run signoff/invar_emb_eco.toml --only lock,design,bench,gatesim,coverage,mutants -j 15 --out build/signoff_post

ran on run r19's synthesized and final ECO netlists in 239 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 80 s
   PASS  gatesim      24 of 24 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 236 s
   SIGNOFF PARTIAL invar_emb_eco (not signed off): 6 passed; not run: size, equiv, ...

Lines 100% (1,125), branches 99.8% (507 of 508); mutants 28 of 30 and 19 of
20 control, survivors 15, 17 and 102 as in release 1.1. The gate-level bench
passed every run on both netlists from the four start states. The other
checks were not run again, since no input of theirs changed; the whole
sign-off with ``--release`` on this commit was not run.
