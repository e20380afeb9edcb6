=========================================================
Run r17: release 1.1, the status-register ECO, second build
=========================================================

1. What ran
===========

Run r17 is a fresh clone of the repository in its own checkout with an empty
build folder (build linked to a new folder under /var/cache):

1. ``make gds THREADS=8`` at commit ba0cc16, which rebuilt release 1.0 from
   synthesis to GDS (1 h 29 min 31 s, the detailed route 3,146 s, peak
   36.8 GB). Its ``8_final.odb``, ``8_final.def``, ``8_final.v`` and
   ``1_synth.v`` are byte for byte those of run r15, which reproduced
   release 1.0's record. Only the GDS differs, in its time stamps.
2. The clone taken to commit 2a2aa34, which changes only the ECO's scripts
   and configuration, then ``make status-eco THREADS=8`` (1 h 2 min 18 s,
   peak 37.1 GB).
3. ``signoff run signoff/invar_emb_eco.toml -j 8 --record`` on that
   database, with the project's own checks on it beside the sign-off at
   seven threads.

The ECO steps up to global route also ran in the team's working checkout
at four threads, on run r15's database, before the clone reached them:
their databases (``5_clock.odb``, ``6_repair.odb``,
``7_global_route.odb``) are byte for byte those of the clone.

2. What changed since run r16
=============================

Run r16 missed four items (runs/r16_status_eco.rst, section 6). Each has a
fix in the ECO's scripts; none changes the patch, the RTL or the bench.

.. list-table::
   :header-rows: 1

   * - Miss in run r16
     - Cause
     - Change
   * - Clock-pin slew 64.5 ps at a new ``clk_fabric`` flop (limit 60)
     - 80 new flops hung on the 16 leaves of a tree of 128 registers
     - ``clock.tcl``: the new ``clk_fabric`` flops get 7 leaf buffers of
       their own (BUFx12, the master of the release's leaves), on the four
       branch nets above the leaves of their nearest release registers, at
       most 16 flops a leaf (the largest leaf the tree builder made). The
       new ``clk_core`` flops still take existing leaves.
   * - Two start cells moved (``cells_moved`` goal 0)
     - repair resized them and legalization moved them
     - ``repair.tcl``: a resized start cell stays at its origin where its new
       master fits there over fillers only; otherwise it takes its release
       master back and repair runs again (at most three rounds).
   * - Setup at SS +5.149 ps against +5.2
     - release 1.0's own worst path (+5.163 ps), moved by the rerouted
       wires beside the changed nets
     - ``slew_swap.tcl``: on the routed wires, the slowest RVT gate of each
       path under 6.2 ps goes to LVT (same footprint and pins, no reroute).
   * - Hold at FF +1.282 ps against +1.4
     - release 1.0's own worst path (+1.357 ps), moved by the router's
       reroute of the ``clk_core`` trunk (below)
     - ``repair.tcl``: a BUFx2 before each release endpoint under 2.4 ps of
       hold at FF.

The cause of the two timing misses was read off the two worst paths of
run r16 against release 1.0, stage by stage. Every stage of the data paths
was the same to the fs; the difference lay at the root of ``clk_core``: the
port net ``clk_core`` carried 20.48 fF against 20.19, ``clknet_0_clk_core``
15.30 against 15.20 and ``clknet_1_1_0_clk_core`` 6.84 against 6.76, so
the root buffer's input slew rose from 71.9 to 73.6 ps and every
``clk_core`` arrival moved by about 1 ps, with a slightly different share
at launch and capture. Those three trunk nets have no changed pin, yet
their wires differ from release 1.0's. Of 172 clock nets whose wires
changed in run r16 (an odb comparison of the two routed databases, wire
length and shape count per net), 68 are leaves of the ungated trees, the
66 that took new flops among them; 95 belong to the trees behind the AHB
descriptor clock gates; eight are the ``clk_core`` trunk from the port to
its second level; and one is ``clknet_0_clk_fabric``. The detailed router
rerouted the untouched ones in clearing its violations. This corrects run r16's record,
which says that the router kept the wires of every untouched net: the
route step destroys only the wires of changed nets (1,560 in run r16), but
sign-off counted 2,232 rerouted.

With the changes, the ECO's repair reported the worst hold at FF as +2.6 ps
and the setup guard found one path, release 1.0's worst, at +5.144 ps on the
routed wires; after its one swap (``place6524``, BUFx3 RVT to LVT) the worst
setup at SS is +13.5 ps.

3. The build
============

.. list-table::
   :header-rows: 1

   * - Step
     - Cells added
     - Cells removed or resized
     - Time
   * - Resynthesis (92,366 cells, 15,386 flops)
     - \-
     - \-
     - 107 s
   * - Patch (cones copied, dead logic swept)
     - 1,024 (216 flops)
     - 134 removed
     - 113 s
   * - Placement, start cells locked
     - 0
     - 0
     - 29 s
   * - Scan swap and stitching
     - 0 (216 flops swapped)
     - 0
     - 55 s
   * - Clock: 136 ``clk_core`` flops on 51 existing leaves, 80
       ``clk_fabric`` flops on 7 new leaves
     - 7 leaf buffers
     - 0
     - 226 s
   * - Repair of the changed paths, hold guard
     - 98 (95 repair buffers, 3 guard buffers)
     - 3 resized (2 start cells, in place); 4 resizes taken back
     - 317 s
   * - Global route
     - 0
     - 1,536 changed nets, 181 wires destroyed, no overflow
     - 154 s
   * - Detailed route
     - 0
     - 1,538 nets rerouted by the step, 0 violations
     - 2,400 s (router 2,367 s, peak 35.4 GB)
   * - Slew and setup swaps on the routed wires
     - 0
     - no slew miss; 1 setup guard swap to LVT
     - 123 s
   * - Fill, database, GDS
     - fill only
     - fill only
     - 161 s

The flow's own timing of the final database (``reports/8_final_timing.txt``,
one extraction rule set for both corners) gives setup +13.5 ps at SS, hold
+2.7 ps at FF, and no slew or capacitance violation. The netlist has 98,003
cells, 5,281 LVT (5.4%) and 92,722 RVT, no SLVT
(``reports/8_final_vt.txt``).

