===================================================================
Run r13: make signoff from an empty build folder, SIGNOFF PASS
===================================================================

1. What ran
===========

Run r13 is ``make signoff THREADS=8 OWN_THREADS=7 RECORD=1 RELEASE=1`` on a
clean clone of commit 950ce21 with an empty build folder. The build ran
every stage from synthesis to GDS on the committed flow, and the views and
the project's own checks ran on its database. The machine has 15 cores and
48 GB.

The sign-off command refused the run's arguments at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``--release`` compares the run's figures with the committed
runs/signoff.csv, so it cannot stand beside ``--record``, which writes that
file. ``make signoff`` passed both when RECORD=1 and RELEASE=1 were given
together, and so counted 16 steps passed and 1 failed. The script now
refuses the pair before the build (commit ce67571). Once the build had
finished, ``signoff run signoff/invar_emb.toml -j 8 --record`` ran by hand on
the same database in the same checkout, beside the own checks, and ended
after 1,017 s with:

.. code-block:: text

   SIGNOFF PASS invar_emb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote runs/signoff.csv, which commit 2332393 holds. The release run,
which compares its figures with that record, is run r14.

An earlier try of the same command, on a clean clone of commit 9278e29
(r13a), built the block to GDS in 11,056 s on the machine of the runs before
it, with every stage's figures equal to run r12's: the first router pass
left 28,698 violations, the detailed route took 1 h 48 min 48 s with a peak
of 35.6 GB, and the ECO swapped no cell. That machine was shut down while
the sign-off command ran, and its build folder and logs went with it. The
figures above were read off its logs while it ran. Commits 21a5f24 and
950ce21, between r13a and r13, touch only the mutant proofs and the
placement picture, which no stage reads.

2. Stage figures
================

Every stage ran at eight threads. Run r13's machine is faster than the
one of runs r10 to r13a: the same stages took about a third of the time,
and the stage figures are the same as run r12's wherever both report
them.

.. list-table::
   :header-rows: 1

   * - Stage
     - r13 time
     - r13a time
     - Result (r13)
   * - Synthesis
     - 69 s
     - 257 s
     - 91,332 cells
   * - Scan swap, floorplan, grid
     - 56 s
     - 171 s
     - die 291.60 x 145.80 um, 51.8%
   * - Placement
     - 566 s
     - 1,495 s
     - +14.6 ps (placement estimate)
   * - Chain stitching
     - 35 s
     - 120 s
     - 8 chains of 1,895 flops
   * - Clock trees and repair
     - 149 s
     - 525 s
     - 2,417 hold buffers
   * - Global route and repair
     - 290 s
     - 1,010 s
     - no overflow, 871.4 mm, 191 slew violations repaired, 383 hold
       buffers
   * - Detailed route
     - 2,010 s
     - 7,148 s
     - 0 violations, 704.1 mm, 998,406 vias (sign-off count), peak
       36.3 GB
   * - Extraction, ECO, fill, GDS
     - 111 s
     - 313 s
     - no cell changed; setup +5.2 ps at SS, hold +1.4 ps at FF on the
       flow's extraction; 97,008 cells, 13,327.6 um2
   * - Whole build (``make gds``)
     - 3,290 s
     - 11,056 s
     -

The ECO's report:

.. code-block:: text

   cells resized                         0
     of which Vt swaps                   0
   rework after the swaps         not needed
   slew drivers taken to LVT             0
   slew violations after swaps           0

                           before        after
   setup WNS slow                5.2          5.2
   hold WNS slow                27.5         27.5
   setup WNS fast              229.4        229.4
   hold WNS fast                 1.4          1.4

3. Detailed-route time and memory
=================================

