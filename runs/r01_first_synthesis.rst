========================================
Run r01: first synthesis and lane choice
========================================

1. Purpose
==========

The first mapped synthesis of the full RTL sizes the block and sets
``SORT_LANES``, the one parameter that the specification leaves open for
sizing. Both runs used ``make synth scan`` (Yosys with ABC mapping for delay at
1,111 ps on the SS LVT and RVT Liberty, then the scan-flop swap).

2. Results
==========

The two lane counts gave the counts below, from
``build/invar_emb/reports/1_synth_summary.txt`` and ``2_scan.txt``.

.. list-table::
   :header-rows: 1

   * - SORT_LANES
     - Standard cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Sorter cells
   * - 8
     - 99,650
     - 15,638
     - 48
     - 21,012
     - 11,306
   * - 4
     - 90,523
     - 14,423
     - 48
     - 19,877
     - about 5,500

The cells of the 8-lane netlist were counted by unit from the instance
names. The adder array (16 FP32 lanes, the scatter-add queue of eight
512-bit words and their forwarding) holds 54,032 cells and 8,556 flops, the
scatter-add output mux another 8,000 cells, the AHB slave with its 16
descriptors 6,855 cells and 1,530 flops, and staging 4,422 cells.

3. Decision
===========

``SORT_LANES`` is set to 4, because it gives the fewer placed instances and so
lies nearest the planned 50,000. The 4-lane front end sorts a 512-ID batch in
about 3,630 cycles against the bound of 4,000 (front-end unit bench, not the
top-level workload).

Both counts are far above the planned size. The plan's figure of about 50,000
placed instances (12,700 flops, 8,500 um2 of cells) did not count the
scatter-add queue, the port registers (about 1,400 flops) or the width of 16
pipelined FP32 lanes, and about 8,000 of the cells are buffers that ABC puts in
and that placement removes and sizes again. The miss is listed as open in the
README and the review table. It does not break a sign-off limit, because the
limit on synthesized cells is 1.5 times 100,000.

4. Not checked
==============

No equivalence between the synthesized and scan-swapped netlists was run. The
pre-placement timing of this netlist (worst -171 ps in the FP32 adder) is in the
record of the placed run.