Late clock arrival at the registers, in ps, min / mean / max, from the same
report:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release registers
     - New registers
   * - ``clk_core``, SS
     - 339.2 / 360.6 / 398.5
     - 341.8 / 353.0 / 378.0
   * - ``clk_core``, FF
     - 203.6 / 218.9 / 254.2
     - 205.3 / 213.1 / 230.8
   * - ``clk_fabric``, SS
     - 203.7 / 216.7 / 233.2
     - 209.6 / 216.8 / 227.7
   * - ``clk_fabric``, FF
     - 115.5 / 128.1 / 147.7
     - 132.0 / 136.5 / 144.9

At placement estimate, the new leaves moved the release registers under
their branch nets by up to 7.1 ps (``u_ahb_slave.u_active_sync.stage2``, SS
late), and the flops hung on existing ``clk_core`` leaves moved release
registers by up to 4.3 ps.

4. Sign-off
===========

``signoff run signoff/invar_emb_eco.toml -j 8 --record`` ran every check
(1,721 s) and ended:

.. code-block:: text

   FAIL  clocks       16 of 18 items passed, 1233 s
           fail pending/slew/func/TT: nothing fails under the pending row invar_emb_eco:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row invar_emb_eco:clocks:slew/shift/TT: remove the row
   FAIL  goals        11 of 14 items passed, 0 s
           fail pending/cells_moved: nothing fails under the pending row invar_emb_eco:goals:cells_moved: remove the row
           fail pending/setup_slack_ns: nothing fails under the pending row invar_emb_eco:goals:setup_slack_ns: remove the row
           fail pending/hold_slack_ns: nothing fails under the pending row invar_emb_eco:goals:hold_slack_ns: remove the row
   SIGNOFF FAIL invar_emb_eco (not signed off): 27 passed; failed: clocks, goals; not applicable: antenna, rebuilt, levels, faults, record

The two failed checks failed only on the five rows of run r16 that still
stood in signoff/pending: every item under them passed, the clock-pin slew
and the three goals included, and the command asks for the rows to go. They
were removed with the commit of this record. Every other check passed:
lock, size, structure, bench (16 items), crossings, design, placement,
coverage, equiv, frozen (8 of 8, with only the 134 swept cells excepted),
rtl, electrical, parasitics, corners, slack, grid, lvs, gatesim, power, ir,
macros, drc, mutants (survivors 15, 17 and 102, release 1.0's 14, 17 and
101), exceptions, sdc, constrained and routing. The record was not run
again after the rows went; the release run on a clean clone is the run with
the rows gone.

