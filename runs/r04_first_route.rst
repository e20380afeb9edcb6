======================================================
Run r04: first clock tree and route (not reproducible)
======================================================

1. What ran
===========

The placed database of r03a (commit 4b42181) was taken through chain
stitching, an earlier version of the clock-tree script, global and detailed
routing, fill and GDS in a scratch copy of the build folder, with the stages
run by hand rather than through make. The clock-tree script has changed since,
so these figures do not come from the committed scripts and a full ``make``
run is still needed.

2. Results
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Chains
     - 8 of 1,801 or 1,802 flops, one lockup latch (chain 7, core to fabric)
   * - Global route
     - no overflow, 22.6% of resources, 844 mm of wire
   * - Detailed route violations by pass
     - 27,972, 2,766, 1,717, 30, 0 (2 h 4 min, 34 GB)
   * - Setup, SS, extracted
     - WNS -53 ps on the translation ``walk_addr`` registers, TNS -1,974 ps
   * - Hold, extracted
     - WNS -1.9 ps on a fabric descriptor register
   * - Clock-pin slew at TT
     - 122 ps against the limit of 60 ps
   * - Scan shift simulation of the routed netlist
     - passes on all 8 chains; fails with one link cut

The committed clock-tree script, run on a copy of the placement but not
routed, gave 3,502 hold buffers, clk_core skew of 86 ps at SS with the port
registers within 21 ps of their mean, a TT clock-pin slew of 59.1 ps, setup
WNS -63 ps and hold WNS +9.7 ps, all with placement-estimated parasitics.

3. Not checked
==============

``signoff`` was not run on any of these outputs. The four SRAM types enter the
GDS as LEF abstracts, because the kit ships no layout for them.