The router's passes compare with runs r10 and r12 as below. Run r13's
passes are run r12's to the marker; only the time differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
     - r13
   * - Violations after each pass
     - 32,945, 4,092, 2,642, 70, 11, 11, 0
     - 28,698, 3,090, 1,662, 42, 1, 1, 0
     - 28,698, 3,090, 1,662, 42, 1, 1, 0
   * - Pin access
     - not recorded
     - not recorded
     - 1 min 54 s, 2.2 GB
   * - First pass
     - 51 min 34 s
     - 35 min 12 s
     - 11 min 4 s
   * - Detailed routing
     - 2 h 56 min
     - 2 h 4 min
     - 30 min 45 s
   * - Stage
     - 3 h 8 min
     - 2 h 13 min
     - 33 min 30 s
   * - Peak memory
     - 35.9 GB
     - 35.8 GB
     - 36.3 GB

The aim of about 90 minutes is met on this machine, but by the machine and
not by the flow: on the earlier machine the same route took 1 h 48 min 48 s
(r13a). The memory aim of under 24 GB is not met.

The router's memory after each step of run r13 was 2.2 GB after pin access,
3.6 GB after track assignment, then 10.8 GB at a tenth of the first pass,
21.3 GB at a fifth, 25.8 GB at three tenths and 31.9 GB at its end. It rises
fastest at the start of the first pass, while the eight workers route their
first regions, and hardly at all in the later passes. What holds it was not
found; two trials on its cause are section 3.1. They show that it does
not come from the number of threads.

The router wrote its markers after each pass from the second on (the files
``7_route_drc.rpt-N.rpt``); the first pass's 28,698 markers were not
written. The 3,090 markers left after the second pass lie as below: 1,635
on M2, 1,118 on M3, 214 on M4, 64 on V3 and the rest spread over the other
layers. By kind: 1,190 end-of-line keep-outs, 729 metal spacing, 673
rechecks, 233 end-of-line spacing, 175 shorts, 89 cut spacing and one cut
short. Of these, 836 involve a supply net, 2,134 a net that the flow's
buffers made (named ``netN``) and 1,622 a net of a unit. Counted in 30 um squares of the die
(west to the left, north at the top), they spread over the whole core
rather than gather at the macros or the adder array:

.. code-block:: text

       7     2    68    13    11    60    88   110     0     0
       5    75   161    88    48    66   124    95    59     3
       0    96   179   138   104    34    44    61    67    52
      22    81    73    64    91    33    73   127    64    42
      23    17   120    35   100    64    64    68    34    37

The densest squares (161, 179 and 138) lie west of the centre, where the
sorter, merger, dedup logic and the west end of the adder array meet, and
the rest of the adder array holds 30 to 130 per square. The
router's work after the first pass is therefore pin access on M2 and M3 at
the cells, spread with the cell density, and not a region that placement
could clear.

.. _r13-probe:

3.1 Trial on the router's memory
--------------------------------

The memory rises while the workers route their first regions and then
stays, which fits either memory that each worker thread's allocator keeps
after its region is done, or data that the router keeps for the whole
design. One trial was run on the first: the router alone on run r13's
global-route database, in a session of its own with the first pass only
(``-droute_end_iter 1``) at eight threads, with the C library's allocator
held to two arenas (``MALLOC_ARENA_MAX=2``) so that the threads share their
freed memory. Pin access then ran at about four of the eight cores and had
done 20,000 of its 68,256 groups after 8 min 30 s, against the whole pin
access in 1 min 54 s on run r13, at the same 2.1 GB. The trial was stopped
there, before the routing passes, so that the release run could start; it
shows that capping the arenas costs far more time than the route has to
spare, and it says nothing yet about the memory of the passes.

A second trial, after run r14, ran the same session with the stock
allocator at four threads in place of eight. (With ``-droute_end_iter 1``
the router ran two passes, the first and the second.) Its memory at each
tenth of the first pass matches run r13's at eight threads:

.. list-table::
   :header-rows: 1

   * - Part of the first pass
     - Eight threads, run r13 (GB)
     - Four threads, trial (GB)
   * - a tenth
     - 10.8
     - 10.1
   * - a fifth
     - 21.3
     - 20.5
   * - three tenths
     - 25.8
     - 25.0
   * - the whole pass
     - 31.9
     - 31.6
   * - peak, first two passes
     - 36.3
     - 33.9

