=====================================================================
Run r12: port buffers at their pins, pin-access room, clk_fabric root
=====================================================================

1. What ran
===========

Run r12 took the flow of commit 930f4dd from placement on, in a build folder
of its own seeded with run r10's synthesis, scan swap, floorplan and grid
(their inputs are unchanged). Placement to global route ran with the
constraints of commit d4586d5. Commit e812d14 moved the crossing exceptions
from ``invar_emb.sdc`` into ``flow.sdc`` without changing them, so the flow
reads the same exceptions either way, but the stages' input hashes differ
and a make in this folder would place the block again. Stitching ran with
the scan-enable check of commit 930f4dd's parent, which reports the same and
only takes longer. Every stage ran at eight threads, beside the sign-off
runs of run r11 and other runs, so stage times are longer than on an
idle machine.

Three changes were judged at placement, the tree and global route.

* Port buffers at their pins (``place.tcl``), with their port nets held.
* Half of M2 and M3 held back in global route, a quarter of M4 to M7
  (``global_route.tcl``, and the ECO's reroute).
* A root buffer between ``clk_fabric`` and its gated trees (``cts.tcl``).

2. Slew at the west ports
=========================

On run r10 the seven port buffers that missed the 0.32 ns slew limit sat 69
to 150 um from their west pins, beside the scan flop and its output inverter
in the adder array. ``buffer_ports`` puts a buffer on every port, and the
placer then leaves it next to the register that feeds it. The long wire from
buffer to pin ran in the 512-bit ``west_sadd_data`` bus. For
``west_sadd_data[352]`` (``output1271``, BUFx2) the estimate and the
extraction compare as below, both at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global-route estimate
     - Extracted, routed
   * - Wire capacitance
     - 27.3 fF
     - 39.9 fF
   * - Slew at the buffer output
     - 264.0 ps
     - 371.4 ps

The route is 106 um on M6 and 44 um on M4 with 21 vias. The platform's
per-layer capacitance (0.176 fF/um on M6) is a correlation over blocks of
average density, and a wire in the middle of a bus at minimum pitch has
about half again as much. The global-route repair held the output ports to
200 ps during its slew repair, yet left these nets at 264 ps by its own
estimate. Why it passed them over was not found.

The fix is at its cause, in placement: each port buffer is moved to its pin
after global placement and its port net is held, so no later repair removes
the buffer. The long wire is then inside the block, where ``repair_design``
buffers it against the cells' own limits. At global route of run r12 every
port buffer is within 14 um of its pin (``west_sadd`` outputs at most
3.6 um, ``west_rrsp`` inputs at most 13.6 um), against a median of 112 um and
a maximum of 174 um for ``west_sadd`` on run r10. The slew repair at global
route found 191 violations against 433 on run r10.

On the routed block the ECO's extraction found no driver over the slew limit,
so the ECO's last step, the Vt swap of such drivers, swapped none (seven on
run r10). Its report, on the flow's extracted parasitics:

.. code-block:: text

   cells resized                         0
   rework after the swaps         not needed
   slew drivers taken to LVT             0
   slew violations after swaps           0

                              before        after
   setup WNS slow                5.2          5.2
   hold WNS fast                 1.4          1.4

``signoff run signoff/invar_emb.toml --only electrical,slack`` on run r12's
database, with the constraints of commit e812d14 and an output folder of its
own, ended with ``SIGNOFF PARTIAL invar_emb (not signed off): 2 passed`` and
the figures below.

.. code-block:: text

   slew/func/SS           0 pins over; worst u_back.u_adder_array.g_slice[6].u_slice.write_data[16]_1/B 0.3041 ns (at most 0.32)
   port_buffers           0 ports meet logic with no buffer or pad between
   setup/func/SS          0.005163 ns (at least 0), ...g_slice[4].u_slice.select_a_q[0]_reg/QN to ...g_slice[4].u_slice.pool_rounded[11]_reg/D
   output_setup/func/SS   0.030158 ns (at least 0), u_back.west_sadd_data[207]_reg/QN to west_sadd_data[207]
   hold/func/FF           0.001357 ns (at least 0), u_back.grad_data[229]_reg/QN to ...g_slice[7].u_slice.u_regfile.u_macro/wdata_in[21]
   output_hold/shift/FF   0.003681 ns (at least 0), u_ahb_slave.g_table[9].grad_base[12]_reg/QN to scan_out[7]

The worst slew is no longer at a port. The margin moved elsewhere: the
west_sadd outputs now carry the long wire ahead of their port buffer, and
their worst output setup fell from +127.0 ps (run r11) to +30.2 ps, and
setup overall from +11.2 ps to +5.2 ps, now in the rounding of the
accumulate loop.

3. Detailed-route time and memory
=================================

Run r10's detailed route took 3 h 8 min at eight threads with a peak of
35.9 GB. Its first pass left 32,945 violations, by layer as below. Four
fifths are on M2 and M3: end-of-line keep-outs, spacing, shorts and rechecks
at the cells' pins. Global route had used only 37% of M2 and 32% of M3,
with no overflow anywhere, because a quarter of every layer was held back.

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    280      0    112      0     49      0     10      0
   EOL                  0      0   1536      0    269      0    172      0      4      0      0      0      0
   Metal Spacing       44      0    671      0   2514      0    184      0     38      0      1      0      3
   Recheck             11      0   7189      0   4217      0    750      0     99      0     18      0      0
   Short                0      2   2677     95    680     31    233     27    108      8    109      0      2
   eolKeepOut           0      0   8871      0   1048      0    820      0     60      0      3      0      0

