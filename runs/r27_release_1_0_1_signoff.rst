=========================================================
Run r27: release 1.0.1 laid out and signed off (record)
=========================================================

1. What ran
===========

Run r27 is release 1.0.1 (release 1.0's RTL with eco/mends_rtl.patch) laid
out on the frozen 532-row die, with the clock-fabric hold repair of commit
23a395b. It ran in the build folder of run r26: synthesis and the scan swap
were taken from there, since their inputs are unchanged (the stamps hash the
content of every input), and every stage from the floorplan on ran anew.

* ``make global-route THREADS=8`` on the working tree, whose only change to
  commit b0541ea was ``flow/global_route.tcl`` as committed in 23a395b.
* ``make signoff THREADS=8 RECORD=1`` on commit 23a395b: the rest of the
  build to GDS, ``signoff run signoff/invar_emb.toml -j 8 --record`` beside
  the hand-off views and the project's own checks at seven threads. Its
  runs/signoff.csv is committed in 130dbd7.

The release run (``make signoff THREADS=8 RELEASE=1`` on a clean clone with
an empty build folder) has not run for release 1.0.1.

2. The change against run r26
=============================

Run r26's routed block missed hold at FF by 2.15 ps on ``clk_fabric``
paths (``ahb_hwdata`` into descriptor row registers, and scan links between
rows), where the repair at global route had left at least +8.65 ps, while
``clk_core``'s worst hold on the extracted block was +7.04 ps.
``clk_fabric``'s tree spreads over about 160 ps at the tree stage, since the
clock gates of the descriptor rows are balanced coarsely against the free
branches, and its paths have over 800 ps of setup slack. The global-route
stage now repairs ``clk_fabric`` hold against a hold uncertainty 20 ps above
the constraints' 8 ps, and then reads the constraints again.

At global route this found 2,616 endpoints under the raised margin and
inserted 845 hold buffers, then 6 more for the scan inputs (area +1.0%):

.. code-block:: text

   [INFO RSZ-0046] Found 2616 endpoints with hold violations.
       0 |  0 |   0 | 0 |  +0.0% | -17.990 | -6781.904 | u_ahb_slave.g_table[2].row_count[4]_reg/D
   final |  0 | 845 | 0 |  +1.0% |  10.006 |     0.000 | u_ahb_slave.g_table[9].grad_base[26]_reg/SI
   [INFO RSZ-0032] Inserted 845 hold buffers.

On the extracted block ``clk_fabric``'s worst hold is now +20.5 ps
(``g_table[14].row_count[11]_reg`` to ``g_table[13].row_count[19]_reg``).

3. Build
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, scan swap
     - from run r26
     - 92,923 cells, 15,221 flops; LVT 7,613 (8.2%), RVT 85,310
   * - Floorplan, grid
     - 10 s, 97 s
     - 532 rows, die 291.60 x 145.80 um, core 287.28 x 143.64 um
   * - Placement
     - 1,067 s
     - setup +12.2 ps at SS on ``clk_core`` (flow estimate)
   * - Chain stitching
     - 75 s
     - 15,209 scan flops, chains of 1,901 and 1,902
   * - Clock trees and repair
     - 359 s
     - 102,136 cells, 3,252 hold buffers
   * - Global route and repair
     - 1,718 s
     - no overflow (27.8% of resources used; M2 46.5%, M3 41.8%); setup
       +14.59 ps, hold +10.03 ps (flow estimate)
   * - Detailed route
     - 3,991 s (router 59 min 38 s, peak 36.1 GB)
     - 28,303, 3,261, 1,870, 21, 3 and 0 violations
   * - Extraction, ECO stage, fill, GDS
     - 59 s, 211 s, 32 s, 19 s
     - ECO: setup +26.2 ps at SS, hold +3.1 ps at FF, no cell changed,
       rework not needed

The ECO stage's report (``reports/7_eco.txt``):

.. code-block:: text

   cells added                           0
   cells resized                         0
   nets rerouted                         0
   router runs                           0
   rework after the swaps         not needed

                           before        after
   setup WNS slow               26.2         26.2
   hold WNS slow                38.3         38.3
   setup WNS fast              179.3        179.3
   hold WNS fast                 3.1          3.1

The final netlist has 101,941 cells: LVT 5,655 (5.5%), RVT 96,286 (94.5%),
no SLVT, and the 16 macros.

4. Sign-off
===========

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  crossings    6 of 6 items passed, 209 s
   PASS  bench        16 of 16 items passed, 283 s
   PASS  coverage     3 of 3 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  rtl          6 of 6 items passed, 386 s
   PASS  lvs          7 of 7 items passed, 485 s
   PASS  gatesim      24 of 24 items passed, 806 s
   PASS  placement    4 of 4 items passed, 814 s
   PASS  grid         7 of 7 items passed, 822 s
   PASS  parasitics   3 of 3 items passed, 860 s
   PASS  electrical   13 of 13 items passed, 860 s
   PASS  slack        36 of 36 items passed, 865 s
   PASS  corners      11 of 11 items passed, 865 s
   PASS  power        4 of 4 items passed, 968 s
   PASS  ir           2 of 2 items passed, 1316 s
   PASS  macros       19 of 19 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1365 s
   PASS  mutants      2 of 2 items passed, 1451 s
   PASS  exceptions   3 of 3 items passed, 1788 s
   PASS  clocks       16 of 16 items passed, 1788 s
   PASS  sdc          21 of 21 items passed, 1791 s
   PASS  constrained  19 of 19 items passed, 1793 s
   PASS  routing      6 of 6 items passed, 2424 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS invar_emb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by the sign-off's ``slack`` check, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Worst hold path
   * - func, SS
     - +26.2
     - +38.3
     - ``queue_data[5][234]_reg`` to ``queue_data[7][236]_reg/SI``
   * - func, TT
     - +131.8
     - +18.5
     - the same
   * - func, FF
     - +179.4
     - +3.1
     - ``address_queue[1][28]_reg`` to ``rrsp_data[96]_reg/SI``
   * - shift, FF
     - +4,681.4
     - +3.1; output hold +1.4
     - ``g_table[8].grad_base[12]_reg`` to ``scan_out[7]`` (output hold)

The worst setup path at SS is ``u_staging.g_read_select[7].read_bank_reg``
to ``g_slice[7].u_slice.u_add_low.s0_shift_ba[0]_reg``. The recorded
``hold_slack_ns`` (0.001426) is the output hold of ``scan_out[7]`` in
``shift`` at FF.

Other figures of the sign-off: utilization 55.3%, cell area 13,766.7 um2,
wire 716,831 um and 1,029,300 vias, power 153.7 mW (macros 114.4 mW), IR drop
1.81% (12.7 mV), DRC 0, clock skew 72.1 ps, port skew 46.2 ps, clock slew
38.1 ps, 1,542 crossings.

The ``crossings`` check now runs on release 1.0.1: its synchronizer entry
passes with five single-bit crossings, the enable return
``u_control.enable_ack_reg`` among them.

Mutants: 28 of 30, 18 of 20 control. Survivors 14, 17, 101 and 106, as in
run r26: the check again did not prove mutant 106 equivalent. It ran beside
the hand-off views and own checks at seven threads.

5. Own checks
=============

All 17 steps of ``make signoff`` passed: build, views (453 s), views check
(643 s), views refuse, Vt count, scan shift (15,209 scan flops on 8 chains),
scan refuses, four-state, four-state refuses, floorplan, clock report,
paths, exceptions, exceptions refuse, hold report, mutant proofs and the
sign-off.

Clock report at FF on the final database (extracted):

.. code-block:: text

   clock      registers     min ps    mean ps     max ps    skew ps    port regs      port ps   bound ps
   clk_core       13636      185.3      219.5      260.9       75.6         1523         41.3       55.6
   clk_fabric      1602      115.8      133.8      170.3       54.6         1524         36.5      125.0

The hold report gives the macros' clock lead over the registers at FF as a
mean of 14.2 ps (least 5.8, most 34.3) against the plan's 30 ps.

6. Rebuild from an empty build folder
=====================================

``make gds THREADS=8`` then ran on a clean clone of commit cb70ddf (which
holds this run's runs/signoff.csv) with an empty build folder, from 00:46 to
02:49. Its synthesized netlist, the global-route repair report, the ECO
stage's report, ``8_final.def`` and ``8_final.v`` are the same byte for byte
as run r27's, and the router's passes left the same counts (28,303 to 0).
``7_route_slow.spef`` differs only in its ``*DATE`` line. ``8_final.gds`` has
the same size and differs in 1,208 bytes, the first at byte 16, in the
library header where the stream's date lies; the other bytes were not traced.
Stage times: floorplan 73 s, placement 926 s, stitching 68 s, tree 270 s,
global route 1,365 s, detailed route 4,275 s.

The sign-off of that clone with ``RELEASE=1`` was not started, since it
takes about 52 minutes and would have run past the session's landing time.
The clone's build folder stays under /var/cache for the next session.

7. Not run, and next
====================

The release sign-off (``make signoff THREADS=8 RELEASE=1`` on a clean clone)
has not run: on this machine the build takes about 2 hours 10 minutes and
the sign-off 52 minutes. Until it runs, release 1.0.1 is signed off by this
run with ``--record`` only; section 6 shows that the layout rebuilds from an
empty folder to the same DEF and netlist.
