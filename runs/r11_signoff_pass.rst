=========================================================
Run r11: whole sign-off of the ECO database, SIGNOFF PASS
=========================================================

1. What ran
===========

Run r10's build folder was kept. With the ECO of commit dacafa8, which takes
each driver over the slew limit to its LVT flavour, ``make gds THREADS=8`` at
commit d4586d5 ran the ECO, fill and GDS again on run r10's routed database
(7 minutes 10 seconds, 58 seconds and 33 seconds). No earlier stage ran. The
ECO found setup and hold met on the extracted parasitics and took the seven
``west_sadd_data`` port buffers over 0.32 ns to ``BUFx2_ASAP7_75t_L``, with
no cell moved and no wire changed.

.. code-block:: text

   cells resized                         7
     of which Vt swaps                   7
   rework after the swaps         not needed
   slew drivers taken to LVT             7
   slew violations after swaps           0

The whole sign-off then ran twice on that database.

* r11a, at commit d4586d5 with eight jobs. While it ran, the crossing
  exceptions were moved out of ``invar_emb.sdc`` in the same checkout. The
  ``exceptions`` check, which ran after the edit, read the new file against
  the line numbers of the old one and found four exceptions without a
  reason. It failed on that alone, with 27 checks passed. The failure came
  from editing the inputs of a running check, not from the design, and the
  run counts for nothing.
* r11b, at commit e812d14 with ten jobs, on the same database with the
  constraints of that commit. It ended with the line below after 56
  minutes.

.. code-block:: text

   SIGNOFF PASS invar_emb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The constraints of commit e812d14 differ from those that built the database
only in where the crossing exceptions stand. For the flow they are the same
exceptions in ``flow.sdc`` instead of ``invar_emb.sdc``. For sign-off the
crossings of ``shift`` now end only on the receivers of the functional
crossings, so that the scan step through the lockup latch and
``scan_out[7]`` are timed in ``shift``, and two hold false paths that
removed no check were dropped.

2. Sign-off figures
===================

The worst figure of each timing check is listed below, from the run's
report. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +11.2 (staging macro read into adder slice 1)
     - +156.0
     - +218.7
   * - Output setup, ``func``
     - +127.0 (``west_sadd_data[393]``)
     - +235.4
     - +287.8
   * - Hold, ``func``
     - +23.1
     - +9.2
     - +1.0 (AHB descriptor scan link)
   * - Output hold, ``func``
     - +109.3
     - +75.3
     - +54.6
   * - Setup, ``shift``
     - +4,440.7 (lockup latch to ``quiet_count[0]``)
     - +4,577.5
     - +4,656.1
   * - Hold, ``shift``
     - +23.5
     - +9.2
     - +1.0
   * - Output hold, ``shift``
     - +75.5 (``scan_out[7]``)
     - +29.9
     - +5.0

The other checks gave these figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - no slew or capacitance over its limit; worst slew 0.313 ns at
       ``output1300/Y`` (SS, limit 0.32 ns)
   * - ir
     - VDD 1.54%, VSS 1.54% (10.8 mV, at the register files of adder slices
       6 and 2)
   * - clocks
     - clock-pin slew 40.9 ps at TT (limit 60); port registers within 20.1 ps
       of the mean at SS for ``clk_core`` (limit 55.6) and 43.8 ps for
       ``clk_fabric`` (limit 125)
   * - routing
     - 0 opens of 98,389 signal nets, 0 shorts, 0 rule violations, no net
       above M7
   * - drc
     - passes; the deck ran on 90 of the die's 450 windows
   * - exceptions
     - 18 exceptions, each with a reason and a matched path; 6,611 of 65,401
       timed endpoints under one (9,479 with the constraints of run r10)
   * - power
     - 153.1 mW on the workload at TT (macros at the specification's
       figures, an estimate)
   * - goals
     - ``batch_cycles`` 3,628, ``drain_latency_max`` and ``_min`` 6,
       ``die_area_um2`` 42,515
   * - mutants
     - pass, with survivors 14, 17, 101 and 106; 106 is proved equivalent
       by ``make prove-mutants`` (Invar-EMB Design Review, section 4)

