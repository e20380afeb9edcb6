==============
Invar-EMB runs
==============

1. Table of runs
================

Each run of the flow that decided something is listed below, with the stage it
reached and its figures at SS on ``clk_core`` (flow constraints, ideal clocks
before the tree). Hold, overflow and DRC are given only where the stage
reports them. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01a
     - 00f7f59
     - synthesis, 8 lanes
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 21,012
     - r01_first_synthesis.rst
   * - r01b
     - b338076
     - scan swap, 4 lanes
     - -170.9
     - -28,398
     - not run
     - not run
     - not run
     - 19,877
     - r01_first_synthesis.rst, r02_rtl_timing.rst
   * - r02
     - 4b42181
     - scan swap
     - +120.6
     - 0
     - not run
     - not run
     - not run
     - 20,097
     - r02_rtl_timing.rst
   * - r03a
     - 4b42181
     - detailed placement
     - -282.8 (-74.3 without the scan_mode path)
     - -4,872
     - not run
     - 0 (global route experiment)
     - not run
     - 12,521 at the floorplan
     - r03_placement.rst
   * - r03b
     - 6f5cc5e
     - detailed placement with timing repair
     - +14.6
     - 0
     - not run
     - not run
     - not run
     - 12,521 at the floorplan
     - r03_placement.rst
   * - r03c
     - 6f5cc5e
     - global placement with chains stitched (CI flow)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 12,521 at the floorplan
     - r03_placement.rst
   * - r04
     - 4b42181
     - detailed route, fill, GDS (scratch copy, earlier clock-tree script)
     - -53 (extracted)
     - -1,974
     - -1.9
     - 0
     - 0 router violations
     - not recorded
     - r04_first_route.rst
   * - r05a
     - d735905
     - clock trees with repair
     - +5.2
     - 0
     - +10.0
     - not run
     - not run
     - not recorded
     - r05_first_full_flow.rst
   * - r05b
     - d735905
     - global route with repair
     - -58.4
     - -8,521
     - +10.1
     - 0
     - not run
     - not recorded
     - r05_first_full_flow.rst
   * - r05c
     - d735905, GDS script df1961c
     - detailed route, fill, GDS, whole sign-off
     - -44.2 (sign-off, SS, extracted)
     - -241
     - -1.3 (sign-off, FF, shift)
     - 0
     - 0 router violations, 0 deck violations judged
     - 13,219
     - r05_first_full_flow.rst
   * - r06
     - fb8a30f
     - clock trees (denser power grid)
     - +5.3
     - 0
     - +10.0
     - not run
     - not run
     - not recorded
     - r06_power_grid.rst
   * - r07
     - a3da71f and the held-net change after it
     - timing ECO on the routed database of r05
     - +2.6 (repair estimate on extracted parasitics)
     - 0
     - +5.2
     - 0 (changed nets)
     - stopped in the second router pass at 1,364 violations
     - not recorded
     - r07_timing_eco.rst
   * - r07b
     - 84516f0 (see the note in r08) (scratch copy of flow/eco.tcl)
     - Vt-swap-only ECO on the routed database of r05
     - +2.6 (on extracted parasitics, 9 swaps)
     - 0
     - +1.9 (unchanged)
     - not run
     - no net changed, router not run
     - not recorded
     - r07_timing_eco.rst
   * - r08a
     - 84516f0 (see the note in r08) (placement at e6e7710, equal to r06)
     - clock trees with 50 ps setup margin
     - +34.4
     - 0
     - +10.0
     - not run
     - not run
     - not recorded
     - r08_timing_margins.rst
   * - r08b
     - 84516f0 (see the note in r08)
     - global route with slew and scan-input hold margins
     - -10.0
     - -21.7
     - +8.2
     - 0
     - stopped in the first router pass
     - not recorded
     - r08_timing_margins.rst
   * - r09
     - 5633139, clean clone, ``make signoff``
     - detailed route, Vt-swap ECO, GDS, whole sign-off
     - -4.8 (sign-off, SS, extracted)
     - -4.8
     - +2.0 (sign-off, FF)
     - 0
     - 0 router violations, 0 deck violations
     - 13,347
     - r09_clean_rebuild.rst
   * - r10
     - 3f3a7e6, empty build folder
     - global route stage, detailed route, Vt-swap ECO, GDS, whole sign-off
     - +11.2 (sign-off, SS, extracted)
     - 0
     - +1.0 (sign-off, FF)
     - 0
     - 0 router violations; drc check passes (deck on 90 of 450 windows)
     - 13,367
     - r10_global_route_stage.rst
   * - r11
     - database of d4586d5 (r10's stages, ECO again), sign-off at e812d14
     - Vt-swap and slew ECO, GDS, whole sign-off: SIGNOFF PASS
     - +11.2 (sign-off, SS, extracted)
     - 0
     - +1.0 (sign-off, FF)
     - 0
     - 0 router violations; drc check passes (deck on 90 of 450 windows)
     - 13,367
     - r11_signoff_pass.rst
   * - r12
     - 930f4dd, placement onward on r10's grid
     - detailed route, ECO (no swap needed), GDS
     - +5.2 (flow extraction, SS)
     - 0
     - +1.4 (flow extraction, FF)
     - 0
     - 0 router violations
     - 13,328
     - r12_port_buffers_and_pin_access.rst
   * - r13a
     - 9278e29, empty build folder
     - GDS; cut off by a machine shutdown during sign-off, database lost
     - +5.2 (flow extraction, SS)
     - 0
     - +1.4 (flow extraction, FF)
     - 0
     - 0 router violations
     - 13,328
     - r13_make_signoff_950ce21.rst, section 1
   * - r13
     - 950ce21, empty build folder (``make signoff``)
     - GDS, views, own checks, whole sign-off with ``--record``: SIGNOFF PASS
     - +5.2 (sign-off, SS, extracted)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0 router violations; drc check passes (deck on 90 of 450 windows)
     - 13,328
     - r13_make_signoff_950ce21.rst
   * - r14
     - 2332393, empty build folder (``make signoff RELEASE=1``)
     - release 1.0: GDS, views, own checks, whole sign-off with ``--release``: SIGNOFF PASS
     - +5.2 (sign-off, SS, extracted)
     - 0
     - +1.4 (sign-off, FF)
     - 0
     - 0 router violations; drc check passes (deck on 90 of 450 windows)
     - 13,328
     - r14_release_1_0.rst
   * - r15
     - 41c7a9e
     - release 1.0 rebuilt to GDS, sign-off
     - +5.2 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 0
     - 0
     - 13,327.6
     - r15_release_1_0_rebuild.rst
   * - r16
     - b4fddc8
     - release 1.1 ECO to GDS, sign-off with --record
     - +5.1 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0
     - 13,482
     - r16_status_eco.rst
   * - r17
     - ba0cc16 (release 1.0), 2a2aa34 (ECO), clean clone
     - release 1.1 ECO to GDS on a rebuilt release 1.0, sign-off with --record
     - +13.5 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0
     - 13,482.7
     - r17_status_eco_fixes.rst
   * - r18
     - 04b6c0a, the clone of r17 (stages up to date)
     - release pair of release 1.1: ECO sign-off with --release and release 1.0's sign-off, own checks: SIGNOFF PASS both
     - +13.5 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0
     - 13,482.7
     - r18_release_1_1.rst
   * - r19
     - b4ab794, clean clone, empty build folder
     - release run of release 1.1: release 1.0 and the ECO rebuilt by make, ECO sign-off with --release and release 1.0's sign-off, own checks: SIGNOFF PASS both
     - +13.5 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0
     - 13,482.7
     - r19_release_1_1_rebuild.rst
   * - r20
     - 27f7e88, the clone of r19 (netlists of r19)
     - ECO bench with two masters and the pool flags in a core reset: lock, design, bench, gate-level bench, coverage and mutants pass
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 13,482.7
     - r20_eco_bench_two_masters.rst
   * - r21
     - 4ca8d56 and 1c75cce (both reverted), on r19's global route
     - ECO route with untouched nets held as fixed shapes: A routed 1,590 nets, 0 router violations, 18.3 GB, then sign-off SIGNOFF FAIL (routing 837, DRC 133, LVS 107 shorts, all against held wires); B's whole-die check and C's boxed check (branch held-route) killed at 49.0 GB
     - +13.5 (sign-off, A)
     - 0
     - +2.8 (sign-off, A)
     - 0
     - 837 (sign-off routing, A)
     - 13,482.7
     - r21_eco_held_route.rst
   * - r22
     - 29d7b1d and 2720db2 (branch held-route-v4), on r19's global route
     - ECO route with untouched nets held, new cells' pin nets routed first and each spliced round checked in strips (version D): 4 rounds, 1,790 nets routed, 0 router violations, then 403 new checked violations naming 340 held nets; stopped. Version E, one round by hand: 139 router violations, 85 against its blockages. Plain detailed route on D's result: 548, then 546 violations at 35.3 GB; stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 403 (own check of round 4)
     - 13,482.7
     - r22_eco_held_route_checked.rst
   * - r23
     - 0152045, build folder of r19 (databases of r19)
     - release 1.1's ECO sign-off with --release on the commit with the two-master bench patch: SIGNOFF PASS, 30 passed
     - +13.5 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0
     - 13,482.7
     - r23_release_1_1_signoff_bench_patch.rst
   * - r24
     - 0b9cc4a, clean clone, empty build folder; configuration and pending list of the next commit
     - release 1.0 and the ECO rebuilt by make (same final netlist as r19), untouched-net report, ECO sign-off with the goal nets_rerouted at most 1,669: SIGNOFF OPEN, 29 passed, goal read 2,205 (537 untouched nets rerouted)
     - +13.5 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0
     - 13,482.7
     - r24_eco_untouched_nets_goal.rst
   * - r25
     - 2ba3c21 with the scripts of the next commit, on a copy of r24's build folder
     - ECO route with the untouched wires of type FIXED (version F, make status-eco ECO_HOLD=1): 35 of 185 new cells moved off held wires, 284 nets released, 97,018 held; the router stalled at 19, then 20 shorts between held and changed wires; a second round in the same session found the same shorts; stopped. Then with a round a session (commit d1f5dea): round 1 20 shorts, 18 held nets released, round 2 clean; 97,000 held nets kept op by op, 302 untouched nets rerouted; later steps and sign-off not run
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router, round 2)
     - 13,482.7
     - r25_eco_held_route_fixed.rst
   * - r26
     - f021ae9 (working tree, with the comment-only clock-tree script change merged before the tree stage)
     - release 1.0.1 from an empty build folder, on a 534-row die (292.68 x 146.34 um) instead of the frozen outline: routed clean (7 router passes, 1 h 18 min 40 s, 36.4 GB); hold -2.15 ps at FF on the extracted block, so the ECO rework ran (42 hold buffers); its reroute stopped with DRT-1231 after 494 and 432 violations, the retry's first pass left 953, stopped; no final database
     - +9.1 (extracted, SS)
     - not timed
     - -2.15 (extracted, FF)
     - 0
     - 0 (route), 953 (ECO reroute, stopped)
     - not measured
     - r26_release_1_0_1_layout.rst
   * - r27
     - 23a395b, on run r26's build folder (synthesis and scan swap reused, floorplan on anew); ``make signoff RECORD=1``
     - release 1.0.1 on the frozen 532-row die, with ``clk_fabric`` hold repaired against 20 ps more at global route: GDS, views, own checks (17 of 17), whole sign-off with ``--record``: SIGNOFF PASS; ECO stage changed nothing; a clean clone's ``make gds`` from an empty folder gave the same final DEF and netlist
     - +26.2 (sign-off, SS, extracted)
     - 0
     - +1.4 (sign-off, shift output hold, FF); +3.1 internal
     - 0
     - 0 router violations; drc check passes
     - 13,766.7
     - r27_release_1_0_1_signoff.rst