A first trial held back half of every layer. Global route then still had
overflow after 25 of its 50 extra iterations, over the partial-sum rows
where the drain's buses cross on M6, and the run was stopped there. Half of
M2 and M3 only, with a quarter above, routed with no overflow. Demand moved
up from the pin-access layers, as the table below shows.

.. list-table::
   :header-rows: 1

   * - Layer
     - r10 demand
     - r10 usage
     - r12 demand
     - r12 usage
   * - M2
     - 315,040
     - 37.5%
     - 256,896
     - 46.1%
   * - M3
     - 347,898
     - 31.6%
     - 302,580
     - 41.3%
   * - M4
     - 242,089
     - 27.8%
     - 277,622
     - 31.8%
   * - M5
     - 67,413
     - 7.6%
     - 115,493
     - 13.1%
   * - M6
     - 226,473
     - 30.8%
     - 246,493
     - 33.5%
   * - M7
     - 2,554
     - 0.4%
     - 8,129
     - 1.3%

The global-route wire grew from 864.5 mm to 871.4 mm. The first pass of the
router then left 28,698 violations, 13% fewer, as below.

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    186      0    131      0     31      0      8      0
   EOL                  0      0   1073      0    179      0    150      0      2      0      2      0      0
   Metal Spacing       25      0    496      0   1955      0    232      0     33      0      8      0      4
   Recheck             12      0   7472      0   4096      0    790      0    170      0     35      0      3
   Short                0      1   1743     44    382     34    252     17    127     11     71      1      2
   eolKeepOut           0      0   7476      0    600      0    784      0     42      0     18      0      0

The whole detailed route then compares with run r10 as below, both at eight
threads. Run r12 ran while the machine had less other work than during run
r10's route, so part of the time saved comes from the load and not from the
change.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - Violations after each pass
     - 32,945, 4,092, 2,642, 70, 11, 11, 0
     - 28,698, 3,090, 1,662, 42, 1, 1, 0
   * - First pass
     - 51 min 34 s
     - 35 min 12 s
   * - Detailed routing, pin access included
     - 2 h 56 min
     - 2 h 4 min
   * - Stage, with the database read and written
     - 3 h 8 min
     - 2 h 13 min
   * - Peak memory
     - 35.9 GB
     - 35.8 GB
   * - Wire
     - 703.6 mm
     - 704.1 mm

The aim of about 90 minutes and under 24 GB is not met. The memory rose in
the first pass as in run r10, to 21 GB at a fifth of it and 31 GB at its end,
so it follows the routed design rather than the violations, and its cause
was not found. The router was asked for its markers after every pass, but
it wrote none before the end, so the first pass's violations could not be
placed by region.

4. Hold buffers at the tree
===========================

``make hold-report`` on run r10 found 1,298 of the tree stage's 3,249 hold
buffers on scan links between gated ``clk_fabric`` registers. The gates hung
on the port net, so each gated tree shared only the port with the rest of
the clock, and the analysis took back none of the derate on the port's own
delay (10.6 ps at FF). A root buffer now stands between the port and the
trees. On run r12's placement the tree stage gave the figures below.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
   * - without the root buffer
     - 3,196
     - +47.0
     - +10.0
   * - with it
     - 2,417
     - +47.0
     - +9.9

Global route then added 383 hold buffers (406 on run r10), so the routed
block has 2,800 against 3,655.

5. Stage figures
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 55 min 26 s (under load)
     - +14.6 ps (placement estimate; r10 +13.4), 1,503 port buffers at
       their pins
   * - Chain stitching
     - 5 min
     - 8 chains of 1,895 flops
   * - Clock trees and repair
     - 9 min 3 s
     - +47.0 ps setup, +9.9 ps hold, 2,417 hold buffers
   * - Global route and repair
     - 12 min 10 s
     - no overflow, setup +20.0 ps, hold +9.5 ps, 0 slew violations
       (estimates at SS and FF)
   * - Detailed route
     - 2 h 12 min 41 s
     - 0 violations, 704.1 mm of wire, 35.8 GB peak
   * - Extraction, ECO, fill, GDS
     - 7 min 41 s
     - setup +5.2 ps at SS, hold +1.4 ps at FF (flow extraction), no
       slew violation, no cell changed; 97,008 cells (13,327.6 um2)
       against 97,434 (13,366.5 um2) on run r11

6. Not run
==========

* The whole sign-off of run r12's database has not run, nor have the
  project's own checks on it; only ``signoff run --only electrical,slack``
  ran (section 2).
* Synthesis, scan swap, floorplan and grid are run r10's, and placement to
  global route read the constraints of commit d4586d5, so this is not a
  rebuild by ``make signoff`` from a clean checkout.
* The first trial of global route (half of every layer) was stopped before
  it wrote a database. The tree stage without the root buffer was run once
  for the comparison of section 4 and then replaced.