``--record`` wrote runs/signoff.csv from r11b.

3. Own checks
=============

The project's own checks ran by make on the same database at four threads,
beside run r12's detailed route, with every stage's files named as old so that
no stage ran again. Each result below is from that run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make views``
     - GDS, abstract LEF, Liberty and SPEF at SS, TT and FF (one session a
       corner), netlist, SDC of ``func`` and ``shift``, LVT/RVT split; 532 s
   * - ``make check-views``
     - first run failed with 48 misses: the Liberty views had a hold arc on
       each ``scan_in`` pin, which the block's own timing does not have,
       since commit e812d14 had dropped the hold false path from
       ``scan_in`` in ``func``. ``views.sdc`` now drops those arcs itself;
       see section 3.1
   * - ``make test-check-views``
     - passes: the check refused the three damaged views
   * - ``make check-vt-all``
     - first run reported the Vt counts of run r10's final netlist, which
       make took as current once the stage files were named as old. Run
       again on the written netlists: 97,434 cells, LVT 5,413 (5.6%), RVT
       92,021 (94.4%), no SLVT or SRAM-Vt cell in any netlist
   * - ``make scan-sim`` and ``test-scan-sim``
     - 15,160 scan flops on 8 chains shift their pattern to ``scan_out``; a
       cut chain fails (chain 7, 103 of 200 bits wrong)
   * - ``make four-state`` and ``test-four-state``
     - 0 unknown control outputs in 400 core cycles after reset; 3,742
       without a reset, which fails
   * - ``make check-floorplan``
     - 23 items pass, none fail
   * - ``make clock-report``
     - passes at SS, TT and FF; table below
   * - ``make path-report``
     - section 4
   * - ``make hold-report HOLD_DB=8_final``
     - 3,655 hold buffers: 39 on macro data inputs, 1,630 on scan links,
       1,986 on port inputs; worst hold +1.0 ps at FF (flow constraints)
   * - ``make unit-count``
     - 97,450 instances with the 16 macros (Invar-EMB Specification,
       section 2.1)
   * - ``make prove-mutants``
     - ``PROOFS PASS``: mutant 106 equivalent; the two control mutants
       differ, as they must

