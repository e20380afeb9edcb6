===================================================
Run r16: release 1.1, the status-register ECO
===================================================

1. What ran
===========

Run r16 is ``make status-eco THREADS=8`` (THREADS=12 for the slew step and
after it) on the database of run r15, in the same checkout, followed by
``signoff run signoff/invar_emb_eco.toml -j 11 --record`` and the project's
own checks on the ECO database. The patch, bench and flow are those of
commits d458de3 to the commit of this record. The steps up to placement had
run before on the same inputs and were not redone (their stamps matched).

2. The patch
============

Resynthesis of the patched RTL with release 1.0's synthesis script gave
91,821 cells and 15,186 flops (release 1.0: 91,332 and 15,170). The patch
step compared every register input, clock-gate enable, macro input and
output of release 1.0's synthesized netlist with its namesake in the new
one, by random simulation and then ABC ``cec`` on each point. Only the 32
bits of ``u_ahb_slave.ahb_hrdata`` changed. 216 flops are new. Their cones
and the new read-data cone were copied into the routed database and the old
read-data logic was swept.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells added
     - Cells removed or resized
     - Time
   * - Patch (cones copied, dead logic swept)
     - 1,024 (216 flops, 808 gates, 27 of them LVT)
     - 134 removed
     - 140 s
   * - Placement, start cells locked
     - 0 (mean move from the pins' centroid 4.4 um, largest 23.1 um)
     - 0
     - 46 s
   * - Scan swap and stitching
     - 0 (216 flops swapped to SDFHx1)
     - 0
     - 62 s
   * - New flops on clock leaves
     - 0 (216 flops on 66 leaves)
     - 0
     - 277 s
   * - Repair of the changed paths
     - 102 (98 buffers, 32 of them LVT)
     - 8 resized, 6 of them start cells, 2 of those moved
     - 383 s
   * - Global route
     - 0
     - 1,558 changed nets, no overflow
     - 200 s
   * - Detailed route
     - 0
     - 1,560 nets rerouted, 97,416 kept their wires, 0 violations
     - 2,795 s
   * - Slew swap on the routed wires
     - 0
     - 1 driver to LVT (``u_control.wait_count[6]``)
     - 132 s
   * - Fill, database, GDS
     - fill only
     - fill only
     - 196 s

The scan step put the new flops into the chains beside flops of the same
clock, which keeps the one lockup latch as the only clock change, and moved
the chain boundaries so that all eight chains have 1,922 flops.

3. Routing
==========

Correction, from run r17: the route step destroyed only the wires of the
nets whose pins changed (1,560), but the router rerouted some untouched nets
beside them as well, the ``clk_core`` trunk among them; sign-off counted
2,232 nets rerouted (runs/r17_status_eco_fixes.rst, section 2). The sentence
that follows, as first written, is wrong on that point.

The router kept the wires of every untouched net, but its passes still walk
the whole block, so it took 41 min 22 s (2,762 s for the step) and peaked at
37.0 GB, as much as a full route of the block. No net stopped with
DRT-1231, so the retry that the route script carries never ran. In an
earlier trial, with other sessions holding 10 to 14 GB, the router was
killed twice by the kernel for lack of memory. The ECO's route must run with
the machine otherwise idle.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:59:41, elapsed time = 00:41:22, memory = 34281.23 (MB), peak = 37008.10 (MB)

4. Slew
=======

The first finish of run r16 left five pins over the slew limit of 0.32 ns at
SS, all loads of one new flop, ``u_control.wait_count[6]``, whose output
feeds the counter's incrementer and its saturation test. The sign-off
command read 0.3294 ns at ``eco_g320/B``. A step of its own now finds the
drivers of slew misses on the extracted routed wires and the finish step
takes them to their LVT flavour, which keeps every wire. A database written
after extraction loses the router's patches, so the swap is made on a fresh
read of the routed database. After the swap the flow's own timing finds no
slew or capacitance violation.

5. Timing
=========

Slack in ps. Release 1.0 figures are from run r15's sign-off; ECO figures
are from the flow's own extraction (``reports/8_final_timing.txt``) and from
sign-off, as named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO, own extraction
     - ECO, sign-off
   * - Setup at SS
     - +5.2
     - +5.1
     - +5.149 (goal +5.2, missed)
   * - Hold at FF
     - +1.4
     - +1.3
     - +1.282 (goal +1.4, missed)

Both worst paths are release 1.0's own: the rounding of a pooled sum in
adder slice 4 for setup, and ``grad_data[229]`` into slice 7's register file
for hold. Neither touches a new cell. They moved by 0.014 ps and 0.075 ps,
from the loads that the ECO hung on existing clock leaves and from the
rerouted nets beside them. The ECO's own targets ask for release 1.0's
slack, so both goals are missed and listed as open. The path report by
class (``make status-eco-slack``) gives the changes below at SS in func
mode; every class still meets timing.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (ps)
     - Release 1.1 (ps)
   * - Accumulate loop
     - 5.2
     - 5.1
   * - Translation
     - 39.1
     - 23.7
   * - Input ``west_sadd``
     - 42.2
     - 37.9
   * - Control and status
     - 242.3
     - 65.5
   * - Output ``east_pool``
     - 126.4
     - 87.0

The new flops' late clock arrival at SS is 341.6 to 378.8 ps on
``clk_core`` (release registers 339.4 to 398.8) and 209.2 to 228.8 ps on
``clk_fabric`` (203.4 to 232.6). The loads added to existing leaves moved
release registers by up to 9.8 ps (``u_ahb_slave.request_addr[0]``, SS late,
placement estimate), and 15 of the 16 ungated ``clk_fabric`` leaves moved
by more than 3 ps, since 80 new fabric flops join a tree of 128 registers.

6. Sign-off
===========

``signoff run signoff/invar_emb_eco.toml -j 11 --record`` ran every check
(2,110 s) and ended:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1655 s
           fail slew/func/TT: 64.504 ps (at most 60), u_status_xfer.fabric_status[97]_reg/CLK; 1 of 15387 pins over
   FAIL  goals        8 of 11 items passed, 0 s
           fail cells_moved: 2 (at most 0)
           fail setup_slack_ns: 0.005149 (at least 0.0052)
           fail hold_slack_ns: 0.001282 (at least 0.0014)
   SIGNOFF FAIL invar_emb_eco (not signed off): 27 passed; failed: clocks, goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench (12 runs), coverage, mutants
(the survivors are release 1.0's 14, 17 and 101, here numbered 15, 17 and
102), gatesim, size, equiv against the resynthesized netlist, rtl against
the patched RTL, structure, crossings, frozen (8 of 8, with the swept cells
and the two resized ones excepted), placement, macros, grid, routing, power,
ir, drc, lvs, corners, parasitics, slack, electrical, sdc, constrained and
exceptions. The figures that ``--record`` wrote to runs/signoff.csv under
``invar_emb_eco`` include 1,126 cells added, 134 removed, 6 resized, 2 moved,
2,232 nets rerouted, 721,821 um of wire and 153.4 mW. The four misses stand
in signoff/pending with their figures and causes. Each has had one attempt.

The clock-pin slew is at one of the 80 new ``clk_fabric`` flops, which the
clock step hung on existing leaves of a tree of 128 registers. A leaf buffer
of their own would remove it, at the cost of another route. The moved cells
are start cells that repair resized on changed nets.

7. Own checks
=============

Run on the ECO database with ``make`` at four threads, beside the sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Vt count of every ECO netlist (``status-eco-vt``)
     - pass; final netlist LVT 5,269 (5.4%), RVT 92,731, SLVT 0
   * - Scan shift through every chain (``status-eco-scan-sim``)
     - pass; 15,376 scan flops on 8 chains of 1,922
   * - Cut-chain test (``status-eco-test-scan-sim``)
     - pass (the cut chain is refused)
   * - Floorplan and scan targets (``status-eco-floorplan``)
     - pass
   * - Path report and the table by class (``status-eco-path-report``, ``status-eco-slack``)
     - pass

The views, their check and its damaged-view test, the clock report, the
exception report and its test, the hold-buffer report and the four-state
simulation were not run on the ECO database in this run.

8. Not run
==========

The clean-clone release pair of release 1.1 (``make signoff-eco RELEASE=1``
on a clone of the record's commit) has not run. A run of it takes the
release 1.0 build (1 h 45 min in run r15 with other work beside it), the ECO
(about 1 h 10 min) and both sign-offs, and did not fit in the time left.
The views of release 1.1 (``make status-eco-views``) and the checks that
need them were not run on the ECO database.

9. CI
=====

``.ci/run`` on a clean clone of commit b4fddc8 with an empty HOME passed,
7 passed and 0 failed: the release's sign-off on the sources (285 s) and the
flow to global placement (585 s) side by side, the sign-off on the patched
sources of release 1.1 (273 s, lock, design, bench, mutants and coverage)
beside the flow, then the early sign-off (325 s), about 16 minutes in all.