The two passes left 28,698 and 3,090 violations, as at eight threads, and
took 17 min 35 s and 20 min 14 s against 11 min 4 s and 11 min 20 s. The
process's largest resident size was 34.7 GB. The memory therefore does not
scale with the number of threads: it is data that the router keeps for the
whole design, and most of it is built while the first fifth of the first
pass's regions are routed. Fewer threads would not bring the route under
24 GB. Which data the router holds, and why those regions add so much, was
not found; reading the router's own memory use needs a build of it with
profiling, which was not done.

4. Sign-off figures
===================

The worst figure of each timing check, from the report of the ``--record``
run (slack in ps):

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +5.2 (accumulate loop, ``pool_rounded`` of slice 4)
     - +168.1
     - +229.8
   * - Output setup, ``func``
     - +30.2 (``west_sadd_data[207]``)
     - +187.0
     - +269.2
   * - Hold, ``func``
     - +27.3
     - +15.2
     - +1.4 (``grad_data`` into the register file of slice 7)
   * - Output hold, ``func``
     - +109.8
     - +74.4
     - +54.0
   * - Setup, ``shift``
     - +4,440.8 (lockup latch to ``u_status_xfer.request_reg``)
     - +4,586.0
     - +4,665.9
   * - Hold, ``shift``
     - +33.7
     - +15.2
     - +1.4
   * - Output hold, ``shift``
     - +59.8
     - +24.2
     - +3.7 (``scan_out[7]``)

The other checks gave these figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - no slew or capacitance over its limit; worst slew 0.304 ns at
       ``g_slice[6].u_slice.write_data[16]_1/B`` (SS, limit 0.32 ns);
       every port meets a buffer
   * - ir
     - VDD 1.54%, VSS 1.54% (10.8 mV, at the register files of adder slices
       6 and 2)
   * - clocks
     - clock-pin slew 30.6 ps at TT (limit 60); port registers within
       31.3 ps of the mean at SS for ``clk_core`` (limit 55.6) and 13.9 ps
       for ``clk_fabric`` (limit 125); mean arrival 337.1 ps and 197.9 ps at
       SS
   * - routing
     - 0 opens of 97,984 signal nets, 0 shorts, 0 rule violations, no net
       above M7; 704.1 mm of wire
   * - drc
     - passes; the deck ran on 90 of the die's 450 windows
   * - lvs
     - passes; 0 opens of 97,986 nets, 0 shorts, every one of 1,548 ports
       labelled
   * - exceptions
     - 18 exceptions, each with a reason and a matched path; 6,611 of
       65,401 timed endpoints under one
   * - power
     - 153.1 mW on the workload at TT (an estimate, section 4.1)
   * - goals
     - ``batch_cycles`` 3,628 (ratio 0.907), ``drain_latency_max`` and
       ``_min`` 6, ``die_area_um2`` 42,515
   * - coverage
     - lines 100% (1,075 of 1,075), branches 99.8% (491 of 492)
   * - mutants
     - 28 of 30 caught (bar 85%), 19 of 20 control mutants caught with one
       more proved equivalent by the check itself (bar 70%); survivors 14,
       17 and 101
   * - gatesim
     - every bench test passes on the synthesized and the final netlist
       from each seed

The mutant check's own proof of mutant 106 finished on this machine, so
106 counts as equivalent and no longer as a survivor.

4.1 Power
---------

The ``power`` check gives 153.1 mW: 84.6 mW internal, 12.4 mW switching and
2.1 mW leakage from the cells' and macros' Liberty (99.1 mW together), and
54.0 mW more, which is the specification's macro power (``power.macro_mw``)
added on top. The macros' Liberty already carries 60.4 mW of their power,
so the macros are counted twice, and the total is high by up to the 54.0 mW
added. The ``ir`` check draws the same sum at each macro (a register file
carries 5.0 mW from Liberty and 8.5 mW in the drop), so its drop is
pessimistic too. Neither check fails, so there is no open row to list; the
README and the Invar-EMB Integration Notes, section 8.5, say so.