Figures of the run (``--record`` wrote the 19 recorded ones to
runs/signoff.csv; the frozen and IR figures are from the run's report):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r16
     - Run r17
     - Goal
   * - Setup slack at SS (ns)
     - 0.005149
     - 0.013514
     - at least 0.0052
   * - Hold slack at FF (ns)
     - 0.001282
     - 0.00273
     - at least 0.0014
   * - Cells added, removed, resized, moved
     - 1,126, 134, 6, 2
     - 1,129, 134, 3, 0
     - added at most 1,500, moved 0
   * - Nets rerouted (sign-off's count)
     - 2,232
     - 2,205
     - recorded
   * - Wire length (um)
     - 721,821
     - 721,488
     - recorded
   * - Power (mW), IR drop
     - 153.384, 1.54%
     - 153.392, 1.54%
     - recorded, at most 2%
   * - Batch cycles, drain latency
     - 3,628, 6 and 6
     - 3,628, 6 and 6
     - at most 3,628 and 6

The worst setup and hold of the block are now those of the guarded paths'
neighbours: setup +13.5 ps at SS (the accumulate loop; at global route its
worst unguarded path, slice 1's rounding, read +13.54 ps) and hold +2.73 ps
at FF (``grad_data[224]`` into ``wdata_in[16]`` of slice 7's register file,
the next of the register-file paths, +2.59 ps in release 1.0; read on the
final database with the extracted SPEF of the views).

5. Own checks
=============

Run in the clone on the ECO database with ``make`` at seven threads, beside
the sign-off, each passing:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``status-eco-views``
     - GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, Vt
       split (LVT 5,281, 707.0 um2; RVT 92,722, 12,775.7 um2; no SLVT)
     - 304 s
   * - ``status-eco-check-views`` and ``-test-check-views``
     - views within 0.0001 ps of the block's own timing; the three damaged
       views refused
     - 474 s, 12 s
   * - ``status-eco-vt``
     - every netlist of the ECO free of SLVT
     - 66 s
   * - ``status-eco-scan-sim`` and ``-test-scan-sim``
     - 15,376 scan flops on 8 chains shift; a cut chain refused
     - 133 s, 132 s
   * - ``status-eco-floorplan``
     - 23 passed; 8 chains of 1,922 flops
     - 11 s
   * - ``status-eco-clock-report``
     - pass; worst clock-pin slew 29.6 ps at
       ``u_status_xfer.fabric_status[57]_reg`` (run r16: 64.5 ps at sign-off)
     - 253 s
   * - ``status-eco-path-report``, ``status-eco-slack``
     - worst path by class at both corners and modes, before and after
     - 209 s, 252 s
   * - ``status-eco-exception-report`` and ``-test-exception-report``
     - 6,567 exception endpoints; the unmatched and the unparsed line refused
     - 99 s, 49 s
   * - ``status-eco-hold-report``
     - pass; 6 of 24 macro clock pins within 10 ps of the planned lead, as
       in release 1.0
     -

The four-state simulations and the mutant proofs on the patched RTL ran in
the working checkout on the same sources: ``status-eco-four-state`` passed,
``status-eco-test-four-state`` refused the run without a reset, and
``status-eco-prove-mutants`` printed PROOFS PASS (274 s).

Worst slack by class from ``status-eco-slack`` (ps), release 1.0 against
release 1.1:

.. list-table::
   :header-rows: 1

   * - Mode, check, class
     - Release 1.0
     - Release 1.1
   * - func, setup at SS, accumulate loop
     - 5.2
     - 13.5
   * - func, setup at SS, translation
     - 39.1
     - 24.3
   * - func, hold at FF, adder array
     - 1.4
     - 2.7
   * - func, hold at FF, control and status
     - 6.7
     - 5.6
   * - shift, hold at FF, adder array
     - 1.4
     - 2.7

The translation class lost 14.8 ps (as in run r16; its worst path was not
read here), and control and status gained the new registers' endpoints;
every class meets timing.
