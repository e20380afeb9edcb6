=========================================================
Run r26: release 1.0.1, first layout of the mended RTL
=========================================================

1. What ran
===========

Release 1.0.1 is release 1.0's RTL with eco/mends_rtl.patch, laid out anew.
Run r26 is ``make gds THREADS=8`` from an empty build folder on the working
tree of commit f021ae9 (the mend patch and the constraints of that commit,
and the comment-only change of ``flow/cts.tcl`` merged before the tree stage
started). The machine has 15 cores and 48 GB, and ran placement 2.3 times and
the detailed route 2.8 times slower than the machine of run r14.

A first build with the first version of the mend (run r26a) was stopped at
global route, once the review of the mend had shown that its pending enable
could lose its clear behind a CTRL write (Invar-EMB Design Review, section 6,
finding 36). Nothing of run r26a is used.

Beside the build, the sign-off command ran on the patched sources (``--only
lock,design,bench,mutants,coverage -j 4``, with the bench patch of commit
60112b1), and after placement in early mode on ``5_scan_chains.odb``.

2. Sources
==========

.. code-block:: text

   PASS  bench        16 of 16 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 562 s
   figures: bench_batch_cycles=3628 bench_sort_lanes=4 bench_drain_latency_max=6 bench_drain_latency_min=6

Lines are 100% covered (1,081), branches 99.8% (492 of 493; the one left is
an else branch of the run merger). The mutant draw is the
one of release 1.0: 28 of 30 caught, 18 of 20 control mutants caught. The
survivors are 14, 17 and 101, as in release 1.0, and 106, which the check
proved equivalent in run r14 but not here ("0 others proved equivalent"). The
check ran beside the detailed route, and a proof that runs out of its time
counts as a survivor. The project's own proofs (``make prove-mutants``, run
after the build was stopped, 346 s) pass on release 1.0.1's RTL:

.. code-block:: text

   PASS mutant_106_sorter        proved, as expected
   PASS mutant_106_merger        proved, as expected
   PASS mutant_14_masked         proved, as expected
   PASS mutant_101_masked        proved, as expected
   PROOFS PASS

and every control mutant of the proofs differs, as expected.

3. Build
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 147 s
     - 92,923 cells, 15,221 flops, 20,266.9 um2 (release 1.0: 91,332 cells)
   * - Scan swap, floorplan, grid
     - 122 s
     -
   * - Placement
     - 1,198 s
     - setup +13.6 ps at SS on ``clk_core`` (flow estimate)
   * - Chain stitching
     - 74 s
     - 15,209 scan flops, chain 0 of 1,902 and seven of 1,901, one lockup
       latch
   * - Clock trees and repair
     - 291 s
     - 102,295 cells, 3,234 hold buffers
   * - Global route and repair
     - 630 s
     - no overflow, setup +18.87 ps, hold +8.65 ps (flow estimate)
   * - Detailed route
     - 5,082 s (router 1 h 18 min 40 s, peak 36.4 GB)
     - 27,443, 3,194, 1,817, 34, 6, 6 and 0 violations
   * - Extraction
     - 50 s
     -
   * - ECO stage
     - stopped
     - see below

The synthesized netlist has 1,591 cells more than release 1.0's, for about
50 new flops and their logic. The first build's synthesis of the first mend
gave 91,384 cells, so most of the difference is synthesis taking a different
course over the whole block, not the mend.

4. ECO stage
============

On the routed and extracted block the ECO stage found:

.. code-block:: text

   eco: after the Vt swaps, setup 9.089617983531403 ps, hold -2.1539436986820006 ps, 0 slew violations, rework run
   [INFO RSZ-0046] Found 45 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 42 hold buffers.

The worst hold paths at FF were ``ahb_hwdata[5]`` into
``u_ahb_slave.g_table[7].row_count[5]_reg`` (-2.15 ps) and into
``g_table[5].row_count[5]_reg`` (-1.68 ps), and the scan link
``g_table[14].grad_base[6]_reg`` to ``g_table[12].grad_base[6]_reg``
(-1.53 ps). Release 1.0's routed block had +1.4 ps. The hold repair at global
route, with a margin of 10 ps, had left +8.65 ps in the flow's estimate.

The rework inserted 42 hold buffers and rerouted the changed nets. The router
left 494 and then 432 violations (most of them M1 and M2 metal spacing, 16 to
17 minutes a pass at 37 to 39 GB) and then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_status_xfer.held_status\[36\]_reg/SE does not have access point

The stage then cleared the named nets and routed again, as it is written to,
and the first pass of that attempt left 953 violations. The run was stopped
there at 20:31, to land the work of the session within its time, so run r26
has no final database.

5. Outline
==========

The floorplan sized the core for 52% utilization from the scan netlist's
area, and relied on ``CORE_ROWS`` to fix it once the RTL was frozen, which no
setting did. Release 1.0's netlist gave the frozen 532 rows by itself. Release
1.0.1's, about 1% larger, gave 534, so run r26 was built on a die of 292.68 x
146.34 um instead of 291.60 x 145.80 um. The CI run on the landing commit
found it:

.. code-block:: text

   FAIL  outline_frozen         die 292.68 x 146.34 um against 291.60 x 145.80 um
   PASS  utilization            51.9% (12699 um2 cells + 8871 um2 macros over 41576 um2) against 52.0 +- 3.0%

``CORE_ROWS`` now defaults to 532 (commit b0541ea), so the
next build of release 1.0.1 keeps the frozen die, at about 52.3%, and differs
from run r26 from the floorplan on. Run r26's timing figures are therefore
those of a layout that release 1.0.1 will not have.

6. Not run, and next
====================

No final database exists, so the whole sign-off, the hand-off views, the own
checks on the final database and the release pair have not run for release
1.0.1. The layout picture in runs/ is still release 1.0's.

The hold miss is a cause to remove before the detailed route, not in the
rework: the hold repair at global route must leave enough margin that the
routed block holds hold without new cells, as release 1.0's did. The worst
hold slack fell from +8.65 ps in the estimate after global route to -2.15 ps
on the extracted block.