5. Own checks
=============

``make signoff`` ran the views and own checks beside the sign-off command at
seven threads. Each passed; times in seconds.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make views``
     - 143
     - GDS, abstract LEF, Liberty and SPEF at SS, TT and FF (one session a
       corner), netlist, SDC of ``func`` and ``shift``; LVT 5,205 cells
       (5.4%, 699.2 um2), RVT 91,803 (94.6%, 12,628.4 um2), SLVT 0,
       16 macros 8,870.6 um2
   * - ``make check-views``
     - 277
     - every port group at every corner within 0.0002 ps of the block's
       own timing
   * - ``make test-check-views``
     - 5
     - refused the three damaged views
   * - ``make check-vt-all``
     - 58
     - no SLVT or SRAM-Vt cell in any netlist of the run
   * - ``make scan-sim``
     - 92
     - 15,160 scan flops on 8 chains shift their pattern to ``scan_out``
   * - ``make test-scan-sim``
     - 92
     - a cut chain fails (chain 7, 97 of 200 bits wrong)
   * - ``make four-state`` and ``test-four-state``
     - 1
     - 0 unknown control outputs in 400 core cycles after reset; 3,742
       without a reset, which fails
   * - ``make check-floorplan``
     - 1
     - 23 items pass
   * - ``make clock-report``
     - 136
     - passes at SS, TT and FF; table below
   * - ``make path-report``
     - 119
     - section 6
   * - ``make exception-report`` and its failure test
     - 65 and 33
     - every exception matched; the test refused an unmatched and an
       unparsed line
   * - ``make hold-report HOLD_DB=8_final``
     - 91
     - 2,800 hold buffers, each in the class of its worst path: 28 on
       macro data inputs, 875 on scan links, 1,896 on port inputs, 1
       between registers (8 lie on the paths of two classes)
   * - ``make prove-mutants``
     - 148
     - ``PROOFS PASS``: mutants 14, 101 and 106 proved, each control
       mutant differs

``make unit-count`` ran afterwards on the same database: 97,024 instances
with the 16 macros (Invar-EMB Specification, section 2.1).

The clock report (late arrivals with the 5% derate, ps; the port spread is
that of the port registers about their mean):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion, min to max
     - skew
     - port spread (bound 55.6)
     - ``clk_fabric`` insertion
     - skew
     - port spread (bound 125)
     - worst clock-pin slew
   * - SS
     - 309.6 to 397.3
     - 87.7
     - 34.3
     - 199.4 to 229.3
     - 29.9
     - 15.2
     - 49.0
   * - TT
     - 229.2 to 304.5
     - 75.3
     - 32.3
     - 145.9 to 171.8
     - 25.8
     - 14.0
     - 34.7
   * - FF
     - 184.3 to 253.3
     - 69.0
     - 31.6
     - 115.0 to 139.8
     - 24.8
     - 13.2
     - 29.1