The clock report gave the figures below (late arrivals with the 5% derate, in
ps; the port spread is that of the port registers about their mean).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` insertion, min to max
     - skew
     - port spread (bound 55.6)
     - ``clk_fabric`` insertion
     - skew
     - port spread (bound 125)
   * - SS
     - 318.3 to 387.4
     - 69.2
     - 22.0
     - 221.9 to 291.3
     - 69.4
     - 47.7
   * - TT
     - 235.5 to 290.8
     - 55.3
     - 17.8
     - 149.3 to 210.8
     - 61.5
     - 39.5
   * - FF
     - 189.6 to 239.7
     - 50.1
     - 15.8
     - 110.9 to 168.6
     - 57.7
     - 35.5

The worst clock-pin slew is 40.9 ps at TT (limit 60 ps).

3.1 Views check again
---------------------

The first check of the views failed with 48 misses, all of one kind: at every
corner the Liberty views had a hold arc on each ``scan_in`` pin, at both
transitions, which the block's own timing does not have. ``func`` gives
``scan_in`` no budget, so the block checks no hold there. The hold false path
from ``scan_in`` that commit e812d14 dropped from ``func.sdc``, because it
removed no check of the block, had kept ``write_timing_model`` from writing
those arcs. ``views.sdc`` now drops them itself. With that, ``make views``
(363 s), ``make check-views`` (1,024 s) and ``make test-check-views`` ran
again and pass: every port group agrees with the block's own timing within
0.0004 ps at every corner, and the three damaged views are refused.

4. Worst paths
==============

``make path-report`` took the worst path of each class from the final
database with the hand-off views' SPEF and sign-off's constraints, one mode
and corner a session. The setup classes of ``func`` at SS are listed below
(slack in ps, then the number of endpoints of the class), and the worst
agrees with sign-off (+11.2 ps).

.. code-block:: text

   class                                  slack ps endpoints
   staging read to adders                     11.2       747
   scatter-add port registers                 14.5       570
   accumulate loop                            17.9      8315
   input west_sadd                            25.4       539
   adder array                                41.5      9982
   translation                                53.8       818
   merger loop                                55.5       869
   staging                                    57.9      2239
   sorter lanes                               61.8       896
   input west_id                              65.5       100
   input west_rreq                           110.3        78
   ID ingress                                123.6       390
   dedup                                     123.7       880
   output west_sadd                          127.0       547
   output west_id                            133.7         1
   other u_back                              182.3      1157
   output west_rreq                          182.6        39
   output east_grad                          191.5         1
   output east_pool                          238.3       259
   control and status                        265.1       402
   input west_rrsp                           276.0       264
   drain read                                350.3        48
   gradient ingress                          378.6        28
   input east_drain                          387.7         1
   input east_grad                           400.8       258
   other                                     449.8         1
   crossing clk_fabric to clk_core           504.5        62
   other u_front                             558.2         2
   output scan                               749.9         8
   input scan                                769.3         8
   input ahb                                 818.9      1592
   read-request port registers               894.1        39
   other u_reset_sync                        968.6         1
   input rst_core_n                         1001.9         2
   output ahb                               1116.9        34
   AHB slave                                1306.9      1581
   crossing clk_core to clk_fabric          2214.6        67

What limits the worst classes:

* Staging read to adders (+11.2 ps). A staging macro's read (240 ps with the
  macro's 10% derate) feeds the exponent compare of adder slice 1, a chain of
  four MAJ cells, after a 111 ps hop from the south-west through an OA211
  at 131 ps of slew. The macro is clocked 95 ps ahead of the register.
* Scatter-add port registers (+14.5 ps). ``queue_read`` selects one of eight
  queue words for 570 port registers through four BUFx5 stages of 100 to
  160 ps each, about 550 ps of buffering across the adder array.
* Accumulate loop (+17.9 ps). The rounding of a pooled sum: an OR tree over
  the written flags and an AND3 that drives the ``pool_rounded`` register
  at 150 ps of slew.
* Merger loop (+55.5 ps) and sorter lanes (+61.8 ps). The key compare
  (XOR, then a carry chain of MAJ and AO cells) and the select of the
  winning key, with one long wire in each.
* Drain read (+350.3 ps). The worst endpoint inside the drain is the reset
  into its read delay. The partial-sum reads of a drain end on the
  pooled-output registers of ``u_back``, a class whose worst path
  (+182.3 ps) is a tag compare, so they have at least that much.
* Port groups. The worst input is ``west_sadd_ready`` (+25.4 ps), which
  enables about 550 scatter-add registers, and the worst output
  ``west_sadd_data[393]`` (+127.0 ps).
* Crossings. ``clk_fabric`` to ``clk_core`` +504.5 ps against the bound of
  one core period.

The worst hold paths of ``func`` at FF are listed below.

.. code-block:: text

   class                                  slack ps endpoints
   AHB slave                                   1.0      1581
   input ahb                                   4.4      1524
   accumulate loop                             5.8      9738
   adder array                                 6.1      9303
   dedup                                       7.1       880
   other u_back                                9.6      1195
   staging                                    10.7      2239
   scatter-add port registers                 10.7      1092
   translation                                11.6       818
   merger loop                                11.6       869
   control and status                         11.8       470
   input west_rrsp                            11.9       264

The worst hold paths are scan links between descriptor registers of the AHB
slave (+1.0 ps) and AHB write data into the descriptors (+4.4 ps), both at
the hold repair's floor.

5. Not run
==========

* The database was built by the flow of commit d4586d5. The flow changes of
  run r12 (port buffers at their pins, more room on M2 and M3 in global
  route, a root buffer on ``clk_fabric``) are not in it.
* ``make signoff`` did not run from an empty build folder here. The stages
  up to the routed database are those of run r10.
