=========================================
Run r03: floorplan and placement at SS
=========================================

1. Floorplan
============

The trial outline of 258 x 129 um would have held the scan netlist at 64.3%
(12,521 um2 of cells and 8,871 um2 of macros over 33,282 um2), against the
starting target of 52%. The floorplan stage therefore sizes a 2:1 core from the
scan netlist's area and rounds it up to whole rows. The floorplan check
(``make check-floorplan``) reported the lines below on the placed database.

.. code-block:: text

   PASS  aspect_core            285.12 x 142.56 um, 2.0000:1 against 2.0:1
   PASS  utilization            51.8% (12521 um2 cells + 8871 um2 macros over 41265 um2)
   PASS  macro_orientation      fakeregfile_128x64: 8 with pins west
   PASS  macro_channels         every gap beside a macro is under 0.3 um or at least 14.0 um
   PASS  pin_order_west         west_id > west_rreq > west_sadd > west_rrsp, north to south

The core is 287.28 x 143.64 um and the die 291.60 x 145.80 um. The CI flow,
which stitches the chains on the global placement, added the chain check:

.. code-block:: text

   PASS  scan_chains            8 chains of 1887 to 1888 flops, 15101 of 15101 scan flops
   22 passed, 0 failed, 0 skipped

A global route of an earlier placement on a floorplan within 0.05 um of this
one gave no overflow, with 21% of the routing resources used overall, 34% on
M2 and 32% on M6. That is the congestion figure for review row 10. Detailed
routing has not been run.

2. First placement (commit 4b42181)
===================================

``make place`` (global placement with one timing-driven step, repair_design,
detailed placement) gave a worst slack of -282.8 ps and a TNS of -4.87 ns on
``clk_core`` at SS, with the flow constraints and ideal clocks.

.. code-block:: text

   class        unit                      worst ps  failing
   feedthrough  port                        -282.8        5
   macro_read   u_back.u_adder_array         -74.3       51
   input        u_back                       -32.6      196
   register     u_back.u_adder_array         -21.3        6

The five feedthrough paths ran from ``scan_mode`` through the reset
synchronizer's bypass and the reset gating of the ready and valid outputs.
The flow constraints left ``scan_mode`` free, so the bypass was timed at the
functional period with the scan port budget. Sign-off holds ``scan_mode`` at 0
in ``func`` and times the bypass in ``shift`` at 10 ns, so the path is false
at 1.111 ns. The macro-read paths run from the staging macros in the
south-west, unregistered, into the first stage of the adders of the
partial-sum slices in the centre. The input paths are ``west_sadd_ready``,
which enables about 550 scatter-add data flops.

3. Fix
======

The flow constraints now hold ``scan_mode`` at 0, and placement runs
``repair_timing -setup -setup_margin 15`` after ``repair_design``. Tried first
on the database of section 2, the repair made 73 Vt swaps, 6 upsizes and 7 pin
swaps and removed 3 buffers, and the worst slack went from -74.3 ps to
+14.7 ps with no failing endpoint. The worst path of each class on that
database, from the stage's own path report, is below. The accumulate loop and
the drain's read of the partial sums both end in the slices' registers, so they
fall in the adder-array register and macro-read rows. The sorter lanes and the
merger loop are the ``u_front`` rows, and the port paths are the input and
output rows. The report groups by endpoint, so it does not separate the drain
read from the accumulate loop.

.. code-block:: text

   clk_core  42830 endpoints  worst slack 14.7 ps  TNS 0.0 ps

   class        unit                                       worst ps  failing
   register     u_back.u_adder_array                           14.7        0
   macro_read   u_back.u_adder_array                           15.7        0
   output       port                                           16.4        0
   input        u_back                                         36.3        0
   register     u_back.u_translation                           57.5        0
   register     u_front.u_merger                               73.3        0
   register     u_front.u_sorter                              119.2        0
   register     u_back.u_drain                                380.7        0

Before the change, the same report on the first placement gave -74.3 ps for
the macro-read row, -21.3 ps for the adder-array registers, -32.6 ps for the
inputs of ``u_back`` and +121.8 ps for the sorter registers (section 2 lists
the failing classes). A placement of the netlist from before the rebalance of
run r02 had shown -254.6 ps in translation, -175.7 ps in the adder array, -61.7
ps in the sorter and -21.3 ps in the merger.

4. Placement with the repair (commit 6f5cc5e)
=============================================

The stage with the repair in it, on the RTL of commit 41c88fd, gave the
figures below. The first run of it stopped in its own path report after the
timing lines (a path that ends on no clock), and the report was fixed before
the stage was run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - With the repair
   * - Worst slack, ``clk_core``, SS (ps)
     - -282.8 (-74.3 without the false path)
     - +14.6
   * - TNS (ps)
     - -4,871.5
     - 0
   * - Cells resized by the repair
     - none
     - 42 (37 Vt swaps)
   * - Placement density (uniform)
     - 0.602 (0.470)
     - 0.602 (0.470)

The second run of the stage (commit 2da12c4, the same placement scripts)
gave the same figures, and its path report is below (the first rows and the
sorter, merger and drain rows).

.. code-block:: text

   clk_core  42860 endpoints  worst slack 14.6 ps  TNS 0.0 ps

   class        unit                                       worst ps  failing
   macro_read   u_back.u_adder_array                           14.6        0
   input        u_back                                         15.9        0
   register     u_back.u_adder_array                           18.4        0
   output       port                                           40.4        0
   register     u_back.u_translation                           54.3        0
   register     u_front.u_merger                               87.2        0
   register     u_front.u_sorter                              117.4        0
   register     u_back.u_drain                                281.3        0

The placed netlist (``make build/invar_emb/reports/4_place_vt.txt``) holds
96,571 cells: 1,761 LVT (1.8%), 94,810 RVT (98.2%), no SLVT and no SRAM-Vt.
The picture in runs/placement.png is made from this placement by
``make placement-image``.

5. Not checked
==============

Hold, the clock tree, parasitics from a route and the other corners are not in
these figures. The staging-to-adder path keeps only about 15 ps of margin at
ideal clocks.