The own report's worst clock-pin slew counts the macros' clock pins (49.0 ps
at a register file's ``rclk`` at SS); sign-off's ``clocks`` check counts the
register clock pins at TT (30.6 ps). Against run r11, the root buffer on
``clk_fabric`` cut its skew from 69.4 to 29.9 ps at SS. The ``clk_core`` skew
rose from 69.2 to 87.7 ps; the cause was not examined.

The hold report put the macro clock pins ahead of the register mean by
14.1 ps on average at FF (-0.5 to 33.7 ps), and by 21.3 ps at SS, against the
planned 30 ps; 6 of the 24 macro clock pins lie within 10 ps of the plan at
FF. The tree stage schedules them on SS arrivals.

6. Worst paths
==============

``make path-report`` took the worst path of each class from the final
database with the views' SPEF and sign-off's constraints, one mode and corner
a session. The worst agrees with sign-off (+5.2 ps setup, +1.4 ps hold).
Setup of ``func`` at SS (slack in ps, then the endpoints of the class):

.. code-block:: text

   class                                  slack ps endpoints
   accumulate loop                             5.2      8321
   staging read to adders                     28.1       759
   adder array                                28.5      9964
   output west_sadd                           30.2       547
   scatter-add port registers                 38.1       582
   translation                                39.1       818
   input west_sadd                            42.2       527
   sorter lanes                               53.3       896
   staging                                    55.6      2239
   input west_rreq                            63.6        78
   input west_id                              66.4        98
   merger loop                                67.4       870
   output east_grad                          116.8         1
   ID ingress                                117.9       392
   output east_pool                          126.4       259
   dedup                                     130.9       880
   other u_back                              145.5      1157
   output west_id                            157.4         1
   output west_rreq                          171.3        39
   gradient ingress                          191.8        28
   drain read                                205.9        48
   control and status                        242.3       402
   input west_rrsp                           279.1       263
   input east_grad                           303.4       258
   input east_drain                          313.0         1
   other                                     451.9         1
   crossing clk_fabric to clk_core           486.8        62
   other u_front                             573.5         2
   output scan                               750.9         8
   input scan                                801.1         8
   input ahb                                 840.3      1592
   read-request port registers               900.1        39
   other u_reset_sync                        965.5         1
   input rst_core_n                          979.2         2
   output ahb                               1102.9        34
   AHB slave                                1352.1      1581
   crossing clk_core to clk_fabric          2227.1        67

What limits the worst classes:

* Accumulate loop (+5.2 ps). The rounding of a pooled sum in slice 4:
  ``select_a_q`` through the OR tree over the written flags to the
  ``pool_rounded`` register.
* Staging read to adders (+28.1 ps). A staging macro's read into the
  exponent compare of slice 3, after the hop from the south-west.
* Adder array (+28.5 ps). ``cur_sample`` selects the operand of every
  slice, a fanout across the array.
* ``west_sadd`` outputs (+30.2 ps). With the port buffers at their pins the
  long wire stands before the buffer, inside the block's own budget.
* Scatter-add port registers (+38.1 ps). ``queue_read`` selects one of
  eight queue words for the port registers across the adder array.
* Sorter lanes (+53.3 ps) and merger loop (+67.4 ps). The key compare and
  the select of the winning key, and the merger's pointer into its macro
  address.
* Drain read (+205.9 ps). Its worst endpoint is the reset into
  ``active``.
* Crossings: ``clk_fabric`` to ``clk_core`` +486.8 ps against a bound of
  one core period.

The worst hold of ``func`` at FF, by class:

.. code-block:: text

   class                                  slack ps endpoints
   adder array                                 1.4      9276
   scatter-add port registers                  5.0      1093
   dedup                                       5.7       880
   accumulate loop                             5.9      9766
   AHB slave                                   5.9      1581
   other u_back                                6.4      1195
   control and status                          6.7       470
   translation                                 8.1       818
   ID ingress                                  9.1       394
   input ahb                                   9.3      1524

The worst hold is ``grad_data`` into a register file's write data (+1.4 ps):
the macro's typical-only 50 ps hold, with its clock pin 0.5 ps behind the
register mean at FF. Most of the others are scan links (``SI`` pins), with
the dedup map's write data (+5.7 ps) and one functional register pair in the
adder (``s1_nan`` to ``s2_nan``, +5.9 ps), all at the hold repair's floor.

7. Not run
==========

* The release bars (``--release``) did not run on this database; that is
  run r14.
* The ECO's rework path (sizing and buffers, with a reroute) did not run,
  since the ECO found nothing to change.
* Detailed routing with its markers after the first pass was not run, so
  the first pass's 28,698 violations are not placed by region.
